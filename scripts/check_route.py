#!/usr/bin/env python3
"""Holds the routed layout after the ECO to the CI gate: a finished detailed route, no router DRC marker, no
negative setup or hold slack in any mode and corner, and no pin over its slew limit at the slow corner of any
mode, unless signoff/pending lists it."""
import re
import sys
from pathlib import Path

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
# The functional ECO's layout (--eco) reports no slew of its own, which the sign-off command's electrical check
# judges, and its items carry their own prefix in the pending list.
functional_eco = "--eco" in sys.argv
prefix = "eco-" if functional_eco else ""
build = Path(arguments[0]) if len(arguments) > 0 else Path("build/uopc")
pending_file = Path(arguments[1]) if len(arguments) > 1 else Path("signoff/pending")

log = build / "6_eco.log"
drc = build / "6_eco_drc.rpt"

pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

failures = 0


def judge(name, good, figure):
    global failures
    name = prefix + name
    if good:
        print(f"PASS {name}: {figure}")
    elif name in pending:
        print(f"OPEN {name}: {figure} (listed in {pending_file})")
    else:
        print(f"FAIL {name}: {figure}")
        failures += 1


if not log.exists() or not drc.exists():
    print(f"FAIL missing {log} or {drc}")
    sys.exit(2)

text = log.read_text()
judge("route-finished", "Complete detail routing" in text, "detailed route completed" if "Complete detail routing" in text else "no completion line")

markers = len(re.findall(r"^\s*violation type", drc.read_text(), re.M))
judge("route-drc", markers == 0, f"{markers} markers")

scenes = re.findall(r"^eco (\S+): setup (-?[0-9.]+) hold (-?[0-9.]+)$", text, re.M)
if len(scenes) < 6:
    print(f"FAIL route-slack: {len(scenes)} scenes reported, 6 expected")
    sys.exit(2)
for scene, setup, hold in scenes:
    judge(f"route-setup-{scene}", float(setup) >= 0, f"{setup} ps")
    judge(f"route-hold-{scene}", float(hold) >= 0, f"{hold} ps")

if functional_eco:
    sys.exit(1 if failures else 0)

slews = re.findall(r"^eco slew (\S+): worst ([0-9.]+) ps at (\S+), limit ([0-9.]+) ps, ([0-9]+) pins over$", text, re.M)
if len(slews) < 3:
    print(f"FAIL route-slew: {len(slews)} modes reported, 3 expected")
    sys.exit(2)
for scene, worst, pin, limit, over in slews:
    judge(f"route-slew-{scene}", int(over) == 0, f"{over} pins over {limit} ps, worst {worst} ps at {pin}")

sys.exit(1 if failures else 0)
