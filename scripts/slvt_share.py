#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PERCENT = 28.0

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)\w*$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))


def fail(message):
    print(f"FAIL slvt-share: {message}")
    sys.exit(1)


# component statements, which may run over several lines up to their semicolon
def read_components(path):
    declared = None
    found = []
    statement = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"line {number}: unparsed COMPONENTS header: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"] and not statement:
                return declared, found
            statement.extend(words)
            if statement and statement[-1].endswith(";"):
                if len(statement) < 3 or statement[0] != "-":
                    fail(f"line {number}: unparsed component: {' '.join(statement)}")
                found.append((statement[1], statement[2]))
                statement = []
    fail("no COMPONENTS section" if declared is None else "COMPONENTS section not closed")


def main():
    if len(sys.argv) != 2:
        fail("usage: slvt_share.py LAYOUT.def")
    path = sys.argv[1]

    flavours = Counter()
    macros = Counter()
    physical = Counter()
    try:
        declared, found = read_components(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    for name, master in found:
        if MACRO.match(master):
            macros[master] += 1
            continue
        cell = CELL.match(master)
        if not cell:
            fail(f"component {name}: master {master} is neither a kit cell nor a macro")
        kind = next((kind for kind in PHYSICAL if cell.group(1).startswith(kind)), None)
        if kind:
            physical[kind] += 1
        else:
            flavours[cell.group(2)] += 1

    if len(found) != declared:
        fail(f"{len(found)} components read, {declared} declared")
    logic = sum(flavours.values())
    if logic == 0:
        fail(f"no logic cells in {path}")

    excluded = ", ".join(f"{kind}* {count}" for kind, count in sorted(physical.items()))
    macro_list = ", ".join(f"{master} {count}" for master, count in sorted(macros.items()))
    print(f"excluded: {sum(macros.values())} macros ({macro_list or 'none'}) and "
          f"{sum(physical.values())} physical-only cells ({excluded or 'none'})")
    for suffix, label in FLAVOURS:
        print(f"{label:<5} {flavours[suffix]:>7}  {100.0 * flavours[suffix] / logic:5.1f}%")
    share = 100.0 * flavours["SL"] / logic
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} slvt-share: {share:.1f}% of {logic} logic cells are SLVT, limit {LIMIT_PERCENT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


main()
