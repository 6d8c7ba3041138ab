.. written by scripts/check_clocks.tcl from build/flow/final.odb

Skew schedule, achieved
=======================

Achieved offsets at SS on the final database with its extracted parasitics.


.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - planned offset (ps)
     - achieved offset, mean (ps)
     - achieved offset, range (ps)
     - result
   * - deskew memory clocks (wclk, rclk)
     - 16
     - -60
     - -66.1
     - -90.7 to -22.0
     - fail
   * - context memory clocks
     - 4
     - -60
     - -81.0
     - -83.0 to -78.7
     - fail
   * - every other xclk sink
     - 6754
     - 0
     - 0.0
     - -34.2 to 29.1
     - reference
