# Sousaphone-HEX

Sousaphone-HEX is the CXL.mem host exerciser for one x4 port of the CXL
validation device. It receives 256-byte flits from a Type 3 memory expander on
four 64-bit lanes, checks the CRC of every half and replays what fails, matches
each response with its request in a 256-tag tracker, and checks read data
against a 32 KB shadow store in 12 SRAM macros. It issues seeded reads and
writes and answers back-invalidate snoops as 32-byte transmit beats. It is one
flat block in ASAP7 at a 1.0 GHz core clock, in a 4:1 outline between the PHY
(south) and the fabric (north).

![Block after detailed routing and both ECO stages, run route_10](runs/route_10.png)

**Sign-off, run route_10.** At commit `528ff02`, sign-off of run route_10's
build from this checkout, with `--record`, gives

    SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(lock passes; the figures are in `runs/signoff.csv`). That is a sign-off
pass of the block, but not yet the one clean `make signoff` from an empty
build folder that the closure asks for, and the own clock report still
fails at SS.

Run route_8 (commit `124c8a0`, one clean `make signoff` from an empty build
folder) fixed the setup misses at their cause in the RTL: the checker's pair
decision is worked out for each case of the cycle's issue and the issue
flags select last, and the generator compares the staged line a cycle
ahead. Setup then passed at every corner (+0.1 ps at SS) and only hold on
25 scan links (-5.6 ps at FF) was left, which the flavour ECO cannot mend.
Run route_10 carries route_8's build on at `006573e` with the new stage
`10_eco_route` (54 hold buffers, placed and routed on the routed block, 0
router violations); make reran no earlier stage, since their inputs were
unchanged, so route_10 is not a run from an empty build folder. Its own
reports: the clock report fails at SS (`core_clk` skew 90.8 ps against 80,
insertion 402.8 ps against 350) and passes at FF; Gray, cell, scan shift
24 of 24 and four-state reset on the RTL and the netlist pass. Records:
`runs/route_8.rst`, `runs/route_9.rst` (a clock tree trial, not taken),
`runs/route_10.rst`. The table below still gives release 1.0's figures,
with the rows that route_10 changed.

Release 1.0 (run route_5) is the block below.

![Block after detailed routing and the ECO, run route_5 (release 1.0)](runs/route_5.png)

**Release 1.0, not signed off.** Release 1.0 is commit `fb1e827` (tag `v1.0`).
Run route_5 is one clean `make signoff` of that commit, from a fresh clone
into an empty build folder: every stage, the ECO, the hand-off views, the
recorded sign-off run and the own reports. Its verdict line:

    SIGNOFF OPEN sousaphone_hex (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(lock and record read not applicable there only because the clone sat in a
folder of its own; in this checkout the lock check runs). DRC, LVS, routing,
equivalence, gatesim, the bench, coverage, mutants, electrical (no slew or
capacitance miss), clocks (no clock pin over 60 ps), static drop (1.12%) and
power pass. Open, each listed in `signoff/pending` with its best figure and
cause:

- setup at SS, -50.6 ps on the tracker's one-cycle pick
  (`u_generator.issue_stage_line[0]` to `u_tracker.pick_index[12]`), 47
  endpoints, TNS -0.98 ns;
- hold at FF, -2.0 ps on seven scan links (Q to SI);
- shift-mode hold on the scan ports: `scan_in` -19.6 ps at SS, -13.5 ps at
  TT, -12.6 ps at FF; `scan_out[2]` output hold -4.6 ps at TT, -8.5 ps at FF;
- the own clock report: `core_clk` skew 98.9 ps and insertion 436.7 ps at SS
  (FF passes, 63.2 ps and 280.6 ps).

Run route_5 gave run route_4's figures to the digit, so the flow repeats at
its pinned thread counts.

**After the release.** Run route_6 (commit `c5d4ef5`) selects the tracker's
pick after its flops and gives the scan ports' paths a 40 ps hold margin in
the shift repair. Its verdict: `SIGNOFF FAIL sousaphone_hex (not signed
off): 25 passed; failed: electrical; open: slack`. The tracker's pick is no
longer among the worst paths and the scan-port hold misses are gone, but
setup reads -60.4 ps on the checker's pair check (36 endpoints, TNS
-0.81 ns), hold -2.6 ps on scan links, shift hold -7.3 ps at FF on `hwdata`
into the AHB block, and one pin is 1.1 ps over the 0.32 ns slew limit behind
an SLVT driver that the flavour-only ECO cannot speed up. It is therefore
not the release. `runs/route_6.rst` gives the record.

