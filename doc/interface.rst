Interface
=========

Toowoomba-XBAR (level ``xbar``) is a 32-port circuit crossbar for one plane of
the emulator backplane switch. Every port carries one 16-bit word in every xclk
cycle. This document gives what is seen at the ports and registers, with the
cycle at which each transfer takes effect and the outcome wherever two requests
meet on one register or resource. The pipeline, the floorplan and the clocking
are given in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - timed by
     - edge
     - description
   * - ``xclk``
     - in
     - 1
     - clock
     - west
     - datapath, memories and sequencer clock, 1,000 ps
   * - ``xrst_n``
     - in
     - 1
     - asynchronous assert
     - west
     - reset of the xclk domain and everything behind it, active low
   * - ``in_data``
     - in
     - 512
     - xclk
     - west
     - input port p at bits 16p+15:16p
   * - ``in_barrier``
     - in
     - 1
     - xclk
     - west
     - barrier marker, high for one cycle
   * - ``out_data``
     - out
     - 512
     - xclk
     - east
     - output port p at bits 16p+15:16p, zero while disabled
   * - ``cfg_clk_phase``
     - out
     - 1
     - xclk
     - north
     - high in the xclk cycle that starts with a cfg_clk rising edge
   * - ``axi_aresetn``
     - in
     - 1
     - asynchronous assert
     - north
     - reset of the AXI4-Lite interface state, active low
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - AXI4-Lite
     - cfg_clk
     - north
     - 12-bit address, 32-bit data, byte strobes, no PROT
   * - ``pt_clk``
     - in
     - 1
     - clock
     - north
     - pass-through clock, 1,111 ps, asynchronous to xclk
   * - ``pt_in``
     - in
     - 320
     - pt_clk
     - north
     - pass-through bus input
   * - ``pt_out``
     - out
     - 320
     - pt_clk
     - south
     - ``pt_in`` two pt_clk cycles later
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static, scan clock in shift
     - south
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan clock
     - south
     - scan chain ends

The AXI4-Lite signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. They are sampled and driven on the
rising edge of cfg_clk, which the block makes from every second xclk pulse.
The AXI master aligns to cfg_clk with ``cfg_clk_phase``: a cfg_clk rising edge
coincides with the xclk rising edge at which ``cfg_clk_phase`` rises.

Clocks and phases
-----------------

cfg_clk rises at every second xclk rising edge. A clock gate inside the block
passes every second xclk pulse, so cfg_clk is high for 500 ps of its 2,000 ps
period. With ``test_mode`` high the gate is open and cfg_clk is xclk. Both
reset synchronizers then release at the same edge, the command gate never
opens, and the AXI4-Lite slave accepts no transfer, so registers are loaded
only with ``test_mode`` low. An xclk
edge that is also a cfg_clk edge is a *cfg edge*, and the xclk edge halfway
between two cfg edges is a *mid edge*. Every command from the cfg_clk side
takes effect at a mid edge, as a pulse of exactly one xclk cycle. The context
memories serve the register interface only at mid edges, so that their read
data are captured at the following cfg edge.

Data path
---------

Port p belongs to deskew group g = p / 4, with group offset G (``GROUP_OFFSET``
g, 0 to 60) and port delay P (``PORT_DELAY`` field p, 0 to 3). A word sampled on
``in_data`` at xclk edge n appears on ``out_data`` after edge n + 7 + G + P, so
it is sampled by the receiver at edge n + 8 + G + P. The base latency is
therefore exactly 8 cycles. Every port moves one word in every cycle, which
gives 32 x 16 bits x 1 GHz = 512 Gb/s.

A word sampled at edge n is routed by the configuration that was active when
the aligned word entered the ingress stage, at edge n + 4 + G + P. An output
port whose enable is clear drives zero. An output port whose egress select is
``MIDDLE_SWITCHES`` or more also drives zero.

