#!/bin/sh
# Run the port, time and management unit benches

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/rtl_ports/unit}
benches=${*:-"sync_2ff_tb byte_fifo_tb rmii_port_tb mac_rx_tb mac_tx_tb dc_unit_tb mdio_master_tb"}
seeds=${UNIT_SEEDS:-"1 2 3"}

# Use stand-ins for the kit cells behind the wrappers
common="$root/tests/unit/models/sg13g2_slgcp_1.sv $root/tests/unit/models/sg13g2_mux2_1.sv
  $root/tests/unit/models/sg13g2_mux2_2.sv $root/rtl/clock_gate.sv $root/rtl/clock_mux.sv
  $root/rtl/test_mux.sv $root/rtl/sync_2ff.sv $root/rtl/reset_sync.sv $root/rtl/byte_fifo.sv"

status=0
passed_total=0
failed_total=0
for bench in $benches; do
  unit=${bench%_tb}
  files="$common $root/tests/unit/$bench.sv"
  case $unit in
    sync_2ff|byte_fifo) ;;
    rmii_port) files="$files $root/rtl/rmii_port.sv $root/rtl/mac_tx.sv" ;;
    *) files="$files $root/rtl/$unit.sv" ;;
  esac
  mkdir -p "$out/$bench"
  echo "== $bench"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$out/$bench" -o "$bench" $files > "$out/$bench/build.log" 2>&1 || {
    cat "$out/$bench/build.log"
    failed_total=$((failed_total + 1))
    status=1
    continue
  }

  # Run each seed and take its closing count, or count the run as one failure
  for seed in $seeds; do
    "$out/$bench/$bench" +verilator+seed+$seed > "$out/$bench/run_$seed.log" 2>&1 || status=1
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench/run_$seed.log" | tail -n 1)
    if [ -z "$line" ]; then
      grep -v '^- ' "$out/$bench/run_$seed.log" | tail -n 5
      failed_total=$((failed_total + 1))
      status=1
      continue
    fi
    echo "seed $seed: $line"
    passed_total=$((passed_total + ${line%% passed*}))
    run_failed=${line##*passed, }
    run_failed=${run_failed%% failed}
    failed_total=$((failed_total + run_failed))
    if [ "$run_failed" -ne 0 ]; then
      grep '^FAIL' "$out/$bench/run_$seed.log" | head -n 10
      status=1
    fi
  done
done

echo "port units: $passed_total passed, $failed_total failed"
exit $status
