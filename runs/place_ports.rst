Run place_ports: the port registers fenced under their pins
===========================================================

``make place`` at commit ``c04b3be`` with ``THREADS=4``, from synthesis to
detailed placement, beside a run of the same commit with the floorplan and
global placement scripts of ``42ad00d``, which have no fence. The RTL is
that of ``42ad00d``. Slack is at SS on the placement estimate, with ideal
clocks, the flow's own constraints (``constraints/func.sdc``) and a 10 fF
load on every output. The unfenced run's ``6_dplace.odb`` is byte for byte
route_14's, which was made at 8 threads.

The fence
---------

The floorplan traces every transmit and AHB output back through buffers
and inverters to its register. Synthesis merges equal transmit registers,
so 268 transmit outputs come from 202 registers, and the 34 AHB outputs
from 34. The registers and the inverters on the way join the group
``port_flops``, whose region has one box in each free column under its
pins: four between the meta and tracker macros for the transmit port and
one under the AHB outputs. Each strip is sized at half fill for its
registers, inverters and the ``BUFx2`` that placement puts on each output,
so the transmit strip is 24 rows deep and the AHB strip 20::

   transmit 202 registers, 402 cells and 268 port buffers of 101.9 um2, 4 columns 31.70 um wide from x 179.81 to 257.02, 24 rows (6.48 um)
   ahb       34 registers,  67 cells and  34 port buffers of 16.3 um2, 1 columns 6.32 um wide from x 11.95 to 18.31, 20 rows (5.40 um)

``tx_valid`` and ``tx_replay_req`` are not driven by a register. Each is
the NOR2 of its register and the unit's reset, so the fence takes the
register, and the reset register behind its buffer tree stays with its
other loads.

Global placement does not run with the fence. This OpenROAD counts the
fixed cells of the whole core against a region's own area, so the first
run stopped at its first step::

   [INFO GPL-0019] Utilization:                    -0.623 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

The group is therefore taken apart for global placement, with the port
buffers added to it. Each of its cells then goes to the point of its strip
nearest to the mean x of the output pins that it reaches, at the height
that global placement gave it. Detailed placement spreads them, keeps them
inside and every other cell out, and moved no cell further than before
(19.7 um)::

   Port fence: 769 cells with 300 port buffers moved into port_flops, 12.1 um on average

Results
-------

.. list-table:: Port slack at SS after detailed placement, in ps
   :header-rows: 1

   * - Ports
     - Without the fence
     - With the fence
   * - ``tx_replay_req``, from ``flit_check_reset``
     - 52.2
     - 51.3
   * - ``tx_valid``, from ``generator_reset``
     - 155.8
     - 146.2
   * - Other transmit outputs, worst
     - 147.7 (``tx_replay_seq[1]``)
     - 184.9 (``tx_data[135]``)
   * - Transmit, mean of 268
     - 288.8
     - 301.8
   * - AHB, worst
     - 1,735.9 (``hrdata[26]``)
     - 1,744.3 (``hrdata[7]``)
   * - AHB, mean of 34
     - 1,747.9
     - 1,750.3
   * - Register to pin, transmit, mean and largest (um)
     - 26.9, 123.8
     - 12.4, 77.0
   * - Register to pin, AHB, mean and largest (um)
     - 6.2, 13.7
     - 2.6, 3.8
   * - ``core_clk``, WNS and TNS
     - -29.7, -7,076
     - -30.2, -7,049

The fence halves the distance from register to pin and removes the far
registers. Without it, ``tx_replay_seq[1]``'s register stood 124 um from
its pin. With it, the farthest are the two registers behind a gate
(``replay_request`` at 77 um and ``transmit_valid`` at 55 um), which have
no output pin of their own to be moved towards, and then a merged register
that drives four outputs from x 184 to 241 (49 um). Every port meets its
budget by a wide margin in both runs. The worst transmit path does not
pass a fenced cell. It runs from ``flit_check_reset`` through the reset
tree to the NOR2 of ``tx_replay_req``, whose port buffer stands 97 um west
of the pin in both runs and drives 61.8 ps of wire.

Variants
--------

Three other versions of the fence ran to detailed placement, each from
its own commit.

.. list-table::
   :header-rows: 1

   * - Commit
     - Fence
     - Result
   * - ``f3b55bf``
     - registers, inverters and synthesis buffers, no port buffers
     - port buffers under the strips; other transmit outputs 156.1 ps worst (``tx_data[153]``), AHB 1,719.3 ps
   * - ``2cbec31``
     - with the port buffers; cells to the column nearest to their place after global placement
     - the ``tx_replay_seq`` registers in the west column, 80 um from their pins; other transmit outputs 182.5 ps worst, mean 289.1 ps, AHB 1,724.4 ps
   * - ``75d3b8a``
     - also the NOR2 of each gated output
     - ``tx_replay_req`` 36.1 ps, because its NOR2 and buffer went to the column nearest to where global placement had put them, 74 um west of the pin

``ca7c12a`` reverts ``75d3b8a``, and its placement was byte for byte that
of ``2cbec31``. ``c04b3be`` then moves each cell towards its pins instead.

Stage times
-----------

Synthesis took 194 s, global placement 787 s and detailed placement 45 s
at 4 threads on a loaded machine. The unfenced run's global placement took
926 s, and those of the fenced variants 853 to 1,117 s.

Checks
------

``make check-floorplan`` and ``make ci-place`` pass on this run's
databases, as they did on ``ca7c12a``'s. ``signoff run --early`` on its ``6_dplace.odb`` passes
placement, constrained, exceptions and sdc, and fails lock, because the
locked limits now carry a goal (``bench_max_rx_latency_cycles``) that this
commit's limits file lacks.

What was not run
----------------

The fenced block was not taken through the clock trees, routing or
sign-off, so the port budgets with propagated clocks and extracted
parasitics were not measured. The clock tree and repair stages place
their new cells outside the fence, and nothing checks that the fenced
cells stay inside after them. The CI floorplan check does not look at the
fence.
