#!/usr/bin/env python3
"""Judges the views check's logs: every check must have run, and a failed comparison of a model against
flat timing passes only where signoff/pending lists it, by the key views-INTERFACE-CORNER-CHECK."""
import re
import sys

pending_path, logs = sys.argv[1], sys.argv[2:]
listed = set()
try:
    for line in open(pending_path):
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])
except OSError as error:
    sys.exit(f"FAIL views gate: {pending_path}: {error.strerror}")

comparison = re.compile(r"^(PASS|FAIL) model against flat (\S+) (\S+) (\S+): (.*)$")
failures = 0
failing = set()
for log in logs:
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"FAIL views gate: {log}: {error.strerror}")
        failures += 1
        continue
    if not any(re.match(r"^\d+ checks, \d+ failed$", line) for line in lines):
        print(f"FAIL views gate: {log} did not run to its summary")
        failures += 1
        continue
    for line in lines:
        match = comparison.match(line)
        key = f"views-{match[2]}-{match[3]}-{match[4]}".lower() if match else None
        if not line.startswith("FAIL"):
            continue
        if key:
            failing.add(key)
        if key and key in listed:
            print(f"OPEN {key}: {match[5]} (listed in {pending_path})")
        else:
            print(f"FAIL views gate: {line}")
            failures += 1
# a listed comparison that no longer fails must leave the list
for key in sorted(listed):
    if key.startswith("views-") and key not in failing:
        print(f"FAIL views gate: {key} is listed in {pending_path} but does not fail")
        failures += 1
print(f"{'PASS' if failures == 0 else 'FAIL'} views gate: {failures} unlisted failures")
sys.exit(1 if failures else 0)
