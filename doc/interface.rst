.. ============================================================================
.. interface.rst
.. Felis-RTR ports, protocols and registers
.. ============================================================================

===========================
Felis-RTR interface
===========================

Felis-RTR is the router of one chip in a twisted-torus pod. It has four
network links, a local port to the on-chip NoC and an AHB-Lite register
block. Cycle numbers count rising edges of ``clk_core`` unless a clock is
named.

1 Clocks and modes
==================

The router runs on two clocks, which are asynchronous to each other. It is
made in two speed grades, which differ only in the period of ``clk_core`` in
the ``func`` mode. Release 1.2 is the 1.0 GHz grade and release 1.3 the
1.1 GHz grade. A router of release 1.3 also runs with ``clk_core`` at
1.0 ns. The table gives the periods of both grades in the ``func`` mode and
the period in the ``shift`` mode, which is the same in both.

.. table:: Clocks

   ==============  ========  ========  =========  =============================
   Port            1.0 GHz   1.1 GHz   ``shift``  Use
   ==============  ========  ========  =========  =============================
   ``clk_core``    1.0 ns    0.909 ns  10.0 ns    links, local port, allocator,
                                                  buffers, counters
   ``clk_fabric``  2.0 ns    2.0 ns    10.0 ns    AHB-Lite register block
   ==============  ========  ========  =========  =============================

Every port moves one flit a cycle, so the router moves 5 x 256 bits in each
cycle of ``clk_core``. That is 1,280 Gb/s at 1.0 GHz and 1,408 Gb/s at
1.1 GHz. The function, the cycle behavior at every port and the pins are the
same in both grades, and every bound in this document that is counted in
cycles holds in both. Times that follow from the period of ``clk_core`` are
given for each grade.

In the ``shift`` mode ``scan_en`` is 1. In the ``func`` mode ``scan_en`` is 0
and the scan chains are inert. ``scan_in`` and ``scan_out`` carry 21 chains:
bits 3 to 0 belong to ``u_port_xm``, 7 to 4 to ``u_port_ym``, 11 to 8 to
``u_port_xp``, 15 to 12 to ``u_port_yp``, 19 to 16 to the top level's core
domain and bit 20 to its fabric domain.

2 Ports
=======

Every network port has the same signals. The table lists them for the -X
link; ``xp_``, ``ym_`` and ``yp_`` follow the same pattern. The receive side
of a link is ``*_in_*`` and the send side ``*_out_*``.

.. table:: Network link signals (-X link)

   =====================  ===  =====  ==========================================
   Signal                 Dir  Width  Meaning
   =====================  ===  =====  ==========================================
   ``xm_in_valid``        in   1      a flit is on ``xm_in_*`` in this cycle
   ``xm_in_vc``           in   2      its VC: bit 1 class, bit 0 level
   ``xm_in_flit``         in   256    payload
   ``xm_in_side``         in   8      destination: x in bits 3:0, y in 7:4
   ``xm_in_credit``       out  4      one slot of VC *v* freed, bit *v*
   ``xm_in_up``           out  1      the router accepts flits on this link
   ``xm_out_valid``       out  1      a flit is on ``xm_out_*`` in this cycle
   ``xm_out_vc``          out  2      its VC at the next router
   ``xm_out_flit``        out  256    payload
   ``xm_out_side``        out  8      destination
   ``xm_out_credit``      in   4      one slot of VC *v* freed at the peer
   ``xm_out_up``          in   1      the peer accepts flits on this link
   =====================  ===  =====  ==========================================

The local port connects the router to the on-chip NoC.

.. table:: Local port signals

   =====================  ===  =====  ==========================================
   Signal                 Dir  Width  Meaning
   =====================  ===  =====  ==========================================
   ``loc_in_valid``       in   1      a flit is offered in this cycle
   ``loc_in_class``       in   1      its traffic class
   ``loc_in_flit``        in   256    payload
   ``loc_in_side``        in   8      destination chip
   ``loc_in_ready``       out  2      bit *c*: a class-*c* flit in the next
                                      cycle is taken
   ``loc_out_valid``      out  1      a flit is delivered in this cycle
   ``loc_out_class``      out  1      its traffic class
   ``loc_out_flit``       out  256    payload
   ``loc_out_side``       out  8      destination chip (this chip)
   ``loc_out_ready``      in   2      bit *c*: a class-*c* flit may be
                                      delivered in the next cycle
   =====================  ===  =====  ==========================================

The remaining ports are the AHB-Lite slave, the clocks, the core reset and
scan.

