#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the top-level testbench and run every case
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Runs of the bench sections of both design descriptions, with the two
# round trips that they leave out, at the default MF0_SPAN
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

# Pairing at the run queue's head and the code-aided gain's timing, beyond
# the twelve runs that the sign-off's bench may take
grade_runs=(
  "+test=adjacent_runs"
  "+test=run_start_drop"
  "+test=gain_window"
  "+test=reset_core_gain"
)

# Runs at the other accepted spans, each on its own build
span_runs=(
  "3 +test=full_rate_span3"
  "5 +test=full_rate_span5"
)

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

build_bench() {
  local objects=$1
  local top=$2
  local rtl=(rtl/swordfish_tables_pkg.sv
             $(ls rtl/*.sv | grep -v -e swordfish_tables_pkg.sv -e swordfish_demod.sv) "$top")
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    +define+FUNCTIONAL --top-module swordfish_demod_tb -Mdir "$objects" -o swordfish_demod_tb \
    "${rtl[@]}" tb/models/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/swordfish_demod_tb.sv > "$objects.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    echo "build $objects failed"
    grep -m 20 '%Error' "$objects.log"
  fi
  return $status
}

passed=0
failed=0

build_bench "$build/obj" rtl/swordfish_demod.sv
default_built=$?
default_span=$(sed -n 's/.*parameter int MF0_SPAN = \([0-9]*\).*/\1/p' rtl/swordfish_demod.sv)

# The bench may not override a parameter of the design, so each span build
# takes a copy of the top level with its MF0_SPAN default changed, as the
# flow would see it.
declare -A span_built
for entry in "${span_runs[@]}"; do
  span=${entry%% *}
  top="$build/span$span/swordfish_demod.sv"
  mkdir -p "$build/span$span"
  sed "s/parameter int MF0_SPAN = [0-9]\+\b/parameter int MF0_SPAN = $span/" rtl/swordfish_demod.sv > "$top"
  if ! grep -q "parameter int MF0_SPAN = $span\b" "$top"; then
    echo "build $build/obj_span$span failed: no MF0_SPAN default in rtl/swordfish_demod.sv"
    span_built[$span]=1
    continue
  fi
  build_bench "$build/obj_span$span" "$top"
  span_built[$span]=$?
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_case() {
  local objects=$1
  local built=$2
  local run=$3
  local span=$4
  local name verdict seconds log

  name=$(echo "$run" | sed 's/^+test=\([^ ]*\).*/\1/')
  log="$build/$name.log"
  if [ "$built" -ne 0 ]; then
    failed=$((failed + 1))
    printf '%-24s %-8s %s\n' "$name" "?" "no build"
    return
  fi

  timeout 300 "$objects/swordfish_demod_tb" +verilator+seed+1 $run +mf0_span=$span +period_ns=7.518 \
    > "$log" 2>&1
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
}

for run in "${runs[@]}" "${grade_runs[@]}"; do
  run_case "$build/obj" $default_built "$run" $default_span
done

for entry in "${span_runs[@]}"; do
  span=${entry%% *}
  run_case "$build/obj_span$span" ${span_built[$span]} "${entry#* }" $span
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
