Integration notes
=================

Toowoomba-XBAR (level ``xbar``) is a 32-port reconfigurable circuit crossbar
for one plane of the emulator backplane switch. It is hardened in ASAP7 as one
flat block for a 1.0 GHz xclk, and the switch chip carries eight copies, one
for each backplane plane. Each of the 32 input and 32 output ports carries
one 16-bit word per xclk cycle, and a word takes 8 cycles plus its programmed
offsets from input pin to output pin. What is
seen at the ports and registers is specified in the Interface document, and
the pipeline, clocking and floorplan in the plan.

The 1.0 GHz block is ECO 2 (configuration ``xbar_eco2``). Its RTL is release
1.3's (release 1.2 with ECO 1) with one change of function: the barrier
marker enters its 64-flop line at the slot given by ``MARKER_DELAY``, so a
write of ``MARKER_DELAY`` does not make a marker in flight act twice or not at
all (Interface, section Barrier marker and switch point). Its registers, ports
and ``INFO.REVISION`` (1) are those of release 1.3. ECO 2 is laid out again
from synthesis with the release's flow scripts and constraints inside release
1.2's outline, so its die is 216.432 x 136.080 um, as in releases 1.2 and 1.3.
``make eco2-handoff`` builds its GDS and views, and ``make signoff-eco2``
runs sign-off and the project's checks on them. ``make signoff`` runs
``signoff-eco2`` and ``signoff-1100`` (the 1.1 GHz grade), and ``make
signoff-release`` and ``make signoff-eco1`` build and check releases 1.2 and
1.3.

Measured figures in these notes are those of release 1.2 (run 5), whose
database was built with the flow scripts of commit 29cf56c (see the release
note). Sign-off figures come from ``signoff run signoff/xbar.toml`` on its
final database, which gives SIGNOFF PASS, and clock figures from the
project's clock check (``make check-clocks``) on the same database with its
SPEF at SS. Every target of release 1.2 is met, and the sign-off pending list
holds no sign-off item for it. Release 1.3 keeps these figures except where
section Views of release 1.3 says otherwise. ECO 2 is placed and routed
afresh, so its timing, clock, power and drop figures differ from release
1.2's path by path, and ``make signoff-eco2`` measures them against the same
limits. The pins and the scan chain lengths given below are ECO 2's, from its
abstract and its scan stitching stage.

Hand-off views
--------------

``make eco2-handoff`` builds the 1.0 GHz block's views from ECO 2's final
routed database. It writes the GDS to build/eco2/flow/final.gds and the other
views to build/eco2/flow/views, with the file names given in section Views of
the 1.1 GHz grade.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - The routed block with the kit's standard-cell layouts merged in. The
       memory stand-ins have no layout, so each is an empty cell under its
       LEF name (see Memory stand-ins).
   * - LEF
     - The abstract. Signal pins are the placed pins. ``VDD`` and ``VSS`` are
       the M8 and M9 straps. M1 to M7 are obstructed over the whole outline,
       and M8 and M9 between the straps.
   * - netlist
     - The final Verilog netlist after scan insertion and stitching, with the
       memories as instances of their macros.
   * - SPEF
     - The extracted parasitics, one file for each of SS, TT and FF. The kit
       has one set of extraction rules, so the three files hold the same
       parasitics.
   * - SDC
     - The block's constraints for modes ``func`` and ``shift``, written to
       be read at the chip top, with the clocks, case analysis, port budgets
       and reset bounds given below.
   * - Liberty
     - Timing models of the ports in mode ``func`` at SS (0.63 V, 100 C),
       TT (0.7 V, 25 C) and FF (0.77 V, 0 C), a late and an early one at
       each corner (see Timing models). Arcs are given against the ``xclk``
       and ``pt_clk`` pins with the block's clock insertion included.

Each view is checked against the layout or the block's own timing by ``make
check-views`` (run record "Hand-off views"), which ``make signoff-eco2`` runs
on ECO 2's views.

Views of release 1.3
--------------------

