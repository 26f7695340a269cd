"""Reads sign-off's report.json of a run of its slack and electrical checks and decides whether the
ECO must run another round: every item must pass, every setup and hold slack must hold the
margin, and, with CLOCK_SLEW_PS given, no register clock pin in the typical corner's timing tables
beside the report (timing/MODE/TT/sta.tsv, both modes) may have more slew than that. Exit 0 when
the database is done, 1 when another round is needed, 2 when the report or a table cannot be read.
Usage: eco_verdict.py REPORT MARGIN_NS [CLOCK_SLEW_PS]."""
import json
import os
import re
import sys

report, margin = sys.argv[1], float(sys.argv[2])
clock_slew = float(sys.argv[3]) if len(sys.argv) > 3 else None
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
if clock_slew is not None:
    for mode in ("func", "shift"):
        table = os.path.join(os.path.dirname(report), "timing", mode, "TT", "sta.tsv")
        registers, worst, worst_pin = 0, 0.0, ""
        try:
            lines = open(table).read().splitlines()
        except OSError as error:
            print(f"ECO verdict: cannot read {table}: {error}")
            sys.exit(2)
        for line in lines:
            fields = line.split("\t")
            if fields[0] != "register":
                continue
            try:
                slew = 1000.0 * max(float(fields[6]), float(fields[7]))
            except (IndexError, ValueError):
                print(f"ECO verdict: unparsed register line in {table}: {line}")
                sys.exit(2)
            registers += 1
            if slew > worst:
                worst, worst_pin = slew, fields[1]
        if registers == 0:
            print(f"ECO verdict: no register line in {table}")
            sys.exit(2)
        if worst > clock_slew:
            done = False
            print(f"ECO verdict: clock-pin slew/{mode}/TT {worst:.1f} ps over {clock_slew:.0f} ps at {worst_pin}")
print(f"ECO verdict: {'done' if done else 'another round'} at a margin of {margin * 1000:.0f} ps")
sys.exit(0 if done else 1)
