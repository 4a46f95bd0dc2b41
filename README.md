# Sousaphone-HEX

Sousaphone-HEX is the CXL.mem host exerciser for one x4 port of the CXL
validation device. It receives 256-byte flits from a Type 3 memory expander on
four 64-bit lanes, checks the CRC of every half and replays what fails, matches
each response with its request in a 256-tag tracker, and checks read data
against a 32 KB shadow store in 12 SRAM macros. It issues seeded reads and
writes and answers back-invalidate snoops as 32-byte transmit beats. It is one
flat block in ASAP7 at a 1.0 GHz core clock, in a 4:1 outline between the PHY
(south) and the fabric (north).

![Block after detailed routing and both ECO stages, run route_14](runs/route_14.png)

**Sign-off, run route_14, release 1.1.** Run route_14 is one `make
signoff` at commit `bf8f1e2`, from an empty build folder and with no
restart. It has `core_clk`'s tree in SLVT with ICGx5 gates, and an ECO
route that buffers the long nets behind the last setup and slew misses.
`signoff run --record` ran in that checkout, with the lock compared. Its
verdict line:

    SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own reports all pass (`release checks: failed: none`, 7 passed, 0 failed): the clock report at SS, FF and
in shift mode (`core_clk` 78.4 ps and 344.9 ps at SS, 62.4 ps and 250.0
ps at FF), the cell report, the Gray report (10 of 10), the scan shift
simulation through every chain (24 of 24) and the four-state reset
simulation on the RTL and on the routed netlist. The run repeats
route_13's databases byte for byte from the ECO route on. `make signoff`
again on that build at `3b3c0d9`, the release's content but for its
record, found every stage to GDS up to date and gave the same verdict and
figures. The record is `runs/route_14.rst`.

The margins are thin: setup +0.5 ps at SS, and the `core_clk` tree 1.6 ps
under its skew limit and 5.1 ps under its insertion limit at SS.

**Release 2.0, in progress.** Main holds the RTL of release 2.0, which is not
yet built or signed off. The checker's commit queue lets a BISnp commit
beside any other item that the pair rule allows, with lane 1 working against
the snoop table as lane 0 leaves it, so the receive latency is at most 8
cycles on every legal sequence that the plan's count and the directed tests
cover (it was 10). A DRS record whose tag was not in flight at its lookup now
follows a later issue of its tag, and the checker unit bench's device keeps
the interface's device rules and passes seeds 1 to 40. Run route_15, one
`make signoff` of the release candidate `6caa807` from an empty build folder,
was stopped in global route: functional repair left setup -104.6 ps at SS on
the side table read of the item entering the commit queue into its pair flag
(`runs/route_15.rst`). The fix on main gives a slot no pair flag in the cycle
in which it is written. Its functional repair reaches -28.1 ps (TNS
-0.36 ns) on a path inside the tracker, and its global route +10.7 ps of
setup and +4.8 ps of hold with 0 overflow, and its detailed route has 0
violations (run place_5; extracted timing, ECO and sign-off not yet run, and
without the port register fence). Until
2.0 is signed off, the hand-off is release 1.1 at tag `v1.1`, and the
physical figures below are route_14's.

**Release.** Release 1.1 is the commit tagged `v1.1`, which adds to
`bf8f1e2` only the directed checker tests, their rows in
`signoff/pending`, and the records and documents of route_14. Release 1.0
(commit `fb1e827`, tag `v1.0`, run route_5) is not signed off: setup
missed by 50.6 ps at SS, with hold misses on scan links and scan ports,
and the `core_clk` tree missed its targets (`runs/route_5.rst`).

Open, each listed in `signoff/pending` with its best figure and cause:
release 2.0's setup at SS (run route_15, above); the ECO route needs the
memory of a whole-block route (`eco_stage`); the block has 85,222 placed
cells against the plan's 50,000 (`planned_cells`); three mutants survive the
draw on main's RTL, and a proof settles one of them (`mutant_survivors`); a
read that the device serves ahead of a BIConflictAck for its line can commit
after it when half 1 of its flit is lost, and log a meta-state error on legal
traffic (`ack_ahead_of_drs`); the receive latency proof is undecided
(`receive_latency_proof`); the lane unit bench misses 4 of its 22 runs on a
check that asks more than the lane rules allow (`lane_unit_tests`); two unit
benches do not build on Icarus 13.0 (`unit_bench_icarus`); the fence that
holds the port registers beside their pins is judged at placement only
(`port_flops`, run place_ports).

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
is registered, for the worst paths of run route_7. For release 2.0, in
`397c6b2` to `5ba46bf` the checker's commit queue takes a BISnp beside
another item and the DRS record follows its tag, for the failing tests
`make test-receive-latency` (10 cycles against 8) and `make
test-record-state-early` (a meta update on a line that no snoop asked for),
and the checker's pair flag then lost its dependence on the late issue and
its lane-1 snoop lookups were restructured for run place_4.