Release 1.3 is release 1.2 with ECO 1 (``SWAP_COUNT`` and
``INFO.REVISION``). ``make eco1-handoff`` writes its views to build/eco1/views
from the ECO's final database, and ``make signoff-eco1`` checks them as
release 1.2's are checked. Against release 1.2's views (eco/compare_views.py
on the views of route 5):

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 20 80

   * - view
     - change
   * - LEF
     - none: the same pins, straps and obstructions
   * - netlist
     - the same ports; 429 cells added (the 16 ``SWAP_COUNT`` registers
       ``u_control.u_registers.swap_count[15:0]``, 333 cells of their cones
       and of the read multiplexer's bits 15:0, 14 buffers, 66 delay cells)
       and 210 removed
   * - SDC
     - the reference pin of the xclk port budgets (the flop at the clock's
       mean arrival) is another flop in each mode; every budget is the same
   * - Liberty
     - the same pins and arcs; at SS 55 pins have a table that moved by over
       0.5 ps (40 at FF), most of them AXI4-Lite pins, and the most
       ``axi_rdata[15]``, whose clock-to-output is up to 29.6 ps later at SS
       (18.3 ps at TT, 12.7 ps at FF); the early models move alike
   * - SPEF
     - the changed and rerouted nets (997 nets whose wires differ)

The new register is read by software at 0x024; no pin and no port timing
budget changes, so a chip top that integrated release 1.2 takes release 1.3
with its new GDS, netlist, parasitics and models.

Views of ECO 2
--------------

The floorplan takes release 1.2's core (214.272 x 133.920 um, 3,968 sites by
496 rows) from ``flow/core_size.tcl``, so ECO 2 is a new layout of the same
outline. Against release 1.3's views:

.. list-table:: ECO 2 against release 1.3
   :header-rows: 1
   :widths: 20 80

   * - view
     - change
   * - LEF
     - The same outline and pin sides. The pins follow ECO 2's own placement,
       so some lie at other places along their edge or on the other layer of
       that edge (``in_barrier`` on M6 at y 120.5, against M4 at y 108.0 in
       release 1.3).
   * - netlist
     - The same ports. The cells differ cell by cell, since the block is
       synthesised, placed and routed afresh.
   * - SDC
     - Written from the same constraint files, so every clock, budget and
       exception is the same. The reference register of each clock's port
       budgets (the register nearest the clock's mean arrival) is chosen in
       ECO 2's layout.
   * - Liberty
     - The same pins. The figures differ arc by arc.
   * - SPEF
     - Every net, since the block is routed afresh.

No register, port or port timing budget changes, so a chip top that
integrated release 1.3 takes ECO 2 with its new GDS, abstract, netlist,
parasitics and models, and connects to the pins at the places of section
Pins.

Views of the 1.1 GHz grade
--------------------------

The 1.1 GHz grade (Speed grade 1.1 GHz) is a separate build of ECO 2's RTL
for an xclk of 909 ps, with its own netlist, layout and views. ``make
grade-handoff`` writes the grade's GDS to build/xbar_1100/flow/final.gds and
its views to build/xbar_1100/flow/views, and ``make signoff-1100`` checks them
as ECO 2's are checked. A chip top takes the views of the grade that it is
built for, and never mixes them.

.. list-table:: Views by grade
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - 1.0 GHz (ECO 2)
     - 1.1 GHz grade
   * - GDS
     - build/eco2/flow/final.gds
     - build/xbar_1100/flow/final.gds
   * - LEF, netlist
     - build/eco2/flow/views/xbar.lef, xbar.v
     - build/xbar_1100/flow/views/xbar.lef, xbar.v
   * - SPEF, late and early Liberty at SS, TT and FF
     - build/eco2/flow/views/xbar_SS.spef ..., xbar_SS.lib, xbar_SS_early.lib ...
     - build/xbar_1100/flow/views/ with the same names
   * - SDC for ``func`` and ``shift``
     - build/eco2/flow/views/xbar_func.sdc, xbar_shift.sdc (xclk 1,000 ps)
     - build/xbar_1100/flow/views/xbar_func.sdc, xbar_shift.sdc (xclk 909 ps)

Both grades take the core from ``flow/core_size.tcl``, so their dies are the
same (216.432 x 136.080 um) and the two abstracts share one footprint. Their
abstracts have the same pins on the same layers, the same supply pins and the
same obstructions, and every signal pin lies at the same place except 31 scan
pins on the south edge (``scan_in[15:1]`` and ``scan_out[15:0]``), which
follow each grade's own cell placement and lie up to 50.9 um apart. The
grades have the same power grid and port budgets in ps. Their netlists differ
cell by cell, since each grade is placed and routed afresh, and their models
and constraints differ in the clock periods and in every arc.

Timing models
-------------

Each corner has two Liberty models of the cell ``xbar`` with the same pins
and arcs. The late model gives every arc as ``write_timing_model`` writes it,
and the early model gives each clock-to-output arc by the earliest path to the
output. The chip reads the late model for its latest paths and the early model
for its earliest paths at the same corner, so setup is timed with the late
model and hold with the early one.

.. list-table:: Timing models of one corner (SS, TT or FF)
   :header-rows: 1
   :widths: 24 18 58

   * - file
     - read for
     - arcs
   * - ``xbar_SS.lib``, ``xbar_TT.lib``, ``xbar_FF.lib``
     - latest paths (setup)
     - Clock-to-output by the latest path to each output, setup and hold
       at each input, and the clock pins' insertion (minimum and maximum
       clock tree path).
   * - ``xbar_SS_early.lib``, ``xbar_TT_early.lib``, ``xbar_FF_early.lib``
     - earliest paths (hold)
     - Clock-to-output by the earliest path to each output. Every other arc
       and every transition table is that of the late model.

