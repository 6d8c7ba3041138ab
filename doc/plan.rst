Plan
====

Toowoomba-XBAR (level ``xbar``) is a 32-port reconfigurable circuit crossbar
for one plane of the emulator backplane switch. It is built in ASAP7 as one
flat block for 1.0 GHz. Each input port delivers one 16-bit word per xclk
cycle. A deskew stage delays each port by its programmed offsets so that all
paths land on the same emulation cycle, and a three-stage Clos network then
routes the 32 input ports to 32 output ports. The routing of a design compile
is held as up to 256 contexts in four context memories. A sequencer loads the
next context into shadow registers and swaps it into the active configuration
at each barrier marker, so that no word is lost, repeated or misrouted.
AXI4-Lite loads contexts and offsets and reads status. The 320-bit bus of the
neighbouring trace block crosses the outline from north to south on
pt_clk.

What is seen at the ports and registers is specified in the Interface document,
which this plan does not repeat. This plan gives the pipeline, the clocking,
the floorplan and the derivation of the main sizes and margins.

Targets
-------

Port budgets count from the mean clock arrival at the port registers. Every
input is driven by ``BUFx4_ASAP7_75t_R``, each output loads 10 fF, and the
minimum external delay is 0 ps on all ports.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - item
     - target
     - judged by
   * - setup corner
     - SS, 0.63 V, 100 C, with 5% derate on cells and nets, early and late,
       and 10% on the macros, which have a typical view only
     - signoff timing
   * - hold corners
     - FF, 0.77 V, 0 C, and SS, in both modes
     - signoff timing
   * - xclk
     - 1,000 ps (1.0 GHz) from the chip PLL
     - signoff timing
   * - cfg_clk
     - 2,000 ps, every second xclk pulse passed by a clock gate inside the
       block, high for 500 ps
     - signoff timing
   * - pt_clk
     - 1,111 ps (900 MHz), asynchronous to xclk and cfg_clk
     - signoff timing
   * - scan shift
     - 10,000 ps on the xclk and pt_clk ports
     - signoff timing, mode ``shift``
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - signoff sdc
   * - input delay
     - ``in_data`` 400 ps, ``in_barrier`` 550 ps, AXI4-Lite 1,000 ps,
       ``pt_in`` 500 ps, scan inputs 400 ps (shift)
     - signoff sdc
   * - output delay
     - ``out_data`` and ``cfg_clk_phase`` 450 ps, AXI4-Lite 1,000 ps,
       ``pt_out`` 500 ps, ``scan_out`` 450 ps (shift)
     - signoff sdc
   * - latency
     - at most 8 xclk cycles from ``in_data`` to ``out_data`` plus the
       programmed offsets G and P
     - signoff goals, from the testbench
   * - throughput
     - 512 Gb/s, one word per port per cycle
     - signoff goals, from the workload run
   * - insertion delay
     - xclk 350 ps and cfg_clk 420 ps at SS, before scheduled offsets
     - project script
   * - skew
     - 80 ps among xclk flops outside the schedule
     - project script
   * - scheduled offsets
     - each within 15 ps of the schedule at SS, none over 150 ps
     - project script
   * - hold buffers
     - under 8% of standard-cell area, functional and shift hold together
     - project script
   * - Vt mix
     - SLVT at most 32% of cells, LVT unrestricted
     - project script
   * - outline
     - rectangle about 1.6:1 east to west, 46% utilization at the start,
       macros included
     - project floorplan check
   * - layers
     - signals on M1 to M7, power on M8 and M9
     - signoff routing
   * - static IR drop
     - 3% of the supply on each rail at TT (21 mV at 0.7 V)
     - signoff ir
   * - size
     - about 48,000 placed cells, without taps or fill (estimate)
     - signoff placement

Measured figures are recorded in runs/ for each run that reaches the stage
that gives them.

Pipeline
--------

