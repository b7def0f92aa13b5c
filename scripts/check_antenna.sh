#!/bin/bash
# Antenna ratios on a GDS by the kit's antenna deck made strict, with the wire
# and gates inside hard blocks, which check_antennas does not see.
#
# The kit's deck counts any diode or driver diffusion on a net as protecting
# all of its gates on every layer, even where only a higher metal joins them.
# The strict copy, written into the output folder from the kit's deck at each
# run, zeroes a layer's ratio only where a diffusion of over 0.16 um2 is joined
# by the metal up to that layer, and sums the layers' ratios against the
# limit of 200 without the deck's allowance for protected gates.
#
# usage: check_antenna.sh GDS TOPCELL OUTDIR [THREADS]
set -euo pipefail
# KLayout takes a relative report path from the layout's folder, so both
# paths are made absolute
gds=$(realpath -m "$1") topcell=$2 out=$(realpath -m "$3") threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
here=$(cd "$(dirname "$0")" && pwd)
[ -f "$gds" ] || { echo "ANTENNA FAIL: no GDS $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "ANTENNA FAIL: no kit deck $deck_dir/antenna.drc"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.log"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# The substitutions must all have taken: one line each
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  [ "$(grep -cF "$pattern" "$out/strict.drc")" = 1 ] || { echo "ANTENNA FAIL: strict deck lacks: $pattern"; exit 1; }
done
export TMPDIR=$(mktemp -d)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "ANTENNA FAIL: deck stopped"; exit 1; }
grep -q 'Executing rule Ant.i' "$out/antenna.log" || { echo "ANTENNA FAIL: the deck did not reach its last rule"; exit 1; }
python3 "$here/antenna_report.py" "$out/antenna.lyrdb"
