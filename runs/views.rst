Hand-off views
==============

The hand-off views of ``xbar`` were written by ``flow/views.tcl`` from the
final database of run 2 (``build/flow/final.odb`` with its SPEF, DEF and
netlist: 51,139 instances, 1,810 signal pins), with the scripts and
constraints of 0de86ee and this change. Each view was then read back against
the layout or against the block's own timing at the same corner. The runs
below wrote into ``build/h_views``. The rule for ``build/flow/views`` was not
run.

Cause and fix
-------------

The Liberty views were written in sessions that had read the SS libraries
first and the FF ones beside them. ``write_timing_model`` takes the library
header (voltage, temperature) from the first library read, so the TT and FF
views were marked 0.63 V and 100 C. Each corner now has a session of its own
that reads only that corner's cell libraries, then the memories' typical
views. At the sampled ports that it had, the old FF view agreed with the
block's FF timing, so there the header was its only fault.

The model had no AXI4-Lite arcs at any corner. cfg_clk is a generated clock
on the output of the divider's gate, and ``write_timing_model`` writes arcs
only against clocks that are defined on ports. The model's constraints
(``xbar_model.sdc`` in the build folder, derived from ``constraints/func.sdc``)
now leave out cfg_clk as well as the driving cells and the port delays. xclk
then reaches the cfg_clk registers through the gate, and the AXI4-Lite arcs
are written against the xclk pin, as the Integration notes (section Hand-off
views) state. A first version of the model check timed the AXI4-Lite ports
from delays on cfg_clk, which count from the gate, and read about 100 ps off
the model. The check now times them from xclk, as the model does.

The old abstract came from ``write_abstract_lef -bloat_occupied_layers``. Its
VDD and VSS pins held the whole grid from M1 to M9 with 112,406 vias, and one
obstruction rectangle covered the outline on every layer, M8, M9 and six
implant layers included, so the straps lay under an obstruction. The abstract
is now written from the database: signal pins as placed, VDD and VSS as their
M8 and M9 straps, M1 to M7 obstructed over the outline as in the kit's memory
abstracts, and M8 and M9 obstructed between the straps at the layer's minimum
spacing.

The SDC views were copies of ``constraints/``, which source the sign-off
command's helper to choose the reference register of each port delay. The
written files name the register chosen on the routed block with SS and FF
loaded, and keep every other line and comment of their source, the exceptions
and their reasons included.

.. list-table:: Before and after (build/flow/views of run 2, build/h_views)
   :header-rows: 1

   * - figure
     - before
     - after
   * - TT and FF header
     - 0.63 V, 100 C in both
     - 0.70 V, 25 C and 0.77 V, 0 C
   * - AXI4-Lite arcs
     - none
     - setup and hold at 61 inputs, clock-to-output at 39 outputs
   * - model check failures (SS, TT, FF)
     - 14, 16, 16
     - 0, 0, 0
   * - abstract
     - 7.8 MB, supply pins on M1 to M9 with vias
     - 0.35 MB, 34 VDD and 36 VSS straps on M8 and M9
   * - obstructions
     - outline on M1 to M9 and six implant layers
     - outline on M1 to M7, 82 (M8) and 88 (M9) rectangles between the straps
   * - SDC views
     - need the sign-off helper
     - read in sta with no warning

Views and checks
----------------

.. list-table:: Views in build/h_views and their checks
   :header-rows: 1

   * - view
     - file
     - check
     - result
   * - LEF
     - ``xbar.lef``
     - ``scripts/check_views_abstract.py`` against ``build/flow/final.def``:
       outline, and each pin's presence, direction, layer, side and shape;
       supply straps; obstructions
     - pass, 1,810 pins
   * - Liberty
     - ``xbar_SS.lib``, ``xbar_TT.lib``, ``xbar_FF.lib``
     - ``scripts/check_views_model.tcl`` at each corner: header, and 86 arcs
       at 30 sample ports against the block with the corner's SPEF view
     - pass at SS, TT and FF
   * - netlist
     - ``xbar.v``
     - ``scripts/check_views_sdc.tcl``: read and linked in sta
     - no warning, 51,139 instances, 8,000 scan flops
   * - SPEF
     - ``xbar_SS.spef``, ``xbar_TT.spef``, ``xbar_FF.spef``
     - the SS file read in sta on that netlist; ``cmp`` of the three files
       with ``final.spef``
     - no warning; identical
   * - SDC
     - ``xbar_func.sdc``, ``xbar_shift.sdc``
     - read in sta on that netlist, one session a mode
     - no warning in either mode
   * - GDS
     - ``build/flow/final.gds``
     - none here
     - not checked

