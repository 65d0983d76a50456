#!/usr/bin/env python3
"""Fails when a netlist, GDS, LEF, Liberty or other text view holds the withdrawn 2048x64 SRAM.

Netlists are searched for instances and module definitions of the macro, and
GDS files for cells of that name, references to them and any cell named after
the macro's size. LEF and Liberty files are searched for macros and cells of
that name or size, and every other view for any mention of the name.
"""

import argparse
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
SIZE_TAG = "2048x64"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def check_netlist(path):
    text = strip_comments(path.read_text(errors="replace"))
    name = re.escape(WITHDRAWN)
    definitions = re.findall(rf"\bmodule\s+\\?{name}\b", text)
    instances = re.findall(rf"(?:^|;)\s*\\?{name}\s*(?:#\s*\(.*?\)\s*)?\\?[\w.$\[\]]+\s*\(", text, flags=re.S)
    mentions = len(re.findall(rf"\b{name}\b", text))
    return {"instances": len(instances), "definitions": len(definitions), "mentions": mentions}


def check_lef(path):
    text = re.sub(r"#[^\n]*", " ", path.read_text(errors="replace"))
    definitions = [name for name in re.findall(r"^\s*MACRO\s+(\S+)", text, flags=re.M) if SIZE_TAG in name]
    mentions = len(re.findall(rf"\b{re.escape(WITHDRAWN)}\b", text))
    return {"instances": 0, "definitions": len(definitions), "mentions": mentions}


def check_liberty(path):
    text = strip_comments(path.read_text(errors="replace"))
    definitions = [name for name in re.findall(r"\bcell\s*\(\s*\"?([^\s\")]+)", text) if SIZE_TAG in name]
    mentions = len(re.findall(rf"\b{re.escape(WITHDRAWN)}\b", text))
    return {"instances": 0, "definitions": len(definitions), "mentions": mentions}


def check_text(path):
    mentions = 0
    with path.open(errors="replace") as lines:
        for line in lines:
            mentions += line.count(WITHDRAWN)
    return {"instances": 0, "definitions": 0, "mentions": mentions}


def check_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    bad_cells = [cell for cell in layout.each_cell() if SIZE_TAG in cell.name]
    references = 0
    for cell in bad_cells:
        references += sum(1 for _ in cell.each_parent_inst())
    return {"instances": references, "definitions": len(bad_cells), "mentions": len(bad_cells)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], type=Path)
    parser.add_argument("--gds", action="append", default=[], type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path)
    parser.add_argument("--liberty", action="append", default=[], type=Path)
    parser.add_argument("--text", action="append", default=[], type=Path, help="any other view, such as SPEF or SDC")
    args = parser.parse_args()
    if not (args.netlist or args.gds or args.lef or args.liberty or args.text):
        parser.error("give at least one --netlist, --gds, --lef, --liberty or --text")

    failed = False
    for kind, paths, check in (("netlist", args.netlist, check_netlist), ("gds", args.gds, check_gds),
                               ("lef", args.lef, check_lef), ("liberty", args.liberty, check_liberty),
                               ("text", args.text, check_text)):
        for path in paths:
            if not path.is_file():
                print(f"FAIL {kind} {path}: missing")
                failed = True
                continue
            found = check(path)
            verdict = "FAIL" if any(found.values()) else "PASS"
            failed |= verdict == "FAIL"
            print(f"{verdict} {kind} {path}: {found['instances']} instances, "
                  f"{found['definitions']} cell definitions, {found['mentions']} mentions of {WITHDRAWN}")
    print("check_withdrawn: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