A word sampled on ``in_data`` at xclk edge n leaves ``out_q`` after edge
n + 7 + G + P, where G (0 to 60) is the offset of its deskew group and P (0 to
3) is its port delay. The base latency is exactly 8 cycles, which the
emulator's timing model fixes, so no stage can be added. Time can only move
between stages by scheduled clock arrival (see Skew schedule).

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - edge
     - register
     - flops at m = 12
     - logic ahead of it
   * - E1
     - ``in_q``, one per port bit
     - 512
     - the input pin and its 400 ps budget
   * - E2
     - deskew memory write (wclk)
     - 8 macros
     - ``in_q`` to the write pins, beside the macro
   * - E3
     - deskew memory read (rclk)
     - 8 macros
     - read address wptr - 1 - G, local
   * - E4
     - ``dly_q[0]``, head of each port delay line, at the ingress switch
     - 512
     - 218 ps macro clock-to-output (typical-only model), then the wire to
       the ingress switch
   * - E5
     - ``ing_q``, 4 x m x 16
     - 768
     - 4:1 port delay select by P, then the 8:1 ingress mux, local (the short
       stage)
   * - E6
     - ``mid_q``, m x 4 x 16
     - 768
     - ingress to middle wires across the width, then the 4:1 middle mux
       (wire-bound)
   * - E7
     - ``egr_q``, 4 x 8 x 16
     - 512
     - middle to egress wires, then the m:1 egress mux
   * - E8
     - ``out_q``, one per port bit, reset to zero
     - 512
     - the output enable, local, then the output pin and its 450 ps budget

Each deskew group g holds ports 4g to 4g + 3 and one two-port 64 x 64 memory,
which is written at each edge at the group's free-running 6-bit write pointer
wptr and read at wptr - 1 - G. A word written at edge n + 1 is therefore read
at edge n + 2 + G and captured in ``dly_q[0]`` at edge n + 3 + G. The port
delay line holds ``dly_q[0]`` and three more flops per port, and the 4:1
select takes ``dly_q[P]``. The word reaches ``ing_q`` at edge n + 4 + G + P,
``mid_q`` one edge later, ``egr_q`` two edges later and ``out_q`` at edge
n + 7 + G + P.

Clos network
------------

The network has r = 4 ingress switches of n = 8 ports, m = ``MIDDLE_SWITCHES``
middle switches and 4 egress switches of 8 ports. Ingress switch i serves
ports 8i to 8i + 7, which are deskew groups 2i and 2i + 1.

The network was planned with m = 15 = 2n - 1, at which it is strictly
nonblocking for one-to-one paths. A new path from an input of ingress switch A
to an output of egress switch B finds at most n - 1 = 7 middle switches in use
by the other inputs of A and at most 7 more in use by the other outputs of B.
At least one of the 15 middle switches is free on both links, so the compile
software can add any path without moving the paths already routed. Copies of
one word to several outputs of the same egress switch take no extra link,
because each egress port selects its middle switch independently.

``MIDDLE_SWITCHES`` is accepted from 8 to 16. From 15 up the network is
strictly nonblocking, with one spare switch at 16. From 8 to 14 it is
rearrangeably nonblocking (m at least n), so every permutation can still be
routed, but adding a path may need others moved, and the compile software then
rearranges paths. Each context is compiled whole and swapped hitlessly, so a
rearrangement costs nothing at run time. Throughput is one word per port per
cycle over the whole range.

The block is built with m = 12, which gives the placed cell count nearest the
estimate (see Sizes and margins). The built network is therefore rearrangeably
but not strictly nonblocking.

.. list-table:: Sizes that follow m
   :header-rows: 1

   * - item
     - formula
     - m = 8
     - m = 12 (built)
     - m = 16
   * - E
     - ceil(log2 m)
     - 3
     - 4
     - 4
   * - ``ing_q`` and ``mid_q`` flops, each
     - 64m
     - 512
     - 768
     - 1,024
   * - active configuration bits
     - 20m + 32E + 40
     - 296
     - 408
     - 488
   * - aligned select flops
     - 8m + 64E + 96
     - 352
     - 448
     - 480
   * - configuration flops (shadow, active, aligned)
     - 48m + 128E + 176
     - 944
     - 1,264
     - 1,456

Configuration
-------------