The model check times the block at the model's own corner with the corner's
libraries, the final parasitics and the clocks and case analysis of
``constraints/func.sdc``, without derates, uncertainty or driving cells, which
the model leaves to the chip. Each sample port gets a zero delay against xclk
or pt_clk. A setup arc is then the period less the worst setup slack to the
port's registers, a hold arc the negative of the worst hold slack, and a
clock-to-output arc the latest arrival at the port with the SDC's 10 fF load.

.. list-table:: Sample ports of the model check
   :header-rows: 1

   * - interface
     - ports
     - registers
   * - data inputs, barrier marker
     - ``in_data[0]``, ``[263]``, ``[511]``, ``in_barrier``
     - xclk
   * - outputs
     - ``out_data[0]``, ``[300]``, ``[511]``, ``cfg_clk_phase``
     - xclk
   * - AXI4-Lite
     - ``axi_awvalid``, ``axi_awaddr[11]``, ``axi_wdata[0]``, ``[31]``,
       ``axi_wstrb[3]``, ``axi_arvalid``, ``axi_rready``, ``axi_bready``,
       ``axi_awready``, ``axi_bvalid``, ``axi_bresp[1]``, ``axi_rdata[0]``,
       ``[31]``, ``axi_rvalid``
     - cfg_clk
   * - pass-through
     - ``pt_in[0]``, ``[160]``, ``[319]``, ``pt_out[0]``, ``[160]``, ``[319]``
     - pt_clk

Setup and hold may differ by 0.5 ps, which covers the model's printed
decimals, since both sides come from the same timer and parasitics. The
largest difference was 0.0006 ps. Clock-to-output may differ by 4 ps, because
the model's load table leaves the port's own wire out of the driver's load
and is interpolated linearly between its 5.76 and 11.52 fF points. The model
read early at every output, by up to 2.6 ps at SS, 2.0 at TT and 1.6 at FF
(``axi_rvalid``).

Command and results
-------------------

::

    make -o build/flow/final.odb THREADS=4 VIEWS_DIR=build/h_views VIEW_CHECKS=build/h_views/checks \
        views check-views check-views-bad

``-o`` keeps make from running the finish stage's rule. Views and checks took
13 minutes on 4 threads, and a second ``make -n`` found the views up to date.
From the log::

    pass  same layer (1810 checked)
    pass  same side (1810 checked)
    pass  VDD on M9: 21 straps in the abstract, 21 in the DEF
    pass  M8 obstructed between the straps (82 rectangles, clear of the straps)
    ABSTRACT CHECK PASS
    pass  axi_awvalid    rise setup_rising to xclk    model  85.03271 ps  block    85.033 ps
    pass  axi_rvalid     rise clock-to-out to xclk    model   488.857 ps  block   491.472 ps at 10 fF
    MODEL CHECK PASS at SS
    MODEL CHECK PASS at TT
    MODEL CHECK PASS at FF
    pass  constraints build/h_views/xbar_func.sdc: 0 warning lines
    pass  parasitics build/h_views/xbar_SS.spef: 0 warning lines
    SDC CHECK PASS for func
    SDC CHECK PASS for shift

Each check was seen to fail on its bad input in the same run
(``check-views-bad``):

