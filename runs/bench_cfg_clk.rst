First bench run: AXI writes never answered
==========================================

The first run of the testbench on the whole RTL (commit fc7377b, nine runs,
Verilator) failed every run at its first AXI write::

    BENCH FAIL registers edge 425 step 0: write to 00c offered at edge 24 never completed

Reads passed. The write was accepted at cfg edge 26, the command acted at the
following mid edge, and its one-cycle done pulse was high from that mid edge
to the next cfg edge. The cfg_clk registers never saw it.

cfg_clk came from a divide-by-two flop through a test clock mux. In a
zero-delay simulation the flop's output changes in the same time step as the
xclk registers, after their non-blocking updates, so every cfg_clk register
sampled the xclk registers' new values. The done pulse had already fallen
when the cfg_clk side looked at it. The gate-level simulation that sign-off
runs on the netlist would have shown the same fault.

The divider flop now drives the enable of an integrated clock gate on xclk,
which passes every second xclk pulse (commit ab15861). Both clocks then rise
in the same instant in simulation, as they do in the tree, and every path
between them is an ordinary synchronous path. test_mode opens the gate, so
the separate test clock mux is gone.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - bench runs passing
   * - divider flop and clock mux
     - fc7377b
     - 0 of 9
   * - divider clock gate
     - ab15861
     - 8 of 9, ``xrst`` failing
   * - reset seen at the first edge after ``xrst_n`` falls, in the model
     - 97dde97
     - 9 of 9

The ``xrst`` failure was in the model, not the RTL. A register write whose
mid edge is the first xclk edge after ``xrst_n`` falls is carried out before
the synchronously asserted reset reaches the registers, and is answered OKAY.
The specification now says so, and the model takes the reset from the second
edge on.
