"""Markers of a KLayout DRC report by rule.

usage: drc_markers.py LABEL REPORT.lyrdb...

Prints a count per rule with markers and LABEL PASS or LABEL FAIL. Any marker
fails, and so does a report that is missing or does not parse, or no report.
"""
import sys
import xml.etree.ElementTree as ET


def main(label, paths):
    if not paths:
        print(f"{label} FAIL: no report")
        return 1
    counts = {}
    rules = 0
    for path in paths:
        try:
            root = ET.parse(path).getroot()
        except (OSError, ET.ParseError) as error:
            print(f"{label} FAIL: report {path} unreadable: {error}")
            return 1
        rules += len(root.findall("./categories/category"))
        for item in root.iter("item"):
            rule = (item.findtext("category") or "").strip("'")
            counts[rule] = counts.get(rule, 0) + 1
    for rule in sorted(counts):
        print(f"{label} {rule}: {counts[rule]}")
    total = sum(counts.values())
    print(f"{label} {'PASS' if total == 0 else 'FAIL'}: {total} markers, {rules} rules in {len(paths)} reports")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2:]))
