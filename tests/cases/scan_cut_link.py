#!/usr/bin/env python3
"""Bad input for the scan shift simulation: a netlist in which one chain's first
flop takes 0 on its scan input instead of the scan-in pad.
    tests/cases/scan_cut_link.py NETLIST CHAIN_REPORT CHAIN OUTPUT"""
import re
import sys

netlist, report, chain, output = sys.argv[1:5]
first = None
for line in open(report):
    fields = line.split()
    if fields[:2] == ["chain", chain]:
        first = fields[fields.index("first") + 1].replace("\\", "")
if first is None:
    sys.exit(f"chain {chain} is not in {report}")

text = open(netlist).read()
start = text.find("\\" + first + " ")
if start < 0:
    sys.exit(f"{first} is not in {netlist}")
end = text.index(";", start)
cell, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{first} has {count} scan inputs")
open(output, "w").write(text[:start] + cell + text[end:])
print(f"chain {chain}: scan input of {first} tied to 0")