## Targets and results

Every figure is from run route_14 (one clean `make signoff` at commit
`bf8f1e2`, release 1.1) unless the row names another run.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with 5% OCV | 1.0 ns | routed, extracted (sign-off): worst setup slack +0.5 ps at SS, +192.4 ps at TT, +248.1 ps at FF: met | route_14, bf8f1e2 |
| Lane clocks, hclk | 0.9997 ns, 4.0 ns | sign-off's setup items (every clock, per mode and corner) pass | route_14, bf8f1e2 |
| Setup uncertainty, hold uncertainty | 30 ps core and lanes, 120 ps hclk; 10 ps | in `constraints/func.sdc`; sign-off `sdc` passes | route_14, bf8f1e2 |
| Clock skew and insertion, core_clk | 80 ps, 350 ps | routed, extracted: SS 78.4 ps, 344.9 ps (memory pins 318.9 ps); FF 62.4 ps, 250.0 ps: met at both corners | route_14, bf8f1e2 |
| Clock skew and insertion, each rx_clk | 80 ps, 350 ps | routed, extracted: at most 19.4 ps and 246.2 ps at SS, 10.7 ps and 147.0 ps at FF | route_14, bf8f1e2 |
| Setup and hold after the trees | 0 | functional repair +8.6 ps (placement estimate); global route after its repair +8.3 ps, hold +4.5 ps | route_14, bf8f1e2 |
| Global route | no overflow | 0 overflows, 979,384 um of wire | route_14, bf8f1e2 |
| Detailed route | no violation | 0 violations, 809,179 um of wire and 1,078,920 vias, 2,565 s at 12 threads, peak 18.1 GB; the ECO route of 52 hold and 3 drive buffers 0 violations, peak 20.6 GB | route_14, bf8f1e2 |
| Setup and hold, routed and extracted (sign-off) | 0 | setup +0.5 ps (func SS); hold +3.0 ps at FF in both modes, +7.8 ps at TT, +15.0 ps at SS: met | route_14, bf8f1e2 |
| Slew and clock slew (sign-off) | 0.32 ns; 60 ps at TT on clock pins | 0 pins over (worst 0.318 ns); sign-off `clocks` passes | route_14, bf8f1e2 |
| Scan shift through every chain (routed netlist) | passes | 24 of 24 chains | route_14, bf8f1e2 |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the routed netlist | route_14, bf8f1e2 |
| Gray pointer buses | every bit within 600 ps, spread under 150 ps, extracted, SS and FF | 10 of 10 at SS and at FF: SS worst 139.3 ps, widest spread 37.7 ps; FF worst 74.6 ps | route_14, bf8f1e2 |
| Receive latency | at most 8 cycles, in the workload and over every run | release 1.1: 7 in the workload, but 10 on a legal sequence that the commit queue serializes (missed). Main's RTL: 7 in the workload, 8 at most over every run (`bench_max_rx_latency_cycles`, the tracker run's worst-case item), and 8 at most in the 13 directed cases; proof undecided | route_14 sign-off, bf8f1e2; `make test-receive-latency`, 73aeb7c; main: CI at a08a515, directed cases at 384ea18 |
| Throughput at full load | at least 31.5 bytes a cycle | 31.875 | bench `workload`, route_14 sign-off, bf8f1e2 |
| Testbench with lanes 4 ns apart and 300 ppm | passes | bench 21 of 21 items on the RTL, lanes 4 ns apart at +300 and -300 ppm; gatesim 24 of 24 items. Main's RTL: bench 21 of 21, gatesim not run | route_14 sign-off, bf8f1e2; CI at a08a515 |
| Coverage | 90% of lines and branches | 99.55% of lines, 98.97% of branches; main's RTL 99.56% and 98.99% | route_14 sign-off, bf8f1e2; CI at a08a515 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 in control (survivors 0, 25 and 29; a proof settles 0, a unit test kills 29); main's RTL 27 of 30, 20 of 20 (survivors 0, 23 and 29; a proof settles 0) | route_14 sign-off, bf8f1e2; CI at a08a515 |
| Starting utilization | 52% | 54.3% with taps and ties on the fixed core (target 52% +/- 3) | route_14, bf8f1e2 |
| SLVT share | at most 25% of cells | 16.3% of 85,222 routed cells; 1,982 clock cells, none RVT, SLVT on `core_clk` (1,550) and LVT elsewhere | route_14, bf8f1e2 |
| Static IR drop | 1.5% per rail for the block | 1.30% VDD (9.08 mV), 1.11% VSS (7.77 mV), at 100.3 mW of workload power (an estimate: the memories have typical views only) | route_14 sign-off, bf8f1e2 |
| Die area | at most 48,500 um2 | 48,478 um2 | route_14, bf8f1e2 |
| Size | about 50,000 placed cells | 77,600 synthesized, 85,222 placed (69,446 logic cells); the plan explains the excess | route_14, bf8f1e2 |

