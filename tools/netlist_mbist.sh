#!/usr/bin/env bash
# MBIST from reset on the walker's and the top's final netlists in Poppy, with a faulty data SRAM as negative
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
work=${CHECK_WORK:-$build/checks/netlist_mbist}
walker_netlist=${WALKER_NETLIST:-}
top_netlist=${TOP_NETLIST:-}
seed=${SEED:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
run_limit=${RUN_LIMIT_S:-600}

# March C- takes ten operations a word, so the 128-word register files need
# 1,280 cycles. Done must come within 1,400 cycles of the reset release.
mbist_cycles=${MBIST_CYCLES:-1400}

rm -rf "${work:?}"
mkdir -p "$work"
failed=0
cases=0

report() {
  cases=$((cases + 1))
  [ "$1" = PASS ] || failed=$((failed + 1))
  printf '%-4s  %-24s %s\n' "$1" "$2" "$3"
}

# netlist_list BENCH NETLIST...: netlists with the kit's cell models and our macro models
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

run() {
  local name=$1 list=$2 top=$3
  shift 3
  timeout "$run_limit" poppy sim -f "$list" --top "$top" --seed "$seed" -nospecify +mode=bist \
    "+mbist_cycles=$mbist_cycles" "$@" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
}

# level NAME TOP BENCH NETLIST...: a clean run must pass, and a stuck bit in every u_data0 must fail it
level() {
  local name=$1 top=$2 bench=$3
  shift 3
  netlist_list "$bench" "$@" > "$work/$name.f"

  run "$name" "$work/$name.f" "$top"
  if [ "$(cat "$work/$name.rc")" = 0 ] && grep -q '^FOUR-STATE PASS' "$work/$name.log"; then
    report PASS "$name" "$(grep '^CHECK mbist_done' "$work/$name.log" | cut -d' ' -f4-), fail 0"
  else
    report FAIL "$name" "$(grep -m1 -E '^CHECK .* FAIL|^FOUR-STATE FAIL|error' "$work/$name.log" || echo "no verdict, exit $(cat "$work/$name.rc")")"
  fi

  run "${name}_fault" "$work/$name.f" "$top" +mbist_fault=u_data0
  if grep -q 'u_data0.u_macro: bit 0 stuck at 1' "$work/${name}_fault.log" &&
     grep -q '^CHECK mbist_result FAIL done 1 fail 1' "$work/${name}_fault.log"; then
    report PASS "${name}_fault" "caught: u_data0 stuck bit gives done 1 fail 1"
  else
    report FAIL "${name}_fault" "not caught: $(grep -m1 -E '^CHECK mbist_result|^FOUR-STATE|error' "$work/${name}_fault.log" || echo "no verdict")"
  fi
}

if [ -n "$walker_netlist" ] && [ -f "$walker_netlist" ]; then
  level walker walker_reset_tb tests/four_state/walker_reset_tb.sv "$walker_netlist"
else
  report FAIL walker "no walker netlist (WALKER_NETLIST='$walker_netlist')"
fi

if [ -n "$top_netlist" ] && [ -f "$top_netlist" ] && [ -f "$walker_netlist" ]; then
  level top top_reset_tb tests/four_state/top_reset_tb.sv "$walker_netlist" "$top_netlist"
else
  report FAIL top "no top netlist (TOP_NETLIST='$top_netlist')"
fi

echo "netlist-mbist: $cases cases, $failed failed"
[ "$failed" = 0 ]
