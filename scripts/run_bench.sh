#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every run
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
area="build/bench"
threads=4
period_ns=1.0

runs=(
  "+test=workload"
  "+test=replay"
  "+test=lane_reset"
  "+test=power_up"
  "+test=core_reset"
  "+test=ahb"
  "+test=tracker"
  "+test=snoop"
  "+test=errors"
  "+test=credits"
  "+test=counterexamples"
  "+test=snoop_issue"
)

# Pick runs by name, for example: scripts/run_bench.sh replay snoop
if [ "$#" -gt 0 ]; then
  selected=()
  for name in "$@"; do
    selected+=("+test=$name")
  done
  runs=("${selected[@]}")
fi

# Kit cells that the RTL wrappers instantiate, read in place from the platform
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit_files=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
)
for file in "${kit_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "build: missing kit cell file $file"
    exit 1
  fi
done
design_files=(model/macros/*.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
bench_files=(
  tb/hex_bench_pkg.sv
  model/hex_reference.sv
  tb/hex_device.sv
  tb/hex_lane_driver.sv
  tb/hex_tx_sink.sv
  tb/hex_ahb_master.sv
  tb/hex_tb.sv
)

mkdir -p "$area"
echo "build: verilator, $threads threads, into $area/obj"
build_start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module hex_tb -Itests/cases -Mdir "$area/obj" \
  "${kit_files[@]}" "${design_files[@]}" "${bench_files[@]}" > "$area/build.log" 2>&1 || {
  tail -40 "$area/build.log"
  echo "build: FAILED (see $area/build.log)"
  exit 1
}
echo "build: done in $(( $(date +%s) - build_start )) s"

passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name="${plusargs#+}"
  name="${name// +/,}"
  log="$area/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  "$area/obj/Vhex_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf 'run %-22s %s  %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /' || true
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs: %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