.. list-table:: Bad inputs
   :header-rows: 1

   * - check
     - bad input (tests/cases)
     - lines that failed, among others
   * - abstract
     - ``bad_views_abstract.lef``: outline 6 um short, ``in_data[0]`` on M6,
       ``out_data[0]`` on the north edge, other pins, VSS and the M3
       obstruction missing
     - ``FAIL  SIZE (216.432, 130.08) um``, ``FAIL  same layer (3 checked):
       in_data[0]``, ``FAIL  same side (3 checked): out_data[0]``
   * - model
     - ``bad_views_model.lib``: named for FF with the SS header and SS arcs,
       no AXI4-Lite arcs
     - ``FAIL  nom_voltage '0.63' V at FF``, ``FAIL  in_data[0] rise
       hold_rising to xclk model 74.10155 ps block 107.568 ps``, ``FAIL
       axi_awvalid has arcs in the model``
   * - SDC
     - ``bad_views_func.sdc``: a reference register that the netlist does not
       have
     - ``Warning 363: ... pin 'g_delay[10].u_delay.dly_q[2][2]_reg/CLK' not
       found``

The before column of the model check comes from the same script run on the
views of run 2 in ``build/flow/views``.

Open and unchecked
------------------

- The model's clock-to-output arcs carry the late arrival only, which the
  chip also reads for hold. The early arrival at the sampled outputs was up
  to 69.6 ps below the model at SS, 47.4 at TT and 35.1 at FF
  (``axi_awready``, whose logic has paths of several depths). Hold at the
  chip against these outputs read from the model is optimistic by that much,
  so it must be judged in flat timing or with that margin.
- ``xrst_n`` and ``axi_aresetn`` have setup arcs against xclk in the model
  (-173.9 and -206.8 ps at SS), from the 600 ps bound on their assertion. The
  Integration notes (section Hand-off views) say that the reset ports have no
  arcs. The check does not compare them.
- The check compares 30 of the 1,808 ports other than the clocks, and neither
  the scan ports nor the clock pins' insertion arcs. The two low address bits
  of each AXI4-Lite channel, ``axi_bresp[0]``, ``axi_rresp[0]``, ``scan_en``
  and ``test_mode`` have no arc in the model, and no check asks for one.
- The SDC check proves that every object matches, not the timing. In separate
  sessions at SS alone and at FF alone, the sign-off helper chose other
  reference registers, whose arrivals differ from those of the named ones by
  0.8 ps at most (pt_clk).
- The abstract has no antenna figures, and it has not been placed in a chip
  or joined by a chip grid.
- The GDS was not read here.
- The views rules follow file times, not content stamps, since the stamps
  live in ``build/flow``.

Release run
-----------

``make signoff`` now builds the views into ``build/flow/views`` and runs
``make check-views``. In the release run (a fresh clone of commit c265bac
with an empty build folder) every check passed::

    ABSTRACT CHECK PASS
    note: the model's clock-to-output exceeds the early arrival by up to 67.1 ps at SS
    MODEL CHECK PASS at SS
    note: the model's clock-to-output exceeds the early arrival by up to 46.4 ps at TT
    MODEL CHECK PASS at TT
    note: the model's clock-to-output exceeds the early arrival by up to 34.8 ps at FF
    MODEL CHECK PASS at FF
    SDC CHECK PASS for func
    SDC CHECK PASS for shift

The GDS of the release run was read by sign-off's drc and lvs checks, which
passed.

Run 4 (release 1.1)
-------------------

``make signoff`` on run 4's database (flow scripts of commit 218de99) rebuilt
the views and ran ``make check-views``; every check passed::

    ABSTRACT CHECK PASS
    note: the model's clock-to-output exceeds the early arrival by up to 69.0 ps at SS
    MODEL CHECK PASS at SS
    note: the model's clock-to-output exceeds the early arrival by up to 46.9 ps at TT
    MODEL CHECK PASS at TT
    note: the model's clock-to-output exceeds the early arrival by up to 35.1 ps at FF
    MODEL CHECK PASS at FF
    SDC CHECK PASS for func
    SDC CHECK PASS for shift

Sign-off's drc and lvs checks read the run's GDS and passed.

Run 5 (release 1.2)
-------------------

