Integration notes
=================

Toowoomba-XBAR is hardened as one flat block, ``xbar``, and the switch chip
carries eight copies, one for each backplane plane. These notes give what the
chip team needs to place, clock, reset, power and time the block. The ports
and their behaviour are specified in the Interface document, and the targets
and port budgets in the plan (section Targets).

Hand-off views
--------------

Every view is built by the project's Makefile from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - The routed block. The memory macros have no layout in the kit, so the
       GDS holds each as an empty cell under its LEF name.
   * - LEF
     - The abstract, with signal pins on the edges and layers given below,
       the supply pins on M9, and obstructions over the layers that the block
       uses.
   * - Liberty
     - One timing model for each corner: SS 0.63 V 100 C, TT 0.7 V 25 C and
       FF 0.77 V 0 C, in functional mode (see Timing model).
   * - netlist
     - The final Verilog netlist after scan insertion, with the memories as
       instances of their macros.
   * - SPEF
     - The extracted parasitics. ASAP7 has one RC set, so one file serves
       every corner.
   * - SDC
     - One file for each mode, ``func`` and ``shift``, in ps and fF.
   * - skew schedule
     - The scheduled clock groups with their planned and achieved offsets at
       SS, as recorded in runs/.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - port
     - supplied by
     - requirement
   * - ``xclk``
     - the chip PLL
     - 1.0 GHz, high for 500 ps. The block makes cfg_clk from every second
       xclk pulse, and the chip's AXI4-Lite master must run from the same
       source.
   * - ``pt_clk``
     - the trace block's clock
     - 900 MHz, asynchronous to xclk. The trace block and the trace memory
       controller must use the same clock as the block's pass-through.
   * - ``xclk``, ``pt_clk`` in shift mode
     - the chip's test clock
     - 100 MHz on both ports, with ``test_mode`` high

cfg_clk is made inside the block and never leaves it. A clock gate at the xclk
entry passes every second xclk pulse, so cfg_clk has the xclk high time in a
2,000 ps period. Its rising edges follow every second xclk rising edge, with
the cfg_clk leaves about 70 ps after the xclk leaves (420 ps and 350 ps of
insertion at SS). The Liberty model carries these insertion delays, so the
chip times the ports against the ``xclk`` and ``pt_clk`` pins only.

Both clocks rise in the same instant at the gate, so a zero-delay simulation
of the block's RTL or netlist keeps every transfer between xclk and cfg_clk.
With ``test_mode`` high the gate is open and cfg_clk is xclk, which is how the
cfg_clk flops are scanned.

AXI4-Lite clock phase
---------------------

The AXI4-Lite ports are sampled and driven at cfg_clk edges, with 1,000 ps
each way of the 2,000 ps period. The master must launch and sample them only
at xclk edges that are also cfg_clk edges. ``cfg_clk_phase`` marks them: it is
high in the xclk cycle that starts with a cfg_clk edge, so when the master
samples it high at an xclk edge, the next xclk edge is a cfg_clk edge. The
master can either run on xclk with that enable or on a divide-by-two clock
aligned once from ``cfg_clk_phase``. The phase stays fixed as long as cfg_clk
runs, which it does unless both resets are low. The divider restarts in a
known phase when either reset is released, so a master with a divided clock
must align again after that.

Resets
------

``xrst_n`` and ``axi_aresetn`` are asserted asynchronously and released inside
the block on its clocks, so they need no timing at the chip. A low pulse
asserts the synchronizers at once, and each holds its output for at least two
edges of its clock after the input rises, so even a short pulse gives a full
reset. The resets must therefore be free of glitches. xclk must run during a
reset for the reset to reach the registers.

At power-up, both resets are held low while xclk starts, and they can be
released in either order. The AXI4-Lite readies rise some cycles after both
are released, and the master must wait for them rather than for a fixed time.
Software then loads the offsets, ``MARKER_DELAY``, ``START_CONTEXT`` and the
contexts, and sets ``CTRL.RUN``. ``out_data`` is defined once a context is
active and 64 cycles have passed since the release of ``xrst_n``.

