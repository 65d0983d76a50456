#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import sls_model as model

FIRST_LINE = "// made by tests/cases/generate.py, do not edit"
WINDOW = 4


class Random:

    def __init__(self, seed):
        self.prng = model.Prng(seed * 2654435761 + 12345)

    def below(self, limit):
        return (self.prng.draw() * limit) >> 32

    def sample(self, limit, count):
        chosen = []
        while len(chosen) < count:
            value = self.below(limit)
            if value not in chosen:
                chosen.append(value)
        return chosen


def make_literal(variable, negated):
    return (variable << 1) | negated


def random_clauses(random, variables, count, width, planted=None):
    clauses = []
    while len(clauses) < count:
        chosen = random.sample(variables, width)
        literals = [make_literal(variable, random.below(2)) for variable in chosen]
        if planted is not None and not any(planted[lit >> 1] != (lit & 1) for lit in literals):
            continue
        clauses.append(literals)
    return clauses


def random_assignment(random, variables):
    return [random.below(2) for _ in range(variables)]


# problem image

def literal_word(literals, length=None):
    word = 0
    for position, literal in enumerate(literals):
        word |= literal << (10 * position)
    return word | ((len(literals) if length is None else length) << 40)


def header_word(variables, clauses, entries):
    return variables | (clauses << 16) | (entries << 32)


def image_words(variables, clauses):
    lists = [[] for _ in range(2 * variables)]
    for index, literals in enumerate(clauses):
        for literal in literals:
            lists[literal].append(index)

    entries = []
    first = {}
    for literal in range(2 * variables):
        if lists[literal]:
            first[literal] = len(entries)
            for position, clause in enumerate(lists[literal]):
                last = 0x8000 if position == len(lists[literal]) - 1 else 0
                entries.append(clause | last)

    offsets = []
    for variable in range(variables):
        word = 0
        for half, literal in enumerate((2 * variable, 2 * variable + 1)):
            if literal in first:
                word |= first[literal] << (16 * half)
            else:
                word |= 1 << (16 * half + 13)
        offsets.append(word)

    words = [header_word(variables, len(clauses), len(entries))]
    words += [literal_word(literals) for literals in clauses]
    for index in range(0, len(entries), 4):
        beat = 0
        for slot, entry in enumerate(entries[index:index + 4]):
            beat |= entry << (16 * slot)
        words.append(beat)
    for index in range(0, variables, 2):
        beat = offsets[index]
        if index + 1 < variables:
            beat |= offsets[index + 1] << 32
        words.append(beat)
    return words


def fill_ignored_fields(words, variables, clauses):
    # junk where the interface says a field is ignored or never read
    words = list(words)
    words[0] |= 0xFC00 | (0xF << 28) | (0x3FFFF << 46)
    for index, literals in enumerate(clauses):
        for position in range(len(literals), 4):
            words[1 + index] |= 0x3FF << (10 * position)
    entries = sum(len(literals) for literals in clauses)
    last_occurrence = len(clauses) + (entries + 3) // 4
    if entries % 4:
        for slot in range(entries % 4, 4):
            words[last_occurrence] |= 0xFFFF << (16 * slot)
    if variables % 2:
        words[-1] |= 0x1FFF1FFF << 32
    return words


def framed(words, last_at=None):
    if last_at is None:
        last_at = len(words) - 1
    return [(1 if index == last_at else 0, word) for index, word in enumerate(words)]


def image_beats(variables, clauses):
    return framed(image_words(variables, clauses))


# trace events

