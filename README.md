# Sousaphone-HEX

Sousaphone-HEX is the CXL.mem host exerciser for one x4 port of the CXL
validation device. It receives 256-byte flits from a Type 3 memory expander on
four 64-bit lanes, checks the CRC of every half and replays what fails, matches
each response with its request in a 256-tag tracker, and checks read data
against a 32 KB shadow store in 12 SRAM macros. It issues seeded reads and
writes and answers back-invalidate snoops as 32-byte transmit beats. It is one
flat block in ASAP7 at a 1.0 GHz core clock, in a 4:1 outline between the PHY
(south) and the fabric (north).

![Block after detailed routing, run route_3](runs/route_3.png)

**Status: not signed off.** Release 1.0 is commit `7bc9930` (tag `v1.0`),
the commit from which run route_3 built the routed database, the hand-off
views and the recorded sign-off run. Its verdict line was `SIGNOFF FAIL
sousaphone_hex (not signed off): 23 passed; failed: crossings, record; open:
slack, clocks, electrical`. The two failures were configuration items: the
record row that the run itself wrote, and a stale name in the log FIFO's
crossing entry, corrected in `292c427`, after which the crossings check
passes on the same hand-off. DRC, LVS, equivalence, gatesim, static drop
(1.12%), power and the bench pass. The block misses setup by 30 ps on the
tracker's one-cycle pick, hold by 11 ps at FF, the slew limit on 326 pins,
the clock-slew limit on 73 clock pins and the `core_clk` skew target at both
corners; each miss is listed in `signoff/pending` with its best figure and
cause. The ECO stage was stopped in that run because its repair made setup
worse, so the hand-off is the routed database without it.

**Latest run, route_4** (commit `46696a9`, flow of `0fb1967`; record in
`runs/route_4.rst`): the fixed-depth trees routed, with margins at the
global-route repair and an ECO that swaps cell flavours only. Verdict:
`SIGNOFF OPEN sousaphone_hex (not signed off): 26 passed; open: slack`.
DRC, LVS, routing, electrical (no slew miss) and clocks (no clock pin over
60 ps) pass. Open: setup -50.6 ps on the tracker's pick, hold on scan links
(-2.0 ps) and scan ports (-19.6 ps at SS in shift), and the `core_clk` skew
(98.9 ps) and insertion (436.7 ps) at SS (FF passes). The make of that run was
restarted three times, so it is not a release. The table below still gives
route_3's figures.

Since the release, `flow/cts.tcl` builds clock trees of fixed depth
(`c860d6b`), which read 82.7 ps of `core_clk` skew at SS and pass at FF on
the placement estimate (run cts_2). They have not yet been routed, so no
figure below comes from them.

**RTL freeze.** The RTL was frozen at commit `3e1e47a`, and the outline with
it: a core of 434.700 x 108.810 um and a die of 436.860 x 110.970 um
(48,478 um2), which the floorplan now takes from the settings. Later RTL
changes need a reason from a report, a review or a failing test. Two have
been made: in `d4c3ddc` the reset synchronizers clear asynchronously, for the
gate-level power_up run from all ones (run route_1); in `c0c27c5` empty
checker slots are masked until first written, for the four-state reset run
on the netlist, the log FIFO's full flag is a register, for the worst routed
path of run route_2, and `hresp` is a flop of its own.

## Targets and results

