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

Release 1.3 (ECO 1)
-------------------

The ECO clocks its 16 new registers from six leaves of the register tree and
reroutes those leaves. The memories stay within 15 ps of the plan, and the
unscheduled flops' mean is 0.1 ps later than in release 1.2.

.. written by scripts/check_clocks.tcl from build/eco1/final.odb of release 1.3 (route 5, scripts of commit b02bbeb)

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
     - -61.1
     - -63.5 to -60.1
     - pass
     - the macros' 50 ps input hold at every corner (typical-only model), and the read stage E4
   * - context memory clocks
     - 4
     - -60
     - -57.8
     - -65.2 to -53.5
     - pass
     - the macros' 50 ps input hold, and the fetch read into the shadow
   * - every other xclk sink
     - 6770
     - 0
     - 0.0
     - -33.7 to 15.2
     - reference
     - none. Skew within 80 ps and insertion at most 350 ps.

Release 1.4, ECO 2
------------------

ECO 2's tree is built afresh on its own placement, and the clock ECO brought
every memory within 15 ps of plan in three rounds (runs/eco2.rst).

.. written by scripts/check_clocks.tcl from build/eco2/flow/final.odb of ECO 2 (make -j2 signoff at commit 35db84b)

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
     - -57.3
     - -62.6 to -49.3
     - pass
     - the macros' 50 ps input hold at every corner (typical-only model), and the read stage E4
   * - context memory clocks
     - 4
     - -60
     - -57.8
     - -60.1 to -55.8
     - pass
     - the macros' 50 ps input hold, and the fetch read into the shadow
   * - every other xclk sink
     - 6770
     - 0
     - 0.0
     - -33.7 to 15.8
     - reference
     - none. Skew within 80 ps and insertion at most 350 ps.

Release 1.4, 1.1 GHz grade
--------------------------

The grade keeps the schedule of the 1.0 GHz block (Speed grade 1.1 GHz, section
Skew schedule). Built from ECO 2's RTL, its clock ECO brought every memory
within 15 ps of plan in two rounds.

.. written by scripts/check_clocks.tcl from build/xbar_1100/flow/final.odb of the 1.1 GHz grade built from ECO 2 (make -j2 signoff at commit 35db84b)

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
     - -56.9
     - -60.7 to -51.3
     - pass
     - the macros' 50 ps input hold at every corner (typical-only model), and the read stage E4 (699 ps at 909 ps)
   * - context memory clocks
     - 4
     - -60
     - -58.6
     - -60.6 to -54.4
     - pass
     - the macros' 50 ps input hold, and the fetch read into the shadow and the parity error index (699 ps)
   * - every other xclk sink
     - 6770
     - 0
     - 0.0
     - -40.4 to 14.9
     - reference
     - none. Skew within 80 ps and insertion at most 350 ps.

1.1 GHz grade from release 1.3
------------------------------

The grade keeps the schedule of the 1.0 GHz block (Speed grade 1.1 GHz, section
Skew schedule). Its tree is built afresh on its own placement, and the clock
ECO brought every memory within 15 ps of plan in three rounds
(runs/grade_1100.rst).

.. written by scripts/check_clocks.tcl from build/xbar_1100/flow/final.odb of the 1.1 GHz grade (scripts of commit 814b855)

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
     - -58.9
     - -63.7 to -52.7
     - pass
     - the macros' 50 ps input hold at every corner (typical-only model), and the read stage E4 (699 ps at 909 ps)
   * - context memory clocks
     - 4
     - -60
     - -57.4
     - -60.9 to -52.5
     - pass
     - the macros' 50 ps input hold, and the fetch read into the shadow and the parity error index (699 ps)
   * - every other xclk sink
     - 6770
     - 0
     - 0.0
     - -45.5 to 16.3
     - reference
     - none. Skew within 80 ps and insertion at most 350 ps.
