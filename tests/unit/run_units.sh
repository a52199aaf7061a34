#!/usr/bin/env bash
# Unit testbenches

set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/unit"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"

benches="$*"
if [ -z "$benches" ]; then
  benches=$(cd "$root/tests/unit" && ls *_tb.sv | sed 's/\.sv$//')
fi

# Build each bench against the whole RTL and the cell stand-ins
passed=0
failed=0
for bench in $benches; do
  echo "units: $bench"
  rtl=$(ls "$root"/rtl/*.sv | grep -v godavari_chip.sv)
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 3 \
       --top-module "$bench" --Mdir "$work/$bench" -o "$bench" \
       "$root/tests/unit/$bench.sv" $rtl "$root"/tests/unit/models/*.sv \
       "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       > "$work/$bench.build.log" 2>&1; then
    echo "units: $bench does not build, see $work/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  if (cd "$root" && timeout 600 "$work/$bench/$bench") > "$work/$bench.log" 2>&1 \
     && ! grep -qE "FAIL|%Error|Assertion failed" "$work/$bench.log"; then
    echo "units: $bench passed ($(grep -E '[0-9]+ passed' "$work/$bench.log" | tail -1))"
    passed=$((passed + 1))
  else
    echo "units: $bench FAILED, see $work/$bench.log"
    tail -5 "$work/$bench.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
