#!/bin/bash
# Register, log and generator unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/regs"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
macros="$root/model/macros/fakeram_256x128.sv $root/model/macros/fakeram7_256x32.sv $root/model/macros/fakeregfile_128x64.sv"
status=0

# List the sources of one bench
sources() {
  case $1 in
    hex_regs_tb)
      echo "$root/rtl/hex_sync.sv $root/rtl/hex_clock_gate.sv $root/rtl/hex_ahb_regs.sv $root/rtl/hex_core_regs.sv $root/rtl/hex_log_fifo.sv"
      ;;
    hex_generator_tb)
      echo "$macros $root/rtl/hex_clock_gate.sv $root/rtl/hex_sram_256x128.sv $root/rtl/hex_sram_256x32.sv $root/rtl/hex_regfile_128x64.sv $root/rtl/hex_tracker.sv $root/rtl/hex_shadow_bank.sv $root/rtl/hex_generator.sv"
      ;;
  esac
}

# Pass only on the bench's own pass line, with no failure printed
judge() {
  local name=$1
  local log=$2
  grep -E "^(step|FIGURE|FAIL|BENCH)" "$log" | head -n 60
  if ! grep -q "^BENCH PASS" "$log" || grep -q -E "^(FAIL|BENCH FAIL)|%Error" "$log"; then
    echo "$name: FAILED"
    status=1
  else
    echo "$name: passed"
  fi
}

# Build and run one bench on Verilator
run_verilator() {
  local bench=$1
  local work="$build/$bench"
  local files="$cells $(sources "$bench") $root/tb/unit/regs/$bench.sv"
  for file in $files; do
    if [ ! -f "$file" ]; then
      echo "$bench: missing $file"
      status=1
      return
    fi
  done
  echo "$bench: building with Verilator"
  mkdir -p "$work"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "$bench" --Mdir "$work/obj" -o "$bench" $files > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "$bench: build FAILED"
    status=1
    return
  fi
  echo "$bench: running"
  timeout 300 "$work/obj/$bench" > "$work/run.log" 2>&1
  judge "$bench" "$work/run.log"
}

# Run the register bench again on Icarus, which keeps unknown values
run_icarus() {
  local bench=hex_regs_tb
  local work="$build/${bench}_icarus"
  echo "$bench: building with Icarus"
  mkdir -p "$work"
  if ! iverilog -g2012 -o "$work/$bench.vvp" -s "$bench" $cells $(sources "$bench") "$root/tb/unit/regs/$bench.sv" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "$bench: Icarus build FAILED"
    status=1
    return
  fi
  echo "$bench: running on Icarus"
  timeout 300 vvp -n "$work/$bench.vvp" > "$work/run.log" 2>&1
  judge "$bench on Icarus" "$work/run.log"
}

run_verilator hex_regs_tb
run_icarus
run_verilator hex_generator_tb
exit $status