The active configuration holds the ingress selects (4 x m x 3 bits), the
middle selects (m x 4 x 2), the egress selects (32 x E), 32 output enables and
the 8-bit successor index. Each switch keeps its shadow, active and aligned
select registers, placed at the switch. The shadow is loaded from the
context memories through clock gates, and the active set is loaded from the
shadow through clock gates enabled by the swap.

The configuration has to stay with its word from the ingress stage to the
output. The middle selects therefore pass through one more register stage
before they reach their muxes, the egress selects through two and the output
enables through three. At m = 12 these aligned copies take 448 flops.

The field layout of a context is given in the Interface document (section
Context format). The fields are packed in the order of the data flow, so that
memory 0 holds the ingress selects and memory 3 the egress selects, the
enables and the successor index. The memories are placed west to east in that
order (see First floorplan), which keeps each memory's read data near the
switches that it serves.

Barrier marker and switch point
-------------------------------

The marker lane is deskewed like a data lane. ``in_barrier`` is registered at
the pin at the same edge b as ``in_data`` and enters a 64-flop line at slot D
(D = ``MARKER_DELAY``). The line moves one slot a cycle toward slot 0, so the
marker leaves it D + 1 cycles after the pin register, and a later write of
``MARKER_DELAY`` does not move a marker already in the line. A marker that a
lowered D would put on a slot already taken takes the lowest free slot above
it. Slot 63 is always free after the shift, so no marker is lost. The marker
copies capture the marker at edge b + D + 2, and the swap loads the active flops at
edge b + D + 3. The aligned word that ``ing_q`` captures at edge b + D + 4 is
the first one routed by the new context.

A word sampled at edge n reaches ``ing_q`` at edge n + 4 + G + P. With
D = G + P, the word sampled in the cycle of the marker is the first one routed
by the new context, so a marker sent with emulation cycle E switches exactly at
E. G + P reaches 63 at G = 60 and P = 3, which is the largest D and uses all 64
flops of the shift register.

The marker copies are separate registers that synthesis keeps, one for each
switch region and one for the sequencer. Each copy drives only its region.
The swap enable reaches the active registers through their clock gates, so the
one-cycle swap path ends at the gates' enable pins. Note that a gate's enable
is timed against the gate's clock pin, which is earlier than the flops
behind it.

Sequencer and fetch timing
--------------------------

The sequencer follows the steps given in the Interface document (section
Sequencer). A fetch takes its index from the sequencer's active successor
flops, or from ``START_CONTEXT`` after RUN is set, through the address mux
straight into the four context memories. The memories take the address at one
edge, and all shadow registers capture the read data, less the sixteen
parity bits, at the next edge. Parity of all sixteen words is checked in the
same cycle and decides whether the shadow becomes valid.

.. list-table:: Fetch after a swap at edge s
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - s - 1
     - the marker copies capture the marker, with the shadow valid
   * - s
     - the active set is loaded from the shadow, the shadow becomes invalid,
       and the successor index is in the sequencer's active flops
   * - s + 1
     - the context memories take the successor index
   * - s + 2
     - the shadow captures the read data, and it is valid if every word has
       good parity
   * - s + 3
     - earliest next swap, whose marker copy captured at s + 2

Markers must therefore be at least 3 cycles apart. Two paths are one cycle by
design and carry no timing exception: the swap enable from the marker copies
to the gates of the active registers, and the fetch loop from the active
successor flops through the address mux into the memories and from their read
data into the shadow.

A commit or read from the register interface is granted the memory port only
at a mid edge that no fetch uses, and the context buffer captures the read data
at the following cfg edge. A request that loses its mid edge to a fetch is
retried two xclk cycles later. Every write, clear or command from the cfg_clk
side reaches the xclk side as a pulse of exactly one xclk cycle, timed from the
divider's phase, and an event that hardware sets in that cycle wins over a
software clear.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 14 36

   * - clock
     - source
     - period
     - insertion
     - sinks
   * - ``xclk``
     - port ``xclk``
     - 1,000 ps
     - 350 ps
     - about 6,900 flops and the 20 macro clock pins
   * - ``cfg_clk``
     - clock gate on xclk, enabled by a divide-by-two flop
     - 2,000 ps
     - 420 ps
     - about 600 flops (context buffer and AXI4-Lite interface)
   * - ``pt_clk``
     - port ``pt_clk``
     - 1,111 ps
     - none set
     - 640 pass-through flops

