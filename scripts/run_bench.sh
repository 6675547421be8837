#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the top-level testbench and run every case
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Runs, as in the bench section of design.json
runs=(
  "+test=workload"
  "+test=phase_step"
  "+test=phase_step_code_aided"
  "+test=decoder_stall"
  "+test=restart"
  "+test=round_trip_511"
  "+test=round_trip_512"
  "+test=round_trip_513"
  "+test=flush"
  "+test=reset_core"
  "+test=reset_axil +verilator+rand+reset+2"
  "+test=registers"
)

# Build
rtl=(rtl/swordfish_tables_pkg.sv $(ls rtl/*.sv | grep -v swordfish_tables_pkg.sv))
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  +define+FUNCTIONAL --top-module swordfish_demod_tb -Mdir "$build/obj" -o swordfish_demod_tb \
  "${rtl[@]}" tb/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/swordfish_demod_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=\([^ ]*\).*/\1/')
  log="$build/$name.log"
  timeout 300 "$build/obj/swordfish_demod_tb" +verilator+seed+1 $run +period_ns=7.518 > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    verdict=${verdict:-"no verdict"}
  fi
  printf '%-24s %-8s %s\n' "$name" "${seconds:-?}" "$verdict"
  grep '^FIGURE' "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
