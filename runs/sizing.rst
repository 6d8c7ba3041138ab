Middle switch count
===================

The plan estimates about 48,000 placed cells, and ``MIDDLE_SWITCHES`` is set
within 8 to 16 so that the placed count comes nearest that figure. Four
placements were made from commit 19bba24, identical but for the parameter,
which was passed to synthesis as ``VERILOG_TOP_PARAMS``. Each went through the
full flow to the placed database (synthesis at the slow corner, floorplan at
46% utilization, scan flop swap, timing-driven global placement, repair). Cell
counts leave out taps. Timing is the placed figure at SS with derates and
uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - m
     - synthesised cells
     - placed cells
     - difference from 48,000
     - cell area (um2)
     - xclk WNS (ps)
   * - 10
     - 41,869
     - 42,669
     - -5,331
     - 5,840.0
     - +124.0
   * - 12
     - 46,859
     - 47,235
     - -765
     - 6,364.2
     - +182.7
   * - 13
     - 49,471
     - 50,221
     - +2,221
     - 6,672.5
     - +154.0
   * - 15
     - 53,879
     - 54,213
     - +6,213
     - 7,165.9
     - +133.7

Each middle switch costs about 2,500 cells: its 64 output flops and 4:1
muxes, 64 more ingress output flops with their 8:1 muxes, a wider egress mux
on every output bit, and its configuration slice. The synthesised count is
within 2% of the placed one, because repair adds back about as many cells as
the floorplan removes from synthesis.

``MIDDLE_SWITCHES`` = 12 gives the placed count nearest the estimate and is
the value built from here on. At 12 the network is rearrangeably but not
strictly nonblocking (m is at least n = 8 but below 2n - 1 = 15), so the
compile software may move paths when it adds one. Every context is swapped
whole at a marker, so a rearrangement costs nothing at run time, and
throughput is one word per port per cycle as at 15. The reference model's
path compiler rearranges below 15.

Not checked in these runs: clock trees, routing and hold, which add cells
later and are not part of the placed count.