Stage wall times of run route_14 (8 threads, 12 for detailed routing and
the ECO route): synthesis 173 s, flavours, scan, floorplan and grid 55 s,
global placement 681 s, detailed placement 47 s, trees 49 s, shift repair
416 s, functional repair 1,533 s, global route with its repair 2,461 s,
detailed route 2,565 s, ECO 247 s, ECO route 1,622 s, final and GDS 88 s,
views 530 s, sign-off beside the own reports 2,414 s. Unit
tests on Verilator shared the machine during the repair stages.

## Hand-off and releases

The hand-off is the routed database of run route_14 (release 1.1), after
both ECO stages. `make views` builds the hand-off views into
`build/flow/views/`: the filled GDS, the routed netlist with and without
physical cells, an abstract LEF for the device top, Liberty at SS, TT and
FF (each in a session of its own, from constraints without port drivers),
SPEF at SS and FF (one extraction, since the kit has one set of RC rules)
and a flat SDC for each mode. `doc/integration.rst` gives what the device
top needs, with route_14's figures.

| Release | Commit, tag | Run | State |
|---|---|---|---|
| 1.0 | `fb1e827`, `v1.0` | route_5, one clean `make signoff` | not signed off: setup -50.6 ps at SS, hold misses on scan links and scan ports, `core_clk` 98.9 ps and 436.7 ps at SS |
| 1.1 | tag `v1.1` (`bf8f1e2` with its records) | route_14, one clean `make signoff` at `bf8f1e2` | signed off: `SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` |
| 2.0 | not tagged; main | route_15, one `make signoff` at `6caa807`, stopped in global route; place_5 at `384ea18` | not built: route_15's functional repair left setup -104.6 ps at SS; with main's fix the repair reaches -28.1 ps, the global route +10.7 ps and the detailed route 0 violations (place_5), not yet extracted or signed off. Receive latency 8 cycles at most on the RTL (was 10), the DRS record fault and the checker unit bench's seeds closed; open as listed above |

The run records are in `runs/`, the runs table is `runs/runs.rst`, and
`runs/signoff.csv` holds the figures of the recorded sign-off run
(route_14).

## Building and testing

The test command is `.ci/run`, which runs `make ci` (1,812 s on a fresh clone of `a08a515` with an empty `HOME` and `CI_CORES=4`, beside a flow run, all 7 steps passed):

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
sign-off) with `make bench-held-reads-bad` and `make bench-snoop-after-reset-bad`
(its credits and core_reset runs on RTL that lacks the Req credit for a
BIConflict or drops a BISnp before the core is ready), `make model` (the Murphi models, outside CI; needs the Debian
package rumur) with its `-bad` target, `make proof-beat-buffer` (a SymbiYosys proof of the checker's
beat buffer under the flit order, outside CI) with its `-bad` target,
`make proof-receive-latency` (the receive latency bound, undecided) with its
`-bad` target, and these directed checker unit tests outside CI, each with a
`-bad` target where it names one: `make test-record-state` and `make
test-record-state-early` (a DRS record's line state after a device fault),
`make test-receive-latency` and `make test-receive-latency-cases` (every
sequence that sets the receive latency bound, and the review's cases),
`make test-checker-seeds` (the checker unit bench at seeds 1 to 40), and
`make test-lane-late-clock` (a lane clock that first starts after the lane's
reset, from a power-up state that the crossing checks could take for a
crossing). `scripts/clock_route_probe.sh` is a probe, not a check: it routes the clock nets of a tree-stage database alone and reads the clock report on their extraction (run cts_3).

The project needs these tools as installed on the machine: `signoff`, the
project's sign-off command (1.6d); OpenROAD; Yosys with read_slang;
SymbiYosys with ABC for the proof; Verilator 5; Icarus Verilog 13; KLayout; and the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from `signoff` is sign-off.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, flit format, messages, registers and resets
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the device top