def events(engine):
    found = []

    def note(kind, flip, step, text):
        found.append((kind, flip.number, step, text))

    for flip in engine.flip_records:
        steps = flip.steps
        for number, step in enumerate(steps):
            if step.removed is not None and step.inserted is not None:
                if number == 0 and step.removed == flip.clause:
                    note("picked_remove_insert", flip, number, "picked clause %d removed and clause %d inserted at %d"
                         % (step.removed, step.inserted, step.removed_position))
                else:
                    note("remove_insert", flip, number, "clause %d removed and clause %d inserted at %d"
                         % (step.removed, step.inserted, step.removed_position))

            if step.moved_clause is not None:
                for later in steps[number + 1:number + 3]:
                    if later.moved_clause == step.moved_clause:
                        note("moved_again", flip, number, "tail %d moves at step %d and again at step %d"
                             % (step.moved_clause, number, later.number))
                for earlier in steps[max(0, number - 2):number]:
                    if earlier.inserted == step.moved_clause:
                        note("inserted_then_moved", flip, number,
                             "clause %d inserted at step %d moves as the tail at step %d"
                             % (step.moved_clause, earlier.number, number))
                for later in steps[number + 1:number + 3]:
                    if later.true_clause == step.moved_clause:
                        note("moved_tail_removed", flip, number,
                             "clause %d removed, tail %d moves to %d and is removed by lane T at step %d"
                             % (step.removed, step.moved_clause, step.removed_position, later.number))
                if number + 2 < len(steps):
                    middle = steps[number + 1]
                    third = steps[number + 2]
                    if middle.removed is not None and middle.moved_clause not in (None, step.moved_clause) \
                            and third.true_clause == step.moved_clause:
                        note("stalled_removal", flip, number,
                             "clause %d removed, tail %d moves to %d, step %d removes clause %d and moves "
                             "tail %d, step %d removes clause %d"
                             % (step.removed, step.moved_clause, step.removed_position, middle.number,
                                middle.removed, middle.moved_clause, third.number, third.removed))

            lanes = {}
            for lane, variable, change in step.break_updates:
                lanes.setdefault(variable, set()).add(lane)
            for variable, seen in lanes.items():
                if len(seen) == 2:
                    note("break_pair", flip, number, "lanes T and F both update break %d" % variable)

            if number + 1 < len(steps):
                here = {variable for lane, variable, change in step.break_updates}
                there = {variable for lane, variable, change in steps[number + 1].break_updates}
                for variable in sorted(here & there):
                    note("break_back_to_back", flip, number,
                         "break %d updated at steps %d and %d" % (variable, number, number + 1))

            removal_alone = step.removed is not None and step.inserted is None
            crossing = removal_alone and step.count_before % 2 == 1
            if crossing and number + 1 < len(steps):
                following = steps[number + 1]
                if following.removed is not None and following.inserted is None \
                        and following.moved_clause is not None:
                    note("removal_across_word", flip, number,
                         "removal at count %d moves the tail into word %d, removal at step %d moves tail %d"
                         % (step.count_before, (step.count_before - 2) >> 1, number + 1,
                            following.moved_clause))

            top = (step.count_before - 2) >> 1
            if crossing and top >= 1:
                refill = top - 1
                for later in steps[number + 1:number + 3]:
                    for position, clause in later.list_writes:
                        if position >> 1 == refill:
                            note("refill_write", flip, number,
                                 "tail enters word %d at step %d, step %d writes clause %d into word %d"
                                 % (top, number, later.number, clause, refill))

            if crossing and top >= 1 and number + 3 < len(steps):
                chain = steps[number:number + 4]
                if all(later.removed is not None and later.inserted is None and later.moved_clause is not None
                       for later in chain):
                    note("refill_wait", flip, number,
                         "removals moving the tail at steps %d to %d from count %d, so the refill of word %d "
                         "waits behind two list writes and then gives the tail moved at step %d"
                         % (number, number + 3, step.count_before, top - 1, number + 3))

            if step.count_after == 0 and number + 1 < len(steps) and flip.count_after > 0:
                note("transient_zero", flip, number, "count 0 after step %d, %d at the end of the flip"
                     % (number, flip.count_after))
    return found


def first_events(found, kinds, window=WINDOW):
    chosen = {}
    for kind, flip, step, text in found:
        if kind in kinds and flip < window and kind not in chosen:
            chosen[kind] = (flip, step, text)
    return chosen


def lists_differ(engines):
    for one, two in zip(engines[1].flip_records, engines[2].flip_records):
        if one.unsat_after != two.unsat_after:
            return one.number
    return None


# cases

