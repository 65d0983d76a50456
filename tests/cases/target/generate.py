#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
FIRST_LINE = "// made by tests/cases/target/generate.py, do not edit"
NOISE = 0x1000
LONG_BUDGET = 1000
TARGET = 3


def load_module(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Run:

    def __init__(self, name, stream, seed, budget, target, purpose):
        self.name = name
        self.stream = stream
        self.seed = seed
        self.budget = budget
        self.target = target
        self.purpose = purpose
        self.readouts = {}
        self.stops = {}
        for lanes in (1, 2):
            readout, loader, engine = model.simulate(stream.beats, seed, NOISE, budget, lanes, target=target)
            assert loader.loaded, "%s: the image does not load" % name
            self.readouts[lanes] = readout

    def status(self, lanes):
        return self.readouts[lanes].status

    def flips(self, lanes):
        return self.readouts[lanes].flips

    def add_stops(self):
        # readouts of the same run stopped after each flip up to its end
        for lanes in (1, 2):
            self.stops[lanes] = []
            for stop_after in range(self.flips(lanes) + 1):
                readout, loader, engine = model.simulate(self.stream.beats, self.seed, NOISE, self.budget, lanes,
                                                         stop_after=stop_after, target=self.target)
                assert readout.status == model.STATUS_LOADED | model.STATUS_STOPPED and readout.flips == stop_after
                self.stops[lanes].append(readout)

    def same_as_release(self):
        # with TARGET at 0 the run is that of the release without the register
        for lanes in (1, 2):
            readout, loader, engine = release.simulate(self.stream.beats, self.seed, NOISE, self.budget, lanes)
            assert readout.expect_words() == self.readouts[lanes].expect_words(), \
                "%s at LANES %d differs from the release model" % (self.name, lanes)

    def write(self, directory):
        def dump(suffix, words):
            with open(os.path.join(directory, self.name + suffix), "w") as handle:
                handle.write(FIRST_LINE + "\n")
                for word in words:
                    handle.write("%08x\n" % (word & model.MASK32))

        dump(".run.hex", [len(self.stream.beats), self.seed, NOISE, self.budget, self.target])
        for lanes in (1, 2):
            dump(".expect%d.hex" % lanes, self.readouts[lanes].expect_words())
            if lanes in self.stops:
                dump(".stop%d.hex" % lanes, [word for readout in self.stops[lanes] for word in readout.expect_words()])

    def summary(self):
        lines = ["%s on %s: %s" % (self.name, self.stream.name, self.purpose)]
        lines.append("  seed %08x, noise %04x, budget %d, target %d" % (self.seed, NOISE, self.budget, self.target))
        for lanes in (1, 2):
            readout = self.readouts[lanes]
            lines.append("  LANES %d: STATUS %02x UNSAT %d BEST %d FLIPS %d%s"
                         % (lanes, readout.status, readout.unsat, readout.best, readout.flips,
                            ", %d stopped readouts" % len(self.stops[lanes]) if lanes in self.stops else ""))
        return "\n".join(lines)


class Stream:

    def __init__(self, name, beats):
        self.name = name
        self.beats = beats

    def write(self, directory):
        with open(os.path.join(directory, self.name + ".stream.hex"), "w") as handle:
            handle.write(FIRST_LINE + "\n")
            for last, data in self.beats:
                handle.write("%017x\n" % ((last << 64) | data))


def initial_count(stream, seed):
    return [model.simulate(stream.beats, seed, NOISE, 0, lanes)[0].unsat for lanes in (1, 2)]


# A satisfiable 40-variable problem and a seed whose run reaches TARGET with
# unsatisfied clauses left after 10 to 30 flips, the same number at both LANES,
# and is solved with TARGET at 0 at least 40 flips later.
def planted():
    for problem_seed in range(1, 200):
        random = cases.Random(problem_seed + 4000)
        assignment = cases.random_assignment(random, 40)
        clauses = cases.random_clauses(random, 40, 172, 3, assignment)
        stream = Stream("planted", cases.image_beats(40, clauses))
        for seed in range(1, 20):
            end = Run("end", stream, seed, LONG_BUDGET, TARGET,
                      "the best count reaches TARGET with unsatisfied clauses left")
            solved = Run("zero_solved", stream, seed, LONG_BUDGET, 0, "TARGET 0, solved as without the register")
            ends_early = all(end.status(lanes) == model.STATUS_LOADED | model.STATUS_TARGET
                             and 10 <= end.flips(lanes) <= 30 and end.readouts[lanes].unsat > 0 for lanes in (1, 2))
            solves_late = all(solved.status(lanes) == model.STATUS_LOADED | model.STATUS_SOLVED
                              and end.flips(lanes) + 40 <= solved.flips(lanes) <= 400 for lanes in (1, 2))
            same_flips = end.flips(1) == end.flips(2)
            if ends_early and solves_late and same_flips:
                return stream, end, solved
    raise AssertionError("no planted problem found")


# every clause holds a literal that the initial assignment of the seed makes true
def satisfied(seed):
    prng = model.Prng(seed)
    words = [prng.draw() for _ in range(2)]
    assignment = [(words[variable >> 5] >> (variable & 31)) & 1 for variable in range(40)]
    random = cases.Random(5000)
    clauses = cases.random_clauses(random, 40, 120, 3, assignment)
    return Stream("satisfied", cases.image_beats(40, clauses))


def main():
    global model, release, cases
    parser = argparse.ArgumentParser(description="Write the target-end cases and their expected readouts.")
    parser.add_argument("--model", default=os.path.join(ROOT, "build", "target", "src", "model"),
                        help="folder of the patched model")
    parser.add_argument("--out", default=HERE, help="output directory")
    arguments = parser.parse_args()

    model = load_module("sls_model", os.path.join(arguments.model, "sls_model.py"))
    sys.modules["sls_model"] = model
    assert hasattr(model, "STATUS_TARGET"), "%s is not the patched model" % arguments.model
    release = load_module("sls_model_release", os.path.join(ROOT, "model", "sls_model.py"))
    cases = load_module("cases", os.path.join(ROOT, "tests", "cases", "generate.py"))

    stream, end, zero_solved = planted()
    end.add_stops()
    seed = end.seed
    flips = {lanes: end.flips(lanes) for lanes in (1, 2)}
    assert flips[1] == flips[2], "the budget case needs one flip count at both LANES"
    start = initial_count(stream, seed)
    assert start[0] == start[1] and start[0] > TARGET + 4
    start = start[0]

    zero_spent = Run("zero_spent", stream, seed, flips[2], 0, "TARGET 0 with the budget of end, spent")
    budget = Run("budget", stream, seed, flips[2], TARGET, "the target end and the budget at one flip")
    at_start = Run("at_start", stream, seed, LONG_BUDGET, start, "TARGET equal to the count after initialization")
    above_start = Run("above_start", stream, seed, LONG_BUDGET, 0xFFF, "TARGET 4095, above every count")
    budget_zero = Run("budget_zero", stream, seed, 0, start + 1, "TARGET above the count after initialization, BUDGET 0")

    satisfied_stream = satisfied(seed)
    assert initial_count(satisfied_stream, seed) == [0, 0]
    satisfied_run = Run("satisfied", satisfied_stream, seed, LONG_BUDGET, 5, "count 0 after initialization, TARGET 5")

    target_status = model.STATUS_LOADED | model.STATUS_TARGET
    for lanes in (1, 2):
        assert zero_spent.status(lanes) == model.STATUS_LOADED | model.STATUS_SPENT
        assert budget.status(lanes) == target_status
        assert budget.readouts[lanes].expect_words() == end.readouts[lanes].expect_words()
        for run in (at_start, above_start, budget_zero):
            assert run.status(lanes) == target_status and run.flips(lanes) == 0
        assert satisfied_run.status(lanes) == model.STATUS_LOADED | model.STATUS_SOLVED
        assert satisfied_run.flips(lanes) == 0
    zero_solved.same_as_release()
    zero_spent.same_as_release()

    os.makedirs(arguments.out, exist_ok=True)
    stream.write(arguments.out)
    satisfied_stream.write(arguments.out)
    for run in (end, zero_solved, zero_spent, budget, at_start, above_start, budget_zero, satisfied_run):
        run.write(arguments.out)
        print(run.summary())


if __name__ == "__main__":
    main()
