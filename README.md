# Sousaphone-HEX

Sousaphone-HEX is the CXL.mem host exerciser for one x4 port of the CXL
validation device. It receives 256-byte flits from a Type 3 memory expander on
four 64-bit lanes, checks the CRC of every half and replays what fails, matches
each response with its request in a 256-tag tracker, and checks read data
against a 32 KB shadow store in 12 SRAM macros. It issues seeded reads and
writes and answers back-invalidate snoops as 32-byte transmit beats. It is one
flat block in ASAP7 at a 1.0 GHz core clock, in a 4:1 outline between the PHY
(south) and the fabric (north).

![Block after detailed routing and both ECO stages, run route_18](runs/route_18.png)

**Sign-off, run route_18.** Run route_18 builds release 2.0's design with
the alignment mend of `bbbfc91` (see *RTL freeze*). Its stages up to
detailed placement are those of run route_17, whose inputs are the same at
`67b7e4e`; from the clock trees on it is `make signoff` at `67b7e4e`, whose
tree builder keeps `core_clk`'s tree at seven buffers after the root mux and
whose ECO route stage moves the launch registers of the remaining setup
misses to earlier leaves. Its verdict line, in a checkout without the
locked limits beside it:

    SIGNOFF PASS sousaphone_hex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own reports all pass (`release checks: failed: none`, 7 passed, 0
failed): the clock report at SS, FF and in shift mode (`core_clk` 71.8 ps
of skew and 349.3 ps of insertion at SS, 56.6 ps and 249.6 ps at FF), the
cell report, the Gray report (10 of 10), the scan shift simulation through
every chain (24 of 24) and the four-state reset simulation on the RTL and on
the routed netlist. `signoff run --only lock` at the commit that records
the run, where the locked limits are beside the checkout, passed its 2
items.

The record is `runs/route_18.rst`, and `runs/route_17.rst` gives the run
before it, which signed off with the same RTL but put `core_clk`'s
insertion at 364.7 ps at SS.

The margins are very thin: setup +0.05 ps at SS, hold +3.0 ps at FF, and
the `core_clk` tree 0.7 ps under its insertion limit at SS.

**Release.** Release 2.0 is the commit tagged `v2.0`, which adds to
`fbc68fb` only the records and documents of route_16. Its RTL is that of
`8757bc5`: the checker's commit queue of release 2.0, which brings the
receive latency to at most 8 cycles on every legal sequence (release 1.1
reaches 10 on one), the DRS record that follows its tag, and four mends of
the interface's rules, each with a failing test behind it. A MemRd now
always leaves a Req credit for the BIConflict of a snoop on a read that the
device holds. A BISnp committed after a core reset and before
`RESPONSE_WAIT` has ended is answered. The messages behind a flit's second
DRS commit with half 1, so a lost half 1 no longer lets a BIConflictAck
overtake a read served ahead of it. The lane slice's crossing checks no
longer fire when a lane clock starts after its reset. Release 1.1 (tag
`v1.1`, run route_14) and release 1.0 (tag `v1.0`, run route_5, not signed
off) stay buildable from their tags. The hand-off is run route_18's build
of release 2.0's design with the alignment mend: after a flush the block
starts to read as soon as every lane shows a flit start, so lanes that
restart on one SKP ordered set early in the hold after the flush no longer
overflow a buffer, flush again, count a realignment and ask for a replay.

Open, each listed in `signoff/pending` with its best figure and cause:
the ECO route needs the memory of a whole-block route (`eco_stage`); the
block has 85,604 placed cells against the plan's 50,000 (`planned_cells`);
three mutants survive the draw, and a proof settles one of them
(`mutant_survivors`); the receive latency proof is undecided
(`receive_latency_proof`); the lane unit bench misses 4 of its 22 runs on a
check that asks more than the lane rules allow (`lane_unit_tests`); two
unit benches do not build on Icarus 13.0 (`unit_bench_icarus`); the port
register fence is measured by a report, not held by a check (`port_flops`);
a CREDIT_INIT Req count of 1 stops the generator at its first MemRd
(`read_credit_floor`); assertions fire and `tx_replay_req` carries a
power-up value before the reset takes effect from random power-up states
(`power_up_random`); the alignment bound rests on a SKP spacing whose
shorter form was looked at only by reading (`skp_spacing`); a SKP ordered
set that reaches the lanes while a flush's epoch is on its way to them
still restarts them on different sets, so the block flushes again and
counts it, as Lane receive allows (`skp_at_flush`); the lane unit bench
leaves out `EB_DEPTH` 6, whose buffers overflow in steady traffic
(`lane_unit_tests`); and five limits of testbench items
(`bench_item_limits`).