A write to ``GROUP_OFFSET`` that acts at mid edge W changes the read address
from that edge on. The output ports routed from that group carry undefined
words after edges W to W + 63, and exact words after each later edge. A
write to ``PORT_DELAY`` that acts at mid edge W is taken by the ingress stage
from edge W + 1, so the first word with the new delay appears on ``out_data``
after edge W + 4. Only the words of that port already in its delay line are
skipped or repeated. ``out_data`` drives zero until a context is active. The
deskew memories are not cleared by reset, so a routed port carries undefined
words until 64 cycles have passed after ``xrst_n`` is released.

Clos network
------------

With ``MIDDLE_SWITCHES`` = m (default 12, 8 to 16 accepted), the network has
four ingress switches, m middle switches and four egress switches. Ingress
switch i takes ports 8i to 8i+7 and sends one word to each middle switch.
Middle switch j takes one word from each ingress switch and sends one to each
egress switch. Egress switch k drives output ports 8k to 8k+7. The block is
built with m = 12, at which the network is rearrangeably but not strictly
nonblocking. Every one-to-one routing can be set up, but the compile software
may have to move paths already routed when it adds one. Contexts are swapped
whole, so this costs nothing at run time. From m = 15 (2n - 1 with n = 8) up
the network is strictly nonblocking.

.. list-table:: Selects
   :header-rows: 1

   * - select
     - count
     - width
     - meaning
   * - ingress i, output j
     - 4 x m
     - 3
     - the word sent to middle switch j is port 8i + select
   * - middle j, output k
     - m x 4
     - 2
     - the word sent to egress switch k is the one from ingress switch = select
   * - egress port p
     - 32
     - E = ceil(log2 m), 4 at m = 12
     - output port p (egress switch p / 8) takes the word from middle switch = select
   * - enable p
     - 32
     - 1
     - output port p drives its routed word, else zero

Context format
--------------

A context is 512 bits, held as sixteen 32-bit words. Word w (0 to 15) is kept
in context memory w / 4 at bits 32(w mod 4)+31:32(w mod 4). Bit 31 of every
word is the even parity of bits 30:0, so the XOR of all 32 bits is zero. The
other 31 bits of the sixteen words form a 496-bit payload, in which payload bit
b lies in word b / 31 at bit b mod 31. The fields are packed in the payload from
bit 0 in this order, with E = ceil(log2 m):

.. list-table::
   :header-rows: 1

   * - field
     - first payload bit
     - width
   * - ingress select (i, j)
     - 3(i m + j)
     - 3
   * - middle select (j, k)
     - 12m + 2(4j + k)
     - 2
   * - egress select of port p
     - 20m + E p
     - E
   * - enable of port p
     - 20m + 32E + p
     - 1
   * - successor index
     - 20m + 32E + 32
     - 8

At m = 12 (E = 4) the fields take 408 bits. The remaining payload bits are
ignored and should be written as zero. The order places the ingress selects in
the western context memories and the egress selects and enables in the eastern
ones, next to the switches that they serve.

Registers
---------

Addresses are byte addresses of 32-bit registers. Address bits 1:0 are ignored.
Fields not listed read as zero and ignore writes. Writes honour ``axi_wstrb``
byte by byte, except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``CTRL``
     - RW
     - [0] RUN
     - 0
   * - 0x004
     - ``STATUS``
     - RO
     - [0] RUN, [1] SHADOW_VALID, [2] ACTIVE_VALID, [15:8] ACTIVE_CONTEXT, [23:16] SHADOW_CONTEXT
     - 0
   * - 0x008
     - ``START_CONTEXT``
     - RW
     - [7:0] index of the first context
     - 0
   * - 0x00C
     - ``MARKER_DELAY``
     - RW
     - [5:0] marker delay D
     - 0
   * - 0x010
     - ``CTX_COMMIT``
     - WO, reads 0
     - [7:0] context index; the context buffer is written to that context
     - none
   * - 0x014
     - ``CTX_READ``
     - WO, reads 0
     - [7:0] context index; that context is copied into the context buffer
     - none
   * - 0x018
     - ``PARITY_STATUS``
     - RW1C
     - [31] ERROR, [7:0] INDEX of the last context that failed parity
     - 0
   * - 0x01C
     - ``MISSED_COUNT``
     - RO, any write clears
     - [15:0] markers that found no good shadow, saturating at 65,535
     - 0
   * - 0x020
     - ``INFO``
     - RO
     - [7:0] MIDDLE_SWITCHES, [15:8] REVISION
     - m (12 as built), revision 1 (0 before release 1.3)
   * - 0x024
     - ``SWAP_COUNT``
     - RO, any write clears
     - [15:0] context swaps, saturating at 65,535 (from release 1.3)
     - 0
   * - 0x040 + 4g
     - ``GROUP_OFFSET`` g (g = 0 to 7)
     - RW
     - [5:0] offset G of group g, 0 to 60
     - 0
   * - 0x060
     - ``PORT_DELAY_LO``
     - RW
     - [2p+1:2p] delay P of port p, ports 0 to 15
     - 0
   * - 0x064
     - ``PORT_DELAY_HI``
     - RW
     - [2(p-16)+1:2(p-16)] delay P of port p, ports 16 to 31
     - 0
   * - 0x100 + 4w
     - ``CTX_BUFFER`` w (w = 0 to 15)
     - RW
     - word w of the context buffer
     - not reset

