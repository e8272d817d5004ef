#!/usr/bin/env bash
# Builds the top-level testbench and runs every run in Verilator and in Poppy
set -u
cd "$(dirname "$0")/.."

out=$(realpath -m "${BENCH_DIR:-build/bench}")
period_ns=1.25
runs=(
  "+test=workload"
  "+test=idle"
  "+test=one_walker"
  "+test=misses"
  "+test=short"
  "+test=errors"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=switch"
  "+test=mbist +mbist_fault=u_walker2.u_data1"
  "+test=mbist +mbist_fault=u_rob0"
)
# BENCH_SRC holds a patched copy of rtl/, macros/, tb/ and tests/, and BENCH_EXTRA_RUNS
# adds runs separated by ';'
if [ -n "${BENCH_EXTRA_RUNS:-}" ]; then
  IFS=';' read -r -a extra <<< "$BENCH_EXTRA_RUNS"
  runs+=("${extra[@]}")
fi
if [ -n "${BENCH_ONLY_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$BENCH_ONLY_RUNS"
fi
mkdir -p "$out/logs"
cd "${BENCH_SRC:-.}"

# The kit's clock-gate model times its inputs through specify blocks, which neither simulator
# runs here, so both take this functional one.
cat > "$out/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF

{
  cat rtl/files.f
  ls macros/*.v
  echo "$out/ICGx1_ASAP7_75t_R.v"
  cat tb/files.f
} > "$out/bench.f"

passed=0
failed=0

# verdict: the last line the bench printed is BENCH PASS, with no failure anywhere
judge() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

record() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Verilator
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -f "$out/bench.f" --top jloc_tb -Mdir "$out/verilator" -o jloc_tb -j 8 > "$out/logs/verilator_build.log" 2>&1; then
  echo "verilator build FAIL (see $out/logs/verilator_build.log)"
  failed=$((failed + 1))
else
  total=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
    log="$out/logs/verilator_${name//[=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 600 "$out/verilator/jloc_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(judge "$log")
    record "$verdict"
    printf 'verilator %-44s %s %6.2f s %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE cycles' "$log" | tail -n 1)"
  done
  printf 'verilator runs took %.1f s together\n' "$total"
fi

# Poppy, four-state
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
  log="$out/logs/poppy_${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$out/bench.f" --top jloc_tb --cache "$out/poppy" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  verdict=$(judge "$log")
  [ "$status" -ne 0 ] && verdict=FAIL
  record "$verdict"
  printf 'poppy     %-44s %s %6.2f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
