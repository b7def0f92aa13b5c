"""Markers of the strict antenna deck (scripts/check_antenna.sh), by rule.

usage: antenna_report.py REPORT.lyrdb

Prints each marker with its rule, cell and the centre of its first shape, a
count per rule and ANTENNA PASS or ANTENNA FAIL. Any marker fails, and so does
a report that is missing, does not parse or lists no antenna rule.
"""
import re
import sys
import xml.etree.ElementTree as ET


# The property that holds the cumulative ratio that each layer's rule judges
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
         "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
         "TopVia2": "sum_v1_tv2"}


def centre(value):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ANTENNA FAIL: report {path} unreadable: {error}")
        return 1
    rules = [c.findtext("name") for c in root.iter("category")]
    if not any(r and r.startswith("Ant.") for r in rules):
        print(f"ANTENNA FAIL: report {path} lists no antenna rule")
        return 1
    counts = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        where = None
        for value in values:
            where = centre(value)
            if where:
                break
        ratios = dict(re.findall(r"\[#(\w+)\] float: (\S+)", " ".join(values)))
        ratio = ratios.get(RATIO.get(rule.split("_", 1)[-1], ""))
        counts[rule] = counts.get(rule, 0) + 1
        place = f"({where[0]:.2f}, {where[1]:.2f})" if where else "(no shape)"
        print(f"ANTENNA marker {rule} in {cell} at {place}" + (f" ratio {float(ratio):.1f}" if ratio else ""))
    for rule in sorted(counts):
        print(f"ANTENNA {rule}: {counts[rule]}")
    total = sum(counts.values())
    ran = sum(1 for r in rules if r and r.startswith("Ant."))
    print(f"ANTENNA {'PASS' if total == 0 else 'FAIL'}: {total} markers in {ran} antenna rules")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