.. list-table:: Arcs that each chip check reads
   :header-rows: 1
   :widths: 50 25 25

   * - check at the chip
     - late model
     - early model
   * - setup at a block input
     - setup arc
     -
   * - hold at a block input
     -
     - hold arc
   * - setup at a chip register fed by a block output
     - clock-to-output
     -
   * - hold at a chip register fed by a block output
     -
     - clock-to-output

In OpenSTA the pair of a corner is read as the maximum and minimum library,
for example at FF::

    read_liberty -max xbar_FF.lib
    read_liberty -min xbar_FF_early.lib

With several corners in one session, each scene takes its pair as
``define_scene FF -mode func -liberty_max xbar_FF.lib -liberty_min
xbar_FF_early.lib``, with the chip's own libraries of the corner in both
lists. The timer warns of any pin or arc that the two models of a pair do not
share.

The hold arc of each input is the largest hold requirement over the earliest
paths from the input, and its setup arc the largest setup requirement over the
latest paths, so an input has one arc of each kind and the early model repeats
them. A hold check at the chip that reads the late model alone is optimistic at
each output by the difference between the two models there, which at 10 fF is
up to 66.6 ps at SS, 44.7 ps at TT (both ``axi_awready``) and 32.7 ps at FF
(``axi_arready``) in release 1.2.

