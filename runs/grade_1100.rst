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

Release 1.3 at the grade's clocks
---------------------------------

Release 1.3's final database, rebuilt in the same checkout from an empty build
folder, was timed with the grade's constraints and its own parasitics, one
session a mode and corner (scripts/path_classes.tcl). Nothing misses; the
table is in the grade's plan, section Timing at 909 ps. The closest paths at
SS::

    input ports                  529   0   76.7  in_barrier -> u_marker.pin_q$_SDFF_PP0_/D
    context memory reads         410   0   79.4  ...g_memory[2].u_memory.u_macro/rd_out[49] -> u_control.u_sequencer.shadow_valid$_SDFFE_PP0P_/D
    clock gates                   41   0   84.8  u_control.u_context_store.read_capture$_SDFF_PP0_/QN -> ...g_word[8].u_gate.u_cell/ENA
    ingress stage               1534   0  113.9  _80910_/QN -> g_ingress[0].u_switch.middle_words[147]$_DFF_P_/D

The grade therefore keeps the 1.0 GHz block's floorplan, schedule, tree and
scripts, and its RTL is release 1.3's without change.

Clock ECO and DRT-1231
----------------------

The clock ECO's first round moved two late deskew branches (memories 0 and 2)
by a BUFx16f repeater each, legalized them and routed the four changed nets
again. The detailed router stopped in its first iteration::

    [ERROR DRT-1231] Pin g_delay\[12\].u_delay.dly_q\[0\]\[5\]$_DFF_P_/SE does not have access point
    Error: clock_eco.tcl, 278 DRT-1231

The pin belongs to a scan flop at (35.7, 67.2) um, 30 um from either new
cell, whose nets the round had not touched. Release 1.2's clock ECO, on the
same scripts, had routed without it. A second attempt with the new cells
spaced by a site and the nets of their neighbours routed again stopped on the
same pin, which ruled out the new cells' neighbourhood.

flow/clock_eco.tcl now catches DRT-1231 in a round's route, keeps the router's
messages (build/flow/reports/clock_eco<round>.route.log), and runs the round
again in a new process with the wires of every signal net on the named pins'
cells and on the cells within a micron of them removed, adding the pins of
each further stop, up to three times; a fourth run removes every signal
wire and keeps the guides and the clock wires. The grade's round 1 stopped on
``g_delay[12]...dly_q[0][5]/SE``, then ``g_ingress[1]...middle_words[65]/SE``,
then ``u_control.u_context_buffer.g_word[6].word[16]/SI`` (in the second
iteration), and routed with no violation on the third run. A round that routes
at once runs exactly as before: release 1.2's clock ECO stage, run again with
the changed script, wrote a database byte-identical to the one before the
change (sha256 2f110690...).

Two runs were lost on the way: the script was edited while the grade's third
attempt and release 1.2's rerun were executing it, and OpenROAD, which reads
a script as it runs, stopped both at the end with ``invalid command name
"write_sam"``. Both were started again with the committed script.