.. table:: Other ports

   =====================  ===  =====  ==========================================
   Signal                 Dir  Width  Meaning
   =====================  ===  =====  ==========================================
   ``clk_core``           in   1      core clock
   ``clk_fabric``         in   1      fabric clock
   ``rst_core_n``         in   1      core reset, active low, asynchronous
   ``ahb_hresetn``        in   1      bus reset, active low, may be asserted
                                      asynchronously, released synchronously
                                      to ``clk_fabric``
   ``ahb_hsel``           in   1      slave select
   ``ahb_haddr``          in   12     address
   ``ahb_htrans``         in   2      transfer type
   ``ahb_hwrite``         in   1      write
   ``ahb_hsize``          in   3      transfer size
   ``ahb_hburst``         in   3      burst type, ignored
   ``ahb_hprot``          in   4      protection, ignored
   ``ahb_hmastlock``      in   1      locked transfer, ignored
   ``ahb_hready``         in   1      previous transfer done
   ``ahb_hwdata``         in   32     write data
   ``ahb_hrdata``         out  32     read data
   ``ahb_hreadyout``      out  1      transfer done
   ``ahb_hresp``          out  1      1 for ERROR
   ``scan_en``            in   1      scan shift enable
   ``scan_in``            in   21     chain inputs
   ``scan_out``           out  21     chain outputs
   =====================  ===  =====  ==========================================

3 Flits, classes and virtual channels
=====================================

A flit is 256 bits of payload with an 8-bit sideband that holds the
destination chip. Every flit is routed on its own; there are no packets.
Each link has four virtual channels (VCs), numbered by ``vc``: bit 1 is the
traffic class and bit 0 the level (0 low, 1 high). The class of a flit
never changes. Each VC of a link has 16 slots in the receiving router.

4 Network links
===============

4.1 Up bits
-----------

Each link direction has an up bit, driven by the receiver. ``*_in_up`` is
high while this router accepts flits on that link, and ``*_out_up`` is the
peer's bit for the flits that this router sends. ``*_in_up`` is driven from
a register. It is low from edge A+3 of a core reset (8.1) until the core
logic has left reset and a configuration with ENABLE set has reached the
core, and while ENABLE is clear.

A sender launches a flit at edge *k* only if it sampled the peer's up bit
high at edge *k-1*. The receiver therefore takes a flit at the edge *e* at
which ``*_in_valid`` is sampled high if ``*_in_up`` was high in the cycle
that ended at edge *e-2*; flits arriving in the two cycles after the bit
falls are still taken. A flit at any other edge is ignored.

4.2 Credits
-----------

A sender keeps one counter for each VC of each link. It sends a flit on VC
*v* only when its counter for *v* is above zero, and decrements the counter
for each flit sent. A high bit *v* of ``*_out_credit``, sampled at an edge,
adds one.

A router counts a link as up in a cycle when its own ``*_in_up`` is high
and it sampled ``*_out_up`` high at the edge that began the cycle. A sender
launches a flit at edge *k* only if its link was up in the cycle that ends
at edge *k*. A credit counts if the link is up at the sender in the cycle in
which it is driven. While a link is not up:

- the sender's counters for that link are held at zero;
- the receiver returns no credits on ``*_in_credit``.

When a link comes up, the receiver returns one credit for every free slot
of each VC, at most one a VC a cycle, and then one for every slot freed.
The first credit after link-up is driven no earlier than the cycle after the
first up cycle. The free slots returned at link-up count every flit taken at
the pins and not yet popped, including those in the input and route
registers. Once ``*_in_up`` falls it stays low for at least 2 cycles, so that
every flit launched before the sender saw the fall has arrived before the
receiver counts its free slots. A slot is freed when its flit leaves the
buffer toward the crossbar, or is dropped at the route stage. With this rule
a reset of either router can neither give the sender more credits than free
slots nor lose credits that the receiver has already returned.

4.3 A peer going down
---------------------

When a link goes down with flits in flight:

- flits that reach this router's input and are taken by the rule of 4.1
  are kept and forwarded;
- flits already granted toward the link (in the grant or switch traversal
  register when the link goes down) are dropped and counted in ``DROP``,
  because the peer does not accept them and holds no credit for them;
- flits waiting in the buffers for that output stay there, without a
  grant, until the link comes up again.

No flit is duplicated, and neither router's buffers can overflow.

5 Local port
============

Both directions use valid and ready with a ready latency of one cycle.