The arcs assume propagated clocks at the chip, which arrive at the ``xclk``
and ``pt_clk`` pins. With an ideal clock the timer counts every arc from the
block's registers instead. It takes the block's clock insertion (the clock
pins' clock tree path arcs) off each clock-to-output and hold arc and adds it
to each setup arc.

Every port is registered inside the block, so no arc of the timing models
passes through a memory. The AXI4-Lite arcs are given against ``xclk`` and
apply only at the xclk edges that are cfg_clk edges (see Clocks). The reset
ports have setup arcs from the 600 ps bound on their assertion (see Port
budgets) and no hold arcs, and the scan ports are timed in mode ``shift`` from
the SDC. The transition tables of both models are taken at the driver's
latest input slew.

Pins
----

Inputs, the barrier marker and the xclk entry are on the west edge, outputs on
the east, AXI4-Lite on the north, and the pass-through bus crosses from north
to south near the east edge. Pins on one layer are at least two routing
tracks apart, which is 96 nm on M4 and M5 and 128 nm on M6 and M7. Port p of ``in_data`` and
``out_data`` is at bits 16p+15:16p.

.. list-table:: Pins, ECO 2 (die 216.432 x 136.080 um, 1,810 signal pins)
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - ports
     - pins
     - edge
     - layers
     - place (um from the die's lower left corner)
   * - ``in_data`` of ports 8r to 8r+7
     - 128 each
     - west
     - M4, M6 (r = 3 M4)
     - quarter r of the edge counted from the north, beside deskew memory
       row r. y 107.6 to 123.4 (r = 0), 72.7 to 86.4, 42.3 to 54.7, 15.1 to
       27.3 (r = 3)
   * - ``xclk``, ``in_barrier``, ``xrst_n``
     - 3
     - west
     - M4, M6, M6
     - y 68.0, 120.5 and 115.9
   * - ``out_data`` of ports 8k to 8k+7
     - 128 each
     - east
     - M4
     - quarter k of the edge counted from the north, beside egress switch
       k. y 102.1 to 114.3 (k = 0), 68.1 to 80.3, 34.1 to 46.3, 21.8 to 34.0
       (k = 3)
   * - ``axi_*`` (106), ``axi_aresetn``, ``cfg_clk_phase``
     - 108
     - north
     - M5, M7
     - west of the pass-through band, x 38.1 to 166.4
   * - ``pt_in``, ``pt_clk``
     - 321
     - north
     - M5, M7
     - pass-through band, 45 um ending 5 um from the east edge. x 166.5 to
       211.4, ``pt_clk`` at 202.9
   * - ``pt_out``
     - 320
     - south
     - M5, M7
     - pass-through band, x 167.3 to 211.4
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 34
     - south
     - M5 (``test_mode`` M7)
     - west of ``pt_out``, x 1.9 to 166.8
   * - ``VDD``, ``VSS``
     - straps
     - top
     - M8, M9
     - over the whole block (see Bump plan)

Signal routing inside the block uses M1 to M7, and M8 and M9 carry its supply
straps, so the chip routes no signal over the block.

Clocks
------

.. list-table:: Clocks, targets at SS and release 1.2
   :header-rows: 1
   :widths: 12 18 14 20 16 20

   * - clock
     - port
     - period
     - source
     - insertion target
     - release 1.2
   * - xclk
     - ``xclk`` in
     - 1,000 ps, high 500 ps
     - the chip PLL
     - 350 ps at the latest unscheduled flop
     - 282.9 ps mean, 297.4 ps latest, skew 48.2 ps
   * - cfg_clk
     - none, its phase on ``cfg_clk_phase`` out
     - 2,000 ps, high 500 ps
     - every second xclk pulse, through a clock gate at the xclk entry
     - 420 ps at the latest flop
     - 339.2 ps latest
   * - pt_clk
     - ``pt_clk`` in
     - 1,111 ps
     - the trace block, asynchronous to xclk
     - none
     - not checked (carried in the Liberty model)
   * - scan clock
     - ``xclk`` and ``pt_clk`` in
     - 10,000 ps
     - the chip's test clock, mode ``shift``
     - none
     - not measured

cfg_clk is made inside the block and never leaves it. Its rising edges
coincide with every second xclk rising edge at the gate, and its leaves are
planned 70 ps after the xclk leaves. The Liberty model carries the insertion
delays, so the chip times every port against the ``xclk`` and ``pt_clk``
pins. Both clocks rise in the same instant at the gate, so a zero-delay
simulation of the RTL or the netlist keeps every transfer between xclk and
cfg_clk.

The AXI4-Lite ports are sampled and driven at cfg_clk edges, and the master
launches and samples them only at the xclk edges that are also cfg_clk edges,
which gives each path the 2,000 ps cfg_clk period. ``cfg_clk_phase`` is high
in the xclk cycle that starts with a cfg_clk edge, so when the master samples
it high at an xclk edge, the next xclk edge is a cfg_clk edge. The master can
run on xclk with that enable, or on a divide-by-two clock aligned once from
``cfg_clk_phase``. The phase stays fixed while cfg_clk runs, and cfg_clk
stops only while both resets are low (see Resets).

``pt_in`` is registered on pt_clk at the north edge and again at the south
edge, which drives ``pt_out``. A word sampled on ``pt_in`` at pt_clk edge t
appears on ``pt_out`` after edge t + 1 and is sampled by the trace memory
controller at edge t + 2, so the latency is exactly two pt_clk cycles. The
trace block and the trace memory controller must use the same clock as the
block's ``pt_clk``. The bus shares no path with xclk or cfg_clk, has no reset,
and ``pt_out`` is unknown for two pt_clk cycles after pt_clk starts.

In mode ``shift`` the xclk and pt_clk ports carry the scan clock, and
``test_mode`` holds the divider gate open, so cfg_clk is xclk.

The skew schedule moves the memory clocks early against the unscheduled xclk
flops. The port registers are never scheduled, because their arrival must stay
near the mean. The achieved offsets are recorded in runs/schedule.rst, which
the project's clock check writes from the final database. In release 1.2
the memories arrive 53.4 to 65.1 ps before the mean, within the 15 ps
tolerance, and every path into and out of them meets setup and hold at every
corner in sign-off.

.. list-table:: Skew schedule at SS, offsets from the mean unscheduled xclk arrival
   :header-rows: 1
   :widths: 30 10 14 46

   * - group
     - sinks
     - planned offset
     - path that needs it
   * - deskew memory clocks (wclk, rclk)
     - 16
     - -60 ps
     - the memories' input hold (estimate, typical-only model) and the
       read stage into the delay lines
   * - context memory clocks
     - 4
     - -60 ps
     - the memories' input hold (estimate, typical-only model) and the
       fetch into the shadow registers
   * - every other xclk sink
     - rest
     - 0 ps
     - none, with skew at most 80 ps

Port budgets
------------

A budget is the part of the period that the chip may spend outside the block,
as input delay or output delay. It counts from the mean clock arrival at the
block's port registers, and the minimum external delay is 0 ps on every port.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.
Clock uncertainty is 30 ps for setup and 8 ps for hold in both modes.

.. list-table:: Port budgets (ps)
   :header-rows: 1
   :widths: 36 14 25 25

   * - ports
     - clock
     - func
     - shift
   * - ``in_data``
     - xclk
     - 400 in
     - 400 in
   * - ``in_barrier``
     - xclk
     - 550 in
     - 400 in
   * - ``out_data``, ``cfg_clk_phase``
     - xclk
     - 450 out
     - 450 out
   * - AXI4-Lite inputs
     - cfg_clk
     - 1,000 in
     - 400 in
   * - AXI4-Lite outputs
     - cfg_clk
     - 1,000 out
     - 450 out
   * - ``pt_in``
     - pt_clk
     - 500 in
     - 400 in
   * - ``pt_out``
     - pt_clk
     - 500 out
     - 450 out
   * - ``scan_in``, ``scan_out`` 0 to 12
     - xclk
     - 400 in, 450 out
     - 400 in, 450 out
   * - ``scan_in``, ``scan_out`` 13
     - xclk (func), cfg_clk (shift)
     - 400 in, 450 out
     - 400 in, 450 out
   * - ``scan_in``, ``scan_out`` 14 and 15
     - pt_clk
     - 400 in, 450 out
     - 400 in, 450 out
   * - ``scan_en``, ``test_mode``
     - none
     - constant 0
     - constant 1
   * - ``xrst_n``, ``axi_aresetn``
     - none
     - at most 600 inside the block, no hold check
     - at most 600 inside the block, no hold check

The periods are those of the Clocks table, so in mode ``shift`` every budget
is taken from 10,000 ps. The reset ports are bounded from the pin to every
reset synchronizer, which keeps the assertion within one xclk cycle.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block on the clock of the logic behind them, so they need no timing at the
chip. A low pulse asserts the synchronizers at once, and each
holds its reset for at least two edges of its clock after the input rises, so
even a short pulse gives a full reset. The resets must therefore be free of
glitches, and xclk must run for a reset to reach the registers.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 80

   * - reset low
     - effect
   * - ``xrst_n``
     - The xclk domain, every register except ``CTX_BUFFER`` and the
       sequencer are reset, and ``out_data`` drives zero. cfg_clk keeps running. A transfer that the
       AXI4-Lite slave accepted and had not carried out by the reset completes
       with SLVERR (the Interface, section Resets), and none is accepted after
       the first cfg_clk edge after the fall until the reset is over. The contexts are neither written nor
       read, so they survive while the supply stays up.
   * - ``axi_aresetn``
     - Only the AXI4-Lite interface state is reset, and every AXI valid and
       ready output is low. Switching goes on.
   * - both
     - As both rows above. cfg_clk also stops low, and ``cfg_clk_phase`` is
       low while it is stopped.
   * - none (pass-through)
     - The pass-through has no reset.

At power-up both resets are held low while xclk starts. They can then be
released in either order. The AXI4-Lite readies rise some cycles after both
are released, and the master must wait for them rather than for a fixed
time. Software then loads the offsets, ``MARKER_DELAY``, ``START_CONTEXT`` and
the contexts and sets ``CTRL.RUN``. ``out_data`` drives zero until a context
is active, and a routed port carries undefined words until 64 cycles after
``xrst_n`` is released.

After power-up either reset can be asserted and released alone, at any time
and in any order with the other. A master that gets SLVERR on ``CTX_COMMIT``
during an ``xrst_n`` reset commits again after the reset, since a command
answered SLVERR is not carried out.
After both have been low, the fifth xclk edge after either is released is the
first cfg_clk edge, with ``cfg_clk_phase`` high in that cycle, and a master on
a divided clock must align again from ``cfg_clk_phase``. The outcome at each
register and each transfer in flight is given in the Interface document
(section Resets).

Scan
----

The block has full scan with 16 chains, each holding the flops of one clock
tree. For scan test ``test_mode`` is held high, which opens the divider gate
so that the cfg_clk flops shift and capture on every scan clock pulse, and
``scan_en`` is high while shifting. Every other clock gate opens on
``scan_en``.

.. list-table:: Scan chains, ECO 2
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - clock
     - flops a chain
   * - 0 to 12
     - xclk
     - 520 or 521
   * - 13
     - cfg_clk (xclk through the open gate in shift)
     - 610
   * - 14 and 15
     - pt_clk
     - 320
   * - total
     -
     - 8,016

The lengths are those that ECO 2's scan stitching stage writes to
build/eco2/flow/scan_chains.json. The eight flops
of the reset synchronizers are left out of the chains. The memories are not
in the chains, and the block has no memory self-test. The context memories can
be written and read back over AXI4-Lite (``CTX_COMMIT``, ``CTX_READ``), and the
deskew memories only through the datapath.

Bump plan
---------

The block's grid and its drop were analysed for the bump plan below, and chip
integration must honour it. Each bump pad feeds its rail along every M9 strap
of that rail that lies under it.

.. list-table:: Bump plan and straps
   :header-rows: 1
   :widths: 26 74

   * - item
     - figure
   * - bump grid
     - 25 um in x and y, first bump at (12.5, 12.5) um from the die's lower
       left corner
   * - rails
     - VDD where the column and row indices add to an even number, VSS
       elsewhere, so each rail repeats every 50 um along a row or column
   * - bumps over the die
     - 9 columns by 6 rows, 27 VDD and 27 VSS. The east column and the top
       row overhang the die edge.
   * - bump pad
     - 16 um, joined to every M9 strap of its rail under it
   * - M8 and M9 straps
     - 2.0 um wide, 6.25 um apart per rail. VDD straps are centred on every
       VDD bump column (M9) and row (M8), and VSS straps lie halfway between.
   * - lower straps
     - M5, M6 and M7 over the cells, M5 at 1.08 um pitch over the memories

A bump pattern that is sparser than this or shifted against the straps
changes the drop, and the block must then be analysed again with the real
bump positions.

Power and IR drop
-----------------

.. list-table:: Power at TT (0.7 V, 25 C), workload run, release 1.2
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - one copy
     - 111.0 mW (estimate)
   * - of which the memories
     - 81.5 mW (estimate)
   * - eight copies
     - 888.2 mW (estimate)
   * - static IR drop limit of the block
     - 3% per rail at TT (21 mV at 0.7 V), from the bump pads to any cell

The power comes from the sign-off power check with the activity of the
testbench's sustained workload run. The memory figure adds the
specification's assumed power per memory to their typical-only model (see
Memory stand-ins), so it and every total that contains it are estimates.

Static drops add across the hierarchy, so the chip's drop from its supply to
the bump pads comes on top of the block's drop, and the chip's own budget is
its total limit less the block's share. With the bump plan above, the block
uses 1.67% on VSS and 1.19% on VDD (11.7 mV and 8.4 mV, at the west deskew
memories). A chip that holds its total drop to 3% per rail therefore has
1.33% on VSS and 1.81% on VDD left for its own grid up to the bump pads. Run 2, on the earlier bump plan
with one feed point a bump, used 6.07% and 5.96%.

Eight copies
------------

Each copy has its own clock, reset, register interface and scan ports, and
the chip connects them copy by copy.

.. list-table:: What each copy needs from the chip
   :header-rows: 1
   :widths: 22 78

   * - item
     - requirement
   * - placement
     - Orientation R0, with the lower left corner placed so that a VDD bump
       lies at (12.5, 12.5) um from it. Another orientation or offset moves
       the bumps against the straps, and the drop must then be analysed
       again.
   * - supply
     - The 27 VDD and 27 VSS bumps of the bump plan, with the chip's drop to
       them within its share of the limit
   * - ``xclk``
     - 1.0 GHz from the chip PLL
   * - ``in_data``, ``in_barrier``, ``out_data``
     - 32 input ports from the lane PCS on xclk, without backpressure, the
       plane's barrier marker, and 32 output ports, within the port budgets
   * - AXI4-Lite
     - A master, or a port of one, that launches and samples at this copy's
       cfg_clk edges, found from this copy's ``cfg_clk_phase``. The copies'
       dividers restart independently, so their phases can differ.
   * - ``pt_clk``, ``pt_in``, ``pt_out``
     - The bus and clock of the trace block whose bus crosses this copy,
       with ``pt_in`` from the north and ``pt_out`` to the trace memory
       controller on the south
   * - ``xrst_n``, ``axi_aresetn``
     - two reset lines, as given in Resets
   * - scan
     - 16 chains, ``scan_en`` and ``test_mode``, with the scan clock on
       ``xclk`` and ``pt_clk``

The power of the eight copies is given in the Power table.

Memory stand-ins
----------------

The eight deskew memories (``fakeregfile_64x64``) and the four context
memories (``fakeram_256x128``) are the kit's stand-ins. Each has an abstract
and one typical timing and power view, and no layout. A product memory of the
same size, pins and timing can take the place of each, after which timing,
power and the drop must be analysed again.

.. list-table:: What the stand-ins leave unmodelled
   :header-rows: 1
   :widths: 18 40 42

   * - item
     - stand-in
     - not modelled
   * - layout
     - an empty cell under the LEF name in the GDS
     - the memory's own shapes, so DRC and LVS stop at its boundary
   * - timing
     - one typical view for SS, TT and FF, timed with a 10% derate in place
       of 5%
     - the change of clock-to-output (218 ps) and input hold (50 ps) with
       corner
   * - power
     - the typical view plus the assumed 2.5 mW per deskew memory and 1.5 mW
       per context memory
     - the memories' real power at any corner
   * - supply
     - M4 rails across the width, reached by M5 straps
     - the memory's own grid and where inside it the current is drawn

These figures rest on the typical-only view and are estimates: the memory and
total power, the power of the eight copies, the IR drop figures, the planned
memory clock offsets and the margins of the paths into and out of the
memories. The Liberty model of the block does not rest on them, because no
port arc passes through a memory.
