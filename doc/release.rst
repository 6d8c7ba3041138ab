Release 1.2
===========

Release 1.2 of ``xbar`` is the block as it is handed to chip integration:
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
--------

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
-------

The figures come from run 5 in runs/: ``make signoff`` in the working
checkout, with an empty build folder, rebuilt every stage from synthesis on 8
threads and ran the whole sign-off with ``--record`` and the project's checks.
The stages up to detailed routing ran under commit ecd0a73, whose flow scripts
differ from those of 29cf56c only in ``flow/clock_eco.tcl``, which no earlier
stage reads; the clock ECO and every later stage ran under 29cf56c. Every
stage is rebuilt when the content of its inputs changes, and at the release
commit ``make build/flow/final.odb build/flow/final.gds`` reports every stage
from synthesis to the GDS with its inputs unchanged against run 5's records,
so the committed scripts are those that built the release database. Run 5 was
not repeated in a fresh clone; an earlier build of ecd0a73's scripts from an
empty build folder, on a machine since replaced, gave the same figures at the
tree stage, at global route and after detailed routing.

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
------------

Nothing is missed and nothing stands on the pending list. The evidence has
these limits:

- Run 5 was built in the working checkout with an empty build folder, not in
  a fresh clone of the release commit.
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
------------------

The release-1.2 half of ``make signoff`` ran again on run 5's database in the
working checkout, with the view scripts of commit 424034d: the views (with
the early models), the whole sign-off with
``--record``, and the project's checks. Sign-off gave SIGNOFF PASS with 28
checks, and runs/signoff.csv came out unchanged byte for byte. Cells, clocks,
four-state, scan, the views' checks (the early models' check included) and the
formal proof passed with the figures above.

ECO 1
-----

ECO 1 (``SWAP_COUNT`` and ``INFO.REVISION``), planned as release 1.3, is built
on this release's final database and is not signed off (runs/eco1.rst). This
release stays the one to integrate until it is.
