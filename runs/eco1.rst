ECO 1: SWAP_COUNT and INFO.REVISION
===================================

ECO 1 is release 1.2 with one functional change: the read-only register
``SWAP_COUNT`` at 0x024 and the field ``INFO.REVISION`` (Interface).
Route 5, built by the scripts of commit b02bbeb, is signed off and is
release 1.3.
The change is made on release 1.2's final routed database, so that the
placement, the clock trees, the skew schedule and the views change only where
the new logic lands. The RTL and bench changes are the patches eco/rtl.patch
and eco/tb.patch, which ``make eco1-sources`` applies to copies under
build/eco1. Release 1.2's RTL, constraints and flow scripts are unchanged, and
``make`` still rebuilds release 1.2's database with every stage reading its
inputs unchanged.

The ECO stages (eco.mk) run in this order:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - eco1_synth
     - flow/config.mk
     - synthesises the patched RTL with the release's settings
   * - eco1_cones
     - eco/cones.py
     - finds the registers whose next state changed and writes their fan-in
       cones, cut at nets that the released netlist already carries
   * - eco1_place
     - eco/place.tcl
     - takes the cones into release 1.2's final database, sweeps the dead gates,
       places, clocks and stitches the new cells, sizes and buffers the new
       nets, adds hold delay cells and routes globally
   * - eco1_route
     - eco/route.tcl
     - detailed route of the changed nets, extraction
   * - eco1_hold
     - eco/hold.tcl, eco/hold_mode.tcl
     - hold in modes func and shift at FF, each alone in its own session
   * - eco1_finish
     - eco/finish.tcl
     - fill, final database, DEF, netlist, parasitics
   * - eco1_gds
     - scripts/write_gds.py
     - GDS

Patch
-----

