Releases
========

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 2, laid out again inside release 1.2's
outline, and the 1.1 GHz grade built from the same RTL (Speed grade 1.1 GHz).
ECO 2 places each barrier marker into its delay line at the slot given by
``MARKER_DELAY``, so a marker already in the line keeps its delay when the
register is written, and a marker that a lowered delay would bring onto
another acts at the next free edge (Interface, section Barrier marker and
switch point). Registers, ports and ``INFO.REVISION`` (1) are those of
release 1.3. The AXI slave is release 1.3's, and the transfers around a fall
of ``xrst_n`` follow the rule in the Interface, section Resets.

Release 1.4 is declared at commit 73835ed and is signed off with every
target met. ``make -j2 signoff`` in a clean clone of 73835ed with an empty
build folder gives SIGNOFF PASS for ``xbar_eco2`` and for ``xbar_1100`` (27
checks each, the lock check not applying outside this project's own
workspace) and every project check passing on both final databases. Its final
databases, DEFs and netlists are byte-identical to those of ``make -j2
signoff`` in the working checkout at 35db84b, whose figures are in the
README's table "Release 1.4" and in runs/signoff.csv (the same byte for byte
in both runs). At commit eafed7e, whose bench patch no longer carries the
withdrawn check of readies masked from the fall of ``xrst_n``, ``make
signoff-eco2`` and ``make signoff-1100`` in the working checkout found every
flow stage unchanged and gave SIGNOFF PASS again (28 checks each) with the
same figures. Both dies are 216.432 x 136.080 um.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz (ECO 2)
     - 1.1 GHz grade
   * - GDS with the kit's cell layouts (the memory stand-ins have none)
     - build/eco2/flow/final.gds
     - build/xbar_1100/flow/final.gds
   * - LEF abstract, scan-inserted netlist
     - build/eco2/flow/views/xbar.lef, xbar.v
     - build/xbar_1100/flow/views/xbar.lef, xbar.v
   * - SPEF, late and early Liberty models at SS, TT and FF
     - build/eco2/flow/views/xbar_SS.spef ..., xbar_SS.lib, xbar_SS_early.lib ...
     - build/xbar_1100/flow/views/ with the same names
   * - chip-top SDC for ``func`` and ``shift``
     - build/eco2/flow/views/xbar_func.sdc, xbar_shift.sdc
     - build/xbar_1100/flow/views/xbar_func.sdc, xbar_shift.sdc
   * - what changed in each view against release 1.3
     - Integration notes, section Views of ECO 2
     - Integration notes, section Views of the 1.1 GHz grade
   * - skew schedule with achieved offsets
     - build/eco2/checks/schedule.rst (written by ``make eco2-checks``)
     - build/xbar_1100/checks/schedule.rst
   * - sign-off figures
     - runs/signoff.csv (rows ``xbar_eco2``)
     - runs/signoff.csv (rows ``xbar_1100``)

Known limits:

- ECO 2's hold margin at FF is 0.6 ps (context buffer into context memory 0's
  write data), which a chip top's flat timing must check.
- ECO 2's pins lie where its own placement put them, inside the released
  outline and on the released sides.
- The memories' timing and power rest on their typical-only stand-ins and are
  estimates, and the DRC deck samples the die.

Release 1.3
-----------