Into the router, a high ``loc_in_ready[c]`` in cycle *n* means that a
class-*c* flit presented with ``loc_in_valid`` in cycle *n+1* is taken.
``loc_in_ready`` is driven from registers and never depends on
``loc_in_valid`` or ``loc_in_class`` in the same cycle, so one class never
blocks the other. A flit offered without that promise is ignored. Each
class has a queue of 32 flits. Both bits are low under the same conditions
as ``*_in_up`` (4.1). Otherwise ``loc_in_ready[c]`` is high in every cycle
that follows one in which the class's queue holds 28 flits or fewer,
counted from the edge that takes each at the pins until it leaves toward
the crossbar or is dropped, and a class whose flits cannot leave fills all
32.

Out of the router, ``loc_out_valid`` with ``loc_out_class`` = *c* in cycle
*m* is driven only if ``loc_out_ready[c]`` was high in cycle *m-1*, and the
NoC must take every flit so delivered. When both classes have a flit at the
local output in cycle *m-1* (in its buffer, or arriving from the crossbar in
that cycle) and both ready bits were high, the flit delivered in cycle *m*
is of the other class than the last flit delivered, however many cycles
before that was. The NoC must not make ``loc_out_ready`` depend on
``loc_out_valid``.

6 Routing
=========

6.1 Configuration
-----------------

The route depends on this chip's coordinates (*x*, *y*), the ring sizes
*NX* and *NY* (1 to 16 each), the twist *T* and the dateline positions
*DX* and *DY*, all from the CONFIG register (section 9). The twist is the
Y shift that an X wrap link adds: the +X link of column *NX-1* leads to
column 0 and row (*y* + *T*) mod *NY*, and the -X link of column 0 leads to
column *NX-1* and row (*y* - *T*) mod *NY*. *T* is 0, or *NY*/2 when *NY*
is even. Other values are refused by the register.

6.2 Output port
---------------

For a flit with destination (*dx*, *dy*) at router (*x*, *y*):

1. If *dx* >= *NX* or *dy* >= *NY*, the flit is dropped and counted.
2. If *dx* differs from *x*, the flit moves in X. With
   *hp* = (*dx* - *x*) mod *NX* and *hm* = (*x* - *dx*) mod *NX*, the +X
   path wraps if *x* + *hp* >= *NX* and then ends in row
   *yp* = (*y* + *T*) mod *NY*, else in row *y*. The -X path wraps if
   *x* - *hm* < 0 and then ends in row *ym* = (*y* - *T*) mod *NY*, else in
   row *y*. With *dist(a, b)* the shorter distance between rows *a* and *b*
   on the Y ring, the cost of each path is its X hops plus
   *dist(row, dy)*. The flit takes +X if its cost is at most that of -X,
   else -X.
3. Otherwise, if *dy* differs from *y*, the flit moves in Y: +Y if
   (*dy* - *y*) mod *NY* is at most (*y* - *dy*) mod *NY*, else -Y.
4. Otherwise the flit leaves on the local port.

The choice is the same at every router of the path: once a direction is
taken, its cost falls by one at each hop and the other's rises by one, so
the route is X before Y and minimal among X-before-Y routes that never go
round a whole ring. Ties occur only at the first router and go to the +
direction.

A flit whose chosen output is the link it arrived on is dropped and counted.
This can only happen when the routers of a pod hold different
configurations. A flit from the local port addressed to this chip leaves on
the local port.

6.3 Virtual channel
-------------------

The class is kept. The level of the flit on its output link is:

- on an X link, the input level if the flit arrived on an X link, else 0,
  raised to 1 if the link is the X dateline;
- on a Y link, the input level if the flit arrived on a Y link, else 0,
  raised to 1 if the link is the Y dateline.

The X dateline is the link between columns *DX* and (*DX* + 1) mod *NX*:
the +X link of column *DX* and the -X link of column (*DX* + 1) mod *NX*.
The Y dateline is defined alike with *DY* and *NY*. A flit from the local
port enters at level 0. A flit crosses each dateline at most once, because
it never travels a whole ring, so the low and high channels of each ring
have no cycle of dependencies.

6.4 Order
---------

Flits of one VC from one input to one output leave in the order they
arrived. So flits of one class from one source to one destination, which
take one path on the same VCs, arrive in order. The order between flits of
different inputs, or of different VCs of one input, is free.

7 Flow through the router
=========================

7.1 Pipeline and latency
------------------------

A flit that finds its VC empty and meets no contention passes the stages in
the table, counted from the edge that samples it at the input pins.

.. table:: Stages without contention

   ====  ==============================================================
   Edge  Register
   ====  ==============================================================
   0     input register
   1     route register
   2     prefetch entry and request
   3     grant
   4     switch traversal register
   5     output register; the neighbor samples the flit at edge 6
   ====  ==============================================================