**Run route_7** (commit `75db257`, one clean `make signoff`;
`runs/route_7.rst`): the shift repair's 40 ps margin on every port's paths
and an ECO guard that keeps swaps which shrink the failing sum. Verdict:
`SIGNOFF OPEN sousaphone_hex (not signed off): 26 passed; open: slack`, with
two slack items left: setup -64.5 ps on the checker's pair check
(`u_tracker.g_pick[1].took_other` to `u_checker.slot_pair[6]`, 47 endpoints,
TNS -0.89 ns) and shift hold -3.6 ps at FF on one path from `scan_in[22]`.
Functional hold, output hold, slew and every other check pass; `core_clk`
skew passes at both corners (69.8 ps at SS, 49.7 ps at FF) and insertion
misses only at SS (399.8 ps). Runs route_8 and route_10 above supersede it.

**RTL freeze.** The RTL was frozen at commit `3e1e47a`, and the outline with
it: a core of 434.700 x 108.810 um and a die of 436.860 x 110.970 um
(48,478 um2), which the floorplan takes from the settings. Later RTL
changes need a reason from a report, a review or a failing test. Four have
been made: in `d4c3ddc` the reset synchronizers clear asynchronously, for the
gate-level power_up run from all ones (run route_1); in `c0c27c5` empty
checker slots are masked until first written, for the four-state reset run
on the netlist, the log FIFO's full flag is a register, for the worst routed
path of run route_2, and `hresp` is a flop of its own; in `b9b345b`, after
the release, the tracker's pick candidates are held in flops, for the worst
path of run route_4; in `124c8a0` the checker's pair decision and line state
are worked out for each case of the issue and the generator's line compare
is registered, for the worst paths of run route_7.

## Targets and results

