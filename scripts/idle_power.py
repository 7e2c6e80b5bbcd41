#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--limit-corner", required=True)
parser.add_argument("--toggles", required=True, help="log of the macro clock toggle count")
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

power_line = re.compile(r"standard-cell power (\w+) (\w+): ([0-9.]+) mW$")
activity_line = re.compile(r"activity (\w+): \d+ of \d+ pins annotated \(([0-9.]+)%\)$")

power = {}
split = {}
annotated = {}
failures = []
for log in arguments.logs:
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        failures.append(f"{log}: {error.strerror}")
        continue
    if "exit status 0" not in lines:
        failures.append(f"{log}: the power run did not end with exit status 0")
        continue
    shares = [float(match[2]) for match in map(activity_line.match, lines) if match]
    results = [match for match in map(power_line.match, lines) if match]
    if len(results) != 1 or len(shares) != 1:
        failures.append(f"{log}: no single power result and activity share")
        continue
    corner, window, milliwatts = results[0][1], results[0][2], float(results[0][3])
    if (corner, window) in power:
        failures.append(f"{log}: a second result for {corner} {window}")
        continue
    power[corner, window] = milliwatts
    split[corner, window] = [line for line in lines if line.startswith(("power split", "block power with macros"))]
    annotated[corner] = min(annotated.get(corner, 100.0), shares[0])

for key in sorted(split):
    print("\n".join(split[key]))
ratios = {}
print(f"{'corner':8} {'idle mW':>9} {'full mW':>9} {'ratio':>7} {'annotated':>10}")
for corner in sorted({corner for corner, _ in power}):
    idle = power.get((corner, "idle"))
    full = power.get((corner, "workload"))
    if idle is None or full is None or full <= 0.0:
        failures.append(f"{corner}: needs an idle and a positive workload result")
        continue
    ratios[corner] = 100.0 * idle / full
    print(f"{corner:8} {idle:9.3f} {full:9.3f} {ratios[corner]:6.1f}% {annotated[corner]:9.1f}%")

toggle_verdict = None
try:
    for line in open(arguments.toggles).read().splitlines():
        match = re.match(r"(PASS|FAIL) macro clock toggles (\w+): (\d+)$", line)
        if match:
            toggle_verdict = match[1]
            print(line)
except OSError as error:
    failures.append(f"{arguments.toggles}: {error.strerror}")
if toggle_verdict is None:
    failures.append(f"{arguments.toggles}: no verdict of the macro clock toggle count")
elif toggle_verdict != "PASS":
    failures.append("macro clock pins toggle in the idle window")

for failure in failures:
    print(f"FAIL {failure}")
limit_ratio = ratios.get(arguments.limit_corner)
if limit_ratio is None:
    print(f"FAIL idle power at {arguments.limit_corner}: not measured")
    sys.exit(1)
verdict = "PASS" if limit_ratio <= arguments.limit_pct and not failures else "FAIL"
print(f"{verdict} idle power at {arguments.limit_corner}: {limit_ratio:.1f}% of full load, limit {arguments.limit_pct:g}%")
sys.exit(0 if verdict == "PASS" else 1)
