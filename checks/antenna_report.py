"""Reads the report of the strict antenna deck and judges it.

Usage: antenna_report.py REPORT.lyrdb LOG

Every item in the report is a fault: a gate whose cumulative metal or via area,
counted only from the metal that joins a driver or diode to it, is at or above
the kit's limit for its rule. Each is listed with its rule, cell, place and
ratio. The result line is ANTENNA-GDS PASS when the deck ran to its last rule
and the report holds no item, and ANTENNA-GDS FAIL otherwise: a missing report,
a deck that stopped, or an item whose rule or ratio can't be read fails too.
"""
import re
import sys
import xml.etree.ElementTree as ET

# The value that each rule judges, as the deck names it.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for layer, name in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{layer}"] = name
    RATIO_OF[f"Ant.e_{layer}"] = name
for layer, name in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{layer}"] = name
    RATIO_OF[f"Ant.f_{layer}"] = name
# The deck's last rule: its log line shows that the run was complete.
LAST_RULE = "Executing rule Ant.i"
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"ANTENNA-GDS FAIL: {message}")
    sys.exit(1)


def main(report, log):
    try:
        log_text = open(log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"no log: {error}")
    if LAST_RULE not in log_text:
        fail(f"the deck did not reach its last rule, see {log}")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report unreadable: {error}")
    items = root.find("items")
    if items is None:
        fail("report has no items section")
    faults = []
    unread = 0
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [v.text or "" for v in item.iter("value")]
        place = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), "")
        numbers = {}
        for text in values:
            match = VALUE.match(text)
            if match:
                numbers[match.group(1)] = float(match.group(2))
        name = RATIO_OF.get(category)
        if name is None or name not in numbers:
            unread += 1
            print(f"Antenna fault: {category} in {cell} at {place}, ratio not given")
            continue
        faults.append((numbers[name], category, cell, place))
    for ratio, category, cell, place in sorted(faults, reverse=True):
        print(f"Antenna fault: {category} ratio {ratio:.1f} in {cell} at {place}")
    count = len(faults) + unread
    if count:
        gates = len({(cell, place) for _, _, cell, place in faults})
        worst = f", worst ratio {max(f[0] for f in faults):.1f}" if faults else ""
        fail(f"{count} items on {gates} gates over the kit's antenna limits{worst}"
             + (f", {unread} without a ratio" if unread else ""))
    print("ANTENNA-GDS PASS: the strict deck ran to its last rule and found no fault")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_report.py REPORT.lyrdb LOG")
    main(sys.argv[1], sys.argv[2])
