#!/usr/bin/env python3
"""Fail on each FAIL line of the check logs whose key signoff/pending does not
list, and on a log that is missing or holds fewer verdicts than it should.

Usage: pending_gate.py LOG[:VERDICTS] ...
"""
import os
import re
import sys

pending = set()
with open("signoff/pending") as rows:
    for row in rows:
        row = row.split("#", 1)[0].strip()
        if row:
            pending.add(row.split()[0])

failed = False
for argument in sys.argv[1:]:
    path, _, expected = argument.partition(":")
    expected = int(expected or 1)
    try:
        lines = open(path).read().splitlines()
    except OSError:
        print(f"FAIL  {path} is missing")
        failed = True
        continue
    verdicts = 0
    for line in lines:
        match = re.match(r"^(PASS|FAIL)\s+(.*)", line)
        if not match:
            continue
        verdicts += 1
        named = re.match(r"(\S+):", match.group(2))
        key = named.group(1) if named else os.path.splitext(os.path.basename(path))[0]
        if match.group(1) == "FAIL":
            if key in pending:
                print(f"pending  {key}")
            else:
                print(f"FAIL  {key} is not listed in signoff/pending")
                failed = True
    if verdicts < expected:
        print(f"FAIL  {verdicts} of {expected} verdicts in {path}")
        failed = True

sys.exit(1 if failed else 0)