The patched RTL synthesises to 46,999 cells against the release's 46,859
(Yosys statistics of ORFS synthesis with the release's settings, 104 s).
eco/cones.py compares the two netlists endpoint by endpoint: every register input, memory input,
clock-gate enable and output port, with registers, memory pins and ports
matched by name. The 64 single-bit registers that synthesis names by number
(registers kept apart bit by bit, flow/synth_keep.tcl) are matched by their
fan-in, refined until the classes stop splitting, and by the registers that
they drive. Matched in the order of the netlists, they made 774 endpoints
differ, and matched by the registers they drive alone, 824.

.. list-table::
   :header-rows: 1

   * - endpoints that differ
     - count
     - found by
   * - ``u_control.u_registers.swap_count[15:0]`` (new)
     - 16
     - present only in the new netlist
   * - ``u_control.u_axi_slave.axi_rdata[15:0]``
     - 16
     - random simulation (5), solver (11)
   * - ``u_control.u_axi_slave.axi_rresp[1]``
     - 1
     - random simulation
   * - ``u_control.u_registers.command_error``
     - 1
     - solver

Random simulation on 8 words of 8,192 patterns found 6 of the 18 changed
inputs of existing registers: a decoded register address is one pattern in a
thousand or more, and the read and write conditions come on top. Every
endpoint under ``u_control`` (1,388) therefore goes to the solver (z3, one
query an endpoint), which found the other 12 and showed the remaining 1,370
unchanged. The equivalence check of sign-off on the ECO's final netlist is the
check of this selection. The fan-in cones of the 34 endpoints hold 1,078 cells
of the new netlist and meet the database at 453 nets (register outputs and
ports).

Most of those cells compute what the released database already computes: the
address decode, the read enables and most of the read multiplexer's terms.
eco/cones.py therefore simulates the released final netlist (build/flow/final.v,
with its buffers and hold cells) on the same random words, takes as
candidates the database nets whose values equal those of a cone net, logic
outputs before buffer outputs, and walks the cones back from the changed
endpoints, stopping at the first net that has a candidate. Every net where a
cone stops is proved equal to its candidate by z3 over the register outputs
and ports; a candidate that fails the proof is dropped and the walk is
repeated. Four walks settled it (98 edge nets with 18 failed proofs, then
103 with 10, 150 with 3, 147 with none):

::

    cones: 1078 cells in the full cones, 333 after 147 nets of the database are taken
    cones: 18 endpoints differ, 16 new, 16 new registers, 333 cone cells, 258 boundary nets

The cones then meet the database at 258 nets: 111 register outputs and ports
and 147 nets of the released logic, which gain loads and are routed again.
The stage takes 355 s, most of it in the two simulations and the solver.

Import and placement
--------------------

eco/place.tcl reads release 1.2's final database with its extracted
parasitics, removes the fill and starts an incremental global route before
the first change. It creates the 16 new registers as scan flops (SDFHx1, the
scan twin of the synthesised DFFHQNx1) under their own names and the 333 cone
cells as ``eco1_cell_*``, joins the cones to the 258 edge nets by name, and
moves the 18 changed register inputs to the new cones. The old cones lose
those loads, and every cell whose outputs then reach nothing is removed, and
its inputs looked at again: 210 cells went (699 with the full cones).

Each new cell starts at the middle of its placed neighbours, six passes over
the cones, and is legalized with every other cell locked: 353.4 um of
displacement over the 349 new cells, 9.2 um at most. Each new register takes
the xclk register-tree leaf whose buffer is nearest (leaves 178 to 183, one
to six registers each), and the 16 registers join scan chain 4 after
``u_control.u_registers.parity_error_index[1]``, in nearest-neighbour order.
The chain grows from 520 to 536 flops; the longest chain is still chain 13
with 610, so the shift length, the chain count and the scan ports are as in
release 1.2 (build/eco1/scan_chains.json).

The electrical repair times a copy of the database in a process of its own
(eco/electrical.tcl), first on placement estimates and then, after the
incremental global route, on global-route estimates, with the slew limit
lowered from 320 to 220 ps and the capacitance to 30 fF for the estimate's
error. A changed net over either limit takes the largest drive (up to x4) of
its driver's cell in SLVT when the driver is new, else a BUFx4f beside the
driver for the new loads, or a second one at their middle. Three rounds on
placement estimates and two on global-route estimates resized 2 new cells
and added 14 buffers. Hold at the 34 changed register inputs, at the scan
inputs of the new segment and at the scan and data inputs of the flops on
the six clock leaves that took new registers, with a margin of 15 ps at FF,
took 65 HB1xp67 delay cells, 54 of them in front of the read data register
``axi_rdata[15:0]`` (whose old delay cells went with the old cones). In all,
428 cells were added (333 cone cells, 16 registers, 14 buffers, 65 delay
cells) and 684 nets lost their wires. On global-route estimates
(eco/slew_estimate.tcl, SS) no pin of the placed ECO is over 320 ps and 352
are over 220 ps, and the stage's two-corner session reads setup +156.8 ps
(cfg_clk) and +167.4 ps (xclk) at SS and hold +9.9 ps at FF.

Routing and the hold stage
--------------------------

The detailed route (eco/route.tcl, ``detailed_route`` on the whole block,
which keeps every wire it finds and routes the nets that lost theirs) took
2,396 s on 8 threads and ended with no router violation. With the extracted
parasitics, its session (SS and FF) reports no pin over a slew, capacitance or
fanout limit, setup +151.5 ps (cfg_clk) and +166.9 ps (xclk) at SS and hold
+10.0 ps at FF.

The hold stage times modes func and shift at FF, each alone in a process of
its own, and found one endpoint under its 3 ps margin,
``u_control.u_registers.start_context[7]/D`` at 0.2 ps, which took one delay
cell. Its first detailed route stopped with DRT-1231::

    [ERROR DRT-1231] Pin u_control.u_sequencer.active_context\[4\]$_SDFFE_PP0P_/SE does not have access point

The new cell had been legalized against that flop, which changes the pin
access of its routed scan-enable pin. The stage now keeps a free site on each
side of its delay cells while they are legalized, and routes again the
signal nets of every cell within 1 um of them (26 nets), so that their pins
get new access points. The route then ended with no violation (1,800 s for
the stage) and setup +151.9 ps (cfg_clk), +167.8 ps (xclk), hold +10.0 ps at
FF in the two-corner session.

Earlier placements
------------------

The placements below imported the full cones (1,078 cells) and were the
work that led to the cut cones above. They are kept as the record of what
failed.

eco/place.tcl reads release 1.2's final database with its extracted
parasitics, removes the fill and starts an incremental global route before
the first change. It creates the 16 new registers as scan flops (SDFHx1, the
scan twin of the synthesised DFFHQNx1) under their own names, the 1,078 cone
cells as ``eco1_cell_*``, and moves the 18 changed register inputs to the new
cones. The old cones lose those loads, and every cell whose outputs then reach
nothing is removed, and its inputs looked at again: 699 cells went.

Each new cell starts at the middle of its placed neighbours, six passes over
the cones, and is legalized with every other cell locked: 2,862 um of
displacement over the 1,094 new cells, 12.0 um at most. Each new register
takes the xclk register-tree leaf whose buffer is nearest (leaves 178 to 182,
one to five registers each), and the 16 registers join scan chain 4 after
``u_control.u_registers.start_context[2]``, in nearest-neighbour order. The
chain grows from 520 to 536 flops; the longest chain is still chain 13 with
610, so the shift length, the chain count and the scan ports are as in
release 1.2 (build/eco1/scan_chains.json).

The synthesised cones have small cells and no wire buffers. Each round of the
electrical repair times a copy of the database on placement estimates in a
process of its own (eco/electrical.tcl), with the slew limit lowered from 320
to 220 ps and the capacitance to 30 fF for the estimate's error. A changed
net over either limit takes the largest drive (up to x4) of its driver's cell
in SLVT when the driver is new, else a BUFx4f beside the driver for the new
loads. Round 0 found 45 changed nets: 31 drivers took a larger cell and 10
nets a buffer, and the other 4 had no new load to buffer. Rounds 1 and 2
found two nets of the release (net5552 and net5558), whose new loads took
a buffer each and whose old part stayed above 220 ps on the estimate. Hold at the 34 changed register inputs, at
the scan inputs of the new segment and at the scan and data inputs of the
flops on the five clock leaves that took new registers, with a margin of 15 ps
at FF, took 62 HB1xp67 delay cells, 9 of them on the scan inputs of release
flops. In all, 1,168 cells were added (1,078 cone cells, 16 registers, 12
buffers, 62 delay cells) and 1,845 nets lost their wires and were routed
again.

Each detailed route of the ECO took 32 to 33 minutes on 8 threads and ended
with no router violation (eco/route.tcl, ``detailed_route`` on the whole
block, which keeps every wire it finds and routes the nets that lost theirs).
Three versions of the placement stage were tried before one was routed with
its repair, and three were routed:

.. list-table::
   :header-rows: 1

   * - placement stage
     - cells added
     - after detailed route (extracted, SS and FF in one session)
   * - cones only, no repair of the new nets
     - 1,147 (53 delay cells)
     - setup -4.6 ps on ``axi_rdata[0]`` (cfg_clk); a NAND2x1 of the read path
       drives 31 fF at 346 ps of slew
   * - ``repair_design`` with the release's cells untouchable
     - stopped: RSZ-3006, it buffers in front of a release cell's pin
     - not routed
   * - a BUFx4f on every changed net over 20 um, then 60 um
     - 576 and 104 buffers
     - not routed (over the cell bound of the change)
   * - a BUFx4f on every changed net over 80 um (the release's placement
       limit)
     - 1,162 (40 buffers, 28 delay cells)
     - pins over the slew limit of 320 ps, the worst 706 ps at
       ``eco1_cell_285/A1`` (the count was not kept); setup +141.6 ps
       (cfg_clk), +143.7 ps (xclk)
   * - sizing and buffers from placement estimates, limit lowered to 220 ps
       (eco/electrical.tcl), and hold also at the flops of the five clock
       leaves that took new registers; the scripts of commit 23cc8e1
     - 1,168 (31 larger cells, 12 buffers, 62 delay cells)
     - 313 pins over 320 ps, the worst 639.7 ps at
       ``u_control.u_context_buffer.g_word[14].word[0]/SI``; setup +132.7 ps
       (cfg_clk), +157.1 ps (xclk); hold +8.0 ps at FF in that session

The cause of the slew misses is the placement of the cones, not their sizes.
The new read multiplexer gathers bits from registers spread over about
100 um of the control area into the AXI4-Lite slave's read register, and each
new cell starts at the middle of its neighbours, so that a chain of small
cells spans the distance with long nets between them. The placement estimate
saw none of the worst nets over 220 ps, and the router then took them well
beyond their bounding boxes: ``eco1_net_897`` (INVx1 to an OA211x2, 68 um
apart) was routed with 171 um of wire, and the release's net ``_00071_``,
whose flop now also feeds a new NAND2x1 47 um away, with 224 um. On the
global route of the same placement the estimate is much closer: eco/slew_estimate.tcl
(``estimate_parasitics -global_routing`` on build/eco1/place.odb, SS) finds 301
pins over 320 ps, 244 of them among the 313 that sign-off found after detailed
routing, and 1,021 over 220 ps, which hold all 313. The next step is
therefore to repair the new nets on global-route estimates after the
incremental global route (or to place the cones with the global placer on the
new cells alone) and route the repaired nets globally again before the
detailed route; neither was built.

A variant of the last placement stage without the hold rule for the leaves'
flops (53 delay cells) was routed at the same time, by mistake, into the same
files. Its detailed route stopped with DRT-1231 (no access point on
``u_control.u_registers.group_offset[17]/SE``, a flop of the release whose
scan-enable net gained the new registers) and wrote nothing. The route of
record (route 3) ended with no violation and every net routed and wrote its
database and parasitics, but its make was stopped, so the stage has no record
of completion and ``make`` routes it again. The placement stage was then run
once more with the committed script, to write the ECO's record
(build/eco1/changes.json) that the frozen table is built from.

Route 3's database was finished by hand (eco/finish.tcl and the GDS command,
without the two-mode hold stage) and signed off without ``--record``: SIGNOFF
FAIL with 27 checks passing. Electrical failed with 313 pins over 320 ps at
SS (the worst 639.7 ps at ``u_control.u_context_buffer.g_word[14].word[0]/SI``)
and one pin at 48.1 fF against 46.1 fF; frozen failed on an except list from
another placement run; setup was +156.6 ps and hold +8.0 ps, with 1,168
cells added and 699 removed.

