"""The block's own static drop against the specification's 1% budget for the block, read from a sign-off
report of the final database. Usage: ir_budget.py REPORT_JSON DATABASE"""
import hashlib
import json
import os
import sys

BUDGET_PCT = 1.0


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def main():
    report_path, database = sys.argv[1], sys.argv[2]
    for path in (report_path, database):
        if not os.path.isfile(path):
            fail(f"ir_budget: {path} does not exist")
    with open(report_path) as handle:
        report = json.load(handle)
    with open(database, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if report.get("inputs", {}).get(database) != digest:
        fail(f"current: {report_path} was not run on this {database}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") != "pass":
        fail(f"ir_check: the sign-off's ir check did not pass in {report_path}")
    drops = {}
    for item in check.get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        if not name.startswith("drop/"):
            continue
        try:
            drops[name[5:]] = float(text.split()[0])
        except (ValueError, IndexError):
            fail(f"ir_budget: unparsed line '{name}: {text}'")
    if set(drops) != {"VDD", "VSS"}:
        fail(f"ir_budget: drops found for {sorted(drops)}, not for VDD and VSS")
    failed = False
    for net in ("VDD", "VSS"):
        ok = drops[net] <= BUDGET_PCT
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} drop_{net:<4} {drops[net]:.3f} % (at most {BUDGET_PCT})")
    sys.exit(1 if failed else 0)


main()