Release 1.3 of ``xbar`` is release 1.2 with ECO 1: the read-only register
``SWAP_COUNT`` at 0x024 and the field ``INFO.REVISION``, which reads 1
(Interface). The ECO is made on release 1.2's final routed database by
the ECO scripts of commit b02bbeb (eco/, eco.mk), so the placement, the clock
trees, the skew schedule and the views of release 1.2 change only where the
new logic lands (runs/eco1.rst). The block is signed off with every target
met: ``signoff run signoff/xbar_eco1.toml`` on the ECO's final database gives
SIGNOFF PASS, with the same limits as release 1.2, the frozen table against
release 1.2 and the ECO's own goals, and every project check passes on that
database.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - GDS with the kit's cell layouts (the memory stand-ins have none)
     - build/eco1/final.gds
   * - LEF abstract, scan-inserted netlist
     - build/eco1/views/xbar.lef, xbar.v
   * - SPEF, late and early Liberty models at SS, TT and FF
     - build/eco1/views/xbar_SS.spef ..., xbar_SS.lib, xbar_SS_early.lib ...
   * - chip-top SDC for ``func`` and ``shift``
     - build/eco1/views/xbar_func.sdc, xbar_shift.sdc
   * - what changed in each view against release 1.2
     - Integration notes, section Views of release 1.3
   * - skew schedule with achieved offsets
     - runs/schedule.rst
   * - sign-off figures
     - runs/signoff.csv (rows ``xbar_eco1``)