The latency from an input pin to an output pin of another port is therefore
6 cycles, for the local port too, and never more than 7 without contention.

7.2 Buffers
-----------

Each VC of a link has 16 slots, held in SRAM with a prefetch of
``PREFETCH_DEPTH`` entries ahead of it. A flit bypasses the SRAM into the
prefetch only when its VC has no flit in the SRAM, no SRAM read of that VC
is in flight and the prefetch has a free entry after this edge's pop.
Otherwise it is written to the SRAM. A refill read is issued whenever the
VC has a flit in the SRAM and its prefetch entries plus its reads in
flight, less this edge's pop, are fewer than ``PREFETCH_DEPTH``. The VC in
the grant register, popped at the coming edge, has priority for the single
read port, and the other VCs take it in a fixed order. A VC that needs a
refill waits at most one cycle for the port, because a VC loses prefetch
entries only when it is granted. With a depth of 2 or more a lone VC
streams one flit a cycle from the bypass and from the SRAM alike. At depth
1 a lone VC streams one flit every two cycles, and two or more VCs of a
port together one flit a cycle.

The local port has a queue of 32 flits for each class, built the same way.
The local output has a small buffer for each class, sized so that a class
that the NoC keeps ready receives one flit a cycle.

7.3 Allocation
--------------

In each cycle the allocator matches requests to outputs in one step. A
request is the head flit of a VC, with its output port and output VC. It
can be granted only if that output VC has a credit that no earlier grant
has claimed. Each input then chooses one of its requesting VCs, and each
output one of the inputs that chose it, both by round robin; a pointer
moves only past a granted request, so a waiting request is granted within
a bounded time while its output has credit. The outcome between competing
inputs or VCs is free within that rule. The crossbar connects every input
to every output except the output of its own link, and connects the local
input to the local output.

7.4 Drops
---------

A flit is dropped and counted in ``DROP`` when its destination is outside
the configured rings, when its route turns back on its own link, when it
arrives on a VC with no free slot (a sender that broke the credit rule), or
when it reaches an output whose link is down (4.3). A flit dropped at the
route stage frees the slot it was sent against. A flit that arrives on a VC
with no free slot holds no slot, and no credit is returned for it. A flit
dropped at an output freed its slot when it left the buffer.

A flit sent without a credit on a VC that still has a free slot is taken
like any other flit. It holds that slot, is routed and forwarded, and a
credit is returned when it leaves the buffer. The receiver does not hold
back a credit for it, so the sender then holds one credit more than the VC
has free slots. The next flit that the sender sends on a full VC is dropped
as above, and the counts agree again from then on. They also agree again
whenever the link comes up (4.2).

8 Resets
========

8.1 Core reset
--------------

``rst_core_n`` is asynchronous at the pin. It is synchronized for both
assertion and release, so every output changes only after a rising edge of
``clk_core``. Let *A* be the first edge at which the pin is sampled low.
The table gives the effect of the reset at the edges after *A*.

.. table:: Core reset sequence

   ===========  ==============================================================
   Edge         Effect
   ===========  ==============================================================
   A+3          all ``*_in_up`` and ``loc_in_ready`` are low after this edge
   A+5          last edge at which a flit promised before is taken
   A+6          the core logic is reset: every flit inside is lost, every
                credit counter is zero, the counters read 0, the
                configuration has its enable bit clear, and the core's
                request for a copy of the configuration is raised
   ===========  ==============================================================

The core logic is in reset from edge A+6 until edge B+5. While it is in
reset no port takes a transfer, ``*_out_valid``, ``loc_out_valid`` and
``*_in_credit`` are low, and an AHB access that needs the core domain (a
counter read) ends with ERROR. Let *B* be the first edge at which the pin is
sampled high again. The core logic leaves reset after edge B+5. Its request
for a full copy of the configuration stays high until a copy lands after the
reset, and every port stays closed until a copy with the enable bit set has
arrived.

With ENABLE set in CONFIG, and no write or fabric reset under way, the copy
after the reset opens the ports within a bound that depends on the grade.
As for LINK_UP (9.5), the last stage of the register block's synchronizer
holds the request after the fourth rising edge of ``clk_fabric`` after edge
B+6 at the latest. The copy starts at the fifth (9.4) and lands within 16
more cycles of ``clk_fabric``, at an edge *k* of ``clk_core``. The ports
open at edge *k+1*, and every ``*_in_up`` and both bits of ``loc_in_ready``
rise at edge *k+2*. Edge *k* is therefore at most 21 periods of
``clk_fabric`` (42 ns) after edge B+6, and the ports are open after edge
B+8+*N*, where *N* is the number of whole core periods in 42 ns.