``make signoff`` on run 5's database (flow scripts of commit 29cf56c) rebuilt
the views and ran ``make check-views``; every check passed::

    ABSTRACT CHECK PASS
    note: the model's clock-to-output exceeds the early arrival by up to 65.0 ps at SS
    MODEL CHECK PASS at SS
    note: the model's clock-to-output exceeds the early arrival by up to 43.4 ps at TT
    MODEL CHECK PASS at TT
    note: the model's clock-to-output exceeds the early arrival by up to 31.6 ps at FF
    MODEL CHECK PASS at FF
    SDC CHECK PASS for func
    SDC CHECK PASS for shift

Sign-off's drc and lvs checks read the run's GDS and passed.

Early timing models (release 1.2)
---------------------------------

The Liberty models gave each output one clock-to-output arc, from its latest
path, so a chip that timed hold from them was optimistic at every output (the
first item of Open and unchecked). ``write_timing_model`` has no option for
the earliest paths. Its options are ``-scene``, ``-library_name`` and
``-cell_name``, and in OpenSTA's model writer the clock-to-output arcs come
from the latest arrival at the output. Its setup arcs are the largest setup
requirement over an input's latest paths and its hold arcs the largest hold
requirement over its earliest paths, so the inputs need no second arc.

Each corner now has an early model, ``xbar_SS_early.lib``, ``xbar_TT_early.lib``
and ``xbar_FF_early.lib``, written by the session ``SS_early`` (and so on) of
``flow/views.tcl`` after the late model. The session times the block as the
model's session does, and as the model writer does it leaves out the port
loads and derates. Each clock-to-output table of the late model is lowered by
the difference between the latest and the earliest arrival at its output and
edge. Every other arc and the transition tables stay as in the late model, so
that the timer pairs the two. The Integration notes (section Timing models)
give the chip's use of each model.

``scripts/check_views_early.tcl`` checks the early model of a corner against
the late one and against the block at the same corner with the final SPEF.
The two models must have the same pins and arcs, the same setup and clock
tree arcs and table axes, and no early clock-to-output value above the late
one, and the pair must read in sta as maximum and minimum library with no
warning. At every output the model's clock-to-output at 10 fF is compared with
the block's earliest arrival (``find_timing_paths -path_delay min``). It may
read up to 4 ps below the block, because the table leaves the port's own wire
out of the driver's load, which is pessimistic for hold, and up to 0.5 ps
above. At every input the hold arc is compared with the worst hold slack of the
block's earliest paths from a zero input delay, within 0.5 ps.

.. list-table:: Early models of release 1.2 against the block
   :header-rows: 1

   * - corner
     - late minus early at 10 fF, largest
     - clock-to-output, model minus block (1,776 arcs)
     - hold, largest difference (1,820 arcs)
     - check
   * - SS
     - 66.6 ps (``axi_awready`` rise)
     - -2.65 to -0.47 ps
     - 0.001 ps
     - pass
   * - TT
     - 44.7 ps (``axi_awready`` rise)
     - -1.97 to -0.46 ps
     - 0.001 ps
     - pass
   * - FF
     - 32.7 ps (``axi_arready`` rise)
     - -1.66 to -0.43 ps
     - 0.001 ps
     - pass

The early models were written into ``build/flow/views`` beside release 1.2's
views, which stayed as they were, and checked with::

    make -o build/flow/final.odb -o build/flow/views/xbar_model.sdc -o build/flow/views/xbar.lef \
        -o build/flow/views/xbar.v -o build/flow/views/xbar_SS.lib -o build/flow/views/xbar_TT.lib \
        -o build/flow/views/xbar_FF.lib THREADS=4 check-views-early check-views-early-bad

