#!/usr/bin/env python3
# Listed misses of the floorplan check
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: ci_pending.py KEY_PREFIX CHECK_LOG PENDING")
prefix, log_path, pending_path = sys.argv[1:]
problems = []

# Read the check's verdicts
with open(log_path) as log:
    lines = log.read().splitlines()
verdicts = {}
summary = None
for line in lines:
    match = re.match(r"check: (.+?): (pass|FAIL): (.*)$", line)
    if match:
        verdicts[match.group(1)] = (match.group(2), match.group(3))
    match = re.match(r"check: (\d+) passed, (\d+) failed", line)
    if match:
        summary = (int(match.group(1)), int(match.group(2)))
    if line.startswith("check: FAIL: "):
        problems.append(line[len("check: "):])
failed = {name: text for name, (result, text) in verdicts.items() if result == "FAIL"}
if summary is None:
    problems.append(f"no verdict in {log_path}, so the check did not run to its end")
elif summary != (len(verdicts) - len(failed), len(failed)):
    problems.append(f"the check counts {summary[0]} passed and {summary[1]} failed, "
                    f"but {len(verdicts) - len(failed)} and {len(failed)} lines were read")

# Read the rows of this check and level
rows = {}
with open(pending_path) as pending:
    for line in pending:
        fields = line.split(None, 1)
        if fields and fields[0].startswith(prefix + "/"):
            rows[fields[0][len(prefix) + 1:]] = fields[1].strip() if len(fields) > 1 else ""

# Hold every failed item to its row, and every row to a failed item
# An item that could not run fails even when listed, because its row names a measured miss.
open_items = []
for name, text in sorted(failed.items()):
    if name not in rows:
        problems.append(f"{name} fails and has no row {prefix}/{name}: {text}")
    elif text.startswith("could not run"):
        problems.append(f"{name} is listed but could not run: {text}")
    elif not rows[name]:
        problems.append(f"{prefix}/{name} is listed without a reason")
    else:
        open_items.append(name)
        print(f"ci-pending: open {prefix}/{name}")
        print(f"ci-pending:   measured: {text}")
        print(f"ci-pending:   listed:   {rows[name]}")
for name in sorted(rows):
    if name not in failed:
        state = "passes" if name in verdicts else "is not in the check's output"
        problems.append(f"{prefix}/{name} is listed, but {name} {state}, so the row must go")

# Report
for problem in problems:
    print(f"ci-pending: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"ci-pending: {prefix}: {len(verdicts) - len(failed)} passed, {len(open_items)} open on the pending list")