The minimum length of a core reset is 16 cycles of ``clk_core``. That
covers the synchronizer, the sequence above and the fabric side's view of
the reset through its own synchronizer. The table gives the minimum length
and the bound on reopening at each grade.

.. table:: Core reset at each grade

   =============================================  ==========  ==========
   Figure                                         1.0 GHz     1.1 GHz
   =============================================  ==========  ==========
   Minimum length of a core reset, 16 cycles      16.0 ns     14.544 ns
   Whole core periods in 42 ns (*N*)              42          46
   Ports open with ENABLE set, after edge         B+50        B+54
   =============================================  ==========  ==========

LINK_UP in STATUS (9.5) follows the up bits through the reset. Every
``*_in_up`` is low after edge A+3, so by the bound from the pins LINK_UP
reads 0 in every read whose address phase begins at or after the fourth
rising edge of ``clk_fabric`` after edge A+3. An earlier read may still
return 1 for a link that was up. The core register of LINK_UP is cleared
while the core logic is in reset, and the bits stay 0 until a copy with the
enable bit set has landed after the reset. The bit of a link whose peer is
up then rises within the bound counted from the first read with
COPY_BUSY = 0.

8.2 Fabric reset
----------------

``ahb_hresetn`` is the AHB-Lite bus reset. It may be asserted
asynchronously, as the *AMBA 3 AHB-Lite Protocol Specification*, section
7.1.2, allows, and is released synchronously to ``clk_fabric``. Its minimum
length is 4 cycles of ``clk_fabric``. From the first rising edge of
``clk_fabric`` at which it is sampled low, and while it stays low,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and no transfer is taken. An
address phase at the first rising edge after the reset ends is served
normally.

A fabric reset alone returns the registers to their reset values, so CONFIG
becomes 0 with the enable bit clear. The register block then copies that
configuration to the core (9.4), and every port closes at the edge of
``clk_core`` after the one at which that copy lands. The core's counters
and the flits in its buffers are not reset, and flits toward closed links
are handled as in 4.3. A configuration copy that was under way when the
reset came lands whole or not at all, whatever the time of the assertion,
the edge at which a copy starts included. The core therefore holds either
the old or the new configuration and never a mixture.

No read is taken during a fabric reset. The reset clears the synchronizer of
LINK_UP (9.5) and WRITE_IGNORED in STATUS (9.6), and leaves the synchronizer
of CORE_RESET as it is. Let *R* be the first rising edge of ``clk_fabric``
at which ``ahb_hresetn`` is sampled high. COPY_BUSY reads 1 from edge *R*
until the copy of the reset configuration has landed. The first read after
the reset, whose address is sampled at edge *R*, and a read whose address
phase begins at edge *R* may return 0 in LINK_UP for a link that is up.
Every read whose address phase begins at edge *R+1* or later returns the
state of the links, with a change of that state shown within the bound from
the pins. The copy of the reset configuration then closes every port, so
LINK_UP falls to 0 within that bound after each ``*_in_up`` has fallen.

8.3 Both resets
---------------

Both resets together give the state of each one alone. They may be asserted
and released in any order and in any cycle of a transfer between the
clocks.

After both resets LINK_UP reads 0, because the fabric reset clears ENABLE.
It rises only after CONFIG has been written with ENABLE set and that
configuration has reached the core after the core reset, within the bound
of 9.5 counted from the first read with COPY_BUSY = 0.

9 Registers
===========

9.1 Access rules
----------------

The register block is an AHB-Lite slave on ``clk_fabric``. Only word
transfers (``hsize`` = 2) at word-aligned addresses are served. NONSEQ and
SEQ transfers are served alike, and ``hburst``, ``hprot`` and
``hmastlock`` are ignored. An access that is not served is either refused
or ignored. A refused access ends with a two-cycle ERROR response and has
no effect. An ignored write ends with OKAY and no wait state, has no effect
on any register, on the snapshot of the counters or on the configuration
copy, and sets WRITE_IGNORED in STATUS (9.6). Ignored writes exist from
release 1.5 on. The table gives the outcome of each such access in releases
1.0 to 1.4 and in release 1.5.

.. table:: Accesses not served

   ==========================================  ===================  ===========
   Access                                      Releases 1.0 to 1.4  Release 1.5
   ==========================================  ===================  ===========
   Word write at an aligned address of ID,     refused              ignored
   STATUS or a counter, CORE_RESET 0 or 1
   Transfer of another size or alignment, to   refused              refused
   any address (ID, STATUS and the counters
   included)
   Transfer to an address that is not in the   refused              refused
   map
   Write to CONFIG with a value that the       refused              refused
   register refuses (9.3)
   Counter read while CORE_RESET is 1, or if   refused              refused
   it rises before the read is done
   ==========================================  ===================  ===========

