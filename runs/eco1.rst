ECO 1: SWAP_COUNT and INFO.REVISION
===================================

ECO 1, planned as release 1.3, is release 1.2 with one functional change:
the read-only register ``SWAP_COUNT`` at 0x024 and the field
``INFO.REVISION`` (doc/interface.rst). It is not signed off (below).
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
     - finds the registers whose next state changed and writes their fan-in cones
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

Import and placement
--------------------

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

Routing and what failed
-----------------------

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

Route 4 has not been through the two-mode hold stage, fill, GDS, sign-off or
the project's checks, and the cell bound of the ECO's goals is missed by 105
cells: it is the base of the next ECO run, not a result.

Final database
--------------

The database of route 3 was finished by eco/finish.tcl (fill, final
database, DEF, netlist, extraction) and its GDS written by the command of
eco.mk, both run by hand, because the route stage is not recorded as done.
The two-mode hold stage was left out; on the route's database it had listed
one endpoint under 3 ps, ``u_control.u_registers.start_context[7]/D`` at
-1.66 ps in mode ``shift`` at FF alone (route 2), which sign-off's slack check
did not find on route 3. The project's checks on the ECO's final database
(build/checks/eco1):

.. list-table::
   :header-rows: 1

   * - check
     - ECO 1 (route 3)
     - release 1.2 (run 5)
   * - xclk insertion, latest unscheduled flop and mean
     - 300.2 ps, 286.0 ps
     - 297.4 ps, 282.9 ps
   * - skew among the unscheduled xclk flops
     - 48.2 ps (6,770 flops)
     - 48.2 ps (6,754 flops)
   * - cfg_clk insertion
     - 341.0 ps
     - 339.2 ps
   * - deskew and context memory offsets (plan -60 within 15 ps)
     - -64.8 to -57.2 ps, -64.4 to -49.7 ps
     - -63.5 to -60.0 ps, -65.1 to -53.4 ps
   * - hold buffers, SLVT share
     - 3.49%, 8.58% (52,148 cells)
     - 3.50%, 8.17% (51,679 cells)
   * - scan shift, 16 chains
     - pass (chain 4 536 flops)
     - pass
   * - four-state on the RTL and the final netlist
     - pass, pass
     - pass, pass
   * - formal proof of the slave's surviving mutant, on the patched copy
     - pass, and its bad twin fails
     - pass
   * - hand-off views from the ECO's database (abstract, late and early
       models at SS, TT and FF, SDC for both modes)
     - every check passes (build/eco1/views/checks)
     - pass
   * - clock nets on M1 to M3 (plan's bound)
     - one trunk over, as in the release; leaves 15 um longer
     - ``clknet_4_11_0_xclk_regs`` 5.69 um against 5.00 um

The unscheduled flops' mean moved 3.1 ps later: the five leaves that took the
new registers carry one to five more loads, and the router moved clock wires
beside the changed nets. The 2,699 nets whose wires differ from release 1.2's
final DEF (eco/wire_changes.py, segments compared as sets) are the 1,845 that the ECO routed again and
854 neighbours that the detailed router moved, three of them clock leaves
(two of cfg_clk, one of an ingress switch's shadow clock); the frozen table
lists them all by name (make eco1-frozen). Holding the other wires as special
nets while the changed ones are routed would keep them; that was not built.

Sign-off
--------

``signoff run signoff/xbar_eco1.toml`` on the ECO's final database
(build/signoff/eco1, 8 threads, about 29 minutes, without ``--record``):

::

    PASS  bench        16 of 16 items passed, 262 s
    FAIL  electrical   1 of 13 items passed, 308 s
            fail slew/func/SS: 313 pins over; worst u_control.u_context_buffer.g_word[14].word[0]$_DFFE_PP_/SI 0.6397 ns (at most 0.32), eco1_cell_759/A2 0.6269 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst u_control.u_context_buffer.g_word[8].word[7]$_DFFE_PP_/QN 48.09 fF (at most 46.08)
            fail slew/func/TT: 30 pins over; worst eco1_cell_759/A2 0.4547 ns (at most 0.32), ...
            fail slew/func/FF: 8 pins over; worst eco1_cell_727/A2 0.3897 ns (at most 0.32), ...
    PASS  slack        42 of 42 items passed, 320 s
    PASS  gatesim      24 of 24 items passed, 764 s
    PASS  lvs          7 of 7 items passed, 922 s
    FAIL  frozen       15 of 17 items passed, 948 s
    PASS  equiv        6 of 6 items passed, 1309 s
    PASS  rtl          6 of 6 items passed, 1326 s
    PASS  mutants      2 of 2 items passed, 1599 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  goals        14 of 14 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL xbar_eco1 (not signed off): 27 passed; failed: frozen, electrical, record; not applicable: antenna, rebuilt, levels, faults

The equivalence check proves the ECO's final netlist equal to the patched
RTL's synthesis, register by register, so the cone import and the sweep are
functionally right. Setup is +156.6 ps at SS (release 1.2: +167.0 ps) and
hold +8.0 ps at FF in both modes (+9.9 ps); the cells added, removed,
resized and moved (1,168, 699, 0, 0) are within the ECO's goals, and 2,699
nets were rerouted. Power is 111.1 mW at TT (111.0 mW) and the static drop
1.67% (the memory part of both is an estimate, as in the release).

The frozen check of that run read an except list written from the record of
the other placement run (above): 9 release flops whose scan input now comes
from a delay cell were not listed, and 5 listed nets had differed from the
release's DEF only in the order of their segments. eco/wire_changes.py now
compares segments as sets and lists the release's cells whose pins changed
nets, and the frozen check alone on the same database (build/signoff/eco1_frozen)
passed all 17 items (ports, netlist, clock tree, placement, pins, pin order,
outline, M1 to M9, and no listed name without a change). The record check fails because the ECO's run was not
recorded while it is not signed off.

Not run or not done
-------------------

- ``make signoff`` from a clean checkout: release 1.2 was not rebuilt first,
  and the ECO's stages from the route on were not run by ``make`` (see
  above); the two-mode hold stage did not run on route 3's database.
- The slew and capacitance misses stand in the signed-off sense: route 4,
  whose detailed route shows none, was not finished and signed off.
- The ECO's frozen wires: the detailed router moved 854 wires of the
  release's nets, which are listed, not held.
