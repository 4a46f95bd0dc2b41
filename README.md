# Sousaphone-HEX

Sousaphone-HEX is the CXL.mem host exerciser for one x4 port of the CXL
validation device. It receives 256-byte flits from a Type 3 memory expander on
four 64-bit lanes, checks the CRC of every half and replays what fails, matches
each response with its request in a 256-tag tracker, and checks read data
against a 32 KB shadow store in 12 SRAM macros. It issues seeded reads and
writes and answers back-invalidate snoops as 32-byte transmit beats. It is one
flat block in ASAP7 at a 1.0 GHz core clock, in a 4:1 outline between the PHY
(south) and the fabric (north).

![Block after detailed routing and both ECO stages, run route_16](runs/route_16.png)

**Sign-off, run route_16, release 2.0.** Run route_16 is one `make
signoff` at commit `8757bc5`, from an empty build folder and with no
restart, with route_14's flow and the port register fence. Its verdict
line, in a checkout without the locked limits beside it:

    SIGNOFF PASS sousaphone_hex: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own reports all pass (`release checks: failed: none`, 7 passed, 0
failed): the clock report at SS, FF and in shift mode (`core_clk` 67.5 ps
and 344.2 ps at SS, 50.6 ps and 243.2 ps at FF), the cell report, the Gray
report (10 of 10), the scan shift simulation through every chain (24 of 24)
and the four-state reset simulation on the RTL and on the routed netlist.
`make signoff` then ran again on that build at `fbc68fb`, which adds to
`8757bc5` the tests of the mends, the refreshed unit benches and the
documents, in a checkout where the lock is compared. Make found every stage
to GDS up to date and redid the views, sign-off and own reports, which all
passed again with the same figures:

    SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
The record is `runs/route_16.rst`.

The margins are thin: setup +3.2 ps at SS, hold +2.9 ps at FF, and the
`core_clk` tree 5.8 ps under its insertion limit at SS.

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
off) stay buildable from their tags.

Open, each listed in `signoff/pending` with its best figure and cause:
the ECO route needs the memory of a whole-block route (`eco_stage`); the
block has 84,750 placed cells against the plan's 50,000 (`planned_cells`);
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
shorter form was looked at only by reading (`skp_spacing`); and three limits
of testbench items (`bench_item_limits`).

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