Repair on global-route estimates
--------------------------------

The placement stage of commit b8e42b9 adds that repair: after the
incremental global route, each round writes the database, times it on
global-route estimates in a process of its own (eco/electrical.tcl with
``ELECTRICAL_PARASITICS=global_routing``) and repairs the changed nets over
220 ps as before, a net already buffered taking a second buffer at the middle
of its new loads; the changed nets are then routed globally again. Run in a
scratch checkout on the same inputs (not yet detailed-routed):

.. list-table::
   :header-rows: 1

   * - placement stage
     - rounds on global-route estimates
     - cells added
     - pins over 320 ps and 220 ps on global-route estimates (eco/slew_estimate.tcl)
   * - route 3 (commit 23cc8e1)
     - none
     - 1,168
     - 301 and 1,021
   * - commit b8e42b9
     - 251 changed nets, then 27; 135 cells resized and 152 buffers in all, 7
       of them at the loads
     - 1,308
     - 1 and 343

The 1,308 cells added are over the ECO's goal of 1,203 (the patch's 1,094
synthesised cells and a tenth for repair).

Its detailed route (route 4, eco/route.tcl in the same scratch checkout, 8
threads, about 40 minutes) ended with no router violation and no DRT-1231,
and with the extracted parasitics the route stage's session (SS and FF)
reports no pin over its slew, capacitance or fanout limit (route 3: 313
over the slew limit), setup +161.6 ps (xclk) and +138.8 ps (cfg_clk) at SS
and hold +8.1 ps at FF::

    slow    xclk     setup wns    161.6 ps  tns        0.0 ps  failing endpoints 0
    slow    cfg_clk  setup wns    138.8 ps  tns        0.0 ps  failing endpoints 0
    fast    xclk     hold  wns      8.1 ps  tns        0.0 ps  failing endpoints 0
    fast    cfg_clk  hold  wns     10.1 ps  tns        0.0 ps  failing endpoints 0
    router violations 0

