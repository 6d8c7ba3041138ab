First pass through clock trees, routing and ECO
===============================================

The placed database of 3f723f7 (47,235 cells, 12 middle switches) was taken
through scan stitching, clock trees, global and detailed routing, two ECO
rounds and fill on 8 threads. Figures are the flow's own reports with
parasitics estimated (clock trees, global route) or extracted (route, ECO,
final), one session per corner.

Clock trees
-----------

The tree was built at SS with clock wires estimated on M5 and an SLVT BUFx12
tree with a BUFx24 root. The 20 macro clock pins were disconnected before the
tree and hung afterwards on the tree net nearest -60 ps, and the divider gate
was tapped on the xclk port net. An LVT tree put the latest unscheduled flop
at 363 to 389 ps in trials, over the 350 ps target, so the tree is SLVT.

Hold repair before the tree found -108.5 ps (2,487 endpoints, TNS -30.8 ns),
worst at the first flop of chain 13 behind ``scan_in[13]``. Repair added 2,455
HB delay cells, 3.63% of standard-cell area, about 1,060 of them on scan SI
paths and 930 on flop D pins, mostly ``in_data`` into ``in_q`` and the paths
between xclk and cfg_clk.

.. list-table:: Clock tree at SS, flow estimate
   :header-rows: 1

   * - item
     - figure
     - target
   * - xclk insertion, latest unscheduled flop
     - 339.0 ps
     - at most 350 ps
   * - xclk skew, unscheduled flops
     - 41.0 ps
     - at most 80 ps
   * - cfg_clk insertion, latest flop
     - 410.1 ps
     - at most 420 ps
   * - deskew memory offsets
     - -50.5 to -67.9 ps
     - -60 ps within 15 ps
   * - context memory offsets
     - -56.1 to -63.4 ps
     - -60 ps within 15 ps

Routing
-------

Global routing on M2 to M7 reported no overflow. Detailed routing started
with 20,615 violations after the first pass and reached none at the seventh
iteration, with 521,929 um of signal wire and 582,586 vias. Extracted timing
after routing met setup on every clock at SS (xclk +139.9 ps, cfg_clk
+16.8 ps, pt_clk +281.5 ps) and missed hold at FF on 41 xclk endpoints::

    fast    xclk     hold  wns     -5.8 ps  tns   -115.0 ps  failing endpoints 41

The ECO stage reads the routed database with its extracted parasitics, runs
``repair_design``, setup repair and hold repair, and routes the changed nets
incrementally. The first round left one endpoint at -12.1 ps, the second met
hold everywhere.

.. list-table:: Extracted timing, func mode (ps)
   :header-rows: 1

   * - database
     - xclk setup SS
     - cfg_clk setup SS
     - xclk hold FF
     - cfg_clk hold FF
     - pt_clk hold FF
   * - routed
     - +139.9
     - +16.8
     - -5.8
     - +1.1
     - +3.9
   * - ECO round 1
     - +139.9
     - +16.8
     - -12.1
     - +5.4
     - +5.5
   * - final (ECO round 2, fill)
     - +139.8
     - +16.4
     - +9.3
     - +10.0
     - +10.2

Sign-off on the routed database
-------------------------------

A sign-off run on the routed database before the ECO (``-D stage=route``,
logic, timing and layout groups) showed these faults, each fixed before the
whole run:

* structure: ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant and
  ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` unread. Both follow the
  specification (responses are OKAY or SLVERR, address bits 1:0 are ignored)
  and are listed under ``[[allow]]`` with that reason.
* ir: the feed points lay between the M9 straps. The grid puts VDD straps at
  9.2 um and VSS straps at 4.2 um modulo 10 um, not at 5 and 0 as the comment
  in the grid script states, so the feed points were moved onto the straps
  that exist. The grid script is unchanged, because a change would rebuild
  every stage after it.
* slack, shift mode: ``axi_arvalid`` to the AXI slave missed hold by up to
  20.6 ps at FF, because the shift constraints timed the AXI4-Lite ports from
  the mean xclk arrival while the registers behind the divider gate arrive
  about 70 ps later. The shift constraints now name cfg_clk on the gate's
  output, as func does, and time the AXI4-Lite ports and chain 13 from it.
* electrical: 31 D pins of ``middle_words`` and ``egress_words`` had a slew up
  to 365 ps at SS against the 320 ps limit, on the long wires from the
  ingress to the middle switches. The ECO's ``repair_design`` is meant for
  these.

The whole sign-off run on the final database then failed IR drop with the
first corrected feed points (VDD from x = 29.2 um, VSS from x = 54.2 um)::

    fail drop/VSS: 14.774 % (at most 3), 103 mV at g_deskew[6].u_group.u_buffer.u_macro (5.26, 17.712)

The deskew memories on the west edge draw most of the current and lay 20 to
50 um from the nearest feed point. With the first VDD column moved onto the
strap at x = 9.2 um and the VSS columns 25 um east of it (a power and ir run
on the same database), the drop fell to 6.07% on VSS and 5.96% on VDD, still
twice the 3% limit, at deskew memory 4. Meeting the limit needs a stronger
grid over the memory columns, which means rebuilding every stage after the
grid.

One fault was not fixed in this pass: clock slew at TT reached 83 ps on 26
context-buffer flops against the 60 ps limit. Each context-buffer word sits
behind one ICGx1 that drives its 32 flops with no tree below it.

Not checked in this pass: the hand-off views against the layout, and a
rebuild of the routed database from the committed scripts (see the closing
figures in the README).