cfg_clk is xclk through an integrated clock gate of the kit
(``u_clock_gen.u_divider_gate``), whose enable is a divide-by-two flop. The
gate passes every second xclk pulse, so cfg_clk is high for the 500 ps high
time of xclk in a 2,000 ps period (duty 25%). The gate is placed at the xclk
entry and clocked from the xclk port net, outside the balancing of the tree.
The divider flop that drives its enable is an ordinary balanced leaf. ``test_mode`` drives the gate's test enable, so in test
mode the gate is open and cfg_clk is xclk, with no separate clock mux.

A gate is used because a divider flop driving the clock made cfg_clk rise
after the xclk registers had updated in zero-delay simulation, at RTL and at
gate level, and transfers from xclk to cfg_clk were lost. Through the gate
both clocks rise in the same instant.

The internal signal ``cfg_phase`` and the ``cfg_clk_phase`` port come from
two leaf flops that register the divider flop's output and are released by
the same reset.

cfg_clk and xclk are related, so the paths between them are timed as ordinary
synchronous paths with no exception. Every register uses the rising edge, so
the short high time of cfg_clk shortens no path. Their leaves are planned 70 ps
apart (cfg_clk later), and this difference is part of each budget across them.
pt_clk is asynchronous to both and shares no functional path with them.

The clock nets are routed on M4 to M7 and use M1 to M3 only to reach the cell
pins, which lie on M1. A via stack from a pin to M4 needs M2 and M3 pieces of
at most about one cell row (0.27 um) each, so a clock net may have 1 um of wire
on M1 to M3 for each standard-cell pin that it connects, and a leaf net 1 um
more for each clock pin of a flop or clock gate, for the short stubs that join
neighbouring clock pins below M4.

In shift mode the xclk and pt_clk ports carry the scan clock at 10,000 ps, and
cfg_clk is xclk through the open divider gate.

Resets
------

Each reset is asserted asynchronously and released on the clock of the logic
behind it, by a reset synchronizer behind a wrapper module. The synchronizer
has two flops asserted asynchronously by its reset input, which give
``reset_async``, and one more plain flop, which gives ``reset``. The assertion
and the release of ``reset`` are both synchronous, so every register behind it
sees the reset at the same clock edge. Synchronous-reset logic uses ``reset``
only, and ``reset_async`` only forces the AXI4-Lite valid and ready outputs
low. The synchronizers hold the only flops with asynchronous reset in the
design.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 48

   * - synchronizer
     - clock
     - asserted while
     - drives
   * - xclk domain
     - xclk
     - ``xrst_n`` low
     - ``x_reset``: the xclk registers that have a reset, and the command gate
   * - divider
     - xclk
     - ``xrst_n`` and ``axi_aresetn`` both low
     - the divider and the phase flops
   * - cfg AXI
     - cfg_clk
     - ``axi_aresetn`` low
     - ``cfg_axi_reset``: AXI4-Lite handshake state and pending commands.
       Its ``reset_async`` holds all AXI valid and ready outputs low.
   * - cfg core
     - cfg_clk
     - ``xrst_n`` low
     - ``cfg_core_reset``: holds the AXI readies low and completes each
       accepted transfer with SLVERR

cfg_clk keeps running when only one reset is low, because the divider is reset
only when both are. The AXI handshake therefore keeps working during
``xrst_n`` alone, and a transfer accepted before it completes with SLVERR.

After ``x_reset`` is released, the command gate on the xclk side ignores all
commands from the cfg_clk side until it has seen ``cfg_core_reset`` asserted and
then released. This stops a command frozen in the cfg_clk domain by the reset,
or a random state at power-up, from acting when the reset ends. The cfg core
synchronizer releases at the third cfg_clk edge after ``xrst_n`` rises, and
the xclk synchronizer at the third xclk edge, so the gate always opens after
the cfg_clk side has left its reset.

