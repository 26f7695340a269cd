"""Reads sign-off's report.json of a run of its slack and electrical checks and decides whether the
ECO must run another round: every item must pass, and every setup and hold slack must hold the
margin. Exit 0 when the database is done, 1 when another round is needed, 2 when the report
cannot be read. Usage: eco_verdict.py REPORT MARGIN_NS."""
import json
import re
import sys

report, margin = sys.argv[1], float(sys.argv[2])
try:
    checks = json.load(open(report))["checks"]
except (OSError, ValueError, KeyError) as error:
    print(f"ECO verdict: cannot read {report}: {error}")
    sys.exit(2)

done = True
for check in ("slack", "electrical"):
    if check not in checks or not checks[check].get("items"):
        print(f"ECO verdict: no {check} items in {report}")
        sys.exit(2)
    for item in checks[check]["items"]:
        name, status, text = item["name"], item["status"], item.get("text", "")
        short = status != "pass"
        if check == "slack" and re.match(r"(setup|hold)/", name):
            match = re.match(r"(-?[0-9.e+-]+) ns", text)
            if not match:
                print(f"ECO verdict: unparsed slack item {name}: {text}")
                sys.exit(2)
            short = short or float(match.group(1)) < margin
        if short:
            done = False
            print(f"ECO verdict: {name} {status}: {text}")
print(f"ECO verdict: {'done' if done else 'another round'} at a margin of {margin * 1000:.0f} ps")
sys.exit(0 if done else 1)
