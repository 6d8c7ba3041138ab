1.1 GHz grade
=============

The grade (configuration ``xbar_1100``, doc/grade_1100.rst) is release 1.3's
RTL built again from synthesis with xclk at 909 ps. Its stages are the
release's Makefile rules and flow scripts, run by grade.mk in the work area
build/xbar_1100/work with the grade's constraints, RTL and synthesis settings.
Every run below used 8 threads.

Synthesis
---------

``make grade-synth`` maps the patched RTL with ABC's delay script for 909 ps.
The netlist has exactly the cells of release 1.3's synthesis at 1,000 ps; the
two files differ only in the source paths of the ``src`` attributes::

    46999 1.31E+04 cells
    Chip area for module '\xbar': 13057.623440

ABC's script maps for the shortest paths whatever the period, and the period
only sets the target of the buffering and sizing passes at its end, which
changed no cell here.

Placement and global route
--------------------------

The grade's placement (``make grade-place``) took the release's floorplan,
pins, grid and scan stages with the grade's netlist and constraints. Timing
at SS with ideal clocks and placement parasitics, from
build/xbar_1100/flow/reports/place.summary.txt::

    xclk     wns     47.9 ps  tns        0.0 ps  failing endpoints 0
    cfg_clk  wns    229.0 ps  tns        0.0 ps  failing endpoints 0
    pt_clk   wns    331.7 ps  tns        0.0 ps  failing endpoints 0
    placed cells 48333 (taps 5648 left out), cell area 6543.9 um2

The worst path is the fetch read from context memory 1 into
``u_control.u_registers.parity_error_index``, whose memory clock is still
ideal here; the tree puts it 60 ps early. Setup was within 5% of the period
(45 ps) before any routing, so the tree and global route followed with the
release's scripts unchanged.

The tree stage placed the memory branches as in release 1.2, 29 to 64 ps
early against the planned 60 ps before the clock ECO (cts.taps.txt: mean
arrival of the unscheduled xclk flops 327.5 ps). Global route, from
global_route.timing.txt and global_route.congestion.txt::

    slow    xclk     setup wns     72.9 ps  tns        0.0 ps  failing endpoints 0
    slow    cfg_clk  setup wns     83.2 ps  tns        0.0 ps  failing endpoints 0
    fast    xclk     hold  wns     10.0 ps  tns        0.0 ps  failing endpoints 0
    fast    cfg_clk  hold  wns     10.1 ps  tns        0.0 ps  failing endpoints 0
    Total          3285698        906500           27.59%             0 /  0 /  0

Release 1.2's global route of the same session had +147.2 ps (xclk) and
+138.0 ps (cfg_clk) at 1,000 ps, so the grade kept 73 of the 91 ps that the
period took from xclk paths and 83 of the 182 ps taken from cfg_clk paths.
The worst slack by class (scripts/path_classes.tcl, one session a mode and
corner) is in the grade's plan, section Timing at 909 ps.