A register behind a clock gate that reset must clear has the reset in its gate
enable. This applies to the active and aligned configuration registers and
the shadow valid flag. The context buffer and the data registers that a
disabled output masks have no reset. ``out_q`` is reset to zero. The reset
ports are bounded by ``set_max_delay`` to the synchronizers' asynchronous
inputs, with the hold check removed, because they are asserted asynchronously.
The behaviour seen at the ports is given in the Interface document (section
Resets).

Scan
----

The design has full scan with 16 chains. Each chain holds flops of one clock
tree, and the pass-through flops have separate chains.

.. list-table::
   :header-rows: 1

   * - clock tree
     - chains
     - flops a chain (estimate)
   * - xclk
     - 13
     - about 530
   * - cfg_clk
     - 1
     - about 600
   * - pt_clk
     - 2
     - 320

Within a chain the flops are ordered by schedule group, latest offset first, so
that no shift path launches early into a later capture. The reset synchronizer
flops are left out of the chains, and no chain ends on a synchronizer's first
stage. Every clock gate except the divider gate takes ``scan_en`` on its test
enable. The divider gate takes ``test_mode``, which holds it open, so that the
cfg_clk flops shift and capture on every scan clock pulse. ``scan_in``,
``scan_out``, ``scan_en`` and ``test_mode`` stand in the RTL, with
``scan_out`` tied low until the chains are stitched by location after global
placement. Hold repair covers the shift paths, and their buffers count in the
hold-buffer target.

Skew schedule
-------------

An offset is the planned arrival of a group's clock relative to the mean
arrival of the unscheduled xclk flops (at most 350 ps at SS). A row is kept
only where a placed path needs it. The placement of the built design meets
setup at SS on every clock with ideal clocks (xclk +182.7 ps, run record
"Middle switch count"), so no flop group needs an offset, and only the macro
rows remain. The routed tree is measured against this table, and the achieved
offsets are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 50

   * - group
     - sinks
     - offset
     - path that needs it
   * - deskew memory clocks (wclk, rclk)
     - 16
     - -60 ps
     - the macros' 50 ps input hold at every corner (typical-only model), and
       the read stage E4
   * - context memory clocks
     - 4
     - -60 ps
     - the macros' 50 ps input hold, and the fetch read into the shadow
   * - every other xclk sink
     - rest
     - 0
     - none. Skew within 80 ps and insertion at most 350 ps.

The divider gate is not a row of the table. It is tapped on the xclk port
net, outside balancing, so that the cfg_clk tree has room to reach its leaves
within 420 ps. The divider flop that drives its enable is an ordinary
balanced leaf.

The 60 ps cover the memories' 50 ps input hold and the 8 ps hold uncertainty
with 2 ps to spare, so the launching flop's clock-to-output and wire only
have to cover the tree's deviation from the schedule, at most 15 ps. The
memories hang on the register tree and have no separate tree. ``ing_q`` and ``egr_q``
are the candidates for further rows: an early ``ing_q`` gives the wire-bound
middle stage time from the short ingress stage, and a late ``egr_q`` gives the
egress stage time from the output stage. Each such offset adds hold paths at
FF, so a row is added only where a placed path misses without it. Port
registers (``in_q``, ``out_q``, the marker's pin register, the AXI4-Lite and
pass-through port flops and the ``cfg_clk_phase`` flop) are never scheduled,
because their arrival must stay near the mean.

First floorplan
---------------

