Speed grade 1.1 GHz
===================

The 1.1 GHz grade (configuration ``xbar_1100``) is ECO 2's RTL built again
from synthesis for the faster part of the switch chip, whose backplane runs
xclk at 1.1 GHz. The 1.0 GHz part is ECO 2 (configuration ``xbar_eco2``). The
grade takes the same place on the chip and has the same neighbours, so its
ports, pin sides, die, port budgets in ps, corners and limits are those of
the 1.0 GHz block (Plan, section Targets). Only the clocks below change.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - 1.0 GHz block
     - 1.1 GHz grade
     - note
   * - ``xclk``
     - 1,000 ps
     - 909 ps
     - from the chip PLL
   * - ``cfg_clk``
     - 2,000 ps
     - 1,818 ps
     - xclk divided by two on the block, synchronous and edge-aligned
   * - ``pt_clk``
     - 1,111 ps
     - 1,111 ps
     - the neighbour's clock, asynchronous
   * - scan shift
     - 10,000 ps
     - 10,000 ps
     - mode ``shift``

The RTL and the testbench are ECO 2's. The bench runs xclk at 0.909 ns and
keeps pt_clk at 1.111 ns through the plusarg ``+pt_period_ns``, which the
grade's bench patch adds to ECO 2's bench. The ``switch_point`` and ``xrst``
runs read ECO 2's test cases (tests/cases/eco2), and every other run reads
ECO 1's (tests/cases/eco1). At the bench's 1 ps time precision the half
periods round to 455 and 556 ps, so the clocks run at 0.910 and 1.112 ns. One
word per port per cycle is then 562.6 Gb/s against the goal of 562.5 Gb/s,
and the latency stays 8 cycles plus the programmed offsets.

The memories' power for the IR-drop and power checks scales with the clock:
2.75 mW per deskew memory and 1.65 mW per context memory (assumed figures, as
for the 1.0 GHz block).

Budgets at 909 ps
-----------------

The port budgets keep their values in ps, so the time left inside the block
shrinks by the 91 ps (xclk) or 182 ps (cfg_clk) that the period loses. The
figures are at SS after the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - 1.0 GHz, ps
     - 1.1 GHz, ps
     - outside the block, ps
   * - ``in_data`` to ``in_q``
     - 570
     - 479
     - 400
   * - ``in_barrier`` to the marker's pin register
     - 420
     - 329
     - 550
   * - ``out_q`` to ``out_data``
     - 520
     - 429
     - 450
   * - AXI4-Lite input to its register (cfg_clk)
     - 970
     - 788
     - 1,000
   * - AXI4-Lite register to output (cfg_clk)
     - 970
     - 788
     - 1,000
   * - ``pt_in`` and ``pt_out`` (pt_clk)
     - 581
     - 581
     - 500

The asynchronous resets ``xrst_n`` and ``axi_aresetn`` are bounded by a
maximum delay to the synchronizers instead of a budget, with no clock and so
no uncertainty. The bound keeps its rule, one xclk cycle less the 400 ps that
the chip spends ahead of the pin, and is 509 ps in both modes (600 ps at
1.0 GHz).

.. list-table:: Register stages at SS
   :header-rows: 1
   :widths: 52 16 16 16

   * - stage
     - 1.0 GHz, ps
     - 1.1 GHz, ps
     - note
   * - register to register on xclk
     - 970
     - 879
     - period less uncertainty
   * - deskew memory read (E4), after the 60 ps early memory clock and
       the 240 ps clock-to-output with its 10% derate
     - 790
     - 699
     - typical-only model
   * - fetch read from the context memories into the shadow and parity
     - 790
     - 699
     - typical-only model
   * - fetch address into the context memories, after the early memory
       clock and the 50 ps setup
     - 860
     - 769
     -
   * - cfg_clk to xclk, with cfg_clk leaves at 420 ps and xclk leaves at
       350 ps, each with its 5% clock derate
     - 861.5
     - 770.5
     - the trees share only the port net
   * - xclk to cfg_clk, least delay for hold at SS, with the same derates
     - 116.5
     - 116.5
     - does not depend on the period

Timing at 909 ps
----------------

Release 1.3's final database was timed first with the grade's constraints,
at SS and at FF in both modes, each mode and corner in a session of its own,
with the database's own parasitics and no flow run. Its register paths fall
into the classes below, each named by its endpoint (or, for the memory reads,
its startpoint; ``scripts/path_classes.tcl``).

