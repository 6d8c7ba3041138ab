ECO 2
=====

ECO 2 (configuration ``xbar_eco2``, eco2.mk) mends a barrier marker that acted
twice or never when ``MARKER_DELAY`` was written with markers in the delay
line. The patch eco2/rtl.patch applies to ECO 1's patched copy. The block is
laid out again from synthesis by the release's flow scripts and constraints in
the work area build/eco2/work, inside release 1.2's outline, and the 1.1 GHz
grade is built from the same RTL (runs/grade_1100.rst). Every run used 8
threads.

The marker line
---------------

In release 1.3 the delay was applied at the read tap of the 64-flop line
(``delayed = shift_q[marker_delay]``). A write moved the tap across markers
already in the line. With ``MARKER_DELAY`` = 18, markers sampled at edges 384
and 444 swapped at 405 and 465, and a write of 59 acting at mid edge 484 read
the second marker again at flop 59, so the block swapped a third time at 506
with no marker. A write of 18 acting at mid edge 408 while a marker sampled at
378 sat between flops 18 and 59 skipped it, and the marker never acted.

The mend puts each marker into the line at the slot given by the delay and
reads slot 0, so a marker keeps the delay that was in force when it was
sampled. A marker that a lowered delay would put on a slot already taken takes
the lowest free slot above it (``free & (~free + 1)`` over the 64 slots). Slot
63 is always free after the shift, so no marker is lost and none acts twice.
The rule is in the Interface, section Barrier marker and switch point.

The bench's switch_point run with the ECO 2 cases (tests/cases/eco2, written by
``make eco2-cases``) adds steps 31 to 45. On release 1.3's RTL each fails, for
example::

    switch_point edge 3891 step 31: out port 0 shows 172b, expected input 4 from edge 3883
    MISSED_COUNT read 0, expected 1            (step 41)

and on ECO 2's RTL every step passes.

The readies under xrst_n
------------------------

A transfer whose readies rose at cfg edge C0 is accepted at C1 when
``xrst_n`` falls after C0, and is answered SLVERR without being carried out.
Masking the readies and the accept terms with the asynchronous copy of the cfg
core reset was tried on the RTL and reviewed (design review R30). It holds the
readies low at C1 for a fall 225 ps after C0, but the readies for C1 must be
valid at the pins 1,000 ps before C1 (the AXI4-Lite output delay), and a fall
later in the cycle drops them at the pins too late for a master with the full
budget. Simulated with an external delay of 0.8 ns, the master completed the
handshake at C1, the block's accept term was already masked, and no response
came within 1,000 ns. On the placed database ``xrst_n`` reached ``axi_wready``
in 264 ps and ``write_pending`` in 399 ps at SS, so a fall anywhere in about
836 ps before C1 could hang the master. The change was withdrawn, and the
slave changes only in its comment. A first layout run of the withdrawn RTL and
of the grade was stopped at global route, and both were started again from
synthesis.

The expectations of the withdrawn change were first kept as ``make
eco2-ready`` (cases tests/cases/eco2_ready, the bench option ``+ready_mask``
and the case generator's ``--ready-mask``), which failed on the block and was
listed in signoff/pending as ``eco2-ready``::

    BENCH FAIL xrst edge 3978 step 4: a transfer was accepted while xrst_n was low
    BENCH FAIL xrst: 20 errors

The masked readies are no longer asked for: the Interface's rule (section
Resets) is the one required, since it is the only outcome on which master and
block always agree, and it loses nothing silently. The target, its cases, the
two options and the pending row were removed after release 1.4 was declared.
The bench and case generator otherwise stay as they were: ``make eco2-cases``
and the released and ECO 1 cases regenerate byte-identical without the option.

The sign-off xrst run (tests/cases/eco2) checks the Interface's rule for falls
225 ps after a cfg edge and after a mid edge, with a write and a read, and the
transfer offered during the reset taken after the release. It passes on ECO 2's
RTL and on release 1.3's.

Synthesis and placement
-----------------------

Synthesis maps 47,153 cells (13,065.4 um2), 154 cells and 7.8 um2 more than
ECO 1's netlist, for the slot search. The floorplan takes release 1.2's core
from flow/core_size.tcl::

    floorplan: cells 5731.5 um2, macros 7490.6 um2, core 214.272 x 133.920 um, die 216.432 x 136.080 um

Placement with ideal clocks (build/eco2/flow/reports/place.summary.txt)::

    xclk     wns    184.7 ps  tns        0.0 ps  failing endpoints 0
    cfg_clk  wns    345.8 ps  tns        0.0 ps  failing endpoints 0
    placed cells 48451 (taps 5643 left out), cell area 6550.2 um2

Global route, with no overflow::

    slow    xclk     setup wns    109.0 ps  tns        0.0 ps  failing endpoints 0
    slow    cfg_clk  setup wns    178.1 ps  tns        0.0 ps  failing endpoints 0
    fast    xclk     hold  wns     10.0 ps  tns        0.0 ps  failing endpoints 0
    Total          3269797        883863           27.03%             0 /  0 /  0

Clock ECO
---------