The die is sized from the first synthesis at 46% utilization, macros included,
with an aspect of 1.6 to 1 east to west. The estimate of 4,800 um2 of
synthesized cells and 7,491 um2 of macros (8 x 8.36 x 28 um and
4 x 16.72 x 84 um) gives a core of 26,700 um2, about 207 x 129 um. Taps,
scan, the tree and repairs then add about 1,400 um2 (estimate). The die is set
again from the cell area of the first synthesis, which is recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - content
   * - west, x 0 to 33 um
     - the 8 deskew memories in two columns of four, pins facing east (MY),
       with a pin channel east of each column. Memory row i holds groups 2i
       and 2i + 1 and serves ingress switch i. Rows 0 and 1 lie south and rows
       2 and 3 north of a 17 um gap that holds the xclk entry, the divider
       and its gate, and the marker's pin register.
   * - x 33 to 60 um
     - ``in_q``, write pointers, delay lines and ingress switch i beside
       memory row i
   * - x 60 to 152 um, north
     - the 4 context memories as two mirrored pairs, memory 0 at the west.
       Each pair faces a channel of at least 9 um that holds only memory
       drivers and hold buffers.
   * - x 60 to 152 um, south
     - the m middle switches, with the sequencer, the context buffer and the
       AXI4-Lite interface north of them, below the memories
   * - x 152 to 207 um
     - pass-through stage 1 along the north edge and stage 2 along the south
       edge. Between them, egress switch k beside output ports 8k to 8k + 7,
       and ``out_q`` along the east edge.

Both memory types have their signal pins on the west edge on M4 and block M1
to M4. They are placed only in R0 or MY, so that the pins face west or east
and the horizontal M4 reaches them. Signal routing uses M1 to M7 and the
power grid M8 and M9. Horizontal Clos wiring runs on M4 and M6, and over the
context memories on M6. The pass-through crosses it on M5 and M7.

Pins are placed by the edges and layers listed in the Integration notes
(section Pins). Their spacing is set by these figures:

* A memory row carries 128 input pins on M6 over the deskew memories. At two
  M6 tracks a pin (64 nm pitch) they take 16.4 um of the row's 28 um.
* The 512 output pins on M4 at two tracks a pin (48 nm pitch) take 49 um of
  the 129 um east edge, 12.3 um beside each egress switch.
* The 320 ``pt_in`` and the 320 ``pt_out`` pins at two M5 tracks a pin take
  30.7 um, so each bus is spread over at least 31 um of its edge within
  x 152 to 207 um.
* The 106 AXI4-Lite pins sit on M5 above the two context memory channels,
  which give about 370 M5 tracks, and reach the logic over the memories on M5
  and M7.

Power grid and IR drop
----------------------

The grid uses the kit's rails on M1 and M2, straps on M5 to M7 and a mesh on
M8 and M9 under the chip's supply bumps. The bump plan is an assumption that
chip integration must honour (Integration notes, section Bump plan):