Responses are OKAY except in these cases, which give SLVERR and change nothing:

* a read or write of an address that is not in the table
* a write to ``STATUS`` or ``INFO``
* a write to ``GROUP_OFFSET`` whose value after the byte strobes is above 60
* a write to ``CTX_COMMIT`` or ``CTX_READ`` with ``axi_wstrb[0]`` low
* a transfer accepted before ``xrst_n`` is asserted, or at the first cfg_clk
  edge after, and not carried out by the first xclk edge after the assertion
  (see Resets)

A read with SLVERR returns zero data. ``GROUP_OFFSET`` is checked on bits 5:0
only, and only when ``axi_wstrb[0]`` is high. A write to ``CTRL``,
``START_CONTEXT``, ``MARKER_DELAY`` or ``GROUP_OFFSET`` with ``axi_wstrb[0]``
low changes nothing and is answered OKAY. ``PARITY_STATUS`` bit 31 is cleared by
writing 1 to it with ``axi_wstrb[3]`` high. INDEX is not writable and keeps the
last failing context after the clear. Any write to ``MISSED_COUNT`` or
``SWAP_COUNT`` clears that register, whatever the strobes, and is answered
OKAY. Writing RUN = 1 while RUN is already set has no effect. ``INFO.REVISION``
tells software whether ``SWAP_COUNT`` exists: it reads 0 on a block before
release 1.3, where 0x024 is an unmapped address.

AXI4-Lite transfers
-------------------

The slave handles one transfer at a time. It accepts a write when both
``axi_awvalid`` and ``axi_wvalid`` are high, raising ``axi_awready`` and
``axi_wready`` together for one cycle. The readies are registered, so a
transfer offered to an idle slave is accepted one cfg_clk cycle after it is
offered. The readies rise only at the cfg_clk edge after a response is taken,
so a transfer that waits is taken two cfg_clk cycles after the previous
response is taken. A read offered while a write has only its address valid is
taken. It accepts a read when ``axi_arvalid`` is high. Whenever a complete
write and a read are both offered, the write is taken first, so the read
returns the value after the write. A read waits as long as complete writes
keep coming. The slave accepts nothing further until the response of the
current transfer has been taken (``axi_bready`` or ``axi_rready`` high with the
valid).

A register write accepted at cfg edge c takes effect at mid edge c + 1 xclk
cycle, and ``axi_bvalid`` rises after cfg edge c + 2 xclk cycles at the
earliest. A read accepted at cfg edge c samples the register at cfg edge c + 2
xclk cycles and returns it with ``axi_rvalid``. ``SWAP_COUNT`` counts at the
swap edge, ``MISSED_COUNT`` at the edge at which the marker acts, and
``PARITY_STATUS`` is set at the edge at which the shadow is loaded. A clear
whose mid edge is that edge has no effect on the event (``PARITY_STATUS`` keeps
ERROR and takes the new index, ``MISSED_COUNT`` or ``SWAP_COUNT`` becomes 1).