.. list-table:: Worst slack by class, release 1.3 at the grade's clocks
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - class
     - endpoints
     - setup at SS, ps
     - hold at SS, ps
     - hold at FF, ps
   * - input ports (``in_barrier`` worst for setup)
     - 529
     - +76.7
     - +42.2
     - +10.9
   * - output ports and ``scan_out``
     - 529
     - +214.6
     - +95.8
     - +46.2
   * - AXI4-Lite ports
     - 101
     - +335.2
     - +79.6
     - +23.2
   * - AXI4-Lite read path (register read into ``axi_rdata``)
     - 56
     - +202.4
     - +40.8
     - +14.6
   * - swap enable (marker copies to the active gates)
     - 20
     - +308.5
     - +227.0
     - +113.0
   * - successor fetch and commits into the context memories
     - 552
     - +175.5
     - +81.7
     - +15.2
   * - context memory reads into the shadow, the active set and the parity error index
     - 410
     - +79.4
     - +120.2
     - +135.2
   * - context memory reads into the context buffer (xclk to cfg_clk)
     - 498
     - note 1
     - +73.7
     - +122.6
   * - deskew memory writes and read address
     - 608
     - +299.1
     - +69.1
     - +13.2
   * - deskew memory reads (E4)
     - 512
     - +639.3
     - +91.5
     - +119.1
   * - ingress stage (E5)
     - 1,534
     - +113.9
     - +33.7
     - +10.1
   * - middle stage (E6)
     - 1,534
     - +232.3
     - +33.8
     - +10.3
   * - egress stage (E7)
     - 1,023
     - +201.1
     - +33.1
     - +10.2
   * - reset release from the synchronizers
     - 795
     - +141.1
     - +37.1
     - +6.3
   * - pass-through (pt_clk)
     - 1,598
     - +318.3
     - +33.9
     - +10.0
   * - clock gate enables
     - 41
     - +84.8
     - +184.1
     - +100.0
   * - other register paths (the context buffer's writes worst)
     - 8,307
     - +119.2
     - +23.8
     - +3.2

Nothing misses at 909 ps. The period takes 91 ps from every xclk path and 182
ps from every cfg_clk path, and release 1.3 kept at least 167 ps on all of
them at 1,000 ps. The closest classes are the barrier input (+76.7 ps, whose
budget is in ps), the fetch read into the sequencer's shadow valid flag (+79.4
ps), the enables of the context buffer's clock gates (+84.8 ps) and the
ingress stage (+113.9 ps). Hold does not depend on the period; the +3.2 ps in
mode shift at FF (``write_address`` into ``buffer_write``) is read with the
flow's own parasitics, where sign-off timed release 1.3 at +10.0 ps with its
own extraction. So the grade needs no change of RTL, floorplan, schedule or
tree, and is built again from synthesis with the 1.0 GHz block's scripts at
the grade's clocks, where repair works to the shorter period.

A build of the grade from release 1.3's RTL (run record "1.1 GHz grade")
gives these classes at global route, with the tree built to the
schedule below and parasitics estimated from the global route:

.. list-table:: Worst slack by class, grade at global route
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - class
     - endpoints
     - setup at SS, ps
     - hold at SS, ps
     - hold at FF, ps
   * - input ports (``in_barrier`` worst for setup)
     - 529
     - +85.7
     - +49.2
     - +6.5
   * - output ports and ``scan_out``
     - 529
     - +183.0
     - +99.6
     - +45.9
   * - AXI4-Lite ports
     - 102
     - +370.3
     - +82.7
     - +23.8
   * - AXI4-Lite read path (register read into ``axi_rdata``)
     - 56
     - +218.3
     - +38.0
     - +12.2
   * - swap enable (marker copies to the active gates)
     - 20
     - +355.3
     - +215.5
     - +118.4
   * - successor fetch and commits into the context memories
     - 548
     - +133.6
     - +84.5
     - +15.6
   * - context memory reads into the shadow, the active set and the parity error index
     - 410
     - +72.9
     - +115.6
     - +141.3
   * - context memory reads into the context buffer (xclk to cfg_clk)
     - 501
     - note 1
     - +74.1
     - +117.4
   * - deskew memory writes and read address
     - 608
     - +313.9
     - +75.9
     - +18.0
   * - deskew memory reads (E4)
     - 512
     - +638.2
     - +91.1
     - +119.4
   * - ingress stage (E5)
     - 1,534
     - +106.5
     - +32.0
     - +10.0
   * - middle stage (E6)
     - 1,534
     - +271.5
     - +33.9
     - +10.5
   * - egress stage (E7)
     - 1,024
     - +183.9
     - +32.4
     - +10.3
   * - reset release from the synchronizers
     - 952
     - +137.9
     - +40.3
     - +10.4
   * - pass-through (pt_clk)
     - 1,598
     - +316.9
     - +28.8
     - +10.1
   * - clock gate enables
     - 41
     - +360.9
     - +176.2
     - +96.0
   * - other register paths
     - 8,154
     - +211.1
     - +31.0
     - +10.1