Every figure is from run route_5 (commit `fb1e827`, release 1.0) unless the
row names another run; rows measured again in run route_10 give its figures.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with 5% OCV | 1.0 ns | routed, extracted (sign-off): worst setup slack +0.1 ps at SS, +169.8 ps at TT, +221.1 ps at FF: met (route_5: -50.6 ps) | route_10, 006573e |
| Lane clocks, hclk | 0.9997 ns, 4.0 ns | after the ECO, extracted: +389.1 ps or more on the lanes, +803.0 ps on hclk | route_5, fb1e827 |
| Setup uncertainty, hold uncertainty | 30 ps core and lanes, 120 ps hclk; 10 ps | in `constraints/func.sdc`; sign-off `sdc` passes | route_5, fb1e827 |
| Clock skew and insertion, core_clk | 80 ps, 350 ps | routed, extracted: SS 90.8 ps, 402.8 ps (memory pins 373.7 ps): missed; FF 67.8 ps, 270.8 ps: met | route_10, 006573e |
| Clock skew and insertion, each rx_clk | 80 ps, 350 ps | routed, extracted: at most 18.3 ps and 245.5 ps at SS, 11.1 ps and 146.5 ps at FF | route_10, 006573e |
| Setup and hold after the trees | 0 | functional repair -118.3 ps, TNS -9.1 ns, hold +5.0 ps (placement estimate); global route after its repair -49.1 ps, TNS -1.17 ns, hold -8.5 ps | route_5, fb1e827 |
| Global route | no overflow | 0 overflows, 966,635 um of wire | route_5, fb1e827 |
| Detailed route | no violation | 0 violations, 808,739 um of wire and 1,081,430 vias, 1,460 s at 12 threads, peak 18.1 GB (route_8); the hold ECO's route of 108 nets 0 violations, peak 20.9 GB | route_8, route_10 |
| Setup and hold, routed and extracted (sign-off) | 0 | setup +0.1 ps (func SS); hold +3.1 ps at FF in both modes, +7.6 ps at TT, +13.8 ps at SS: met | route_10, 006573e |
| Slew and clock slew (sign-off) | 0.32 ns; 60 ps at TT on clock pins | 0 pins over (worst 0.314 ns at SS); 0 clock pins over | route_10, 006573e |
| Scan shift through every chain (routed netlist) | passes | 24 of 24 chains | route_5, fb1e827 |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the routed netlist | route_5, fb1e827 |
| Gray pointer buses | every bit within 600 ps, spread under 150 ps, extracted, SS and FF | pass, 10 of 10: SS worst 140.0 ps, widest spread 38.3 ps; FF worst 74.9 ps | route_10, 006573e |
| Receive latency | at most 8 cycles | 7 cycles | bench `workload`, route_5 sign-off |
| Throughput at full load | at least 31.5 bytes a cycle | 31.875 | bench `workload`, route_5 sign-off |
| Testbench with lanes 4 ns apart and 300 ppm | passes | bench 21 of 21 items on the RTL with the lanes 4.000 ns apart and every lane 300 ppm off; gatesim 24 of 24 items | route_5 sign-off, fb1e827 |
| Coverage | 90% of lines and branches | 99.55% of lines, 98.95% of branches | route_5 sign-off, fb1e827 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 in control | route_10 sign-off, 006573e |
| Starting utilization | 52% | 54.0% with taps and ties on the fixed core (target 52% +/- 3) | route_5, fb1e827 |
| SLVT share | at most 25% of cells | 14.7% of 85,571 routed cells; every one of 1,982 clock cells LVT | route_10, 006573e |
| Static IR drop | 1.5% per rail for the block | 1.26% VDD (8.84 mV), 0.98% VSS (6.83 mV), at 98.8 mW of workload power (an estimate: the memories have typical views only) | route_10 sign-off, 006573e |
| Die area | at most 48,500 um2 | 48,478 um2 | route_5, fb1e827 |
| Size | about 50,000 placed cells | 77,600 synthesized, 85,571 placed (69,446 logic cells); the plan explains the excess | route_10, 006573e |

Stage wall times of run route_5 (8 threads, 12 for detailed routing):
synthesis 109 s, global placement 455 s, detailed placement 24 s, trees
26 s, shift repair 223 s, functional repair 3,265 s, global route with its
repair 2,318 s, detailed route 1,493 s, ECO 174 s, final and GDS 60 s, views
400 s, sign-off 1,482 s at `-j 8`, own reports 608 s.

## Release 1.0

Release 1.0 is commit `fb1e827`, tagged `v1.0`; its figures are those of
run route_5 above (`runs/route_5.rst`), whose recorded sign-off row is in
`runs/signoff.csv`. The README named `7bc9930` (run route_3) as release
1.0 before, but that run's steps had been run by hand rather than by one
`make signoff`; release 1.0 is now the commit of the first clean run. The hand-off is the routed database
after the ECO stage. `make views` builds the hand-off views into
`build/flow/views/`: the filled GDS, the routed netlist with and without
physical cells, an abstract LEF for the device top, Liberty at SS, TT and FF
(each in a session of its own), SPEF at SS and FF (one extraction, since the
kit has one set of RC rules) and a flat SDC for each mode. `doc/integration.rst`
gives what the device top needs. The release is not signed off; the misses
above and in `signoff/pending` stand.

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