Releases 1.0 to 1.4 therefore refuse every write to a read-only register,
whatever its size. A refused access never sets WRITE_IGNORED. An ignored
write to a counter address takes no snapshot and needs nothing from the
core domain. It is therefore ignored while CORE_RESET is 1 as well.

Reads of ID, CONFIG and STATUS take no wait state, and neither does an
ignored write. A write to CONFIG takes one wait state, in which the value
is checked, and then ends with OKAY or with the ERROR response. A counter
read has wait states while a snapshot of the counters is taken in the core
domain, at most 16 cycles of ``clk_fabric``. A read whose snapshot was
taken before a core reset cleared the counters returns that snapshot.

9.2 Register map
----------------

The map holds these registers.

.. table:: Register map

   =======  ==========  ======  ============================================
   Address  Name        Access  Content
   =======  ==========  ======  ============================================
   0x000    ID          RO      0x46455203 in release 1.5, 0x46455202 in
                                releases 1.1 to 1.4, 0x46455201 in release
                                1.0
   0x004    CONFIG      RW      configuration (9.3), reset 0
   0x008    STATUS      RO      CORE_RESET, COPY_BUSY, LINK_UP (9.5),
                                WRITE_IGNORED (9.6)
   0x010    IN_XM       RO      flits taken on the -X link
   0x014    IN_XP       RO      flits taken on the +X link
   0x018    IN_YM       RO      flits taken on the -Y link
   0x01C    IN_YP       RO      flits taken on the +Y link
   0x020    IN_LOC      RO      flits taken on the local port
   0x024    OUT_XM      RO      flits sent on the -X link
   0x028    OUT_XP      RO      flits sent on the +X link
   0x02C    OUT_YM      RO      flits sent on the -Y link
   0x030    OUT_YP      RO      flits sent on the +Y link
   0x034    OUT_LOC     RO      flits delivered on the local port
   0x038    DROP        RO      flits dropped (7.4)
   =======  ==========  ======  ============================================

The counters are 32 bits, wrap, and are cleared only by a core reset. Every
counter read takes a fresh snapshot of all counters in one core cycle and
returns the addressed one. A counter counts a flit from the fourth edge of
``clk_core`` after the edge that takes it at the pins, sends it or drops
it, at the latest. CORE_RESET is 1 while the core logic is in reset, as
seen through the fabric domain's synchronizer. CORE_RESET follows edges
A+6 and B+5 (8.1) within the bound of 9.5 from the pins, counted from that
edge. COPY_BUSY is 1 from the start of any copy of 9.4 until that copy has
landed in the core.
Writes to the registers marked RO are refused or ignored as 9.1 gives for
each release.
Software tells release 1.5 from releases 1.1 to 1.4, and those from
release 1.0, by ID. Releases 1.1 to 1.4 share one ID because their
registers behave alike.

9.3 CONFIG
----------

CONFIG holds the whole configuration in one word, so that every copy into
the core is complete.

.. table:: CONFIG fields

   =====  =======  ==================================================
   Bits   Field    Meaning
   =====  =======  ==================================================
   3:0    X        this chip's column
   7:4    Y        this chip's row
   11:8   NX_M1    X ring size minus 1
   15:12  NY_M1    Y ring size minus 1
   19:16  TWIST    Y shift of the X wrap links
   23:20  DX       X dateline column
   27:24  DY       Y dateline row
   30:28  --       read as 0, written as 0
   31     ENABLE   open the ports
   =====  =======  ==================================================

A write is refused, with ERROR and no change, if X > NX_M1, Y > NY_M1,
DX > NX_M1, DY > NY_M1, bits 30:28 are not 0, or TWIST is neither 0 nor
(NY_M1 + 1)/2 with NY_M1 + 1 even.

9.4 Configuration copy
----------------------

The core uses a shadow of CONFIG. The register block copies CONFIG to it
after every accepted write, after a fabric reset and whenever the core asks
for it after a core reset. A copy starts at the edge of ``clk_fabric`` that
ends the write's data phase, at edge *R* after a fabric reset (8.2), or at
the edge after the core's request reaches the register block. While
another copy is under way, it starts at the first edge after that copy's
handshake ends. It lands within 16 cycles of ``clk_fabric`` after it starts
while the core is out of reset. A write during a copy lets that copy finish
and starts another, so the core ends with the last value written.