Route 4 was not taken further: the cell bound of the ECO's goals is missed
by 105 cells. Most of the 1,078 imported cells recomputed nets that the
released database already had, which led to the cut cones of route 5
(section Patch).

Final database
--------------

eco/finish.tcl fills the routed database of the hold stage and writes the
final database, DEF, netlist and parasitics (289 s), and the GDS follows
(18 s). The project's checks on it (``make signoff-eco1``, build/checks/eco1):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 (route 5)
     - release 1.2 (run 5)
   * - xclk insertion, latest unscheduled flop and mean
     - 298.2 ps, 283.0 ps
     - 297.4 ps, 282.9 ps
   * - skew among the unscheduled xclk flops
     - 48.9 ps (6,770 flops)
     - 48.2 ps (6,754 flops)
   * - cfg_clk insertion
     - 339.3 ps
     - 339.2 ps
   * - deskew and context memory offsets (plan -60 within 15 ps)
     - -63.5 to -60.1 ps, -65.2 to -53.5 ps
     - -63.5 to -60.0 ps, -65.1 to -53.4 ps
   * - hold buffers, SLVT share
     - 3.50%, 8.34% (51,898 cells)
     - 3.50%, 8.17% (51,679 cells)
   * - scan shift, 16 chains
     - pass (chain 4 536 flops)
     - pass
   * - four-state on the RTL and the final netlist
     - pass, pass (``INFO`` reads 0x010c)
     - pass, pass
   * - formal proof of the slave's surviving mutant, on the patched copy
     - pass, and its bad twin fails
     - pass
   * - hand-off views from the ECO's database (abstract, late and early
       models at SS, TT and FF, SDC for both modes)
     - every check passes (build/eco1/views/checks)
     - pass
   * - clock nets on M1 to M3 (plan's bound, a report)
     - one trunk over, as in the release; leaves 12.5 um longer
     - ``clknet_4_11_0_xclk_regs`` 5.69 um against 5.00 um

The 997 nets whose wires differ from release 1.2's final DEF
(eco/wire_changes.py, segments compared as sets) are the 684 that the
placement stage routed again, the hold stage's changed and neighbouring nets,
and the nets that the detailed router moved beside them; the frozen table
lists them all by name (``make eco1-frozen``). Route 3, with the full cones,
had 2,699. The layout picture runs/eco1_final.png is
build/eco1/reports/final.png (``make build/eco1/reports/final.png``).

Sign-off
--------

``signoff run signoff/xbar_eco1.toml --record`` on the ECO's final database
(build/signoff/eco1, 8 threads, 1,816 s), run by ``make signoff-eco1``:

::

    PASS  electrical   13 of 13 items passed, 324 s
    PASS  slack        42 of 42 items passed, 331 s
    PASS  frozen       17 of 17 items passed, 580 s
    PASS  gatesim      24 of 24 items passed, 654 s
    PASS  lvs          7 of 7 items passed, 801 s
    PASS  equiv        6 of 6 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  mutants      2 of 2 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1816 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xbar_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check proves the ECO's final netlist equal to the patched
RTL's synthesis, so the cone import, the cut at the released nets and the
sweep are functionally right. Setup is +167.7 ps at SS (``in_barrier`` into
``u_marker.pin_q``, as in release 1.2) and hold +10.0 ps at FF in both modes;
the worst signal slew is 315.5 ps at SS on a release pin, and no new net is
near the limit. The goals read 429 cells added, 210 removed, 0 resized and
0 moved, and the frozen check passes all 17 items against release 1.2's final
database, with 669 netlist, 16 clock-tree and 210 placement changes listed.
Power is 111.1 mW at TT and the static drop 1.67% (the memory part of both is
an estimate, as in the release).

Before the frozen except list was written from route 5, one sign-off run on
the same database (started by mistake through ``make -n signoff-eco1``, whose
recipe runs because it calls make) read the list of route 3: it failed
frozen on the new nets, and electrical and record only because the pending
list still held rows that nothing failed under. Its figures were not kept.

Not run or not done
-------------------

- ``make signoff`` in a clean clone ran as ``make handoff`` and then ``make
  -k -j2 signoff`` in the same clone, not as one invocation; both
  configurations passed (release note, section Clean checkout).
- The ECO's frozen wires: the detailed router moves wires of release nets
  beside the changed ones, which are listed, not held.
- The hold stage routes the whole block again for its delay cells (30
  minutes for one cell in route 5).
- The four-state check writes under build/checks/four_state for both
  releases; ``make -j2 signoff`` keeps them apart only because the ECO's
  checks start long after release 1.2's.
