#!/bin/bash
# Flit check and unpack unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${1:-$root/build/flit}"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
status=0

# Build and run one unit test; pass only on its own pass line
run_unit() {
  local unit=$1
  local bench="$root/tb/unit/flit/${unit}_tb.sv"
  local work="$build/$unit"
  for file in "$bench" "$root/rtl/$unit.sv" "$root/rtl/hex_clock_gate.sv" "$cells"; do
    if [ ! -f "$file" ]; then
      echo "unit $unit: missing $file"
      status=1
      return
    fi
  done
  echo "unit $unit: building"
  mkdir -p "$work"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "${unit}_tb" --Mdir "$work/obj" -o "${unit}_tb" \
      "$bench" "$root/rtl/$unit.sv" "$root/rtl/hex_clock_gate.sv" "$cells" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "unit $unit: build FAILED"
    status=1
    return
  fi
  echo "unit $unit: running"
  timeout 300 "$work/obj/${unit}_tb" > "$work/run.log" 2>&1
  grep -E "^(ERROR|UNIT|[a-z ]+:)" "$work/run.log" | head -n 40
  if ! grep -q "^UNIT PASS $unit" "$work/run.log" || grep -q -E "^(ERROR|UNIT FAIL)" "$work/run.log"; then
    echo "unit $unit: FAILED"
    status=1
  fi
}

run_unit hex_unpack
run_unit hex_flit_check
exit $status