Flits taken at the pins at or before the edge at which a copy lands are
routed with the old configuration, and later ones with the new. Each flit is
routed with one configuration in each router. Clearing ENABLE closes every
port as in 4.3. The local output goes on delivering the flits inside while
the ports are closed.

9.5 Link state
--------------

LINK_UP in STATUS holds one bit for each network link. A bit is 1 when
``*_in_up`` and ``*_out_up`` of its link were both high at a rising edge of
``clk_core``, as seen through the fabric domain's synchronizer. Release 1.0
reads 0 in bits 5:2. The table gives the fields of STATUS.

.. table:: STATUS fields

   =====  =============  ==================================================
   Bits   Field          Meaning
   =====  =============  ==================================================
   0      CORE_RESET     the core logic is in reset (9.2)
   1      COPY_BUSY      a configuration copy is under way (9.4)
   2      LINK_UP        state of the -X link
   3      LINK_UP        state of the +X link
   4      LINK_UP        state of the -Y link
   5      LINK_UP        state of the +Y link
   6      WRITE_IGNORED  a write has been ignored since this bit was last
                         read or cleared (9.6), release 1.5; reads 0 in
                         releases 1.0 to 1.4
   31:7   --             read as 0
   =====  =============  ==================================================

A register in the core domain takes ``*_in_up & *_out_up`` of each link at
every edge of ``clk_core`` and is cleared by the core reset. A two-stage
synchronizer on ``clk_fabric`` takes that register, and a read of STATUS
returns its last stage. The synchronizer is cleared while ``ahb_hresetn`` is
low (8.2). The address phase of a read begins at one rising edge of
``clk_fabric`` and ends at the next, at which the address is sampled. The
read returns the value that the last stage holds between these two edges.
The bounds below are counted in cycles of ``clk_fabric`` and hold in the
``func`` mode of both grades, with the periods of section 1.

A change of ``*_in_up & *_out_up`` is launched at an edge of ``clk_core``
and taken by the core register at the next edge. The path from that
register to the first stage has a maximum delay of one core period, so the
new value is at the first stage's input within two core periods of the
launching edge. In both grades that is no more than one period of
``clk_fabric`` (2.0 ns), which places it before the second rising edge of
``clk_fabric`` after the launching edge. That second edge can leave the
first stage metastable and resolve to the old value, so the first stage
holds the new value after the third edge at the latest, and the last stage
after the fourth. Every read whose address phase begins at or after
the fourth rising edge of ``clk_fabric`` after the launching edge returns
the new value. A read that begins earlier may return either value.

Software cannot see the pins, so a second bound counts from a read. It
holds for a link whose peer keeps ``*_out_up`` high, after either of these
events:

- an accepted write of CONFIG with ENABLE set, while no reset is under way;
- a core reset of at least the minimum length (8.1) while CONFIG has
  ENABLE set.

After the event, software reads STATUS until COPY_BUSY reads 0. After a
write, a read whose address phase ends at or after the edge that ends the
write's data phase returns COPY_BUSY = 1 until the copy that the write
starts has landed. After a core reset the reads start once ``rst_core_n``
has been released, because an earlier read can return COPY_BUSY from before
the reset. The core's request for a copy is high from edge A+6 (8.1), and
the release of a reset of the minimum length comes at least 9 core periods
after that edge (9.0 ns at 1.0 GHz, 8.181 ns at 1.1 GHz). The request
reaches the last stage of its synchronizer within one core period and three
periods of ``clk_fabric`` (7.0 ns and 6.909 ns), so every read that begins
after the release returns COPY_BUSY = 1 until the copy has landed.

The first read with COPY_BUSY = 0 is read 1. With one read in each cycle of
``clk_fabric``, LINK_UP of the link may still read 0 in reads 1 to 3. Every
read whose address phase begins 3 or more cycles of ``clk_fabric`` after
that of read 1 returns 1.

The copy lands at an edge *k* of ``clk_core`` (9.4). At that edge the
shadow takes ENABLE and the acknowledge of the copy rises, and after a core
reset the core's request for a copy falls. COPY_BUSY reads 0 only after
these changes have passed two-stage synchronizers of their own, and it
reads 0 in every read whose address phase begins at or after the fourth
rising edge of ``clk_fabric`` after edge *k*, unless a write or reset has
started another copy. The ports open at edge *k+1*, ``*_in_up`` rises at
edge *k+2* and the core register takes 1 at edge *k+3*. Let the address
phase of read 1 begin at edge *n* of ``clk_fabric``. The synchronizer that
ended COPY_BUSY took the change of edge *k* into its first stage at a rising
edge of ``clk_fabric`` after edge *k* and no later than edge *n-1*, so edge
*n+1* comes more than two periods of ``clk_fabric`` (4.0 ns) after edge
*k*. The core register's new value is at the first stage of LINK_UP within
four core periods of edge *k* (three core cycles and the crossing delay).
In both grades that is no more than 4.0 ns, which is before edge *n+1*. As
in the bound from the pins, edge *n+1* can be missed, so the first stage
holds 1 after edge *n+2* and the last stage after edge *n+3*.