Detailed route ended with 0 violations (+108.6 ps at SS, +8.0 ps hold at FF).
The clock ECO's first run took three changing rounds. In round 3 deskew
memory 6 was at -49.4 ps, inside the 15 ps tolerance but more than the 10 ps
reroute margin from -60 ps, so it got a repeater on its feed net. The
repeater made the branch later, and the last round, which only sets threshold
voltages, read it at -25.3 ps, 34.7 ps off plan::

    g_deskew[6].u_group.u_buffer.u_macro                  -49.4      -49.4  BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL, 0
    ...
    g_deskew[6].u_group.u_buffer.u_macro                  -25.3      -25.3  BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL, 1
    unscheduled xclk flops: 6769, mean arrival 296.8 ps; planned offset -60 ps within 15 ps; 1 memories outside

No round checks a change made in the last round that may make one, so
flow/clock_eco.tcl now changes there only a branch outside the tolerance.
Release 1.2 and the grade finish their clock ECO in two rounds, so the rule
does not touch them.

The second run of the clock ECO, with that rule, took the same two changing
rounds, and round 3 found every branch within the tolerance, deskew memory 6 at
-49.4 ps included::

    unscheduled xclk flops: 6769, mean arrival 296.8 ps; planned offset -60 ps within 15 ps; 0 memories outside

Sign-off
--------

``make -j2 signoff`` at commit 35db84b (flow scripts of f53aed1) reported every
stage of ECO 2 and of the grade with its inputs unchanged, then gave::

    SIGNOFF PASS xbar_eco2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS   0.10864 ns (at least 0), u_control.u_context_store.g_memory[0].u_memory.u_macro/rd_out[36] to u_control.u_registers.parity_error$_SDFFE_PP0P_/D
    hold/func/FF    0.000628 ns (at least 0), u_control.u_context_buffer.g_word[2].word[30]$_DFFE_PP_/QN to u_control.u_context_store.g_memory[0].u_memory.u_macro/wd_in[9]
    mutants all     100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Every project check passed on ECO 2's final database::

    pass  hold buffers 2475 (2475 HB delay cells), 252.6 um2, 3.56% of standard-cell area (under 8.0%)
    pass  SLVT 3440 of 52082 cells, 6.60% (at most 32.0%); LVT 14513, RVT 34129
    pass  xclk insertion delay 312.6 ps at the latest unscheduled flop, mean 296.8 (at most 350)
    pass  xclk skew 49.5 ps among 6770 unscheduled flops, 263.2 to 312.6 (at most 80)
    pass  cfg_clk insertion delay 320.4 ps at the latest flop, mean 305.5, skew 30.2 (at most 420)
    pass  chains: 16 on ports of their own, 16 expected

with the four-state runs, the views' checks and the formal proof of the
surviving slave mutant. The clock-layer report lists one trunk over its bound,
xclk_entry_trunk10317 with 13.23 um on M1 to M3 against 7.00 um, which the
feed buffers of deskew memories 0 to 2 now hang on.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - ECO 2
   * - setup at SS
     - +167.7 ps
     - +108.6 ps
   * - hold at FF
     - +10.0 ps
     - +0.6 ps
   * - signal slew, worst
     - 315.5 ps
     - 301.3 ps
   * - placed cells, cell area
     - 51,898, 7,081.3 um2
     - 52,082, 7,104.2 um2
   * - static IR drop, VSS
     - 1.67%
     - 1.67%
   * - power at TT (estimate)
     - 111.1 mW
     - 111.0 mW

The hold margin of 0.6 ps passes, but it is small for a path into a memory
whose model is typical-only, and a chip top's flat timing must check it.

Clean clone
-----------

``make -j2 signoff`` in a clean clone of commit 73835ed, with an empty build
folder and an empty HOME, built ECO 2 and the grade from synthesis side by
side and ended with ``rc=0``::

    SIGNOFF PASS xbar_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_eco2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every project check passed, the clock-layer reports listed the same two
trunks, and the routed and final databases, final DEFs and final netlists of
both configurations are byte-identical to the working checkout's. Its
runs/signoff.csv equals the committed one. Its first attempt, at 35db84b,
stopped at once: with ``make -j2`` the views waited on build/flow/final.spef,
which had no rule, so 73835ed gives the finish stage's DEF, netlist and
parasitics a rule.

Sign-off of the bench without the masked readies
------------------------------------------------

Commit eafed7e removed the ``+ready_mask`` check from the bench patch, with
``make eco2-ready`` and its cases. ``make signoff-eco2`` and then ``make
signoff-1100`` ran in the working checkout at eafed7e (8 threads each; the
first ran beside the CI run below, the second beside the end of the first). Every flow stage from synthesis to finish
reported ``inputs unchanged``. The views were written again, and the abstract,
netlist, Liberty models and SDC are byte-identical to the clean clone's (the
SPEF differs only in its date line). Both runs ended with ``rc=0``::

    SIGNOFF PASS xbar_eco2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed with the figures of the README's table, the
clock-layer reports listed the same two trunks, and runs/signoff.csv did not
change. ``.ci/run`` in a clean clone of eafed7e with an empty HOME printed
``ci: 1 passed, 0 failed`` after 10 min 17 s.

Not done
--------

- Before eafed7e the CI command was not run as one ``make ci``; its parts ran
  one by one in the working checkout and passed. At eafed7e ``.ci/run`` ran
  whole in a clean clone (above).
- ``make eco2-ready`` was run on ECO 2's RTL only, where it failed as listed,
  before it was removed.
- Release 1.2 and ECO 1 were not built in this session. Their stages' inputs
  changed (flow/floorplan.tcl, flow/clock_eco.tcl), with behaviour that is
  the same for them, and were not run again to show it.