class Case:

    def __init__(self, name, beats, seed, noise, budget, purpose):
        self.name = name
        self.beats = beats
        self.seed = seed
        self.noise = noise
        self.budget = budget
        self.purpose = purpose
        self.notes = []
        self.simulate()

    def simulate(self, check=False):
        self.readouts = {}
        self.engines = {}
        for lanes in (1, 2):
            readout, loader, engine = model.simulate(self.beats, self.seed, self.noise, self.budget,
                                                     lanes, check=check, record=True)
            self.readouts[lanes] = readout
            self.engines[lanes] = engine
            self.loader = loader

    def events(self, lanes):
        engine = self.engines[lanes]
        return events(engine) if engine is not None else []

    def walked(self, lanes):
        engine = self.engines[lanes]
        if engine is None:
            return 0
        return sum(len(flip.true_list) + len(flip.false_list) for flip in engine.flip_records)

    def write(self, directory):
        def dump(suffix, lines):
            with open(os.path.join(directory, self.name + suffix), "w") as handle:
                handle.write(FIRST_LINE + "\n")
                for line in lines:
                    handle.write(line + "\n")

        dump(".stream.hex", ["%017x" % ((last << 64) | data) for last, data in self.beats])
        run = [len(self.beats), self.seed, self.noise, self.budget, self.walked(2), self.walked(1)]
        dump(".run.hex", ["%08x" % word for word in run])
        for lanes in (1, 2):
            words = self.readouts[lanes].expect_words()
            dump(".expect%d.hex" % lanes, ["%08x" % (word & model.MASK32) for word in words])

    def summary(self):
        one = self.readouts[1]
        two = self.readouts[2]
        lines = ["%s: %s" % (self.name, self.purpose)]
        lines.append("  beats %d, seed %08x, noise %04x, budget %d"
                     % (len(self.beats), self.seed, self.noise, self.budget))
        for image in self.loader.images:
            lines.append("  image V %d C %d E %d, LOAD errors %02x%s"
                         % (image["variables"], image["clauses"], image["entries"], image.get("errors", 0),
                            ", loaded" if image.get("loaded") else ""))
        for lanes, readout in ((1, one), (2, two)):
            lines.append("  LANES %d: LOAD %03x STATUS %02x UNSAT %d BEST %d FLIPS %d, %d entries walked"
                         % (lanes, readout.load, readout.status, readout.unsat, readout.best, readout.flips,
                            self.walked(lanes)))
        differ = one.expect_words() != two.expect_words()
        lines.append("  expect1 %s expect2" % ("differs from" if differ else "equals"))
        lines += ["  " + note for note in self.notes]
        return "\n".join(lines)


def show(case, lanes, chosen):
    for kind in sorted(chosen):
        flip, step, text = chosen[kind]
        case.notes.append("LANES %d %s: flip %d step %d, %s" % (lanes, kind, flip, step, text))


def require(case, lanes, kinds, window=WINDOW):
    chosen = first_events(case.events(lanes), kinds, window)
    missing = set(kinds) - set(chosen)
    assert not missing, "%s at LANES %d lacks %s" % (case.name, lanes, sorted(missing))
    show(case, lanes, chosen)


def note_lists(case):
    differ = lists_differ(case.engines)
    if differ is not None:
        case.notes.append("lists first differ between LANES after flip %d" % differ)


# search cases

def workload():
    random = Random(480)
    clauses = random_clauses(random, 480, 2016, 3)
    beats = image_beats(480, clauses)
    for seed in range(1, 50):
        case = Case("workload", beats, seed, 6554, 2500,
                    "480-variable random 3-SAT at 4.2 clauses per variable, throughput and activity run")
        solved_at = [case.readouts[lanes].flips for lanes in (1, 2) if case.readouts[lanes].unsat == 0]
        if all(flips > 2000 for flips in solved_at):
            break
    assert all(case.readouts[lanes].flips > 2000 for lanes in (1, 2))
    if solved_at:
        case.notes.append("solved only after flip 2000")
    else:
        case.notes.append("not solved within the budget at either LANES")
    note_lists(case)
    return case