The ``-o`` options keep make from running the finish stage and from
rewriting the views, which are older than the edited ``flow/views.tcl``. The
three sessions took about 2.5 minutes and the checks with the bad input 8.2 minutes on
4 threads. From the logs::

    pass  same pins and arcs as xbar_FF.lib (1810 checked)
    pass  setup and clock tree arcs and table axes as in xbar_FF.lib (5426 checked)
    pass  early clock-to-output nowhere above the late (1776 checked)
    pass  read in sta with the late model: 0 warning lines
    pass  out_data[0]    rise clock-to-out to xclk    model   231.241 ps  block   232.168 ps at 10 fF
    pass  in_data[0]     rise hold_rising  to xclk    model    84.191 ps  block    84.191 ps
    pass  3596 arcs compared with the block at FF
    note: the late model's clock-to-output exceeds the early one by up to 66.6 ps at SS (axi_awready rise)
    EARLY MODEL CHECK PASS at SS
    note: the late model's clock-to-output exceeds the early one by up to 44.7 ps at TT (axi_awready rise)
    EARLY MODEL CHECK PASS at TT
    note: the late model's clock-to-output exceeds the early one by up to 32.7 ps at FF (axi_arready rise)
    EARLY MODEL CHECK PASS at FF

The bad input ``tests/cases/bad_views_early.lib`` is an FF early model with
the late clock-to-output of ``out_data[0]``, the SS hold arc of ``in_data[0]``
and no other pins. The check failed on it::

    FAIL  same pins and arcs as xbar_FF.lib (1810 checked): axi_araddr[0], ... and 1800 more
    FAIL  read in sta with the late model: 4528 warning lines
    FAIL  out_data[0]    rise clock-to-out to xclk    model   239.804 ps  block   232.168 ps at 10 fF
    FAIL  out_data[0]    fall clock-to-out to xclk    model   239.812 ps  block   232.149 ps at 10 fF
    FAIL  in_data[0]     rise hold_rising  to xclk    model    74.102 ps  block    84.191 ps
    FAIL  in_data[0]     fall hold_rising  to xclk    model    38.719 ps  block    77.780 ps
    check_views_early failed on the bad input, as it must

The pairing was tried once by hand in sta, on a chip netlist with one ``xbar``
instance, propagated clocks and 10 fF on the outputs. With the FF pair read
as maximum and minimum library, hold at ``out_data[0]`` read 231.61 ps and at
``axi_arready`` 266.97 ps, against 240.15 and 298.95 ps with the late model
alone. Setup read 240.18 and 306.54 ps from the late model in both sessions,
and the hold requirement at ``in_data[0]`` was 84.19 ps in both. Two scenes
from ``define_scene -liberty_max -liberty_min`` gave 431.74 ps (earliest) and
512.81 ps (latest) at ``axi_awready`` at SS, and 271.16 and 310.78 ps at FF.
With ideal clocks the timer took the clock pins' clock tree path arcs off the
clock-to-output arcs, so that ``out_data[0]`` read 118.26 ps earliest and
27.06 ps latest from the late model alone.

Views from another database
---------------------------

``views.mk`` takes the folder of the final database, DEF, netlist and SPEF
as ``VIEWS_SOURCE`` (default ``build/flow``) and writes into ``VIEWS_DIR``
(default ``VIEWS_SOURCE/views``). The checks of another source's views log
into ``VIEWS_DIR/checks``. The views of the functional ECO follow from::

    make VIEWS_SOURCE=build/eco1 THREADS=4 views check-views check-views-bad

That command was not run, since ``build/eco1`` held no final database yet.
With the defaults and the final ``flow/views.tcl``, release 1.2's views were
rebuilt into a scratch folder and compared with ``build/flow/views``::

    make -o build/flow/final.odb THREADS=4 VIEWS_DIR=build/views_check views
    make -k -o build/flow/final.odb THREADS=4 VIEWS_DIR=build/views_check \
        VIEW_CHECKS=build/views_check/checks check-views check-views-bad

The LEF, netlist, model constraints, both SDC views, the three Liberty models
and the three SPEF files were byte for byte identical to release 1.2's
(``cmp``), and the early models to those written into ``build/flow/views``.
The views took 9.8 minutes and the checks 12.7 minutes on 4 threads. Every
check passed, the model check with the figures of run 5 (65.0, 43.4 and 31.6
ps), and each bad input failed as it must.

The transition tables of the early models are the late model's, taken at the
driver's latest input slew, and are not compared with the block. The early
models inherit the late model's load table, so they read early by the port's
own wire as well.
