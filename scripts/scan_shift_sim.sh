#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
odb=${SCAN_ODB:-$build/6_dplace.odb}
order=${SCAN_ORDER:-$build/scan/chain_order.txt}
work=${SCAN_SIM_DIR:-$build/scan_sim}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$(date +%s)

fail() {
    echo "Scan shift simulation: FAIL, $*"
    exit 1
}

mkdir -p "$work" || fail "cannot make $work"
for file in "$order" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/scan/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "$file is missing"
done

# Write the netlist from the stitched database, unless a netlist is given
if [ -n "${SCAN_NETLIST:-}" ]; then
    netlist=$SCAN_NETLIST
    [ -f "$netlist" ] || fail "$netlist is missing"
else
    [ -f "$odb" ] || fail "$odb is missing"
    netlist=$work/netlist.v
    echo "Writing $netlist from $odb"
    printf 'set_thread_count 1\nread_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "write_verilog, see $work/write_netlist.log"
fi
echo "Netlist $netlist, chain order $order"

# The kit ships RVT models only, so LVT and SLVT instances take the RVT model of their cell
sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)\b/\1R/' "$netlist" > "$work/netlist_rvt.v" \
    || fail "cannot map $netlist"

# Give the flops a clock-to-output delay. The models have none, and in zero-delay simulation
# a flop behind a clock gate would otherwise take its neighbour's new value on the same edge.
sed -E 's/buf \((QN?), int_fwire_(IQN?)\);/buf #0.02 (\1, int_fwire_\2);/' \
    "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_rvt.v" || fail "cannot copy the flop models"

# Make the chain table and the check of every chain flop from the chain order
awk '
    NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { bad = 1; exit }
    {
        name = $4
        gsub(/\\/, "", name)
        if ($2 + 1 > length_of[$1]) length_of[$1] = $2 + 1
        flops_of[$1]++
        clock_of[$1] = $3
        if ($1 + 1 > chains) chains = $1 + 1
        checks[count++] = sprintf("    check_flop(%d, %d, dut.\\%s .QN, \"%s\");", $1, $2, name, name)
    }
    END {
        if (bad || chains == 0) exit 1
        longest = 0
        for (chain = 0; chain < chains; chain++) {
            if (!(chain in length_of) || flops_of[chain] != length_of[chain]) exit 1
            if (length_of[chain] > longest) longest = length_of[chain]
        }
        printf "localparam int CHAINS = %d;\nlocalparam int MAX_LENGTH = %d;\n\n", chains, longest
        printf "function automatic int chain_length(input int chain);\n  case (chain)\n"
        for (chain = 0; chain < chains; chain++) printf "    %d: return %d;\n", chain, length_of[chain]
        printf "    default: return 0;\n  endcase\nendfunction\n\n"
        printf "function automatic string chain_clock(input int chain);\n  case (chain)\n"
        for (chain = 0; chain < chains; chain++) printf "    %d: return \"%s\";\n", chain, clock_of[chain]
        printf "    default: return \"none\";\n  endcase\nendfunction\n\n"
        print "task automatic check_flops();"
        for (line = 0; line < count; line++) print checks[line]
        print "endtask"
    }
' "$order" > "$work/scan_chains.svh" || fail "cannot read the chain order $order"
echo "Chains: $(grep -c '^    [0-9]*: return [0-9]' "$work/scan_chains.svh"), flops: $(grep -c '^    check_flop(' "$work/scan_chains.svh")"

# Compile
echo "Compiling with Icarus"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
    tb/scan/scan_shift_tb.sv "$work/netlist_rvt.v" "$work/seq_rvt.v" \
    "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models/empty.v" \
    model/macros/*.sv > "$work/compile.log" 2>&1
status=$?

# Icarus notes each edge-sensitive ifnone path of the kit models, so those lines are left out
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -n 20
[ "$status" -eq 0 ] || fail "compilation, see $work/compile.log"

# Shift
echo "Simulating"
timeout 3600 vvp -n "$work/scan_shift.vvp" | tee "$work/simulation.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "vvp stopped or ran out of time, see $work/simulation.log"
elapsed=$(( $(date +%s) - start ))
if ! grep -q "^SCAN SHIFT PASS" "$work/simulation.log"; then
    fail "see $work/simulation.log ($elapsed s)"
fi
echo "Scan shift simulation: PASS in $elapsed s"