``xrst_n`` alone resets the switching, the registers and the sequencer, and
keeps cfg_clk running. A transfer that the block had accepted is completed
with SLVERR, and no new one is accepted until the reset is over. The context
memories are neither written nor read by a reset, so the contexts survive it
while the supply stays up. ``axi_aresetn`` alone resets only the AXI4-Lite
interface state, and the switching goes on. The pass-through has no reset.

Pass-through bus
----------------

``pt_in`` is registered on pt_clk at the north edge (stage 1) and again at the
south edge (stage 2), which drives ``pt_out``. A word that the block samples
on ``pt_in`` at pt_clk edge t appears on ``pt_out`` after edge t + 1 and is
sampled by the trace memory controller at edge t + 2, so the latency is
exactly two pt_clk cycles at all times. The chip's paths to ``pt_in`` and from
``pt_out`` each have 500 ps of the 1,111 ps period, counted from the mean
pt_clk arrival at the stage registers. The bus has no path to or from xclk or
cfg_clk, and ``pt_out`` is unknown for two pt_clk cycles after pt_clk starts.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - ports
     - edge
     - layer
     - place
   * - ``in_data``
     - west
     - M6
     - 128 pins beside each deskew memory row, ports 8i to 8i + 7 beside row
       i, row 0 at the south
   * - ``xclk``, ``xrst_n``, ``in_barrier``
     - west
     - M6
     - the 17 um gap between memory rows 1 and 2
   * - ``out_data``
     - east
     - M4
     - 128 pins beside each egress switch, ports 8k to 8k + 7 beside switch
       k, switch 0 at the south
   * - ``axi_*``, ``axi_aresetn``, ``cfg_clk_phase``
     - north
     - M5
     - above the two context memory channels, x 60 to 152 um
   * - ``pt_clk``, ``pt_in``
     - north
     - M5
     - x 152 to 207 um, ``pt_in`` over at least 31 um
   * - ``pt_out``
     - south
     - M5
     - x 152 to 207 um, over at least 31 um
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - M5
     - x 60 to 152 um
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps over the whole block

Signal routing inside the block uses M1 to M7, and M8 and M9 carry its power
mesh, so the chip routes no signal over the block. The 16 scan chains are
stitched by location and are at most about 600 flops long (estimate).
``scan_en`` and ``test_mode`` must be held low in functional use.

Power and IR drop
-----------------

The block draws an estimated 70 to 90 mW at TT, so the eight copies take 0.56
to 0.72 W. The figure rests on assumed memory power (2.5 mW per deskew memory
and 1.5 mW per context memory), and the figure measured on the workload run is
recorded in runs/.

Static IR drops add across the hierarchy. The block takes 3% of the supply on
each rail, from its M9 feed points to any cell, at TT and the workload's
power. The chip's package and grid up to those feed points must fit in the
chip's total budget less these 3%. The block is analysed with one feed point
per bump on M9 at a pitch of 50 um for each rail, at the positions given in
the plan (section Power grid and IR drop). A sparser or shifted bump pattern
over the block changes its drop, and the block must then be analysed again
with the real positions.

Timing model
------------

The Liberty views give, at each corner, the setup and hold arcs of each
synchronous input and the clock-to-output arcs of each output, against the
``xclk`` or ``pt_clk`` pin, with the block's clock insertion included. The
AXI4-Lite arcs are also given against ``xclk`` and apply at the xclk edges
that are cfg_clk edges. Every port is registered inside the block, so no arc
passes through a memory and the arcs do not rest on the memories'
typical-only model.
Each view is written in a session with one corner loaded, from an SDC without
the clock port's driving cell, so that no arc counts the driver twice and the
fast view does not take the slow clock-to-output.

The model does not cover the paths inside the block, which are signed off at
the block level, nor the reset ports, which have no timing arcs. It covers
functional mode only. The chip times the scan ports in shift mode from the
block's ``shift`` SDC, with 400 ps in and 450 ps out of the 10,000 ps period.
