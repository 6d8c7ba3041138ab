Clock net layers
================

The clock trees of release 1.2 are routed for M4 to M7, and the global route
keeps them there by its resistance-aware layer assignment (record "Closure of
the sign-off misses", section Run 5). This record measures the routed length of
every clock net on each layer of three databases of run 5 and holds it to the
bound on M1 to M3 that the Plan states (section Clocks): 1 um for each
standard-cell pin of the net and 1 um more for each clock pin of a flop or
clock gate.

The clock nets are traced from the ports xclk and pt_clk and from the divider
gate's output through buffers, inverters and the clock pins of clock gates.
Each database has 1,084, exactly the nets marked as clock in it. A leaf net
reaches at least one clock pin of a flop or clock gate, and a trunk net reaches
only buffers and macros. Lengths are routed centre lines, vias excluded. Each
database was checked with ``scripts/clock_layers.py`` through the
``clock-layers`` recipe (``make -f clocklayers.mk clock-layers
CLOCK_LAYERS_DB=build/flow/<stage>.odb``), which writes the table of every net
to ``build/checks/clock_layers/<stage>.rst``.

Results
-------

.. list-table:: Clock wire of run 5 by layer, in um
   :header-rows: 1

   * - database
     - kind
     - nets
     - total
     - M2
     - M3
     - M4 to M7
     - M1 to M3
     - closest to its bound (M1 to M3 of bound)
     - over
   * - route
     - trunk
     - 265
     - 8,006.5
     - 64.3
     - 145.1
     - 7,797.1
     - 2.6%
     - ``clknet_4_11_0_xclk_regs``, 5.69 of 5.00
     - 1
   * - route
     - leaf
     - 819
     - 10,852.7
     - 1,652.8
     - 3,080.4
     - 6,119.4
     - 43.6%
     - ``clknet_2_0__leaf_u_control.u_context_buffer.g_word[9].gated_clk``,
       2.11 of 3.00
     - 0
   * - clock_eco
     - trunk
     - 265
     - 8,007.9
     - 64.3
     - 145.8
     - 7,797.8
     - 2.6%
     - ``clknet_4_11_0_xclk_regs``, 5.69 of 5.00
     - 1
   * - clock_eco
     - leaf
     - 819
     - 10,852.7
     - 1,652.8
     - 3,080.4
     - 6,119.4
     - 43.6%
     - as in route
     - 0
   * - final
     - trunk
     - 265
     - 8,007.9
     - 64.3
     - 145.8
     - 7,797.8
     - 2.6%
     - ``clknet_4_11_0_xclk_regs``, 5.69 of 5.00
     - 1
   * - final
     - leaf
     - 819
     - 10,852.7
     - 1,652.8
     - 3,080.4
     - 6,119.4
     - 43.6%
     - as in route
     - 0

No clock wire lies on M1, M8 or M9 in any of the three. The clock ECO moved
the inputs of the feed buffers of deskew memories 0 and 1 from
``clknet_0_xclk_regs`` onto ``xclk_entry_trunk10131``, and only those two nets
changed. Every clock net of the final database has the same length on each
layer as after the clock ECO. The most M1 to M3 on one net is 7.72
of 34.72 um on the trunk ``clknet_6_43_0_xclk_regs`` (14 pins, bound 14.00 um),
and 14.86 of 25.44 um on the leaf ``clknet_3_7__leaf_cfg_clk_regs`` (22 pins,
bound 43.00 um). Per standard-cell pin, the trunks carry 0.11 um of M1 to M3 at
the median, 0.47 um at the 90th percentile and 1.14 um at most, and the leaves
0.53, 0.74 and 1.26 um.

One trunk fails the bound in all three databases::

    FAIL  clknet_4_11_0_xclk_regs (trunk): 5.69 um on M1 to M3 of 38.27 um, bound 5.00 um for 5 cell pins, 0 of them clock pins

The net joins ``clkbuf_4_11_0_xclk_regs`` to four level-6 buffers of the
register tree. Its M2 is one piece of 4.86 um at y = 45.855 um, from x = 200.709
to 205.569 um, which ends on the inputs of ``clkbuf_6_47_0_xclk_regs`` and
``clkbuf_6_46_0_xclk_regs``. This is routing below M4, not pin access. With the
platform's layer resistance (46.2 ohm per um on M2, 20.3 on M4) the piece adds about
126 ohm in front of 2.4 fF of buffer inputs, about 0.4 ps (an Elmore estimate,
not extracted). Release 1.2 therefore does not meet the bound, by 0.69 um on
one net.

The bound catches the fault of run 4, whose trunks had 10 to 50 um of M2 and
M3. A trunk with 10 um of M1 to M3 fails unless it connects more than 10
standard-cell pins, which 20 of the 265 trunks of run 5 do, and 20 um fails on
any of them (18 pins at most). Run 4's memory feed nets (2 pins, 43 and 52 um)
would have had a bound of 2 um. Run 4's databases are no longer in the build
folder, so this is from the bound's formula and was not measured. The bad
input ``tests/cases/bad_clock_layers.def``, a trunk of three buffers with
29.73 um on M2, fails as it must (``make -f clocklayers.mk clock-layers-bad``)::

    FAIL  clknet_trunk (trunk): 29.73 um on M1 to M3 of 44.01 um, bound 3.00 um for 3 cell pins, 0 of them clock pins

Not done: the failing net was not rerouted, because release 1.2 is frozen, and
its delay was not taken from an extraction. The check was run on the three
routed databases only.

Release 1.3 (ECO 1)
-------------------

On release 1.3's final database (build/eco1/final.odb, route 5 in the ECO 1
record, ``make signoff-eco1``) the same 1,084 clock nets were found. The
trunks are unchanged (8,007.9 um, the same net over the bound by the same
0.69 um), and the leaves have 10,865.2 um, 12.5 um more than in release 1.2,
of which 4,767.6 um on M1 to M3 (43.9%); no leaf is over its bound (the
closest has 2.11 um against 3.00 um). The six leaves that took the new
registers were routed again. Route 3, with the full cones, had 10,867.8 um
of leaf wire and the same trunk result.
