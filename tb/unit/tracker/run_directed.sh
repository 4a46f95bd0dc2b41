#!/bin/bash
# Directed checker unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$1
build=$2
rtl_dir=${3:-$root/rtl}
shift $(( $# < 3 ? $# : 3 ))
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macros="$root/model/macros/fakeram_256x128.sv $root/model/macros/fakeram7_256x32.sv $root/model/macros/fakeregfile_128x64.sv"
rtl="hex_unpack.sv hex_checker.sv hex_tracker.sv hex_shadow_bank.sv hex_regfile_128x64.sv hex_sram_256x128.sv hex_sram_256x32.sv hex_clock_gate.sv"
mkdir -p "$build"

# Build on Verilator only, since Icarus rejects the tracker's queue update
files=""
for file in $rtl; do
  files="$files $rtl_dir/$file"
done
echo "== $bench: building from $rtl_dir"
rm -rf "$build/obj_$bench"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$bench" -Mdir "$build/obj_$bench" $files $macros "$cells" "$root/tb/unit/tracker/$bench.sv" \
    > "$build/$bench.build.log" 2>&1; then
  tail -n 20 "$build/$bench.build.log"
  echo "== $bench: build failed, see $build/$bench.build.log"
  exit 2
fi

# Run, and pass only on the bench's own pass line
echo "== $bench: running"
(cd "$root" && "$build/obj_$bench/V$bench" "$@") > "$build/$bench.log" 2>&1
cat "$build/$bench.log"
if grep -q "^1 passed, 0 failed" "$build/$bench.log" && ! grep -q "%Error\|^ERROR" "$build/$bench.log"; then
  echo "== $bench: passed"
  exit 0
fi
echo "== $bench: failed, see $build/$bench.log"
exit 1