Every figure is from run route_16 (one clean `make signoff` at commit
`8757bc5`, release 2.0) unless the row names another run.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with 5% OCV | 1.0 ns | routed, extracted (sign-off): worst setup slack +3.2 ps at SS, +166.4 ps at TT, +216.3 ps at FF: met | route_16, 8757bc5 |
| Lane clocks, hclk | 0.9997 ns, 4.0 ns | sign-off's setup items (every clock, per mode and corner) pass | route_16, 8757bc5 |
| Setup uncertainty, hold uncertainty | 30 ps core and lanes, 120 ps hclk; 10 ps | in `constraints/func.sdc`; sign-off `sdc` passes | route_16, 8757bc5 |
| Clock skew and insertion, core_clk | 80 ps, 350 ps | routed, extracted: SS 67.5 ps, 344.2 ps (memory pins 303.4 to 328.5 ps); FF 50.6 ps, 243.2 ps: met at both corners | route_16, 8757bc5 |
| Clock skew and insertion, each rx_clk | 80 ps, 350 ps | routed, extracted: at most 26.4 ps and 237.4 ps at SS, 13.0 ps and 143.3 ps at FF | route_16, 8757bc5 |
| Setup and hold after the trees | 0 | functional repair -24.7 ps, TNS -0.098 ns (placement estimate); global route after its repair +7.8 ps, hold +4.3 ps | route_16, 8757bc5 |
| Global route | no overflow | 0 overflows, 989,155 um of wire | route_16, 8757bc5 |
| Detailed route | no violation | 0 violations, 819,169 um of wire and 1,074,851 vias, 2,055 s at 12 threads, peak 18.1 GB; the ECO route of 77 hold buffers 0 violations, peak 20.6 GB | route_16, 8757bc5 |
| Setup and hold, routed and extracted (sign-off) | 0 | setup +3.2 ps (func SS); hold +2.9 ps at FF in both modes, +8.4 ps at TT, +18.2 ps at SS: met | route_16, 8757bc5 |
| Slew and clock slew (sign-off) | 0.32 ns; 60 ps at TT on clock pins | 0 pins over (worst 0.312 ns); sign-off `clocks` passes | route_16, 8757bc5 |
| Scan shift through every chain (routed netlist) | passes | 24 of 24 chains | route_16, 8757bc5 |
| Four-state reset simulation | no control output unknown after reset | passes on the RTL and on the routed netlist | route_16, 8757bc5 |
| Gray pointer buses | every bit within 600 ps, spread under 150 ps, extracted, SS and FF | 10 of 10 at SS and at FF: SS worst 170.2 ps, widest spread 27.6 ps; FF worst 90.9 ps | route_16, 8757bc5 |
| Receive latency | at most 8 cycles, in the workload and over every run | 7 in the workload, 8 at most over every run (`bench_max_rx_latency_cycles`, the tracker run's worst-case item), and 8 at most in the 15 directed cases; proof undecided, bounded runs without a counterexample | route_16 sign-off, 8757bc5; directed cases and bounded runs at 8757bc5 and later |
| Throughput at full load | at least 31.5 bytes a cycle | 31.875 | bench `workload`, route_16 sign-off, 8757bc5 |
| Testbench with lanes 4 ns apart and 300 ppm | passes | bench 21 of 21 items on the RTL, lanes 4 ns apart at +300 and -300 ppm; gatesim 24 of 24 items | route_16 sign-off, 8757bc5 |
| Coverage | 90% of lines and branches | 99.56% of lines, 99.0% of branches; 99.69% and 99.14% with the later bench items | route_16 sign-off, 8757bc5; CI at fbc68fb |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 in control (survivors 0, 23 and 29; a proof settles 0) | route_16 sign-off, 8757bc5; CI at fbc68fb |
| Starting utilization | 52% | 54.5% with taps and ties on the fixed core (target 52% +/- 3) | route_16, 8757bc5 |
| SLVT share | at most 25% of cells | 16.5% of 84,750 routed cells; 1,970 clock cells, none RVT, each in its tree's flavour | route_16, 8757bc5 |
| Static IR drop | 1.5% per rail for the block | 1.32% VDD (9.25 mV), 1.19% VSS (8.31 mV), at 100.3 mW of workload power (an estimate: the memories have typical views only) | route_16 sign-off, 8757bc5 |
| Die area | at most 48,500 um2 | 48,478 um2 | route_16, 8757bc5 |
| Size | about 50,000 placed cells | 77,913 synthesized, 84,750 placed (69,671 logic cells); the plan explains the excess | route_16, 8757bc5 |

Stage wall times of run route_16 (8 threads, 12 for detailed routing and
the ECO route): synthesis 149 s, flavours, scan, floorplan and grid 42 s,
global placement with scan stitching 595 s, detailed placement 44 s, trees
45 s, shift repair 319 s, functional repair 498 s, global route with its
repair 2,235 s, detailed route 2,055 s, ECO 232 s, ECO route 996 s, final
and GDS 83 s, views 423 s, sign-off beside the own
reports 1,359 s. Unit tests, proofs and CI shared the machine during the run.

## Hand-off and releases

The hand-off is the routed database of run route_16 (release 2.0), after
both ECO stages. `make views` builds the hand-off views into
`build/flow/views/`: the filled GDS, the routed netlist with and without
physical cells, an abstract LEF for the device top, Liberty at SS, TT and
FF (each in a session of its own, from constraints without port drivers),
SPEF at SS and FF (one extraction, since the kit has one set of RC rules)
and a flat SDC for each mode. `doc/integration.rst` gives what the device
top needs, with route_16's figures.

| Release | Commit, tag | Run | State |
|---|---|---|---|
| 1.0 | `fb1e827`, `v1.0` | route_5, one clean `make signoff` | not signed off: setup -50.6 ps at SS, hold misses on scan links and scan ports, `core_clk` 98.9 ps and 436.7 ps at SS |
| 1.1 | tag `v1.1` (`bf8f1e2` with its records) | route_14, one clean `make signoff` at `bf8f1e2` | signed off: `SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Left open: receive latency 10 cycles on one legal sequence, a DRS record left with a previous line's state, the checker unit bench at 13 of 40 seeds, and the four interface faults that 2.0 mends |
| 2.0 | tag `v2.0` (`8757bc5` with its tests and records) | route_16, one clean `make signoff` at `8757bc5`, and again on its build at `fbc68fb` | signed off: `SIGNOFF PASS sousaphone_hex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` at `fbc68fb` (27 passed at `8757bc5`, where the lock was not beside the checkout). Left open: as listed above |

The run records are in `runs/`, the runs table is `runs/runs.rst`, and
`runs/signoff.csv` holds the figures of the recorded sign-off run
(route_16).

## Building and testing

The test command is `.ci/run`, which runs `make ci` (1,226 s on a fresh clone of `fbc68fb` with an empty `HOME` and `CI_CORES=4`, beside a flow run, all 7 steps passed):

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
register fence holds its cells (run route_16) and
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
