# Sousaphone-HEX

Sousaphone-HEX is the CXL.mem host exerciser for one x4 port of the CXL
validation device. It receives 256-byte flits from a Type 3 memory expander on
four 64-bit lanes, checks the CRC of every half and replays what fails, matches
each response with its request in a 256-tag tracker, and checks read data
against a 32 KB shadow store in 12 SRAM macros. It issues seeded reads and
writes and answers back-invalidate snoops as 32-byte transmit beats. It is one
flat block in ASAP7 at a 1.0 GHz core clock, in a 4:1 outline between the PHY
(south) and the fabric (north).

![Block after global routing, run route_1](runs/route_1.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow to
a routed database and GDS are in place. In run route_1 global routing ended
with no overflow and detailed routing with no violation; the ECO stage stopped
(RSZ-0074), so the whole sign-off run in both modes and the own reports read
the routed database without it. That run misses setup by 320 ps, hold by
30 ps, slew, clock slew and static IR drop (3.28%) (see `runs/route_1.rst` and
`signoff/pending`).
The flow has since been changed for the causes found (shift repair before the
functional repair, setup repair after global routing), but not yet run.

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
| Core clock at SS with 5% OCV | 1.0 ns | worst setup slack -15.1 ps, TNS -0.19 ns after detailed placement (placement goal: -50 ps) | place_2, 3e1e47a |
| Lane clocks, hclk | 0.9997 ns, 4.0 ns | +369.4 ps, +1,064.8 ps | place_2, 3e1e47a |
| Setup uncertainty, hold uncertainty | 30 ps core and lanes, 120 ps hclk; 10 ps | in `constraints/func.sdc`; early sign-off `sdc` passes | CI |
| Clock skew and insertion, core_clk | 80 ps, 350 ps | routed, extracted: SS 167.2 ps, 480.4 ps; FF 122.9 ps, 320.8 ps: missed | route_1, e7705a5 |
| Clock skew and insertion, each rx_clk | 80 ps, 350 ps | routed, extracted: at most 48.3 ps and 246.7 ps at SS, 35.4 ps and 138.8 ps at FF | route_1, e7705a5 |
| Setup and hold after the trees | 0 | after the functional repair -48.4 ps, TNS -0.87 ns; after the shift repair -153.5 ps, TNS -26.8 ns, shift hold +4.1 ps (placement estimate); at global route -253.3 ps, TNS -91.4 ns, functional hold -34.3 ps | route_1, e7705a5 |
| Global route | no overflow | 0 overflows, 1,000,058 um of wire | route_1, e7705a5 |
| Detailed route | no violation | 0 after 5 passes, 810,610 um of wire, 4,766 s | route_1, e7705a5 |
| Setup and hold, routed and extracted (sign-off) | 0 | setup func SS -320.2 ps (1,466 endpoints, TNS -96.7 ns); hold func FF -28.5 ps, shift FF -29.8 ps; no ECO | route_1, e7705a5 |
| Scan shift through every chain (routed netlist) | passes | 24 of 24 chains | route_1, e7705a5 |
| Four-state reset simulation | no control output unknown after reset | 11 of 11 items pass on the RTL; the netlist run is listed in `signoff/pending` | `make reset-sim`, 8fbd17a |
| Gray pointer buses | every bit within 600 ps, spread under 150 ps, extracted, SS and FF | pass: SS worst 125.8 ps, spread at most 17.3 ps; FF worst 64.9 ps (routed, extracted, no ECO) | route_1, e7705a5 |
| Receive latency | at most 8 cycles | 7 cycles | bench `workload`, 3e1e47a |
| Throughput at full load | at least 31.5 bytes a cycle | 31.859 | bench `workload`, 3e1e47a |
| Testbench with lanes 4 ns apart and 300 ppm | passes | 12 of 12 runs pass | `signoff --only bench`, 3e1e47a |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | `signoff --only coverage`, 3e1e47a RTL |
| Mutants | 26 of 30, 14 of 20 in control | 90% (27 of 30), 100% in control | `signoff --only mutants`, fdfd3fa |
| Starting utilization | 52% | 52% of the core from the scan netlist's cells and macros; 54.0% with taps and ties at the floorplan, 53% placed | place_2 |
| SLVT share | at most 25% of cells | 12.6% of 99,112 routed cells | route_1, e7705a5 |
| Static IR drop | 2% per rail (1.5% for the block) | 3.28% VDD, 2.86% VSS at the north-centre tracker table, 100.8 mW: missed | route_1, `signoff --only power,ir`, fdfd3fa bench |
| Size | about 50,000 placed cells | 76,366 synthesized, 82,512 placed; the plan explains the excess | place_2 |

The run records are in `runs/` and the runs table is `runs/runs.rst`.

## Building and testing

The test command is `.ci/run`, which runs `make ci` (about 25 minutes):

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
