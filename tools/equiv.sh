#!/bin/sh
# Equivalence of a netlist with the synthesis reference of its level.
# Registers are free (mode settled), because the synthesis netlist itself
# does not pair one to one with the reference once clock gates share enables.
# usage: equiv.sh REFERENCE NETLIST TOP WORK
# environment: LIB_FILES, EQUIV_CLOCKS, EQUIV_CONSTANTS (name=value words),
# EQUIV_HINTS (the synthesis hints folder), EQUIV_TOOL, TOOL_THREADS
set -eu

reference=$1
netlist=$2
top=$3
work=$4

# The checker refuses inputs in its own folder and paths through links, so
# the inputs are copied one folder below a real working folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp "$netlist" "$work/in/netlist.v"
hints=$(cd "$EQUIV_HINTS" && pwd -P)

libs=""
for lib in $LIB_FILES; do
  libs="$libs, '$(readlink -f "$lib")'"
done
clocks=""
for clock in $EQUIV_CLOCKS; do
  clocks="$clocks, $clock"
done
constants=""
for pair in $EQUIV_CONSTANTS; do
  constants="$constants, ${pair%%=*}: ${pair#*=}"
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs#, }]
golden_x: free
mode: settled
coarse_cells: true
clock: [${clocks#, }]
constants: {${constants#, }}
control_rule: off
clock_gates: as_enables
ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L]
hints: ['$hints']
threads: ${TOOL_THREADS:-8}
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
JOB

cd "$work"
status=0
"${EQUIV_TOOL:-eqcheck}" --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equivalence not proved (exit $status), see $work/equiv.log"
  exit 1
fi
echo "equivalence proved: $netlist"
