#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--window", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--scope", required=True, help="scope of the design in the dump, dot separated")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--expect-pins", type=int, required=True)
parser.add_argument("activity")
arguments = parser.parse_args()

# clock pins of each macro, from its Liberty
clock_pins = {}
for path in arguments.liberty:
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
        if match:
            cell = match[1]
            clock_pins.setdefault(cell, [])
            continue
        match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
        if match:
            pin = match[1]
            continue
        if re.match(r"\s*clock\s*:\s*true\s*;", line) and cell and pin:
            clock_pins[cell].append(pin)
if not any(clock_pins.values()):
    sys.exit(f"FAIL macro clock toggles {arguments.window}: no clock pin in the Liberty files")

# macro instances of the netlist
instance_line = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
macros = {}
for line in open(arguments.netlist):
    match = instance_line.match(line)
    if match and match[1] in clock_pins:
        macros[match[2].lstrip("\\")] = clock_pins[match[1]]
expected = {f"{name}.{pin}" for name, pins in macros.items() for pin in pins}

# the dump's codes for those pins, then every change after the initial values
scope = []
codes = {}
top = arguments.scope.split(".")
with open(arguments.activity) as dump:
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope[:len(top)] == top and len(scope) == len(top) + 1:
            pin = f"{scope[-1]}.{words[4]}"
            if pin in expected:
                codes.setdefault(words[3], []).append(pin)
        elif words[0] == "$enddefinitions":
            break
    found = {pin for pins in codes.values() for pin in pins}
    toggles = dict.fromkeys(expected, 0)
    initial = False
    for line in dump:
        if line.startswith("$dumpvars"):
            initial = True
            continue
        if line.startswith("$end"):
            initial = False
            continue
        if initial or line[0] in "#$":
            continue
        code = line[1:].strip() if line[0] in "01xzXZ" else line.split()[-1]
        if code in codes:
            for pin in codes[code]:
                toggles[pin] += 1

failures = []
if len(expected) != arguments.expect_pins:
    failures.append(f"the netlist has {len(expected)} macro clock pins, not {arguments.expect_pins}")
for pin in sorted(expected - found):
    failures.append(f"{pin} is not in the dump")
for pin in sorted(toggles):
    if toggles[pin]:
        print(f"{pin}: {toggles[pin]} changes")
total = sum(toggles.values())
print(f"macro clock toggles {arguments.window}: {total} changes at {len(found)} of {len(expected)} pins")
for failure in failures:
    print(f"FAIL {failure}")
verdict = "PASS" if total == 0 and not failures else "FAIL"
print(f"{verdict} macro clock toggles {arguments.window}: {total}")
sys.exit(0 if verdict == "PASS" else 1)
