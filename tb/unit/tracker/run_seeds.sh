#!/bin/bash
# Checker unit test over many seeds
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/tracker/seeds}
rtl_dir=${2:-$root/rtl}
first=${FIRST_SEED:-1}
last=${LAST_SEED:-40}
jobs=${THREADS:-2}
bench=hex_checker_tb
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macros="$root/model/macros/fakeram_256x128.sv $root/model/macros/fakeram7_256x32.sv $root/model/macros/fakeregfile_128x64.sv"
rtl="hex_unpack.sv hex_checker.sv hex_tracker.sv hex_shadow_bank.sv hex_regfile_128x64.sv hex_sram_256x128.sv hex_sram_256x32.sv hex_clock_gate.sv"
mkdir -p "$build"
start=$(date +%s)

# Build once on Verilator
files=""
for file in $rtl; do
  files="$files $rtl_dir/$file"
done
echo "== $bench: building from $rtl_dir"
rm -rf "$build/obj_$bench"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$bench" -Mdir "$build/obj_$bench" $files $macros "$cells" "$root/tb/unit/tracker/$bench.sv" \
    > "$build/$bench.build.log" 2>&1; then
  tail -n 20 "$build/$bench.build.log"
  echo "== $bench: build failed, see $build/$bench.build.log"
  exit 2
fi
echo "== $bench: built in $(( $(date +%s) - start )) s"

# Run one seed, print its result and leave its verdict beside its log
run_seed() {
  local seed=$1
  local log=$build/seed_$seed.log
  local begin
  local reason
  begin=$(date +%s)
  rm -f "$build/seed_$seed.verdict"
  (cd "$root" && timeout 1200 "$build/obj_$bench/V$bench" +verilator+seed+"$seed" > "$log" 2>&1)
  if grep -q "^1 passed, 0 failed" "$log" && ! grep -q "%Error\|^ERROR" "$log"; then
    echo passed > "$build/seed_$seed.verdict"
    echo "seed $seed: passed in $(( $(date +%s) - begin )) s"
  else
    echo failed > "$build/seed_$seed.verdict"
    reason=$(grep -m 1 -E "^ERROR|%Error|watchdog" "$log")
    echo "seed $seed: failed in $(( $(date +%s) - begin )) s: ${reason:-no pass line}"
  fi
  grep "^note" "$log" | sed "s/^/seed $seed: /"
}

# Run the seeds, a few at a time
running=0
for seed in $(seq "$first" "$last"); do
  run_seed "$seed" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Count the verdicts
passed=0
failed=0
failed_seeds=""
for seed in $(seq "$first" "$last"); do
  if [ "$(cat "$build/seed_$seed.verdict" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_seeds="$failed_seeds $seed"
  fi
done
echo "== $bench seeds $first to $last: $passed passed, $failed failed${failed_seeds:+ (seeds$failed_seeds)} in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
