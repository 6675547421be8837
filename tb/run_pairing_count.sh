#!/usr/bin/env bash
# ============================================================================
# run_pairing_count.sh  Build the pairing-count testbench and run its cases
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=${PAIRING_BUILD:-build/pairing_count}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

runs=(disable_enable fifth_run late_return)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# RTL_DIR runs the cases on a copy of rtl/
source_dir=${RTL_DIR:-rtl}
rtl=("$source_dir/swordfish_tables_pkg.sv"
     $(ls "$source_dir"/*.sv | grep -v swordfish_tables_pkg.sv))
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  +define+FUNCTIONAL --top-module pairing_count_tb -Mdir "$build/obj" -o pairing_count_tb \
  "${rtl[@]}" tb/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/pairing_count_tb.sv > "$build/obj.log" 2>&1
built=$?
if [ $built -ne 0 ]; then
  echo "build $build/obj failed"
  grep -m 20 '%Error' "$build/obj.log"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0

for name in "${runs[@]}"; do
  log="$build/$name.log"
  if [ $built -ne 0 ]; then
    failed=$((failed + 1))
    printf '%-16s %-8s %s\n' "$name" "?" "no build"
    continue
  fi

  timeout 120 "$build/obj/pairing_count_tb" +test=$name +period_ns=7.518 > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  if [[ "$verdict" == "BENCH PASS"* ]] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    verdict=${verdict:-"no verdict"}
  fi
  printf '%-16s %-8s %s\n' "$name" "${seconds:-?}" "$verdict"
  grep -E '^(FIGURE|FAIL|cycle)' "$log" | head -30
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
