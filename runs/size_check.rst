Size check at 48,000 planned cells
==================================

The specification's limits plan 48,000 cells for ``xbar`` and for the 1.1 GHz
grade, the requirements' estimate, and sign-off's size check allows a
synthesised netlist of up to 1.5 times that, 72,000 cells. Every configuration
was synthesised again from an empty build folder and checked with
``signoff run signoff/NAME.toml --only lock,design,size`` (build/signoff/size_NAME).
The ECO 2 and grade rows were run with ``--only lock,size`` before the ECO 2
bench existed, and their design check is part of their full sign-off.

.. list-table::
   :header-rows: 1

   * - configuration
     - RTL
     - synthesised cells
     - counted cells (buffers and ties aside)
     - registers
     - lock, design, size
   * - ``xbar``
     - release 1.2 (frozen)
     - 46,847
     - 41,828
     - 8,008
     - pass, pass, pass
   * - ``xbar_eco1``
     - release 1.3 (ECO 1)
     - 46,987
     - 41,968
     - 8,024
     - pass, pass, pass
   * - ``xbar_1100``
     - release 1.3, xclk 909 ps
     - 46,987
     - 41,968
     - 8,024
     - pass, fail (no bench copy built), pass
   * - ``xbar_eco2``
     - ECO 2
     - 47,141
     - 42,102
     - 8,024
     - pass, not run, pass
   * - ``xbar_1100``
     - ECO 2, xclk 909 ps
     - 47,141
     - 42,102
     - 8,024
     - pass, not run, pass

The first ``xbar_1100`` run failed its design check only because the grade's
bench copy (build/xbar_1100/tb) had not been built in that build folder
(``error bench: the design's bench: there is no file build/xbar_1100/tb/xbar_tb.sv``).
No check needed more time than the configurations' patience allows.

    PASS  size         2 of 2 items passed, 17 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 41828 cells (at most 72000), buffers and ties aside; 48000 planned
