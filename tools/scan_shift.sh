#!/usr/bin/env bash
# Scan shift through every chain of the stitched netlists in Poppy, with a broken chain as negative
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
work=${CHECK_WORK:-$build/checks/scan_shift}
walker_netlist=${WALKER_NETLIST:-}
top_netlist=${TOP_NETLIST:-}
seed=${SEED:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
run_limit=${RUN_LIMIT_S:-600}

rm -rf "${work:?}"
mkdir -p "$work"
failed=0
cases=0

report() {
  cases=$((cases + 1))
  [ "$1" = PASS ] || failed=$((failed + 1))
  printf '%-4s  %-30s %s\n' "$1" "$2" "$3"
}

# netlist_list NETLIST...: netlists with the kit's cell models and the shift bench
netlist_list() {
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
  echo tests/four_state/scan_shift_tb.sv
}

# trace NAME TOP NETLIST...: chain lengths and inversions into NAME.hex, members into NAME.members
trace() {
  local name=$1 top=$2
  shift 2
  local report_file
  report_file=$(dirname "$1")/scan_chains.txt
  # A report named in WALKER_SCAN_REPORT or TOP_SCAN_REPORT is always read, so a missing one fails the trace.
  local given=
  [ "$name" = walker ] && given=${WALKER_SCAN_REPORT:-}
  [ "$name" = top ] && given=${TOP_SCAN_REPORT:-}
  [ -n "$given" ] && report_file=$given
  local options=(--top "$top" --memory "$work/$name.hex" --list "$work/$name.members")
  [ -f "$report_file" ] || [ -n "$given" ] && options+=(--report "$report_file")
  if python3 scripts/scan_chains.py "${options[@]}" "$@" > "$work/$name.trace" 2>&1; then
    report PASS "${name}_trace" "$(grep -c '^chain ' "$work/$name.trace") chains traced$([ -f "$report_file" ] && echo ", as the stitching report gives")"
    return 0
  fi
  report FAIL "${name}_trace" "$(grep -m1 -E '^ERROR|Error|chain .* (ends|no flops)' "$work/$name.trace" || tail -1 "$work/$name.trace")"
  return 1
}

# shift_run NAME CHAINS_HEX LIST [OPTIONS]: one simulation; its log is NAME.log
shift_run() {
  local name=$1 chains=$2 list=$3
  shift 3
  timeout "$run_limit" poppy sim -f "$list" --top scan_shift_tb --seed "$seed" -nospecify "$@" "+chains=$chains" \
    > "$work/$name.log" 2>&1
  echo $? > "$work/$name.rc"
}

# one line per chain, then the verdict
shift_result() {
  local name=$1 log=$work/$1.log
  if ! grep -q '^SCAN \(PASS\|FAIL\)' "$log"; then
    report FAIL "$name" "no verdict, exit $(cat "$work/$name.rc"): $(grep -m1 -i error "$log")"
    return
  fi
  while read -r _ chain _ length _ invert verdict rest; do
    report "${verdict%:}" "$name chain $chain" "length $length, inverting $invert, $rest"
  done < <(grep '^CHAIN ' "$log")
  grep -q '^SCAN PASS' "$log" && [ "$(cat "$work/$name.rc")" = 0 ] || report FAIL "$name" "$(grep '^SCAN' "$log")"
}

# walker
if [ -n "$walker_netlist" ] && [ -f "$walker_netlist" ]; then
  netlist_list "$walker_netlist" > "$work/walker.f"
  if trace walker jloc_walker "$walker_netlist"; then
    shift_run walker "$work/walker.hex" "$work/walker.f"
    shift_result walker
  fi
else
  report FAIL walker "no stitched walker netlist (WALKER_NETLIST='$walker_netlist')"
fi

# top, with the walker's netlist in its four blocks
if [ -n "$top_netlist" ] && [ -f "$top_netlist" ] && [ -f "$walker_netlist" ]; then
  netlist_list "$walker_netlist" "$top_netlist" > "$work/top.f"
  if trace top jloc_top "$top_netlist" "$walker_netlist"; then
    shift_run top "$work/top.hex" "$work/top.f" -D SCAN_TOP
    shift_result top
  fi
else
  report FAIL top "no stitched top netlist (TOP_NETLIST='$top_netlist')"
fi

# Negative: the walker with its chain 1 cut in the middle, shifted with the uncut
# netlist's chain table, must fail on chain 1, and its trace must fail too. It
# shows something only where chain 1 passes on the uncut netlist.
if [ -f "$work/walker.members" ] && [ -s "$work/walker.members" ]; then
  middle=$(awk '$1 == 1 { flops[n++] = $2 } END { if (n) print flops[int(n / 2)] }' "$work/walker.members")
  CUT_FLOP=$middle perl -0777 -pe 's/(\s\\?\Q$ENV{CUT_FLOP}\E\s+\([^;]*?\.SI\()[^)]*\)/${1}1\x27b0)/' \
    "$walker_netlist" > "$work/negative_cut.v"
  if [ -z "$middle" ] || cmp -s "$walker_netlist" "$work/negative_cut.v"; then
    report FAIL negative_cut "the edit matched nothing"
  else
    netlist_list "$work/negative_cut.v" > "$work/negative_cut.f"
    shift_run negative_cut "$work/walker.hex" "$work/negative_cut.f"
    if ! grep -q '^CHAIN 1 .* PASS' "$work/walker.log"; then
      report FAIL negative_cut "proves nothing: chain 1 fails on the uncut netlist too"
    elif grep -q '^CHAIN 1 .* FAIL' "$work/negative_cut.log" && grep -q '^SCAN FAIL' "$work/negative_cut.log"; then
      report PASS negative_cut "caught: $(grep '^CHAIN 1 ' "$work/negative_cut.log")"
    else
      report FAIL negative_cut "not caught: $(grep -m1 -E '^CHAIN 1 |^SCAN|error' "$work/negative_cut.log")"
    fi
    if python3 scripts/scan_chains.py --top jloc_walker "$work/negative_cut.v" > "$work/negative_cut.trace" 2>&1; then
      report FAIL negative_cut_trace "not caught: the cut chain traced"
    else
      report PASS negative_cut_trace "caught: $(grep -m1 '^ERROR' "$work/negative_cut.trace")"
    fi
  fi
else
  report FAIL negative_cut "no traced walker chains to cut"
fi

echo "scan-shift: $cases cases, $failed failed"
[ "$failed" = 0 ]
