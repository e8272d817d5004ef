#!/bin/sh
# Activity of one testbench run over one of its FIGURE windows, for power analysis.
# tools/power_sim.sh TEST WINDOW PROBE_LIST DUMP_LIST OUT
#   TEST        bench run (+test=TEST)
#   WINDOW      figure prefix: the run prints FIGURE WINDOW_start_ns and WINDOW_end_ns
#   PROBE_LIST  file list of a quick run that finds the window (the RTL)
#   DUMP_LIST   file list of the run that is dumped (RTL or netlists, with scripts/power_window.sv)
#   OUT         prefix of OUT.probe.log, OUT.log, OUT.vcd and OUT.window
# DUMP_NETLIST=1 dumps only the nets of the top and the partitions, for netlists.
# PERIOD_NS sets the core clock of both runs (+period_ns), else the testbench's own.
# The dumped run must print the same window as the probe, and both must pass.
set -eu

SIM_TOOL=${SIM_TOOL:-poppy}
SIM_THREADS=${SIM_THREADS:-4}
PYTHON=${PYTHON:-python3}

if [ $# -ne 5 ]; then
  echo "FAIL  usage: tools/power_sim.sh TEST WINDOW PROBE_LIST DUMP_LIST OUT" >&2
  echo "  the run +test=TEST prints FIGURE WINDOW_start_ns and WINDOW_end_ns; PROBE_LIST (the RTL) finds them," >&2
  echo "  DUMP_LIST is dumped over them into OUT.vcd; DUMP_NETLIST=1 dumps only the nets of each level" >&2
  exit 2
fi
test_name=$1
window=$2
probe_list=$3
dump_list=$4
out=$5
mkdir -p "$(dirname "$out")"

for list in "$probe_list" "$dump_list"; do
  if [ ! -r "$list" ]; then
    echo "FAIL  missing file list $list" >&2
    exit 2
  fi
done

# last line BENCH PASS, unless ALLOW_BENCH_FAIL=1 lets a failing run through with a warning
check_run() {
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -1 | cut -c1-10)" = "BENCH PASS" ]; then
    return 0
  fi
  if [ "${ALLOW_BENCH_FAIL:-0}" = 1 ]; then
    echo "WARN  $1 does not end in BENCH PASS, taken anyway because ALLOW_BENCH_FAIL=1" >&2
    return 0
  fi
  echo "FAIL  $1 does not end in BENCH PASS" >&2
  grep -E '^(ERROR|BENCH)|error' "$1" | head -5 >&2
  exit 1
}

figure() {
  value=$(sed -n "s/^FIGURE $2 \([0-9.]*\)\$/\1/p" "$1" | tail -1)
  if [ -z "$value" ]; then
    echo "FAIL  $1 prints no FIGURE $2" >&2
    exit 1
  fi
  echo "$value"
}

period_option=
if [ -n "${PERIOD_NS:-}" ]; then
  period_option=+period_ns=$PERIOD_NS
fi

# probe run
# The window comes from a quick run first, because the dump has to start at its beginning.
"$SIM_TOOL" sim -f "$probe_list" --top jloc_tb +test="$test_name" $period_option --threads "$SIM_THREADS" -nospecify \
  > "$out.probe.log" 2>&1 || { tail -20 "$out.probe.log" >&2; echo "FAIL  probe run of $test_name" >&2; exit 1; }
check_run "$out.probe.log"
from_ns=$(figure "$out.probe.log" "${window}_start_ns")
to_ns=$(figure "$out.probe.log" "${window}_end_ns")

# dumped run
netlist_option=
if [ "${DUMP_NETLIST:-0}" = 1 ]; then
  netlist_option=+dump_netlist
fi
rm -f "$out.full.vcd" "$out.vcd"
"$SIM_TOOL" sim -f "$dump_list" --top power_window +test="$test_name" $period_option --threads "$SIM_THREADS" -nospecify \
  +dump_from_ns="$from_ns" +dump_to_ns="$to_ns" +dump_file="$out.full.vcd" $netlist_option \
  > "$out.log" 2>&1 || { tail -20 "$out.log" >&2; echo "FAIL  dumped run of $test_name" >&2; exit 1; }
check_run "$out.log"
if [ "$(figure "$out.log" "${window}_start_ns") $(figure "$out.log" "${window}_end_ns")" != "$from_ns $to_ns" ]; then
  echo "FAIL  the dumped run moved the window $from_ns to $to_ns ns" >&2
  exit 1
fi

"$PYTHON" scripts/vcd_window.py "$out.full.vcd" "$from_ns" "$to_ns" "$out.vcd"
rm -f "$out.full.vcd"
echo "$from_ns $to_ns" > "$out.window"
echo "INFO  $test_name: window $from_ns to $to_ns ns in $out.vcd"
