#!/bin/sh
# Run the process image and branch unit benches

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/rtl_image/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
benches=${*:-"sram_512x32_tb bank_port_tb swap_ctrl_tb mbist_tb branch_engine_tb"}

# Use the kit's SRAM model and stand-ins for the other kit cells
common="$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $root/tests/unit/models/sg13g2_slgcp_1.sv $root/rtl/clock_gate.sv $root/rtl/sram_512x32.sv"

status=0
passed_total=0
failed_total=0
for bench in $benches; do
  unit=${bench%_tb}
  files="$common $root/tests/unit/$bench.sv"
  case $unit in
    sram_512x32) ;;
    bank_port) files="$files $root/rtl/bank_port.sv" ;;
    swap_ctrl) files="$files $root/rtl/swap_ctrl.sv" ;;
    mbist) files="$files $root/rtl/mbist.sv $root/rtl/bank_port.sv" ;;
    branch_engine) files="$files $root/rtl/branch_engine.sv $root/rtl/bank_port.sv $root/rtl/swap_ctrl.sv" ;;
  esac
  mkdir -p "$out/$bench"
  echo "== $bench"
  verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$out/$bench" -o "$bench" $files > "$out/$bench/build.log" 2>&1 || {
    cat "$out/$bench/build.log"
    failed_total=$((failed_total + 1))
    status=1
    continue
  }
  "$out/$bench/$bench" > "$out/$bench/run.log" 2>&1 || status=1
  grep -v '^- ' "$out/$bench/run.log"

  # Take the bench's closing count, or count the bench as one failure
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench/run.log" | tail -n 1)
  if [ -z "$line" ]; then
    failed_total=$((failed_total + 1))
    status=1
    continue
  fi
  passed_total=$((passed_total + ${line%% passed*}))
  bench_failed=${line##*passed, }
  bench_failed=${bench_failed%% failed}
  failed_total=$((failed_total + bench_failed))
  [ "$bench_failed" -eq 0 ] || status=1
done

echo "image units: $passed_total passed, $failed_total failed"
exit $status