.. list-table:: Bump plan and mesh
   :header-rows: 1

   * - item
     - figure
   * - bump grid
     - 25 um in x and y, first bump at (12.5, 12.5) um from the die's lower
       left corner
   * - rails
     - VDD where the column and row indices add to an even number, VSS
       elsewhere, so each rail repeats every 50 um along a row or column
   * - bump pad
     - 16 um, joined to every M9 strap of its rail that lies under it
   * - M8 and M9 straps
     - 2.0 um wide (the kit's widest), 6.25 um apart per rail, VDD centred
       on every VDD bump column (M9) and row (M8), VSS halfway between
   * - straps over memories
     - M5 at 1.08 um over every memory, joined to its M4 supply rails

The static drop is limited to 3% per rail at TT, which is 21 mV at 0.7 V. At
110 mW the block draws 158 mA, 5.9 mA per bump on average over 27 bumps per
rail. A single feed point on a 1.6 um strap spends most of the drop within
10 um of itself (9 mA in one M8 segment of 8.5 um gave 19 mV in the first
pass), so each pad feeds its rail along 16 um of two or three straps, and the
mesh is as wide as the kit allows. The deskew memories put 20 mW (assumed)
into the 33 um west strip, and the bump grid puts both rails' bumps into its
first column. These figures are estimates, and the analysed drop is recorded
in runs/.

Sizes and margins
-----------------

.. list-table:: Flops by unit at m = 12
   :header-rows: 1
   :widths: 40 15 45

   * - unit
     - flops
     - derivation
   * - port registers
     - 1,024
     - ``in_q`` and ``out_q``, 512 each
   * - delay lines
     - 2,048
     - 4 flops x 16 bits x 32 ports
   * - switches
     - 2,048
     - ``ing_q`` 768, ``mid_q`` 768, ``egr_q`` 512
   * - configuration
     - 1,264
     - shadow 408, active 408, aligned 448
   * - context buffer
     - 512
     - 16 words of 32 bits
   * - pass-through
     - 640
     - two stages of 320
   * - marker delay
     - 64
     - marker line, D from 0 to 63
   * - control
     - about 500
     - registers, AXI4-Lite interface, sequencer, pointers, marker copies
       (estimate)
   * - total
     - about 8,100
     -

The deskew memories are 64 x 64 because a group is four ports of 16 bits and
the longest delay is 61 entries (1 + G at G = 60). A 6-bit pointer wraps
freely, and the read address wptr - 1 - G meets the write address only at
G = 63, so the 64 entries cover 60 cycles with two spare. The register
interface refuses G above 60. The context memories hold 256 contexts of
4 x 128 = 512 bits, of which 16 are parity and 496 payload. A context takes
408 payload bits at m = 12 and at most 488 (at m = 16), so the payload fits
across the whole range of m.

.. list-table:: Deskew memory read stage E4 at SS
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 1,000
   * - setup uncertainty
     - -30
   * - memory clock scheduled 60 ps early
     - +60
   * - clock-to-output, 218 ps with the 10% derate (typical-only model)
     - -240
   * - left for wire, repeaters and ``dly_q`` setup
     - 790
   * - the same before the 5% derate on cells and nets
     - about 750

The 790 ps serve a wire of under 60 um from the memory pins to ``dly_q``, so
the stage has a wide margin, which pays for the 60 ps taken from stages E2 and
E3. The fetch read into the shadow has the same 790 ps for parity and a wire of
up to about 150 um to the farthest shadow register. The fetch address has
about 860 ps from the successor flops through the address mux to the memory
pins, after the 60 ps early memory clock and the 50 ps setup. These figures
rest on the macros' typical-only model and are estimates.

The divider gate's clock-to-output takes about 40 ps at SS with a root buffer
as its load (estimate from the kit's library), which leaves about 380 ps for
the cfg_clk tree of about 600 sinks. The tree is built to its 420 ps insertion
target, so that cfg_clk leaves lie 70 ps after xclk leaves. A path from
cfg_clk to xclk has 1,000 - 70 - 30 = 900 ps, and a path from xclk to cfg_clk
must take at least 70 + 8 = 78 ps at SS, clock-to-output included, to meet
hold. The difference shrinks at FF. These
paths carry the register reads into the cfg_clk side, the commands into the
xclk side, and the context buffer to and from the memories. The memory read
data need no hold delay into the buffer, because the memories launch 130 ps
before cfg_clk captures and take 218 ps (typical-only model) to their
outputs.

The power estimate is 70 to 90 mW at TT, including 20 mW for the deskew
memories and 6 mW for the context memories. The macro figures (2.5 and 1.5 mW
each) are assumed, and the power check adds them for each macro in place of
the typical-only model. The power of the workload run is recorded in runs/.

The hold-buffer target is under 8% of standard-cell area in both modes
together, about 500 um2 of the estimated 6,200 um2 of cells. The -60 ps memory
clocks cover the memories' input hold without buffers. The expected consumers
are the xclk to cfg_clk paths, the shift paths within each chain, and any scheduled offset that is
added later. HB delay cells are allowed for hold repair. The Vt mix keeps SLVT
to at most 32% of cells. Flops are LVT. The clock buffers are SLVT, because
an LVT tree put the latest unscheduled flop over 350 ps in trials, and other
cells are SLVT only where repair needs it. Both figures are recorded in runs/.

The cell count is about 48,000 placed cells (estimate). ``MIDDLE_SWITCHES`` is
set within 8 to 16 so that the placed count comes nearest that figure.
Placements at m = 10, 12, 13 and 15 are compared in runs/ (record Middle
switch count), and m = 12 comes nearest, so the block is built with 12.
