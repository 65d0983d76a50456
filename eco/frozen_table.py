#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = """# Written by eco/frozen_table.py from the changes that eco/target_netlist.tcl
# reports. The target ECO starts from release 1.2's signed database and keeps
# its ports, pins, pin order, outline, placement and clock tree. The
# exceptions are the cells of the old logic that the change removes, the new
# registers with the new clock gate, and the leaf buffers that the new
# registers need: two under the new gate, whose twelve registers exceed the
# fanout limit of 8, and one for registers that found no free site beside
# their leaf.
"""


def main():
    parser = argparse.ArgumentParser(description="The [frozen] table of the target ECO.")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    removed = []
    registers = []
    clock = []
    for line in open(arguments.changes):
        words = line.split()
        if len(words) >= 3 and words[0] == "removed":
            removed.append(words[1])
        elif len(words) >= 3 and words[0] == "added" and re.match(r"sg13g2_(s?dfr|slgcp)", words[2]):
            registers.append(words[1])
        elif len(words) == 3 and words[:2] == ["clock", "buffer"]:
            clock.append(words[2])
    if not removed or not registers:
        raise SystemExit("%s lists no removed cells or no new registers" % arguments.changes)

    names = [name.replace("\\", "") for name in sorted(removed) + sorted(registers) + sorted(clock)]
    with open(arguments.out, "w") as handle:
        handle.write(HEADER)
        handle.write("[frozen]\n")
        handle.write('start = "%s"\n' % arguments.start)
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        handle.write("except = [\n")
        for name in names:
            handle.write('    "%s",\n' % name.replace("\\", "\\\\").replace('"', '\\"'))
        handle.write("]\n")
        handle.write('reason = "%d cells of the old logic removed by the change; %d new registers and the new clock '
                     'gate; %d leaf buffers for the new registers"\n' % (len(removed), len(registers) - 1, len(clock)))
    print("frozen table: %d removed, %d registers and gates, %d clock buffers" % (len(removed), len(registers), len(clock)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
