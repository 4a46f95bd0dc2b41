# Sousaphone-HEX

Sousaphone-HEX is the CXL.mem host exerciser for one x4 port of the CXL
validation device. It receives 256-byte flits from a Type 3 memory expander on
four 64-bit lanes, checks the CRC of every half and replays what fails, matches
each response with its request in a 256-tag tracker, and checks read data
against a 32 KB shadow store in 12 SRAM macros. It issues seeded reads and
writes and answers back-invalidate snoops as 32-byte transmit beats. It is one
flat block in ASAP7 at a 1.0 GHz core clock, in a 4:1 outline between the PHY
(south) and the fabric (north).

![Block after detailed routing, run route_2](runs/route_2.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow to
a routed database and GDS are in place. In run route_2 (commit `7f189fb`)
global routing ended with no overflow and detailed routing with no
violation. The whole sign-off run in both modes and the own reports read the
routed database without the ECO stage, whose detailed route has not yet been
finished. That run passes static IR drop (1.16%), power, DRC, LVS,
equivalence, crossings, the bench on the RTL and both netlists, and misses
setup by 189 ps, hold by 41 ps, slew on 937 pins and clock slew on 348 (see
`runs/route_2.rst` and `signoff/pending`).

**RTL freeze.** The RTL was frozen at commit `3e1e47a`. At the 52% starting
utilization and 4:1 the synthesized netlist (12,091.5 um2 of cells and
12,499.9 um2 of memories) gives a core of 434.646 x 108.810 um and a die of
436.806 x 110.970 um (48,472 um2). Later RTL changes need a reason from a
report, a review or a failing test. One has been made since: in `d4c3ddc` the
reset synchronizers clear asynchronously, because the gate-level power_up run
from all ones left a lane down whose clock starts after its reset (sign-off
gatesim, run route_1).

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with 5% OCV | 1.0 ns | routed, extracted (sign-off): worst setup slack -188.8 ps, 1,436 endpoints, TNS -81.3 ns; TT +73.7 ps, FF +149.1 ps; no ECO: missed | route_2, 7f189fb |
| Lane clocks, hclk | 0.9997 ns, 4.0 ns | +369.4 ps, +1,064.8 ps after detailed placement; not read per clock at sign-off | place_2, 3e1e47a |
| Setup uncertainty, hold uncertainty | 30 ps core and lanes, 120 ps hclk; 10 ps | in `constraints/func.sdc`; sign-off `sdc` passes | route_2, 7f189fb |
| Clock skew and insertion, core_clk | 80 ps, 350 ps | routed, extracted: SS 145.0 ps, 468.2 ps; FF 121.1 ps, 313.4 ps: missed | route_2, 7f189fb |
| Clock skew and insertion, each rx_clk | 80 ps, 350 ps | routed, extracted: at most 53.5 ps and 195.5 ps at SS, 41.1 ps and 120.5 ps at FF | route_2, 7f189fb |
| Setup and hold after the trees | 0 | after the shift and functional repairs -45.9 ps, TNS -0.73 ns, shift hold +3.4 ps, functional hold +5.0 ps (placement estimate); at global route after its repair -195.6 ps, TNS -50.5 ns, hold -45.9 ps | route_2, 7f189fb |
| Global route | no overflow | 0 overflows, 994,342 um of wire | route_2, 7f189fb |
| Detailed route | no violation | 0 after 5 passes, 819,769 um of wire, 4,896 s, 36.8 GB | route_2, 7f189fb |
| Setup and hold, routed and extracted (sign-off) | 0 | setup func SS -188.8 ps; output tx_replay_seq[6] -4.9 ps; hold func FF -40.8 ps (124 endpoints), shift FF -40.8 ps (129); no ECO: missed | route_2, 7f189fb |
| Slew and clock slew (sign-off) | 0.32 ns; 60 ps at TT on clock pins | 937 pins over 0.32 ns at SS (worst 0.48 ns); 348 of 16,738 clock pins over 60 ps (worst 236.6 ps): missed | route_2, 7f189fb |
| Scan shift through every chain (routed netlist) | passes | 24 of 24 chains | route_2, 7f189fb |
| Four-state reset simulation | no control output unknown after reset | 11 of 11 items pass on the RTL; the netlist run is listed in `signoff/pending` | `make reset-sim`, route_2 |
| Gray pointer buses | every bit within 600 ps, spread under 150 ps, extracted, SS and FF | pass: SS worst 118.7 ps, spread at most 15.5 ps; FF worst 60.1 ps | route_2, 7f189fb |
| Receive latency | at most 8 cycles | 7 cycles | bench `workload`, route_2 sign-off |
| Throughput at full load | at least 31.5 bytes a cycle | 31.859 | bench `workload`, route_2 sign-off |
| Testbench with lanes 4 ns apart and 300 ppm | passes | 12 of 12 runs on the RTL; gatesim 24 of 25 items, the one miss a stale pending row | route_2 sign-off, 7f189fb |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | route_2 sign-off, 7f189fb |
| Mutants | 26 of 30, 14 of 20 in control | 86.7% (26 of 30), 100% in control | route_2 sign-off, 7f189fb |
| Starting utilization | 52% | 54.0% with taps and ties at the floorplan (target 52% +/- 3) | route_2, 7f189fb |
| SLVT share | at most 25% of cells | 15.4% of 89,577 routed cells | route_2, 7f189fb |
| Static IR drop | 2% per rail (1.5% for the block) | 1.16% VDD (8.1 mV), 1.02% VSS, at 101.3 mW of workload power | route_2 sign-off, 7f189fb |
| Size | about 50,000 placed cells | 76,351 synthesized, 89,577 placed (sign-off bar 100,000); the plan explains the excess | route_2, 7f189fb |

The run records are in `runs/` and the runs table is `runs/runs.rst`.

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