**RTL freeze.** The RTL was frozen at commit `3e1e47a`, and the outline with
it: a core of 434.700 x 108.810 um and a die of 436.860 x 110.970 um
(48,478 um2), which the floorplan takes from the settings. Later RTL
changes need a reason from a report, a review or a failing test. These have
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
its lane-1 snoop lookups were restructured for run place_4; in `384ea18` a
slot gets no pair flag in the cycle in which it is written, for the worst
path of run route_15; in `8757bc5` the generator keeps a Req credit for the
BIConflict, a BISnp takes effect while the core is not ready, the messages
behind a flit's second DRS commit with half 1, and the lane crossing checks
arm after their flag was low, for the failing `credits` and `core_reset`
items, `make test-receive-latency-ack-behind-drs-failed` and `make
test-lane-late-clock`. In `bbbfc91`, after release 2.0, the alignment
starts as soon as every lane shows a flit start, from the second cycle
after a flush, instead of waiting for the hold after the flush, for the
alignment items of the `core_reset` and `lane_reset` runs and `make
test-lane-restart` (an elastic buffer overflowed right after an alignment
in which every lane had restarted at the same flit).

## Targets and results

Every figure is from run route_18 (release 2.0's design with the
alignment mend, built by the flow of `67b7e4e`) unless the row names
another run.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with 5% OCV | 1.0 ns | routed, extracted (sign-off): worst setup slack +0.05 ps at SS, +137.5 ps at TT, +198.6 ps at FF: met | route_18, 67b7e4e |
| Lane clocks, hclk | 0.9997 ns, 4.0 ns | sign-off's setup items (every clock, per mode and corner) pass | route_18, 67b7e4e |
| Setup uncertainty, hold uncertainty | 30 ps core and lanes, 120 ps hclk; 10 ps | in `constraints/func.sdc`; sign-off `sdc` passes | route_18, 67b7e4e |
| Clock skew and insertion, core_clk | 80 ps, 350 ps | routed, extracted: SS 71.8 ps, 349.3 ps (memory pins 292.7 to 349.3 ps); FF 56.6 ps, 249.6 ps: met at both corners | route_18, 67b7e4e |
| Clock skew and insertion, each rx_clk | 80 ps, 350 ps | routed, extracted: at most 23.6 ps and 216.3 ps at SS, 13.2 ps and 130.3 ps at FF | route_18, 67b7e4e |
| Setup and hold after the trees | 0 | functional repair -31.7 ps, TNS -1.040 ns (placement estimate); global route after its repair -0.6 ps, hold +5.0 ps | route_18, 67b7e4e |
| Global route | no overflow | 0 overflows, 1,020,300 um of wire | route_18, 67b7e4e |
| Detailed route | no violation | 0 violations, 842,647 um of wire and 1,113,493 vias, 1,559 s at 12 threads, peak 18.2 GB; the ECO route of 32 delay cells, 1 drive buffer and 2 moved clock pins 0 violations, peak 21.1 GB | route_18, 67b7e4e |
| Setup and hold, routed and extracted (sign-off) | 0 | setup +0.05 ps (func SS); hold +3.0 ps at FF in both modes, +6.5 ps at TT, +7.5 ps at SS: met | route_18, 67b7e4e |
| Slew and clock slew (sign-off) | 0.32 ns; 60 ps at TT on clock pins | 0 pins over (worst 0.316 ns); sign-off `clocks` passes | route_18, 67b7e4e |
| Scan shift through every chain (routed netlist) | passes | 24 of 24 chains | route_18, 67b7e4e |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the routed netlist | route_18, 67b7e4e |
| Gray pointer buses | every bit within 600 ps, spread under 150 ps, extracted, SS and FF | 10 of 10 at SS and at FF: SS worst 134.6 ps, widest spread 34.5 ps; FF worst 71.8 ps | route_18, 67b7e4e |
| Receive latency | at most 8 cycles, in the workload and over every run | 7 in the workload, 8 at most over every run (`bench_max_rx_latency_cycles`, the tracker run's worst-case item), and 8 at most in the 15 directed cases; proof undecided, bounded runs without a counterexample | route_18 sign-off; directed cases and bounded runs at 8757bc5 and later |
| Throughput at full load | at least 31.5 bytes a cycle | 31.875 | bench `workload`, route_18 sign-off |
| Testbench with lanes 4 ns apart and 300 ppm | passes | bench 21 of 21 items on the RTL, lanes 4 ns apart at +300 and -300 ppm; gatesim 24 of 24 items | route_18 sign-off |
| Coverage | 90% of lines and branches | 99.69% of lines, 99.15% of branches | route_18 sign-off; CI at 5f49b8d |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 in control (survivors 0, 23 and 29; a proof settles 0) | route_18 sign-off; CI at 5f49b8d |
| Starting utilization | 52% | 54.5% with taps and ties on the fixed core (target 52% +/- 3) | route_18, 67b7e4e |
| SLVT share | at most 25% of cells | 17.1% of 85,604 routed cells; 2,177 clock cells, none RVT, each in its tree's flavour | route_18, 67b7e4e |
| Static IR drop | 1.5% per rail for the block | 1.17% VDD (8.16 mV), 1.27% VSS (8.88 mV), at 101.1 mW of workload power (an estimate: the memories have typical views only) | route_18 sign-off |
| Die area | at most 48,500 um2 | 48,478 um2 | route_18, 67b7e4e |
| Size | about 50,000 placed cells | 77,712 synthesized, 85,604 placed (69,538 logic cells); the plan explains the excess | route_18, 67b7e4e |

Stage wall times of run route_18 (8 threads, 12 for detailed routing and
the ECO route), from the trees on: trees 30 s, shift repair 233 s,
functional repair 657 s, global route with its repair 2,174 s, detailed
route 1,559 s, ECO 182 s, ECO route 982 s, final and GDS 84 s, views 475
s, sign-off beside the own reports 1,766 s. Synthesis to detailed
placement took 660 s in run route_17. CI shared the machine during part of
the run.

## Hand-off and releases

The hand-off is the routed database of run route_18 (release 2.0's design
with the alignment mend), after both ECO stages. `make views` builds the hand-off views into
`build/flow/views/`: the filled GDS, the routed netlist with and without
physical cells, an abstract LEF for the device top, Liberty at SS, TT and
FF (each in a session of its own, from constraints without port drivers),
SPEF at SS and FF (one extraction, since the kit has one set of RC rules)
and a flat SDC for each mode. `doc/integration.rst` gives what the device
top needs, with route_18's figures.

| Release | Commit, tag | Run | State |
|---|---|---|---|
| 1.0 | `fb1e827`, `v1.0` | route_5, one clean `make signoff` | not signed off: setup -50.6 ps at SS, hold misses on scan links and scan ports, `core_clk` 98.9 ps and 436.7 ps at SS |
| 1.1 | tag `v1.1` (`bf8f1e2` with its records) | route_14, one clean `make signoff` at `bf8f1e2` | signed off: `SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Left open: receive latency 10 cycles on one legal sequence, a DRS record left with a previous line's state, the checker unit bench at 13 of 40 seeds, and the four interface faults that 2.0 mends |
| 2.0 | tag `v2.0` (`8757bc5` with its tests and records) | route_16, one clean `make signoff` at `8757bc5`, and again on its build at `fbc68fb` | signed off: `SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` at `fbc68fb` (27 passed at `8757bc5`, where the lock was not beside the checkout). Left open: as listed above |
| 2.0 with the alignment mend | main, from `67b7e4e` with its records | route_18, `make signoff` at `67b7e4e` from route_17's detailed placement (route_17 at `bbbfc91` and `6b07f57` signed off too but missed the insertion target) | signed off: `SIGNOFF PASS sousaphone_hex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, own reports 7 of 7, lock compared by `signoff run --only lock` (2 of 2). Not tagged. Left open: as listed above |

The run records are in `runs/`, the runs table is `runs/runs.rst`, and
`runs/signoff.csv` holds the figures of the recorded sign-off run
(route_18).

## Building and testing

The test command is `.ci/run`, which runs `make ci` (1,220 s on a fresh clone of `5f49b8d` with an empty `HOME` and `CI_CORES=4`, beside a flow run, all 7 steps passed):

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
sign-off) with `make bench-held-reads-bad`, `make bench-snoop-after-reset-bad`,
`make bench-counterexamples-ack-bad` and `make bench-align-hold-bad` (its
credits, core_reset, counterexamples, and core_reset and lane_reset runs on
RTL that lacks the Req credit for a BIConflict, drops a BISnp before the
core is ready, commits the messages behind a flit's second DRS with half 0,
or waits for the hold after a flush to align), `make model` (the Murphi models, outside CI; needs the Debian
package rumur) with its `-bad` target, `make proof-beat-buffer` (a SymbiYosys proof of the checker's
beat buffer under the flit order, outside CI) with its `-bad` target,
`make proof-receive-latency` (the receive latency bound, undecided) with its
`-bad` target, and these directed checker unit tests outside CI, each with a
`-bad` target where it names one: `make test-record-state` and `make
test-record-state-early` (a DRS record's line state after a device fault),
`make test-receive-latency` and `make test-receive-latency-cases` (every
sequence that sets the receive latency bound, the review's cases, and a
read served ahead of its line's BIConflictAck with half 1 failed or lost),
`make test-checker-seeds` (the checker unit bench at seeds 1 to 40), and
`make test-lane-late-clock` (a lane clock that first starts after the lane's
reset, from a power-up state that the crossing checks could take for a
crossing) and `make test-lane-restart` (lanes that restart on one SKP
ordered set soon after a flush, at `EB_DEPTH` 7 to 12). `scripts/port_fence_report.tcl` reports where the port
register fence holds its cells (run route_18: 769 of 769 inside, 236
registers 8.5 um from their pins on average and 31.3 um at most) and
`scripts/clock_route_probe.sh` is a probe, not a check: it routes the clock nets of a tree-stage database alone and reads the clock report on their extraction (run cts_3).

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
