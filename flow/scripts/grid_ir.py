import json
import re
import sys

# static drop of each rail, as signoff's ir check reports it, against the grid's own budget
report_path, limit = sys.argv[1], float(sys.argv[2])
try:
    with open(report_path) as stream:
        report = json.load(stream)
    items = report["checks"]["ir"]["items"]
except (OSError, ValueError, KeyError) as error:
    print(f"grid_ir: no ir result in {report_path} ({error})")
    sys.exit(1)

failed = 0
seen = set()
for item in items:
    found = re.match(r"drop/(\w+)$", item.get("name", ""))
    drop = re.match(r"([\d.]+) % ", item.get("text", ""))
    if not found or not drop:
        print(f"grid_ir: unparsed item {item}")
        sys.exit(1)
    net = found.group(1)
    seen.add(net)
    passed = float(drop.group(1)) <= limit
    failed += not passed
    print(f"{'pass' if passed else 'FAIL':4} {net:4} {item['text']}, grid budget {limit} %")

if seen != {"VDD", "VSS"}:
    print(f"grid_ir: drops reported for {sorted(seen)}, not VDD and VSS")
    sys.exit(1)
if failed:
    print(f"grid_ir: {failed} rails over {limit} %")
    sys.exit(1)
print("grid_ir: passed")