def small():
    variables = 7
    planted = [1, 0, 0, 1, 1, 0, 0]
    clauses = [
        [make_literal(0, 0)],
        [make_literal(1, 1), make_literal(2, 0)],
        [make_literal(0, 1), make_literal(3, 0), make_literal(1, 0)],
        [make_literal(2, 1), make_literal(4, 0), make_literal(5, 0), make_literal(1, 0)],
        [make_literal(3, 0), make_literal(5, 1)],
        [make_literal(4, 1), make_literal(2, 0), make_literal(5, 1)],
        [make_literal(1, 1), make_literal(3, 1), make_literal(4, 0)],
        [make_literal(5, 0), make_literal(2, 1), make_literal(0, 0), make_literal(3, 1)],
        [make_literal(4, 0), make_literal(1, 0), make_literal(5, 1)],
        [make_literal(2, 1), make_literal(3, 0)],
        [make_literal(0, 0), make_literal(4, 1), make_literal(2, 1)],
    ]
    for literals in clauses:
        assert any(planted[lit >> 1] != (lit & 1) for lit in literals)
    beats = framed(fill_ignored_fields(image_words(variables, clauses), variables, clauses))
    for seed in range(1, 2000):
        case = Case("small", beats, seed, 0x6000, 200,
                    "seven variables (variable 6 unused), clauses of one to four literals, junk in every "
                    "ignored field, noise 0.375, runs to solved")
        records = [case.engines[lanes].flip_records for lanes in (1, 2)]
        good = all(case.readouts[lanes].unsat == 0 and case.readouts[lanes].flips >= 6 for lanes in (1, 2))
        noisy = all(any(flip.noisy and flip.breaks[flip.position] > min(flip.breaks) for flip in flips)
                    for flips in records)
        lengths = all({len(flip.literals) for flip in flips} >= {1, 2, 3, 4} for flips in records)
        if good and noisy and lengths:
            break
    assert good and noisy and lengths
    case.notes.append("solved at both LANES, noise picks a literal above the lowest break, "
                      "picked clauses of every length 1 to 4")
    return case


def largest():
    random = Random(512)
    clauses = random_clauses(random, 512, 2048, 4)
    used = {lit >> 1 for literals in clauses for lit in literals}
    assert 511 in used
    case = Case("largest", image_beats(512, clauses), 0x1234567, 0x0800, 300,
                "512 variables, 2,048 four-literal clauses, 8,192 occurrence entries")
    assert case.loader.problem.entries == 8192
    note_lists(case)
    return case


def budget_problem():
    random = Random(100)
    return image_beats(100, random_clauses(random, 100, 420, 3))


def budget0():
    case = Case("budget0", budget_problem(), 0xCAFE, 0x1000, 0,
                "budget 0 makes no flip, the readout holds the initial assignment and count")
    assert case.readouts[2].unsat > 0 and case.readouts[2].flips == 0
    return case


def budget1():
    case = Case("budget1", budget_problem(), 0xCAFE, 0x1000, 1,
                "budget 1 makes exactly one flip")
    assert all(case.readouts[lanes].unsat > 0 and case.readouts[lanes].flips == 1 for lanes in (1, 2))
    return case


def solved_midwalk():
    random = Random(60)
    planted = random_assignment(random, 60)
    clauses = random_clauses(random, 60, 252, 3, planted)
    beats = image_beats(60, clauses)
    for seed in range(1, 400):
        case = Case("solved_midwalk", beats, seed, 0x1000, 3000,
                    "satisfiable 60-variable 3-SAT, solved partway through the budget, with a flip whose "
                    "count passes through 0 inside the walk")
        solved = all(case.readouts[lanes].unsat == 0 and case.readouts[lanes].flips > 50 for lanes in (1, 2))
        transient = all(first_events(case.events(lanes), ["transient_zero"], 10 ** 6) for lanes in (1, 2))
        if solved and transient:
            break
    assert solved and transient
    for lanes in (1, 2):
        show(case, lanes, first_events(case.events(lanes), ["transient_zero"], 10 ** 6))
    note_lists(case)
    return case


