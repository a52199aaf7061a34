#!/usr/bin/env bash
# Cell count of each unit, synthesized alone

set -u
root="$(cd "$(dirname "$0")/.." && pwd)"
design="${1:-$root/design.json}"
out="${UNIT_SIZES_OUT:-$root/build/unit_sizes}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$out"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Synthesize each unit at its plan parameters
for unit in rmii_port byte_fifo mac_rx mac_tx trunk_buffers trunk_engine window_table reg_file \
            swap_ctrl bank_port branch_engine dc_unit mdio_master mbist; do
  (cd "$root" && gatesyn --top "$unit" \
     --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
     --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
     --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" --same-polarity --threads 2 \
     -o "$out/$unit.v" $rtl > "$out/$unit.log" 2>&1)
  count=$(grep -oE 'FLOW-040\] [0-9]+ cells, [0-9]+ of them registers' "$out/$unit.log" | sed -E 's/.*\] ([0-9]+) cells, ([0-9]+) of.*/\1 cells, \2 registers/')
  if [ -z "$count" ]; then
    echo "unit_sizes: FAIL, no cell count for $unit in $out/$unit.log"
    exit 1
  fi
  echo "unit_sizes: $unit $count"
done