Context buffer and context memories
-----------------------------------

``CTX_BUFFER`` holds one 512-bit context image in the cfg_clk domain. A write
to ``CTX_COMMIT`` writes the whole buffer to the named context. A write to
``CTX_READ`` copies the named context into the buffer. Neither the block nor
the buffer checks parity on commit or read, so software can store and read
back a context with bad parity.

A commit or read uses the context memory port at a mid edge, and only at a mid
edge that no sequencer fetch uses. A fetch always has priority. A request that
loses the edge to a fetch is retried at the next mid edge, two xclk cycles
later. The write response of ``CTX_COMMIT`` or ``CTX_READ`` is held until the
memory access is done, and after a ``CTX_READ`` the buffer holds the context as
it was at that mid edge. A commit to a context that is in the shadow or the
active set changes neither copy. The new image is used when that context is
next fetched.

Sequencer
---------

The sequencer moves through a chain of contexts, one per barrier marker.

1. Setting ``CTRL.RUN`` (0 to 1) starts a fetch of ``START_CONTEXT``, which
   the memories take at the edge after the write's mid edge W. A marker that
   acts at W is ignored and not counted. With a good context and no other
   marker, a marker that acts at W + 1 or W + 2 is missed and one that acts at
   W + 3 swaps.
2. A fetch presents its index to the four context memories, which take it at
   one xclk edge, and loads the shadow set from their read data at the next
   edge. The shadow is valid when all sixteen words have
   good parity. A word with bad parity sets ``PARITY_STATUS`` (ERROR and the
   index) and leaves the shadow invalid.
3. A marker (see below) with RUN set and a valid shadow swaps the shadow into
   the active set at one edge, hitlessly, and starts a fetch of the successor
   named by the new active context at the next edge. From release 1.3 each
   such swap increments ``SWAP_COUNT``, which counts from the release of
   ``xrst_n`` or from its last write and stops at 65,535.
4. A marker with RUN set and no valid shadow swaps nothing. It increments
   ``MISSED_COUNT`` and starts a new fetch of the same context, so that a
   context repaired by software over ``CTX_COMMIT`` is fetched again at the
   next marker, which is missed, and swapped in at the marker after it.

With RUN set, a marker swaps if the shadow is valid in the cycle in which it
acts, and is missed as in step 4 otherwise. The shadow is valid again two xclk
edges after a swap, so markers must be at least 3 cycles apart for every
marker to swap.

``STATUS.SHADOW_CONTEXT`` is the index of the last fetch, whether or not it
has completed, and changes at the edge at which the memories take the index
(for a successor, the edge after the swap). ``STATUS.ACTIVE_VALID`` and
``ACTIVE_CONTEXT`` change only at a swap or a reset. A fetch makes the shadow
invalid at the edge at which the memories take its index, so a marker in the
following cycle is missed, while a marker in the cycle in which the index is
presented still swaps the old shadow.

Clearing ``CTRL.RUN`` stops the sequencer at the mid edge of the write. A marker
already registered in the cycle that ends at that mid edge still acts, but no
fetch follows it. The active set stays as it is and keeps routing, the shadow
is made invalid, and markers are ignored and not counted while RUN is clear. A
fetch whose index the memories take at that mid edge still completes
(``SHADOW_CONTEXT``, and ``PARITY_STATUS`` for a bad word), but the shadow
stays invalid. Setting RUN again starts a fetch of ``START_CONTEXT`` as in
step 1.

Barrier marker and switch point
-------------------------------

``in_barrier`` is registered at the pin at the same edge as ``in_data``. The
marker then enters a 64-flop line at the slot given by ``MARKER_DELAY`` and
moves down one slot per cycle, so it leaves the line D + 1 cycles after it was
registered at the pin. It is registered in the marker copies and acts at the
next edge. A marker sampled at edge b therefore acts at edge b + D + 3,
where it swaps or is missed (see Sequencer). After a swap the first words
routed by the new context are those that the ingress stage captures at edge
b + D + 4.

