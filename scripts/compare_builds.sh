#!/bin/bash
# Two builds of one commit against each other: the final DEF text must be
# equal, and the GDS must be equal by a geometrical XOR on every layer.
#   scripts/compare_builds.sh A.def B.def A.gds B.gds
# Prints COMPARE lines and exits 0 only when both hold; a missing file, an
# XOR that cannot run or any difference fails.
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 A.def B.def A.gds B.gds" >&2
  exit 2
fi
def_a=$1 def_b=$2 gds_a=$3 gds_b=$4
status=0
for file in "$def_a" "$def_b" "$gds_a" "$gds_b"; do
  if [ ! -s "$file" ]; then
    echo "COMPARE FAIL missing or empty: $file"
    exit 1
  fi
done

# DEF: byte for byte
lines_a=$(wc -l < "$def_a")
if cmp -s "$def_a" "$def_b"; then
  echo "COMPARE PASS DEF equal, $lines_a lines, sha256 $(sha256sum < "$def_a" | cut -c1-16)"
else
  changed=$(diff "$def_a" "$def_b" | grep -c '^[<>]')
  echo "COMPARE FAIL DEF differs in $changed lines; first differences:"
  diff "$def_a" "$def_b" | head -8 | sed 's/^/COMPARE   /'
  status=1
fi

# GDS: XOR of every layer, layers present in one file only counted as
# differences (-l), in deep mode with a thread count pinned
report=$(mktemp)
strmxor -u -l -n 4 "$gds_a" "$gds_b" > "$report" 2>&1
xor_status=$?
if [ $xor_status -eq 0 ]; then
  echo "COMPARE PASS GDS equal by XOR on every layer"
else
  if grep -q -i "error" "$report"; then
    echo "COMPARE FAIL strmxor could not compare (status $xor_status):"
  else
    echo "COMPARE FAIL GDS differs by XOR (status $xor_status):"
  fi
  grep -v '^\s*$' "$report" | head -40 | sed 's/^/COMPARE   /'
  status=1
fi
rm -f "$report"
if [ $status -eq 0 ]; then
  echo "COMPARE PASS the two builds are identical"
else
  echo "COMPARE FAIL the two builds differ"
fi
exit $status