The figures come from route 5 of ECO 1: ``make signoff-eco1`` in the
working checkout with the scripts of commit b02bbeb, on release 1.2's final
database (run 5's), which ``make`` takes over with every stage's inputs
unchanged. Sign-off ran with ``--record`` and wrote the ``xbar_eco1`` rows of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - release 1.3
     - release 1.2 (run 5)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, hold at FF, both modes
     - 0 ps
     - +167.7 ps, +10.0 ps
     - +167.0 ps, +9.9 ps
   * - xclk insertion, skew (unscheduled flops)
     - 350 ps, 80 ps
     - 298.2 ps, 48.9 ps
     - 297.4 ps, 48.2 ps
   * - cfg_clk insertion
     - 420 ps
     - 339.3 ps
     - 339.2 ps
   * - memory clock offsets
     - -60 ps within 15 ps
     - -65.2 to -53.5 ps
     - -65.1 to -53.4 ps
   * - signal slew
     - 320 ps
     - 315.5 ps
     - 315.5 ps
   * - static IR drop, VSS and VDD
     - 3%
     - 1.67%, 1.19%
     - 1.67%, 1.19%
   * - hold buffers, SLVT share
     - 8% of cell area, 32% of cells
     - 3.50%, 8.34%
     - 3.50%, 8.17%
   * - cells added, removed, resized, moved
     - 1,203, 1,094, 0, 0 (the ECO's goals)
     - 429, 210, 0, 0
     - none
   * - placed cells, power at TT (memory power assumed)
     - about 48,000, none
     - 51,898, 111.1 mW (estimate)
     - 51,679, 111.0 mW (estimate)
   * - DRC, LVS, routing, equivalence
     - clean
     - clean
     - clean

Clean checkout
~~~~~~~~~~~~~~

A clean clone of commit b02bbeb with an empty build folder ran ``make -k -j2
signoff`` on 8 threads, after ``make handoff`` had built release 1.2's
stages in the same clone (the same commit's release scripts; the clone was
made at 84f2f84, whose release scripts and inputs are the same, and moved to
b02bbeb before ``make signoff``). Release 1.2's final DEF and netlist came out
byte-identical to run 5's, its parasitics differ only in the date line,
sign-off gave SIGNOFF PASS with 27 checks (the lock check compares against a
folder outside the project and was not applicable there) and left
runs/signoff.csv unchanged byte for byte, and every project check passed
with run 5's figures. The ECO half then ran in the same invocation:
its cones, placement and routed databases and its final DEF and netlist are
byte-identical to the working checkout's, sign-off gave SIGNOFF PASS for
``xbar_eco1`` with 28 checks (lock not applicable there), runs/signoff.csv
came out the same byte for byte with the ``xbar_eco1`` rows, and cells,
clocks, four-state, scan, the views' checks and the formal proof passed
with the figures above. The clock-layer report listed the same trunk, as a
report. ``make`` ended without error.

Known limits
~~~~~~~~~~~~

- The memory stand-ins have typical-only timing and assumed power, so every
  figure that rests on them is an estimate, as in release 1.2.
- Sign-off's DRC deck samples the die, as it does for release 1.2.
- The ECO's changed registers are found by random simulation and a solver
  proof of every ``u_control`` endpoint, and its cones stop at released nets
  that the solver proves equal; sign-off's equivalence check of the final
  netlist against the patched RTL is the check of both.
- 997 nets have wires that differ from release 1.2's, and the frozen table
  lists every one of them by name (eco/wire_changes.py feeds its except
  list), so the frozen check does not hold their wires. 639 of them exist in
  one database only (the ECO's new nets and the nets it removed). Of the 358
  release nets in both, 260 were routed again by the ECO's placement stage
  and 17 beside the hold stage's delay cell, and 81 were not touched by the
  change: the detailed router moved their wires (counted on the rebuild of
  release 1.3 for release 1.4, with an except list identical to the
  committed one). The frozen check covers none of these 81 wires. A later
  ECO should route the changed nets alone and hold every other wire.
- The clock trunk ``clknet_4_11_0_xclk_regs`` keeps its 5.69 um on M1 to M3
  against the plan's 5.00 um (release 1.2's, frozen).
- The ECO's hold stage adds its delay cells by a full-block detailed route,
  30 minutes for one cell in this run.

Release 1.2
-----------


Release 1.2 of ``xbar`` is the block on which release 1.3 is built:
the frozen RTL of commit 3f723f7 (12 middle switches), the constraints for
modes ``func`` and ``shift``, and the flow scripts of commit 29cf56c, from
which ``make signoff`` builds the routed database, the GDS and the hand-off
views. The block is signed off with every target met: the whole sign-off run
on its final database gives SIGNOFF PASS at level ``xbar``, every project
check passes, and the pending list is empty.

Release 1.1 (flow scripts of commit 218de99) was signed off but missed two
of the project's clock targets: the xclk insertion delay (373.1 ps at the
latest unscheduled flop) and the offsets of deskew memories 2 and 5. Release
1.0 (flow scripts of commit c265bac) was not signed off: it missed hold by
1.1 ps on one endpoint at FF and the clock slew limit on one flop.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - GDS with the kit's cell layouts (the memory stand-ins have none)
     - build/flow/final.gds
   * - LEF abstract with the M8 and M9 straps
     - build/flow/views/xbar.lef
   * - scan-inserted netlist
     - build/flow/views/xbar.v
   * - SPEF at SS, TT and FF
     - build/flow/views/xbar_SS.spef, xbar_TT.spef, xbar_FF.spef
   * - chip-top SDC for ``func`` and ``shift``
     - build/flow/views/xbar_func.sdc, xbar_shift.sdc
   * - Liberty model at SS, TT and FF
     - build/flow/views/xbar_SS.lib, xbar_TT.lib, xbar_FF.lib
   * - skew schedule with achieved offsets
     - runs/schedule.rst
   * - integration notes, bump plan included
     - Integration notes
   * - sign-off figures of the release run
     - runs/signoff.csv

Figures
~~~~~~~

The figures come from run 5 in runs/: ``make signoff`` in the working
checkout, with an empty build folder, rebuilt every stage from synthesis on 8
threads and ran the whole sign-off with ``--record`` and the project's checks.
The stages up to detailed routing ran under commit ecd0a73, whose flow scripts
differ from those of 29cf56c only in ``flow/clock_eco.tcl``, which no earlier
stage reads; the clock ECO and every later stage ran under 29cf56c. Every
stage is rebuilt when the content of its inputs changes, and at the release
commit ``make build/flow/final.odb build/flow/final.gds`` reports every stage
from synthesis to the GDS with its inputs unchanged against run 5's records,
so the committed scripts are those that built the release database. A clean
clone of commit b02bbeb rebuilt release 1.2 from synthesis with an empty
build folder, and its final DEF and netlist are byte-identical to run 5's
(section Clean checkout of release 1.3).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2 (run 5)
     - release 1.1 (run 4)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - throughput, latency less offsets
     - 512 Gb/s, 8 cycles
     - 512 Gb/s, 8 cycles
     - 512 Gb/s, 8 cycles
   * - setup at SS, hold at FF, both modes
     - 0 ps
     - +167.0 ps, +9.9 ps
     - +101.0 ps, +9.4 ps
   * - xclk insertion, skew (unscheduled flops)
     - 350 ps, 80 ps
     - 297.4 ps, 48.2 ps
     - 373.1 ps (miss), 73.8 ps
   * - cfg_clk insertion
     - 420 ps
     - 339.2 ps
     - 386.6 ps
   * - memory clock offsets
     - -60 ps within 15 ps
     - -65.1 to -53.4 ps
     - -63.4 to -38.4 ps (two deskew memories miss)
   * - clock slew at TT, signal slew
     - 60 ps, 320 ps
     - 19.6 ps, 315.5 ps
     - 23.2 ps, 311.7 ps
   * - static IR drop, VSS and VDD
     - 3%
     - 1.67%, 1.19%
     - 1.67%, 1.19%
   * - hold buffers, SLVT share
     - 8% of cell area, 32% of cells
     - 3.50%, 8.17%
     - 4.79%, 7.98%
   * - placed cells, die
     - about 48,000, 46% at start
     - 51,679, 216.4 x 136.1 um
     - 52,617, 216.4 x 136.1 um
   * - power at TT (memory power assumed)
     - none
     - 111.0 mW (estimate)
     - 111.4 mW (estimate)
   * - DRC, LVS, routing, equivalence
     - clean
     - clean
     - clean

Known limits
~~~~~~~~~~~~

Nothing is missed and nothing stands on the pending list. The evidence has
these limits:

- Run 5 was built in the working checkout with an empty build folder. A
  clean clone of commit b02bbeb rebuilt it with the same result (section
  Clean checkout of release 1.3).
- The memory stand-ins have typical-only timing and assumed power, so every
  figure that rests on them is an estimate: the memory and total power, the
  IR drop, the planned memory clock offsets and the margins of the paths
  into and out of the memories.
- Sign-off's DRC deck ran on 62 of the die's 308 windows, as it samples, and
  the stand-ins have no layout; LVS traced metal and vias to the cells' pins
  and extracted no device.
- Deskew memories 0 and 1 take their clock from the entry trunk ahead of the
  register tree's root buffer, with feed nets of about 160 um; the clock ECO
  places them on plan from the extracted wires, and the tree stage's own
  estimate of those two memories is 20 to 30 ps late.
- The ECO stage lists fast-corner hold in mode func with ``scan_en`` free,
  not in mode ``shift``; sign-off times both modes.
- The Liberty model's clock-to-output is late-only (up to 65.0 ps above the
  early arrival at SS in run 5). From commit 424034d the views of the same
  database also hold an early model for each corner, whose clock-to-output
  follows the earliest arrival (xbar_SS_early.lib, xbar_TT_early.lib,
  xbar_FF_early.lib), for the chip's hold check (Integration notes, section
  Timing models).
- No stage checks that the clock nets stay on M4 to M7. The clock-net layer
  report (``make clock-layers``, runs/clock_layers.rst) finds one trunk,
  ``clknet_4_11_0_xclk_regs``, with 5.69 um on M1 to M3 against the plan's
  bound of 5.00 um (about 0.4 ps by estimate).

Release 1.1's and 1.0's views and figures are superseded.

Sign-off run again
~~~~~~~~~~~~~~~~~~

The release-1.2 half of ``make signoff`` ran again on run 5's database in the
working checkout, with the view scripts of commit 424034d: the views (with
the early models), the whole sign-off with
``--record``, and the project's checks. Sign-off gave SIGNOFF PASS with 28
checks, and runs/signoff.csv came out unchanged byte for byte. Cells, clocks,
four-state, scan, the views' checks (the early models' check included) and the
formal proof passed with the figures above.

ECO 1
~~~~~

ECO 1 (``SWAP_COUNT`` and ``INFO.REVISION``) is built on this release's final
database and released as release 1.3 (above).