A write to ``MARKER_DELAY`` that acts at mid edge W applies to markers sampled
at edge W and later. A marker sampled earlier still acts at b + D + 3 with the
delay that was in force when it was sampled. Where a lowered delay would bring
a marker to the edge at which a marker sampled earlier acts, the later marker
acts at the next edge at which no other marker acts, so that each marker acts
once. A marker that a lowered delay brings within 3 cycles of a swap is missed
as in step 4, and the chain then stays one context behind. Software that lowers
``MARKER_DELAY`` while markers are sent waits D + 1 cycles after the last
marker sampled with the old delay D, or checks ``MISSED_COUNT`` afterwards.

A port with offsets G and P whose word is sampled at edge n enters the ingress
stage at edge n + 4 + G + P. With ``MARKER_DELAY`` = G + P, the word sampled in
the same cycle as the marker is the first one routed by the new context on that
port. Software therefore programs the marker lane like a data lane, and a
marker sent with emulation cycle E switches exactly at E.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``xrst_n`` low
     - The xclk domain is reset. ``out_data`` drives zero, the active set is
       disabled, the sequencer stops, and every register except
       ``CTX_BUFFER`` returns to its reset value. cfg_clk keeps running. From
       the first cfg_clk edge after the fall the AXI slave holds
       ``axi_awready``, ``axi_wready`` and ``axi_arready`` low, and it answers
       the transfers that it had already accepted as given below.
       A response already waiting stays valid until it is taken.
   * - ``axi_aresetn`` low
     - The AXI handshake state, pending commands and any transfer in flight are
       cleared, and every AXI ready and valid output is low. Switching, the
       registers, the contexts and the sequencer are untouched. A command is
       either done in full before the reset or not at all.
   * - both low
     - As both rows above, with every AXI valid and ready output low. cfg_clk
       also stops low, and ``cfg_clk_phase`` is low while cfg_clk is stopped.
       The fifth xclk edge after either reset is released is the first cfg_clk
       edge, with ``cfg_clk_phase`` high in that cycle.
   * - pass-through
     - has no reset. ``pt_out`` follows ``pt_in`` two pt_clk cycles later.

The reset is seen by each domain at its first clock edge after ``xrst_n`` falls
(the xclk registers are cleared from the following edge on). The readies for a
cfg_clk edge are raised at the edge before and must be valid at the pins half a
cfg_clk cycle ahead (the AXI4-Lite output delay in the Plan), so a fall
of ``xrst_n`` cannot withdraw them without the master and the block disagreeing
on the handshake. A transfer whose readies rose at the last cfg_clk edge before
the fall is therefore accepted at the first cfg_clk edge after it, is not
carried out, and is answered SLVERR. After that edge no transfer is accepted
until the reset is over, and a transfer offered then is accepted once it is
over. A register write whose mid edge is that first xclk edge is still
carried out and answered OKAY, and its effect is then cleared by the reset
with the rest of the register state. A ``CTX_COMMIT`` or ``CTX_READ``
that loses that edge to a fetch is not carried out. A read whose sample edge is
the first xclk edge after ``xrst_n`` falls returns the value before the reset
with OKAY, and a read sampled later is answered SLVERR. A write still waiting
for its mid edge after that first edge is answered SLVERR. If
``axi_aresetn`` falls in the xclk cycle in which a command acts, the command is
done in full and its response is lost with the rest of the AXI state.

Each reset is asserted asynchronously and released synchronously, and the
registers behind it see both its assertion and its release at a clock edge of
their own domain. After ``xrst_n`` is released the xclk domain ignores every
command from the cfg_clk side until it has seen the cfg_clk side's reset
asserted and released again, so that a command frozen by the reset, or a
random state at power-up, never acts. The AXI ready outputs rise again only
after both resets have been released and the xclk side accepts commands again. The context
memories are never written or read by a reset.

Pass-through
------------

``pt_in`` is registered at the north edge and again at the south edge on
pt_clk. It has no reset and shares no path with the other clocks.