def directed(name, purpose, kinds, base, variables, clauses, window=WINDOW, extra=None):
    """kinds maps LANES to the event kinds that must show in the first flips"""
    for problem_seed in range(1, 3000):
        random = Random(base + problem_seed)
        beats = image_beats(variables, random_clauses(random, variables, clauses, 3))
        for seed in range(1, 20):
            case = Case(name, beats, seed, 0x0800, 6, purpose)
            if any(case.readouts[lanes].flips < window for lanes in (1, 2)):
                continue
            found = all(len(first_events(case.events(lanes), wanted, window)) == len(wanted)
                        for lanes, wanted in kinds.items())
            if found and (extra is None or extra(case)):
                for lanes, wanted in sorted(kinds.items()):
                    require(case, lanes, wanted, window)
                note_lists(case)
                return case
    raise AssertionError("no seed found for " + name)


def remove_insert():
    return directed("r1_remove_insert",
                    "the picked clause's removal and an insertion share issued step 0 at LANES 2",
                    {2: ["picked_remove_insert"]}, 10000, 12, 60, window=1)


def tail_move():
    return directed("r2_tail_move",
                    "lane T removes a clause and, within the next two issued steps, the tail clause it moved",
                    {1: ["moved_tail_removed"], 2: ["moved_tail_removed"]}, 20000, 16, 200)


def break_pair():
    return directed("r3_break_pair",
                    "two clauses paired in one issued step update the break score of one variable",
                    {2: ["break_pair"]}, 30000, 12, 60, window=1)


def lane_order():
    def order_matters(case):
        return lists_differ(case.engines) == 0 and \
            case.readouts[1].expect_words() != case.readouts[2].expect_words()
    return directed("r4_lane_order",
                    "flip 0 leaves the list in different orders at LANES 1 and 2, so the runs part",
                    {2: ["picked_remove_insert"]}, 40000, 20, 84, window=1, extra=order_matters)


def cache_boundary():
    return directed("r5_cache_boundary",
                    "back-to-back removals in which the first moves the list tail into a lower word",
                    {1: ["removal_across_word"], 2: ["removal_across_word"]}, 50000, 16, 200)


def refill_write():
    return directed("cache_refill_write",
                    "a list write lands in the word that the tail cache refills after the tail "
                    "crosses a word",
                    {1: ["refill_write"], 2: ["refill_write"]}, 60000, 16, 200)


def refill_wait():
    return directed("r13_refill_wait",
                    "four removals in consecutive issued steps, each moving the tail and the first and third "
                    "crossing a word, so the refill read waits behind two list writes",
                    {1: ["refill_wait"], 2: ["refill_wait"]}, 90000, 8, 200)


def break_back_to_back():
    return directed("break_back_to_back",
                    "one break score is updated in consecutive issued steps",
                    {1: ["break_back_to_back"], 2: ["break_back_to_back"]}, 70000, 12, 60, window=1)


def stalled_removal():
    # With variables 0 to 3 false, list +0 begins with unsatisfied clauses 24, 26 and 29, and 29 is the
    # list tail. Unsatisfied clause 28 keeps 26 off the tail once 29 has moved.
    variables = 12
    random = Random(80000)
    clauses = [[make_literal(variable, random.below(2)) for variable in random.sample(8, 3)]
               for _ in range(24)]
    clauses = [[literal + 8 for literal in literals] for literals in clauses]
    clauses += [
        [make_literal(0, 0), make_literal(1, 0), make_literal(2, 0)],
        [make_literal(0, 1), make_literal(1, 1), make_literal(3, 0)],
        [make_literal(0, 0), make_literal(2, 0), make_literal(3, 0)],
        [make_literal(0, 1), make_literal(2, 1), make_literal(1, 0)],
        [make_literal(1, 0), make_literal(2, 0), make_literal(3, 0)],
        [make_literal(0, 0), make_literal(1, 0), make_literal(3, 0)],
        [make_literal(0, 1), make_literal(3, 1), make_literal(2, 0)],
        [make_literal(0, 0), make_literal(1, 1), make_literal(2, 1)],
    ]
    beats = image_beats(variables, clauses)
    kinds = ["stalled_removal"]
    for seed in range(1, 5000):
        case = Case("s1_stalled_removal", beats, seed, 0x0800, 40,
                    "lane T removes in three consecutive issued steps, the first two moving the tail, and the "
                    "third removes the clause that the first moved")
        if all(len(first_events(case.events(lanes), kinds, 1)) == 1 for lanes in (1, 2)):
            break
    for lanes in (1, 2):
        require(case, lanes, kinds, window=1)
    note_lists(case)
    return case


