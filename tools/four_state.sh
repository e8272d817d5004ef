#!/usr/bin/env bash
# Four-state reset runs in Poppy: RTL and netlists of the walker and the top, with negatives
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
work=${CHECK_WORK:-$build/checks/four_state}
walker_netlist=${WALKER_NETLIST:-}
top_netlist=${TOP_NETLIST:-}
seed=${SEED:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
run_limit=${RUN_LIMIT_S:-600}

rm -rf "${work:?}"
mkdir -p "$work"
failed=0
cases=0

# file lists
# rtl_list ROOT BENCH: the RTL under ROOT (a checkout or a changed copy), the macro models and a bench
rtl_list() {
  sed "s#^#$1/#" rtl/files.f
  ls macros/*.v
  echo "-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "+incdir+tests/four_state"
  echo tests/four_state/four_state_pkg.sv
  echo "$2"
}

# netlist_list BENCH NETLIST...: netlists with the kit's cell models
netlist_list() {
  local bench=$1
  shift
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $kit/asap7sc7p5t_$group.v"
  done
  echo "-v $kit/empty.v"
  for model in ${CELL_MODELS:-}; do
    echo "-v $model"
  done
  ls macros/*.v
  printf '%s\n' "$@"
  echo rtl/jloc_pkg.sv
  echo "+incdir+tests/four_state"
  echo tests/four_state/four_state_pkg.sv
  echo "$bench"
}

report() {
  cases=$((cases + 1))
  [ "$1" = PASS ] || failed=$((failed + 1))
  printf '%-4s  %-34s %s\n' "$1" "$2" "$3"
}

# run NAME LIST TOP [OPTIONS]: one simulation; its log is NAME.log
run() {
  local name=$1 list=$2 top=$3
  shift 3
  timeout "$run_limit" poppy sim -f "$list" --top "$top" --seed "$seed" "$@" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
}

# expect_pass NAME: the bench ended with a pass and the simulator with 0
expect_pass() {
  local log=$work/$1.log
  if [ "$(cat "$work/$1.rc")" = 0 ] && grep -q '^FOUR-STATE PASS' "$log" && ! grep -q '^CHECK .* FAIL' "$log"; then
    report PASS "$1" "$(grep -c '^CHECK .* PASS' "$log") checks"
  else
    report FAIL "$1" "$(grep -m1 -E '^CHECK .* FAIL|^FOUR-STATE FAIL|error' "$log" || echo "no verdict, exit $(cat "$work/$1.rc")")"
  fi
}

# expect_caught NAME CHECK: a negative counts only when the bench ran to its end and CHECK failed
expect_caught() {
  local log=$work/$1.log
  if grep -q '^FOUR-STATE FAIL [0-9]' "$log" && grep -q "^CHECK $2 FAIL" "$log"; then
    report PASS "$1" "caught: $(grep -m1 "^CHECK $2 FAIL" "$log")"
  else
    report FAIL "$1" "not caught: $(grep -m1 -E "^CHECK $2 |^FOUR-STATE|error" "$log" || echo "no verdict, exit $(cat "$work/$1.rc")")"
  fi
}

# negative_copy NAME FILE SED: a copy of the RTL with one file changed; fails when the edit matches nothing
negative_copy() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  cp -r rtl "$work/$1/"
  sed -i "$3" "$work/$1/$2"
  ! cmp -s "$2" "$work/$1/$2"
}

# RTL, walker alone and top
walker_bench=tests/four_state/walker_reset_tb.sv
top_bench=tests/four_state/top_reset_tb.sv
rtl_list . "$walker_bench" > "$work/rtl_walker.f"
rtl_list . "$top_bench" > "$work/rtl_top.f"
for mode in func bist; do
  run "rtl_walker_$mode" "$work/rtl_walker.f" walker_reset_tb "+mode=$mode"
  expect_pass "rtl_walker_$mode"
  run "rtl_top_$mode" "$work/rtl_top.f" top_reset_tb "+mode=$mode"
  expect_pass "rtl_top_$mode"
done

# walker's placed netlist
if [ -n "$walker_netlist" ] && [ -f "$walker_netlist" ]; then
  netlist_list "$walker_bench" "$walker_netlist" > "$work/netlist_walker.f"
  for mode in func bist; do
    run "netlist_walker_$mode" "$work/netlist_walker.f" walker_reset_tb -nospecify "+mode=$mode"
    expect_pass "netlist_walker_$mode"
  done
else
  report FAIL netlist_walker "no placed walker netlist (WALKER_NETLIST='$walker_netlist')"
fi

# top netlist with the walker's in its four blocks
if [ -n "$top_netlist" ] && [ -f "$top_netlist" ] && [ -n "$walker_netlist" ] && [ -f "$walker_netlist" ]; then
  netlist_list "$top_bench" "$walker_netlist" "$top_netlist" > "$work/netlist_top.f"
  for mode in func bist; do
    run "netlist_top_$mode" "$work/netlist_top.f" top_reset_tb -nospecify "+mode=$mode"
    expect_pass "netlist_top_$mode"
  done
else
  report FAIL netlist_top "no top netlist (TOP_NETLIST='$top_netlist')"
fi

# negatives
# The walker's core reset stage stuck released: its logic never leaves X.
if negative_copy negative_walker_reset rtl/walker/jloc_walker.sv 's/core_rst_n_q <= core_rst_n;/core_rst_n_q <= 1'"'"'b1;/'; then
  rtl_list "$work/negative_walker_reset" "$walker_bench" > "$work/negative_walker_reset.f"
  run negative_walker_reset "$work/negative_walker_reset.f" walker_reset_tb +mode=func
  expect_caught negative_walker_reset no_unknown_outputs
else
  report FAIL negative_walker_reset "the edit matched nothing"
fi

# No tag sweep at all, so the tags stay as the SRAM model starts them (DR-7).
if negative_copy negative_walker_sweep rtl/walker/jloc_walker_control.sv 's/sweep_active_q <= 1'"'"'b1;/sweep_active_q <= 1'"'"'b0;/g'; then
  rtl_list "$work/negative_walker_sweep" "$walker_bench" > "$work/negative_walker_sweep.f"
  run negative_walker_sweep "$work/negative_walker_sweep.f" walker_reset_tb +mode=func
  expect_caught negative_walker_sweep no_unknown_outputs
else
  report FAIL negative_walker_sweep "the edit matched nothing"
fi

# The enable edge detector without reset, so a core reset with walk_enable held high
# restarts no credits (DR-4).
if negative_copy negative_walker_credits rtl/walker/jloc_walker_control.sv \
    "s/^      enable_q <= 1'b0;\$/      enable_q <= walk_enable;/; s/^      enable_delay_q <= 1'b0;\$/      enable_delay_q <= enable_q;/"; then
  rtl_list "$work/negative_walker_credits" "$walker_bench" > "$work/negative_walker_credits.f"
  run negative_walker_credits "$work/negative_walker_credits.f" walker_reset_tb +mode=func
  expect_caught negative_walker_credits dr4_credits_enable_held
else
  report FAIL negative_walker_credits "the edit matched nothing"
fi

# The top's own core reset stage stuck released.
if negative_copy negative_top_reset rtl/top/jloc_top.sv 's/core_reset_n <= core_rst_sync_n;/core_reset_n <= 1'"'"'b1;/'; then
  rtl_list "$work/negative_top_reset" "$top_bench" > "$work/negative_top_reset.f"
  run negative_top_reset "$work/negative_top_reset.f" top_reset_tb +mode=func
  expect_caught negative_top_reset no_unknown_outputs
else
  report FAIL negative_top_reset "the edit matched nothing"
fi

# The placed walker with its core reset pin cut off inside.
if [ -n "$walker_netlist" ] && [ -f "$walker_netlist" ]; then
  sed "s/(core_rst_n)/(1'b1)/g" "$walker_netlist" > "$work/negative_netlist_reset.v"
  if cmp -s "$walker_netlist" "$work/negative_netlist_reset.v"; then
    report FAIL negative_netlist_reset "the edit matched nothing"
  else
    netlist_list "$walker_bench" "$work/negative_netlist_reset.v" > "$work/negative_netlist_reset.f"
    run negative_netlist_reset "$work/negative_netlist_reset.f" walker_reset_tb -nospecify +mode=func
    expect_caught negative_netlist_reset no_unknown_outputs
  fi
fi

echo "four-state: $cases cases, $failed failed"
[ "$failed" = 0 ]
