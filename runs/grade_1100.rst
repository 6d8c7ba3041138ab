1.1 GHz grade
=============

The grade (configuration ``xbar_1100``, Speed grade 1.1 GHz) is built again
from synthesis with xclk at 909 ps. Its stages are the release's Makefile rules
and flow scripts, run by grade.mk in the work area build/xbar_1100/work with
the grade's constraints, RTL and synthesis settings. The sections below record
its first build, from release 1.3's RTL. Its build from ECO 2's RTL inside
release 1.2's outline is the last section.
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

The rounds then went as in release 1.2's run 5. Round 1's repeaters made
deskew memories 0 and 2 later (-46.7 to -30.1 ps and -48.2 to -37.5 ps), since
their feed nets from the register tree's root buffer cost less than a buffer;
round 2 moved both feed buffers onto the entry trunk, which routed without a
stop, and round 3 set threshold voltages only (build/xbar_1100/flow/reports/
clock_eco.txt)::

    round 3, from the clock_eco stage's database and extracted wires
    g_deskew[0].u_group.u_buffer.u_macro                  -63.2      -63.2  ...
    g_deskew[2].u_group.u_buffer.u_macro                  -70.8      -60.1  ...
    u_control.u_context_store.g_memory[1].u_memory.u_macro      -55.0      -60.9  ...
    unscheduled xclk flops: 6769, mean arrival 290.4 ps; planned offset -60 ps within 15 ps; 0 memories outside

Two runs were lost on the way: the script was edited while the grade's third
attempt and release 1.2's rerun were executing it, and OpenROAD, which reads
a script as it runs, stopped both at the end with ``invalid command name
"write_sam"``. Both were started again with the committed script.

ECO stage, finish and sign-off
------------------------------

The ECO stage found timing met in both rounds and passed the database
through (eco2.after.txt: xclk setup +68.1 ps at SS, hold +4.0 ps at FF in the
flow's two-corner session; 5,896 endpoints under 20 ps at FF alone, worst
3.99 ps, none negative). Fill, GDS and the views followed with the release's
scripts. ``make signoff-1100`` then ran the whole sign-off with ``--record``
(build/xbar_1100/signoff/full) and the project's checks in the work area::

    figures: bench_throughput_gbps=562.6 bench_latency_cycles=8 ... cell_area_um2=7096.4 ... power_mw=121.69
        period_ns=0.909 setup_slack_ns=0.068075 hold_slack_ns=0.003988 ... max_delays_ns=0.509 die_aspect=1.5881
    SIGNOFF PASS xbar_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass  xclk insertion delay 306.6 ps at the latest unscheduled flop, mean 290.4 (at most 350)
    pass  xclk skew 61.8 ps among 6770 unscheduled flops, 244.9 to 306.6 (at most 80)
    pass  cfg_clk insertion delay 341.6 ps at the latest flop, mean 317.2, skew 40.1 (at most 420)
    pass  hold buffers 2406 (2406 HB delay cells), 245.6 um2, 3.46% of standard-cell area (under 8.0%)
    pass  SLVT 4675 of 51855 cells, 9.02% (at most 32.0%); LVT 14903, RVT 32277

.. list-table:: The grade against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 at 1,000 ps
     - release 1.3 at 909 ps (timed only)
     - 1.1 GHz grade
   * - setup at SS
     - +167.7 ps
     - +76.7 ps
     - +68.1 ps
   * - hold at FF, both modes
     - +10.0 ps
     - +3.2 ps (flow's parasitics)
     - +4.0 ps
   * - hold at SS
     - \-
     - +23.8 ps
     - +24.7 ps
   * - worst signal slew at SS
     - 315.5 ps
     - \-
     - 298.3 ps
   * - xclk insertion, skew
     - 298.2 ps, 48.9 ps
     - \-
     - 306.6 ps, 61.8 ps
   * - memory offsets
     - -65.2 to -53.5 ps
     - \-
     - -63.7 to -52.5 ps
   * - placed cells, cell area
     - 51,898, 7,081.3 um2
     - \-
     - 51,855, 7,096.4 um2
   * - static IR drop, power at TT
     - 1.67%, 111.1 mW
     - \-
     - 1.84%, 121.7 mW (memory part estimated)

Every project check passed on the grade's final database: cells, clocks with
the final SPEF against the grade's schedule, four-state on RTL and netlist,
scan through all 16 chains (chain 13 the longest with 610 flops), the views'
checks including the early models, the formal proof and the clock-net layers
(no net over the bound; the trunk that is over in release 1.2 is a different
net here).

What was not met: the die. flow/floorplan.tcl sizes the die from the
synthesised cell area, which ECO 1's registers raised from 5,703.2 to
5,719.3 um2, so the grade's die is 216.54 x 136.35 um against release 1.3's
216.43 x 136.08 um. The outline goals pass, and the pins keep their sides and
layers, but the abstract is 0.11 um wider and 0.27 um taller, so the two
grades do not share one footprint. It stands on the pending list (row
grade-die); the fix is a die setting for the grade's floorplan, which rebuilds
the grade from the floorplan.

Not done in this session: the grade, release 1.2 and ECO 1 were built and
signed off in one working checkout by several make invocations (``make
eco1``, ``make grade-handoff``, ``make signoff-release``, ``make
signoff-1100``, ``make signoff-eco1``), not by one ``make signoff`` from a
clean checkout.

Build from ECO 2's RTL
----------------------

With ECO 2 the grade takes ECO 2's patched RTL and bench, and the floorplan
takes release 1.2's core from flow/core_size.tcl, so its die is
216.432 x 136.080 um and the pending row for the grade's die is gone.
Synthesis at 909 ps again gives exactly the cells of the 1.0 GHz synthesis
(47,153 cells, 13,065.4 um2). Global route had no overflow::

    slow    xclk     setup wns     71.8 ps  tns        0.0 ps  failing endpoints 0
    slow    cfg_clk  setup wns    104.6 ps  tns        0.0 ps  failing endpoints 0
    fast    xclk     hold  wns     10.1 ps  tns        0.0 ps  failing endpoints 0

Detailed route took 1,616 s and the clock ECO two rounds (deskew memory 0's
feed buffer moved onto the entry trunk in round 1). The clock ECO's rule for
its last changing round (runs/eco2.rst) was committed after this build. Its
stage then ran again on the same routed database in two rounds and wrote a
database that the ECO stage took to the same final database (the finish stage
reported its inputs unchanged).

``make -j2 signoff`` at commit 35db84b gave SIGNOFF PASS for ``xbar_1100`` with
28 checks, and every project check passed::

    setup/func/SS   0.06644 ns (at least 0), in_barrier to u_marker.pin_q$_SDFF_PP0_/D
    hold/func/FF    0.006565 ns (at least 0), u_passthrough.stage1_q[110]$_DFF_P_/QN to u_passthrough.stage1_q[59]$_DFF_P_/SI
    pass  xclk insertion delay 300.8 ps at the latest unscheduled flop, mean 285.8 (at most 350)
    pass  xclk skew 55.3 ps among 6770 unscheduled flops, 245.4 to 300.8 (at most 80)
    pass  hold buffers 2252 (2252 HB delay cells), 229.8 um2, 3.24% of standard-cell area (under 8.0%)

The clock-layer report lists one trunk over its bound,
clknet_0_g_middle[3].u_switch.u_config.shadow_clk with 3.06 um on M1 to M3
against 3.00 um. The grade's scan pins lie elsewhere than ECO 2's, since the
pins are placed again after the first global placement of each build.

