Skew schedule
=============

The planned offsets of the scheduled clock groups against the unscheduled
xclk flops, with the offsets achieved on the final database and its SPEF at
SS (make check-clocks). Offsets are mean clock arrivals relative to the mean
of the unscheduled flops.

Release 1.2
-----------

.. written by scripts/check_clocks.tcl from build/flow/final.odb of run 5 (release 1.2, flow scripts of commit 29cf56c)

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - planned offset (ps)
     - achieved offset, mean (ps)
     - achieved offset, range (ps)
     - result
     - path that needs it (plan)
   * - deskew memory clocks (wclk, rclk)
     - 16
     - -60
     - -61.0
     - -63.5 to -60.0
     - pass
     - the macros' 50 ps input hold at every corner (typical-only model), and the read stage E4
   * - context memory clocks
     - 4
     - -60
     - -57.7
     - -65.1 to -53.4
     - pass
     - the macros' 50 ps input hold, and the fetch read into the shadow
   * - every other xclk sink
     - 6754
     - 0
     - 0.0
     - -33.6 to 14.5
     - reference
     - none. Skew within 80 ps and insertion at most 350 ps.

ECO 1
-----

The ECO clocks its 16 new registers from five leaves of the register tree and
reroutes those leaves, and the router moved some clock wires beside the
changed nets. The memories stay within 15 ps of the plan.

.. written by scripts/check_clocks.tcl from build/eco1/final.odb of ECO 1 (route 3, scripts of commit 23cc8e1)

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - planned offset (ps)
     - achieved offset, mean (ps)
     - achieved offset, range (ps)
     - result
     - path that needs it (plan)
   * - deskew memory clocks (wclk, rclk)
     - 16
     - -60
     - -61.6
     - -64.8 to -57.2
     - pass
     - the macros' 50 ps input hold at every corner (typical-only model), and the read stage E4
   * - context memory clocks
     - 4
     - -60
     - -55.9
     - -64.4 to -49.7
     - pass
     - the macros' 50 ps input hold, and the fetch read into the shadow
   * - every other xclk sink
     - 6770
     - 0
     - 0.0
     - -33.9 to 14.2
     - reference
     - none. Skew within 80 ps and insertion at most 350 ps.