The table gives the times of ``clk_core`` in both bounds at each grade,
with the time of ``clk_fabric`` that each must not exceed.

.. table:: Core times in the LINK_UP bounds

   ========================================  ========  =========  ==========
   Time                                      1.0 GHz   1.1 GHz    Limit
   ========================================  ========  =========  ==========
   Crossing delay, one core period           1.0 ns    0.909 ns   --
   Pins to first stage, two core periods     2.0 ns    1.818 ns   2.0 ns
   Copy to first stage, four core periods    4.0 ns    3.636 ns   4.0 ns
   ========================================  ========  =========  ==========

9.6 Ignored writes
------------------

Release 1.5 is a metal-only change of the top level of release 1.4. It
differs from release 1.4 only in ID (9.2) and in the ignored writes of 9.1,
which this section describes.

WRITE_IGNORED in STATUS is 1 once a write has been ignored, and stays 1
until a read of STATUS returns it or a fabric reset clears it. It is one
flag, and tells neither how many writes were ignored nor which addresses
they named. The bit is a register on ``clk_fabric``. An ignored write sets
it, and a read of STATUS clears it, at the rising edge of ``clk_fabric``
that ends the access's address phase, which is the edge at which the block
samples the transfer with ``ahb_hready`` high. Only one address phase ends
at an edge, so a set and a clear never fall at the same edge.

The data phase of an ignored write has ``ahb_hreadyout`` high and
``ahb_hresp`` low (OKAY) in its first cycle. It therefore takes no wait
state, and the address phase of the next transfer can end at the same edge
as this data phase. ``ahb_hwdata`` is not used.

The table gives the outcome of each case. Edge *E* ends the address phase
of the access named first, and a second access back to back ends its
address phase at edge *E+1*.

.. table:: WRITE_IGNORED cases

   ====================================  =======================================
   Case                                  Outcome
   ====================================  =======================================
   Ignored write at edge *E*             The bit is 1 after edge *E*. The next
                                         read of STATUS returns 1, also when its
                                         address phase ends at edge *E+1*,
                                         unless a fabric reset comes first.
   Read of STATUS at edge *E*            The read word is loaded at edge *E*
                                         with the bit's value from before that
                                         edge, and the bit is 0 after it. The
                                         next read of STATUS returns 0 unless
                                         an ignored write comes between the two.
   Ignored write at edge *E*, read of    The read returns 1, and the bit is 0
   STATUS at edge *E+1*                  after edge *E+1*.
   Read of STATUS at edge *E*, ignored   The read returns the bit's value from
   write at edge *E+1*                   before edge *E*, and the bit is 1 after
                                         edge *E+1*.
   Ignored write while CORE_RESET is 1   OKAY with no wait state, and the bit is
   at edge *E*                           1 after edge *E*, as in any other
                                         ignored write.
   Refused access (9.1), a refused read  ERROR as in 9.1. The bit keeps its
   of STATUS and a refused write to ID,  value.
   STATUS or a counter included
   Read of ID, CONFIG or a counter,      The bit keeps its value.
   accepted write of CONFIG
   Fabric reset                          The bit is 0 after the first edge at
                                         which ``ahb_hresetn`` is sampled low,
                                         and stays 0 while the reset lasts. The
                                         first read of STATUS after the reset
                                         (8.2) returns 0 unless an ignored write
                                         comes after the reset and before it.
   Core reset alone                      The bit keeps its value.
   ====================================  =======================================

Boot code that writes whole register windows, the read-only registers
included, no longer takes a bus fault on release 1.5, because its word
writes to ID, STATUS and the counters end with OKAY. Writes of another
size, writes to addresses outside the map and refused CONFIG values still
end with ERROR. Software can poll WRITE_IGNORED to find stray writes to
read-only registers. A read of STATUS before a stretch of code and one
after it show whether that code wrote a read-only register. Every read of
STATUS clears the bit, including the reads that poll COPY_BUSY and LINK_UP
(9.5), so software that watches for stray writes checks bit 6 in every
STATUS word that it reads. Releases 1.0 to 1.4 answer such writes with
ERROR and read 0 in bit 6, and software tells release 1.5 from them by
ID (9.2).