Every figure is from run route_3 (commit `7bc9930`, flow of `5f558c5`) unless
the row names another run.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with 5% OCV | 1.0 ns | routed, extracted (sign-off): worst setup slack -30.3 ps on `u_tracker.pick_index[12]`, 35 endpoints, TNS -0.40 ns: missed | route_3, 7bc9930 |
| Lane clocks, hclk | 0.9997 ns, 4.0 ns | +324.9 ps or more on the lanes and +702.1 ps on hclk after the functional repair (placement estimate); not read per clock at sign-off | route_3, 7bc9930 |
| Setup uncertainty, hold uncertainty | 30 ps core and lanes, 120 ps hclk; 10 ps | in `constraints/func.sdc`; sign-off `sdc` passes | route_3, 7bc9930 |
| Clock skew and insertion, core_clk | 80 ps, 350 ps | routed, extracted: SS 132.9 ps, 440.2 ps; FF 98.7 ps, 280.4 ps: missed. Fixed-depth trees, placement estimate only: SS 82.7 ps, 424.4 ps; FF 59.4 ps, 284.0 ps | route_3, 7bc9930; cts_2, c860d6b |
| Clock skew and insertion, each rx_clk | 80 ps, 350 ps | routed, extracted: at most 47.2 ps and 198.8 ps at SS, 34.9 ps and 121.0 ps at FF | route_3, 7bc9930 |
| Setup and hold after the trees | 0 | functional repair -93.1 ps, TNS -3.0 ns, hold +5.0 ps (fitted placement estimate); global route after its repair -22.5 ps, TNS -0.17 ns, hold +3.9 ps | route_3, 7bc9930 |
| Global route | no overflow | 0 overflows, 981,160 um of wire | route_3, 7bc9930 |
| Detailed route | no violation | 0 after 5 passes, 808,653 um of wire, 6,543 s, 36.7 GB | route_3, 7bc9930 |
| Setup and hold, routed and extracted (sign-off) | 0 | setup func SS -30.3 ps; hold func and shift FF -11.2 ps (21 endpoints); ECO stopped: missed | route_3, 7bc9930 |
| Slew and clock slew (sign-off) | 0.32 ns; 60 ps at TT on clock pins | 326 pins over 0.32 ns at SS (worst 0.359 ns); 73 of 16,756 clock pins over 60 ps (worst 86.9 ps): missed | route_3, 7bc9930 |
| Scan shift through every chain (routed netlist) | passes | 24 of 24 chains | route_3, 7bc9930 |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the routed netlist | route_3, 7bc9930 |
| Gray pointer buses | every bit within 600 ps, spread under 150 ps, extracted, SS and FF | pass: SS worst 139.4 ps, widest spread 32.6 ps; FF worst 74.9 ps | route_3, 7bc9930 |
| Receive latency | at most 8 cycles | 7 cycles | bench `workload`, route_3 sign-off |
| Throughput at full load | at least 31.5 bytes a cycle | 31.875 | bench `workload`, route_3 sign-off |
| Testbench with lanes 4 ns apart and 300 ppm | passes | 12 of 12 runs on the RTL with the lanes 4.000 ns apart and every lane 300 ppm off; gatesim 24 of 24 items | route_3 sign-off, 7bc9930 |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | route_3 sign-off, 7bc9930 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 in control | route_3 sign-off, 7bc9930 |
| Starting utilization | 52% | 54.0% with taps and ties on the fixed core (target 52% +/- 3) | route_3, 7bc9930 |
| SLVT share | at most 25% of cells | 15.5% of 88,899 routed cells; every one of 2,485 clock cells LVT | route_3, 7bc9930 |
| Static IR drop | 1.5% per rail for the block | 1.08% VDD (7.59 mV), 1.12% VSS (7.87 mV), at 101.2 mW of workload power (an estimate: the memories have typical views only) | route_3 sign-off, 7bc9930 |
| Die area | at most 48,500 um2 | 48,478 um2 | route_3, 7bc9930 |
| Size | about 50,000 placed cells | 76,445 synthesized, 88,899 placed (sign-off bar 100,000); the plan explains the excess | route_3, 7bc9930 |

## Release 1.0

Release 1.0 is commit `7bc9930`, tagged `v1.0`. Its hand-off is the routed
database of run route_3 without the ECO stage. `make views` builds the
hand-off views into `build/flow/views/`: the filled GDS, the routed netlist
with and without physical cells, an abstract LEF for the device top, Liberty
at SS, TT and FF, SPEF at SS and FF (one extraction, since the kit has one
set of RC rules) and a flat SDC for each mode. `doc/integration.rst` gives
what the device top needs. The release is not signed off; the misses above
and in `signoff/pending` stand.

The run records are in `runs/`, the runs table is `runs/runs.rst`, and
`runs/signoff.csv` holds the figures of the recorded sign-off run.

## Building and testing

The test command is `.ci/run`, which runs `make ci` (about 16 minutes):

1. `signoff run signoff/sousaphone_hex.toml --only lock,design,bench,mutants,coverage`, then
   `make reset-sim` (the four-state reset simulation in Icarus)
2. `make ci-place`: synthesis, scan-flop replacement, floorplan, power grid,
   global placement and scan stitching, then the flow's checks (unconstrained
   endpoints, constraints that match nothing, illegal macros, supply pins off
   the grid) and the floorplan and scan check
3. `signoff run signoff/sousaphone_hex.toml --early build/flow/5_scan.odb`
4. the own checks on bad inputs, each of which must fail on the planted fault
   (the reset simulation among them)

Other targets: `make place` (through detailed placement), `make cts`,
`make route`, `make eco`, `make final`, `make gds` and `make views` (the
later stages), `make signoff` (every stage to GDS, then the whole sign-off
run and the own reports: `clock-report`, `cell-report`, `gray-report`,
`scan-shift` and `reset-sim`; hours), each own report's `-bad` target, `make scan-shift`
(shift simulation through every chain), `make bench` (the testbench outside
sign-off), `make model` (the Murphi models, outside CI; needs the Debian
package rumur).

The project needs these tools as installed on the machine: `signoff`, the
project's sign-off command (1.6d); OpenROAD; Yosys with read_slang;
Verilator 5; Icarus Verilog 13; KLayout; and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from `signoff` is sign-off.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, flit format, messages, registers and resets
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the device top
