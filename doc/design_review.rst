Design review
=============

Before any RTL was written, the plan was checked by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the area,
pin, timing, clock and power budgets. Each row below is a fault that such a
case showed, with its severity, the change made to the plan, and the testbench
run or flow run that covers it. Rows R13 to R16 came from a second reading of
the changed plan. Rows R17 and R18 are changes made after the RTL existed,
checked the same way, rows R21 to R24 came from the review of release
1.2 before ECO 1, rows R25 to R29 from the review of the 1.1 GHz grade's
plan (Speed grade 1.1 GHz), and rows R30 to R33 from the review of ECO 2. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - cfg_clk misses its 420 ps insertion. With the divider as an ordinary
       xclk leaf at about 350 ps, its clock-to-output, the test clock mux and
       a tree of about 600 sinks put the cfg_clk leaves at 500 to 650 ps. The
       two clocks are then no longer edge-aligned, and every crossing gains a
       large hold path at FF.
     - high
     - The divider is placed at the xclk entry and clocked from the root,
       outside balancing. The cfg_clk tree is built to 420 ps, and the 70 ps
       between the leaves are carried in each budget across the two clocks.
     - Clock tree run with the insertion and skew report for xclk and
       cfg_clk, and signoff hold at FF on the paths between them.
   * - R2
     - The marker lane is not deskewed. If it is 5 cycles shorter than the
       data lanes, every swap routes 5 emulation cycles (160 words) with the
       wrong context, and no register can correct it.
     - medium
     - ``MARKER_DELAY`` (0 to 63) and a 64-flop shift register ahead of the
       marker copies. The switch point is defined as the marker's
       emulation cycle.
     - ``+test=switch_point``, with a nonzero ``MARKER_DELAY`` and mixed
       offsets, checking the exact word at which each port changes context.
   * - R3
     - ``CTX_READ`` can return the successor's data. A read granted at a cfg
       edge is followed by a fetch at the next xclk edge, which has priority,
       and the buffer captured the memory output one cycle late.
     - medium
     - Commits and reads are granted only at mid edges, and the buffer
       captures the read data at the following cfg edge. A request that loses
       its mid edge to a fetch is retried two xclk cycles later.
     - ``+test=context_access``, with ``CTX_READ`` in both divider phases
       while swaps and fetches run, and commits that lose their mid edge to
       a fetch.
   * - R4
     - The cfg_clk domain is never reset by ``xrst_n``. cfg_clk stopped during
       ``xrst_n``, so a synchronous reset there saw no edge, and a write
       strobe or ``axi_rvalid`` frozen at 1 survived the reset and acted
       after it.
     - high
     - Two cfg_clk reset synchronizers. The one asserted by ``xrst_n`` holds
       the readies low and completes accepted transfers with SLVERR. The one
       asserted by ``axi_aresetn`` clears the handshake state and pending
       commands and holds all AXI valid and ready outputs low. R14 and R16
       complete the fix.
     - ``+test=xrst`` and ``+test=axi_reset``, each reset alone in
       mid-traffic with an access in the first cycle after it ends, and the
       four-state simulation in which no control output is unknown after
       reset.
   * - R5
     - One parity failure stops the sequencer for good. With contexts 3, 7,
       3 and a bad fetch of 7, no swap follows, 7 is never fetched again, and
       a repaired 7 has no effect.
     - medium
     - A marker that finds no good shadow counts in ``MISSED_COUNT`` and
       starts a new fetch of the same successor. The effect of clearing RUN
       on the active and shadow sets is specified.
     - ``+test=parity_repair``, with missed markers counted, the context
       repaired over AXI4-Lite, sequencing resumed at the next marker, and
       RUN cleared and set again.
   * - R6
     - A register behind a clock gate is not cleared by a synchronous reset,
       because the gate stays closed during reset. The context buffer kept
       its old image after ``axi_aresetn``.
     - medium
     - Every gated register that reset must clear has the reset in its gate
       enable. The context buffer is specified as not reset and keeps its
       image.
     - ``+test=axi_reset``, reading the buffer back after ``axi_aresetn``,
       and ``+test=xrst``, checking that all outputs drive zero.
   * - R7
     - A cfg_clk write acted in two xclk cycles. A clear of
       ``PARITY_STATUS`` could erase an error recorded in the second cycle,
       and a counter driven by the strobe could step twice.
     - medium
     - Every command from the cfg_clk side is a pulse of one xclk cycle taken
       from the divider's phase, and a hardware event in that cycle wins over
       the clear.
     - ``+test=status_clear``, with a clear in the cycle of a parity failure
       and of a missed marker, in both divider phases.
   * - R8
     - Scan chains that mix schedule groups add shift hold. A chain that
       alternates between ``ing_q`` at -100 ps and unscheduled flops needs
       about 90 ps of hold delay at each hop, up to 650 um2 in all.
     - medium
     - Chains by clock tree, ordered by schedule group with the latest offset
       first. Shift hold counts in the hold-buffer target.
     - Scan stitching run with the shift-mode hold report at FF and the
       hold-buffer area of both modes, and the scan shift simulation through
       every chain.
   * - R9
     - The pass-through pins do not fit. 320 pins on one edge of a 15 um
       column need more than its 312 M5 tracks, and the column also carries
       320 vertical wires and 640 flops.
     - high
     - Each pass-through bus is spread over at least 31 um of its edge,
       taken from the egress band.
     - Pin placement run with the floorplan check of pin sides and spacing,
       then the global route congestion map.
   * - R10
     - A row of four context memories leaves 18 um for 1,068 pin escapes and
       about 850 um2 of sequencer, buffer and AXI4-Lite logic, less the
       memories' power halos.
     - high
     - Two mirrored pairs, each facing a channel of at least 9 um that holds
       only memory drivers and hold buffers. The sequencer, the buffer and
       the AXI4-Lite interface lie south of the memories.
     - Placement run with the congestion map and the layout picture.
   * - R11
     - Hold buffers exceed 8%. About 1,100 memory inputs need 50 ps of hold
       at every corner, offsets of 100 ps add about 2,900 buffers and scan
       adds more, about 9% in all, while no stage was shown to need an offset
       at SS.
     - medium
     - Every offset starts at 0 and is added only where a placed path needs
       it. The memory clocks run 60 ps early to cover their input hold, and
       the memories hang on the register tree. HB delay cells are allowed,
       and scan is ordered by group.
     - Placement and clock tree runs with the hold report at FF and the
       hold-buffer area.
   * - R12
     - ``MIDDLE_SWITCHES`` was to be set by comparing a synthesis count with
       a placed-cell estimate, which would raise it to 16 only to approach
       the estimate.
     - medium
     - Cells are counted at the first synthesis and at the first placement,
       and ``MIDDLE_SWITCHES`` is set within its range so that the placed
       count comes nearest 48,000.
     - Runs record of the first synthesis and placement counts, with the
       choice and its reason.
   * - R13
     - A reset asserted asynchronously into synchronous-reset registers
       arrives part way through a cycle, so at the next edge some bits of a
       command are reset and others are not. A ``CTX_COMMIT`` can then write
       a context with a damaged index.
     - high
     - Synchronous resets are driven from a synchronizer output whose
       assertion and release are both synchronous. The asynchronously
       asserted output only forces the AXI4-Lite outputs low.
     - ``+test=axi_reset`` and ``+test=xrst``, with the reset asserted in
       the cycle of a ``CTX_COMMIT``, and the signoff crossings check.
   * - R14
     - ``xrst_n`` alone during an accepted AXI4-Lite transfer stops cfg_clk,
       and the master waits for its response forever.
     - high
     - The divider is reset only when both resets are low, so cfg_clk and the
       AXI4-Lite handshake keep running. The readies are held low, and each
       accepted transfer completes with SLVERR.
     - ``+test=xrst``, with ``xrst_n`` during an accepted write and an
       accepted read.
   * - R15
     - The marker path is one cycle short. Alignment needs a marker delay of
       G + P + 1, which is 64 at G = 60 and P = 3, beyond the 6-bit register.
     - medium
     - The marker is delayed ``MARKER_DELAY`` + 1 cycles after the pin
       register, using all 64 flops, so ``MARKER_DELAY`` = G + P aligns over
       the full range.
     - ``+test=switch_point`` at G = 60, P = 3 and ``MARKER_DELAY`` = 63.
   * - R16
     - A command frozen in the cfg_clk domain by ``xrst_n``, or a random state
       at power-up, can act on the xclk side when the reset is released.
     - high
     - The command gate ignores all commands from the cfg_clk side after
       the xclk reset is released, until it has seen the cfg_clk side's reset
       asserted and released.
     - ``+test=xrst``, with a write and a commit pending when the reset is
       asserted, and the gate-level runs from random starts.
   * - R17
     - cfg_clk taken from a divider flop through a test clock mux rises, in
       a zero-delay simulation, after the xclk registers have taken their new
       values. Every cfg_clk register then samples the xclk side one cycle
       late, and the one-cycle done pulse of a register write is never seen:
       in the first bench run every AXI write hung.
     - high
     - The divider flop drives the enable of a clock gate on xclk, which
       passes every second xclk pulse, so both clocks rise together in
       simulation as in the tree. test_mode opens the gate, which replaces
       the test clock mux. The gate, not the flop, is the root-clocked
       element outside balancing (R1).
     - Every testbench run, the gate-level runs of sign-off, and the clock
       tree run's insertion report for cfg_clk.
   * - R18
     - With 15 middle switches the first placement held 54,213 cells against
       the estimate of about 48,000.
     - low
     - ``MIDDLE_SWITCHES`` is 12, the value whose placed count (47,235) is
       nearest the estimate. The network is then rearrangeably, not strictly,
       nonblocking, and the compile software may move paths when it adds
       one. Contexts are swapped whole, so that costs nothing at run time.
     - Placements at 10, 12, 13 and 15 (run record "Middle switch count"),
       the path compiler's self-test below 15, and ``+test=workload`` with
       every ingress and middle output carrying checked words at 12.
   * - R19
     - One control mutant survives the bench: ``accept_open`` stuck at 1 in
       the write-ready term of the AXI4-Lite slave.
     - low
     - None needed in the design. With ``test_mode`` low no pin sequence
       shows it. ``command_open`` is low at a cfg_clk edge only from the fall
       of ``xrst_n`` until the cfg_clk edge after the command gate opens
       again. At the first cfg_clk edge after the fall ``cfg_core_reset`` is
       still low, so the mutant can set ``write_ready`` there, but
       ``cfg_core_reset`` rises at that edge, masks ``axi_awready`` and
       ``axi_wready``, and clears the register at the next edge. At every
       later such edge ``cfg_core_reset`` is already high and holds the
       register clear. With ``test_mode`` high the command gate never opens, the slave
       accepts no transfer, and the mutant would raise ``axi_awready``; the
       Interface document does not define AXI4-Lite use in test mode.
     - ``make formal``: an equivalence proof of the slave and the mutant at
       the slave's ports (run record "Surviving mutant: command gate term in
       the AXI slave"), and the same proof failing on an observable mutant.
   * - R20
     - The bump plan was not fixed: the grid was fed at one point per bump
       on 1.6 um straps, and the drop reached 6.07% against 3%.
     - high
     - A 25 um bump grid with alternating rails and 16 um pads, stated in
       the Integration notes, with 2 um M8 and M9 straps centred on it.
     - The ir check on the rebuilt database (run record "Closure of the
       sign-off misses").
   * - R21
     - The Liberty model's clock-to-output is the late arrival only; at FF it
       exceeds the early arrival by up to 35 ps, so a chip top that times
       hold from it is optimistic on every output path.
     - high
     - An early model for each corner (``xbar_<corner>_early.lib``) whose
       clock-to-output arcs follow the earliest path; the Integration notes
       say which model the chip reads for which check.
     - ``make check-views-early`` against the block's own minimum-path STA
       with SPEF at SS, TT and FF, and its failure on
       tests/cases/bad_views_early.lib; run on release 1.2 and release 1.3.
   * - R22
     - Release 1.2's ECO stage lists fast-corner hold in mode func only, so a
       hold miss that only mode shift has is left to sign-off.
     - medium
     - ECO 1's hold stage times func and shift at FF, each alone in a
       process of its own. Release 1.2's stage stays frozen, and its release
       note keeps the limit.
     - The eco1_hold stage of release 1.3 (run record "ECO 1", section
       Routing and the hold stage): one endpoint under 3 ps found and
       repaired; sign-off slack in both modes.
   * - R23
     - Nothing checks that clock nets stay on the layers the tree was built
       for, since the layer assignment is the router's.
     - medium
     - A report of each clock net's length per layer on the routed, clock
       ECO and final databases, held to the Plan's bound on M1 to M3.
     - ``make clock-layers`` (run record "Clock net layers") on release 1.2
       and release 1.3, and its failure on a bad input; one trunk is over by
       0.69 um in both and stands on the pending list.
   * - R24
     - Release 1.2's figures came from a working checkout, not a fresh
       clone.
     - low
     - Release 1.3's run from a clean clone rebuilds release 1.2 first.
     - The clean clone of commit b02bbeb (release note, section Clean
       checkout): final DEF and netlist byte-identical to run 5's, SIGNOFF
       PASS, runs/signoff.csv unchanged.
   * - R25
     - Grade: the context memory read into the context buffer crosses from
       xclk to cfg_clk, whose trees share only the port net. With the xclk
       mean at 330 ps, a memory clock 15 ps early and cfg_clk leaves at
       420 ps, the path misses hold at SS by 10.5 ps, and the plan reported
       hold at FF only.
     - medium
     - No change to the tree: the cfg_clk tree is built to its 420 ps
       target as in the 1.0 GHz block, and the grade's plan gives hold at SS
       by class, with this path as its own class.
     - scripts/path_classes.tcl at SS on the grade's global route (+74.1 ps
       on 501 endpoints) and sign-off's hold at SS in both modes on the
       grade's final database, +24.7 ps (run record "1.1 GHz grade").
   * - R26
     - Grade: the crossing figures left out the 5% derate of the clock
       paths, so the least delay for hold from xclk to cfg_clk is 116.5 ps,
       not 78 ps, and setup from cfg_clk to xclk has 770.5 ps, not 809 ps.
     - low
     - The grade's plan gives both figures with the derate.
     - Hold at SS and FF on the grade's final database (+24.7 and +4.0 ps in
       sign-off), and the hold buffers of check-cells (3.46%).
   * - R27
     - Grade: at FF the 60 ps memory offset shrinks to about 35 ps and the
       typical-only 50 ps input hold does not, so a memory input launched by
       an early flop can need hold buffers, which the plan said it did not.
     - low
     - The claim is dropped; up to 1,156 memory input pins are counted among
       the hold-buffer consumers.
     - Hold at FF in both modes on the grade's final database (+4.0 ps in
       sign-off), and check-cells' hold-buffer share (3.46%).
   * - R28
     - Grade: the budget table gave the reset bound (509 ps) under a heading
       that takes the 30 ps setup uncertainty off every figure.
     - low
     - The reset bound is stated apart as a maximum delay with no clock and
       no uncertainty.
     - Sign-off's sdc and constrained checks on the grade (max_delays_ns
       0.509 in the early run on the synthesised netlist).
   * - R29
     - Grade: at a 1 ps time precision the bench cannot run pt_clk at
       1.111 ns; its half period rounds to 556 ps.
     - low
     - The grade's plan gives the periods that the bench runs, 0.910 and
       1.112 ns, both within sign-off's 1% of the stated periods.
     - A Verilator run of the bench's clock statement (1.112 ns) and
       sign-off's bench check on the grade (16 items).
   * - R30
     - ECO 2, readies masked by the asynchronous copy of the cfg core reset
       (the change first proposed for a transfer accepted after ``xrst_n``
       falls): the readies for cfg edge C1 are raised at C0 and must be valid
       at the pins 1,000 ps before C1. If ``xrst_n`` falls within about
       836 ps before C1, the readies drop at the pins too late for a master
       with the full output budget, which completes the handshake, while the
       block's accept term is already masked. No response ever comes, and
       the master waits for ever.
     - high
     - Not built. The slave keeps its synchronous readies, masked from the
       first cfg_clk edge after the fall. A transfer whose readies rose at
       the last cfg_clk edge before the fall is accepted at the next one,
       is not carried out and is answered SLVERR, as the Interface states
       (section Resets). No signal launched after the readies rise can
       withdraw them in time without splitting the handshake.
     - ``+test=xrst +cases=eco2``, steps 4 and 30 to 33, which check the
       Interface's rule.
   * - R31
     - ECO 2 marker line: with ``MARKER_DELAY`` lowered from 40 to 10 while
       markers sampled at edges 100 and 132 are in flight, marker 100 swaps
       at 143 and marker 132 acts at 145, two cycles later, and is missed.
       The chain then stays one context behind. Two markers brought to the
       same edge are placed on consecutive edges, and the second is missed.
     - medium
     - None in the design, because every marker acts exactly once and
       ``MISSED_COUNT`` shows the miss. The Interface states the rule and
       that software lowering the delay waits D + 1 cycles after the last
       marker sampled with the old delay D.
     - ``+test=switch_point +cases=eco2`` (raised and lowered delays with
       markers in flight, markers on the same edge and 1 to 3 cycles after
       an earlier one, a train of three).
   * - R32
     - ECO 2: the reference model applied a write of ``MARKER_DELAY`` after
       scheduling a marker sampled at the write's mid edge, and kept one
       swap per edge, so a marker on the edge of an earlier one vanished
       from the expected results.
     - medium
     - The model applies that edge's write first and places a colliding
       marker on the next free edge, as the RTL does.
     - ``model/check_model.py`` (marker line check) and the bench cases
       that the model writes.
   * - R33
     - ECO 2 review: OpenSTA does not time through a flop's preset arc by
       default, so the path from ``axi_aresetn`` through the asynchronous
       copy of its synchronizer to the AXI ready and valid outputs is not
       timed, and the ``set_max_delay`` of 600 ps from the reset ports
       bounds only the synchronizers' own set pins.
     - low
     - None needed. The AXI reset is asserted to the master and the block
       together, so the outputs' fall after it is no timing requirement.
       Only the synchronizers' release is timed, by their recovery checks.
     - Sign-off's recovery checks from ``xrst_n`` and ``axi_aresetn``, and
       ``+test=axi_reset`` with the outputs checked low during the reset.
