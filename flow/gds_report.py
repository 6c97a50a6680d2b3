#!/usr/bin/env python3
# ===========================================================================
# gds_report.py  Summary of one run of a kit deck on the block's GDS
# ===========================================================================
# Usage: gds_report.py density|antenna LOG REPORT
#   LOG     the deck's log
#   REPORT  the deck's marker database
# density: prints each layer's global density with the deck's limits, from
#          the table in the log, and the markers of each rule.
# antenna: checks that the log shows every antenna rule executed, and prints
#          the markers of each rule.
# Exits 1 when any rule has a marker, and 2 when the log or the database is
# missing or unreadable or lacks what it must hold: no input is a pass.
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
          "TopMetal1", "TopMetal2"]
DENSITY_ROW = re.compile(r"(\w+)\s+Density %\s*=\s*([\d.]+)%\s*\[(.*)\]")
ANTENNA_RULES = ["Ant.a", "Ant.b", "Ant.c", "Ant.d", "Ant.e", "Ant.f", "Ant.g",
                 "Ant.h", "Ant.i"]


def fail(kind, text):
    print(f"FAIL  {kind}  {text}")
    return 2


def density_table(log):
    if "density table completed" not in log:
        return None, "the deck's log has no completed density table"
    table = {m.group(1): (float(m.group(2)), m.group(3)) for m in DENSITY_ROW.finditer(log)}
    missing = [layer for layer in LAYERS if layer not in table]
    if missing:
        return None, f"no global density for {', '.join(missing)}"
    return [f"      {layer:<10} {table[layer][0]:6.2f}%  [{table[layer][1]}]" for layer in LAYERS], None


def antenna_rules(log):
    done = set()
    for line in log.splitlines():
        m = re.search(r"Executing rules? (.*)$", line)
        if m:
            done.update(re.findall(r"Ant\.[a-z]", m.group(1)))
    missing = [rule for rule in ANTENNA_RULES if rule not in done]
    if missing:
        return None, f"the deck's log shows no run of {', '.join(missing)}"
    return [f"      {len(ANTENNA_RULES)} antenna rules executed"], None


def main(kind, log_path, report_path):
    try:
        log = open(log_path, encoding="utf-8").read()
        root = ET.parse(report_path).getroot()
    except (OSError, ET.ParseError) as err:
        return fail(kind, f"cannot read the deck's output: {err}")
    lines, error = (density_table if kind == "density" else antenna_rules)(log)
    if error:
        return fail(kind, error)
    print("\n".join(lines))
    markers = Counter()
    for item in root.iter("item"):
        category = item.find("category")
        if category is None or not category.text:
            return fail(kind, "a marker without a rule in the database")
        markers[category.text.strip("'")] += 1
    for rule, count in sorted(markers.items()):
        print(f"      {rule:<10} {count} marker{'s' if count != 1 else ''}")
    if markers:
        print(f"FAIL  {kind}  {sum(markers.values())} markers in {len(markers)} rules")
        return 1
    print(f"PASS  {kind}  no marker")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("density", "antenna"):
        print("usage: gds_report.py density|antenna LOG REPORT")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
