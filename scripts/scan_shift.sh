#!/bin/bash
# Scan shift simulation of a netlist through every chain (Icarus, kit models)
#   scripts/scan_shift.sh [NETLIST] [CHAIN_REPORT] [WORK_DIR]
set -eo pipefail

netlist=${1:-build/flow/final/barograph_chip.v}
report=${2:-build/flow/reports/scan_chains.txt}
work=${3:-build/flow/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
for file in "$netlist" "$report"; do
  if [[ ! -s $file ]]; then
    echo "SCAN_SHIFT FAIL: $file is missing"
    exit 1
  fi
done

# Run-time copies of the kit's models. Icarus rejects their edge-sensitive
# specify paths, so the specify blocks go, and with them the delayed inputs
# that the timing checks drive. Flop and latch outputs get 0.1 ns, because in
# a zero-delay clock tree a register behind more buffers would otherwise take
# the new value of one clocked a delta earlier.
strip() {
  sed -E -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' -e 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$1"
}
strip "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
strip "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$work/sg13g2_io.v"
cp "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_udp.v"
for model in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  strip "$kit/sg13g2_sram/verilog/$model.v" > "$work/$model.v"
done

# Chain lengths from the stitching report, in the specification's port order
ports=("MOSI MISO" "CS_N ERROR" "SCLK P0_CODE[0]" "START P2_CODE[0]")
lengths=()
while read -r _ chain _ in _ out _ length _; do
  if [[ "$in $out" != "${ports[$chain]}" ]]; then
    echo "SCAN_SHIFT FAIL: chain $chain runs from $in to $out, not ${ports[$chain]}"
    exit 1
  fi
  lengths+=("+length$chain=$length")
done < <(grep '^chain' "$report")
if [[ ${#lengths[@]} -ne ${#ports[@]} ]]; then
  echo "SCAN_SHIFT FAIL: $report lists ${#lengths[@]} chains"
  exit 1
fi

iverilog -g2012 -o "$work/scan_shift" -s scan_shift_tb scripts/scan_shift_tb.sv "$netlist" \
  "$work/sg13g2_stdcell.v" "$work/sg13g2_udp.v" "$work/sg13g2_io.v" \
  "$work/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$work/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "SCAN_SHIFT FAIL: compile"; exit 1; }
vvp -n "$work/scan_shift" "${lengths[@]}" | tee "$work/scan_shift.log"
grep -q '^SCAN_SHIFT PASS' "$work/scan_shift.log"