Hold is the worse of modes func and shift. Note 1: the worst setup path of
every context buffer register starts at the read capture flop, not at a
memory, and is counted under other paths (+211.1 ps). The endpoint counts are
those of setup at SS, except for the context buffer (hold at SS).

Nothing misses. The closest class is the fetch read from the context memories
into the parity error index, and the ingress stage and the barrier input come
next. The middle stage, the known risk of the 1.0 GHz plan, keeps 271 ps. The
memory reads rest on the macros' typical-only model with a 10% derate. If the
memories slowed from TT to SS as the kit's buffers do (about 1.37 times), the
240 ps clock-to-output would be about 300 ps and take most of the 72.9 ps of
the closest class, so that margin is an estimate.

Skew schedule
-------------

An offset is the planned arrival of a group's clock relative to the mean
arrival of the unscheduled xclk flops, at SS. The grade keeps the 1.0 GHz
block's schedule. No flop group needs an offset, because every class of
register path meets setup at 909 ps without one (section Timing at 909 ps). The 60 ps
early memory clocks cover the memories' 50 ps input hold and the 8 ps hold
uncertainty at SS, which do not depend on the period, and they give the two
memory read stages the time in the table above. At FF the tree is faster and
the offset shrinks to about 35 ps while the typical-only hold stays 50 ps, so
memory inputs whose launching flop is early can need hold buffers there. Up
to 1,156 memory input pins are counted among the hold-buffer consumers (about
67 um2 at one HB1xp67 each, within the 8% budget). The routed tree is measured
against this table by ``make grade-checks``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 50

   * - group
     - sinks
     - offset
     - path that needs it
   * - deskew memory clocks (wclk, rclk)
     - 16
     - -60 ps
     - the macros' 50 ps input hold at every corner (typical-only model),
       and the read stage E4 (699 ps at 909 ps)
   * - context memory clocks
     - 4
     - -60 ps
     - the macros' 50 ps input hold, and the fetch read into the shadow and
       the parity error index (699 ps)
   * - every other xclk sink
     - rest
     - 0
     - none. Skew within 80 ps and insertion at most 350 ps.

A larger memory offset was not taken. It would move time from the paths into
the memories (writes, read address and the successor fetch) to the reads, and
the reads already meet setup with the 60 ps.

Floorplan, tree and flow
------------------------

The floorplan, pins, power grid, scan, tree, routing and ECO stages are the
1.0 GHz block's scripts, unchanged. The grade runs them in a work area of its
own (``build/xbar_1100/work``), where ``constraints/`` holds the grade's
constraints, ``rtl/`` ECO 2's patched RTL (``build/eco2/rtl``),
``flow/config.mk`` the grade's synthesis settings and ``build/`` the grade's
build folder. ``flow/core_size.tcl`` gives the floorplan release 1.2's core
of 214.272 x 133.920 um (3,968 sites by 496 rows), so the die is
216.432 x 136.080 um, as for ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 1.0 GHz block
     - 1.1 GHz grade
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/xbar_1100/func.sdc`` and ``shift.sdc``: xclk 909 ps,
       reset bound 509 ps, the rest the same
   * - RTL
     - ``rtl/`` (release 1.2) with ECO 1's and ECO 2's patches, applied to a
       copy and synthesised afresh
     - ECO 2's patched copy, synthesised afresh
   * - synthesis
     - ABC mapped for 1,000 ps
     - ABC mapped for 909 ps (``grade/config.mk``)
   * - floorplan, pins, grid
     - die 216.432 x 136.080 um, the core from ``flow/core_size.tcl``
     - the same scripts and die, the core from ``flow/core_size.tcl``
   * - skew schedule
     - memories at -60 ps
     - the same
   * - tree, routing, clock ECO, ECO, fill
     - flow/ scripts
     - the same scripts

The grade's netlist synthesised at 909 ps has exactly the cells of ECO 2's
netlist synthesised at 1,000 ps (47,153 cells and 13,065.4 um2 in both
synthesis reports, under build/xbar_1100 and build/eco2), and the two files
differ only in the source paths of the ``src`` attributes. ABC's delay script
already maps for the shortest paths, and its period only sets the target of
the sizing passes, which changed no cell.