# malformed streams

def malformed_problem():
    random = Random(8)
    clauses = random_clauses(random, 6, 10, 3)
    return 8, clauses, image_words(8, clauses)


def short():
    variables, clauses, words = malformed_problem()
    return Case("short", framed(words[:1 + len(clauses)]), 1, 0, 10,
                "ld_last on the last literal beat, before the image is complete")


def long_image():
    variables, clauses, words = malformed_problem()
    beats = framed(words, last_at=len(words)) + framed([words[0]])
    return Case("long", beats, 1, 0, 10,
                "the final beat lacks ld_last, the next beat carries it and is discarded")


def misplaced_last():
    variables, clauses, words = malformed_problem()
    last_occurrence = len(clauses) + (len(words) - 1 - len(clauses) - (variables + 1) // 2)
    assert words[last_occurrence + 1] & 0x3FF == 0
    beats = framed(words[:last_occurrence + 1]) + framed(words[last_occurrence + 1:])
    return Case("misplaced_last", beats, 1, 0, 10,
                "an extra ld_last on the last occurrence beat ends a short image, the first offset beat "
                "then reads as a header with V = 0 and the rest is discarded")


def var_range():
    variables, clauses, words = malformed_problem()
    literal_beats = 1 + len(clauses)

    entry_range = list(words)
    entry_range[literal_beats] |= len(clauses)
    beats = framed(entry_range)

    start_range = list(words)
    assert not (start_range[-2] >> 13) & 1
    start_range[-2] = (start_range[-2] & ~0x1FFF) | (words[0] >> 32)
    beats += framed(start_range)

    variable_range = list(words)
    variable_range[3] = literal_word([make_literal(2, 0), make_literal(variables, 1), make_literal(5, 0)])
    beats += framed(variable_range)
    return Case("var_range", beats, 1, 0, 10,
                "an entry's clause of C or more and a list start at E, each discarded, then a "
                "literal of variable V")


def repeat_var():
    variables, clauses, words = malformed_problem()
    repeated = list(words)
    repeated[4] = literal_word([make_literal(1, 0), make_literal(4, 1), make_literal(1, 1)])
    return Case("repeat_var", framed(repeated), 1, 0, 10, "a clause holds both literals of variable 1")


def length():
    variables, clauses, words = malformed_problem()
    too_long = list(words)
    spare = min(set(range(variables)) - {lit >> 1 for lit in clauses[1]})
    too_long[2] = literal_word(clauses[1] + [make_literal(spare, 0)], length=5)
    empty = list(words)
    empty[5] = literal_word(clauses[4], length=0)
    return Case("length", framed(too_long) + framed(empty), 1, 0, 10,
                "a clause length of 5, discarded, then a length of 0")


def oversize():
    beats = []
    for variables, clauses, entries in ((513, 3, 9), (8, 2049, 9), (8, 3, 8193)):
        beats += framed([header_word(variables, clauses, entries), 0, 0x55, 0x1234])
    return Case("oversize", beats, 1, 0, 10, "V of 513, C of 2,049 and E of 8,193, each image discarded")


def zero_header():
    variables, clauses, words = malformed_problem()
    return Case("zero_header", framed([0] + words[1:]), 1, 0, 10,
                "an all-zero header followed by a complete image body, discarded")


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases and their expected readouts.")
    parser.add_argument("--out", default=HERE, help="output directory")
    parser.add_argument("--check", action="store_true", help="run the model's own recount after every flip")
    arguments = parser.parse_args()

    builders = [workload, small, largest, budget0, budget1, solved_midwalk,
                remove_insert, tail_move, break_pair, lane_order, cache_boundary, refill_write,
                break_back_to_back, stalled_removal, refill_wait,
                short, long_image, misplaced_last, var_range, repeat_var, length, oversize, zero_header]
    os.makedirs(arguments.out, exist_ok=True)
    for builder in builders:
        case = builder()
        if arguments.check:
            case.simulate(check=True)
        case.write(arguments.out)
        print(case.summary())


if __name__ == "__main__":
    main()
