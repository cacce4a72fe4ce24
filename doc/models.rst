.. ============================================================================
.. models.rst
.. Protocol models of the links and the buffer pipeline
.. ============================================================================

=====================================
Felis-RTR protocol models
=====================================

Two Murphi models check the protocols of the interface specification before
the buffer and allocator RTL is written. ``model/murphi/link.m`` holds two
routers joined by one link in both directions. ``model/murphi/pipeline.m``
holds one input of a partition, from the input register to the traversal
pop and the credit return. A script, ``model/dateline.py``, checks the
routes and dateline VCs on every ring size. ``make model`` runs all of them
with Rumur, outside CI. Every model is synchronous: one rule is one edge of
``clk_core``, and every choice of the environment in that cycle is a
parameter of the rule. A message that a state does not expect is an error.

1 Link model
============

1.1 Content
-----------

Each router is the sender toward its peer and the receiver from it. The
wires are the registers that drive them: the output register, the credit
register and ``*_in_up``. The model contains, for each router:

- the up bit, its two previous values for the acceptance window of 4.1, and
  the peer's up bit as sampled at the previous edge;
- one credit counter per VC, held at zero while the link is not up, with
  credits that arrive then discarded (4.2);
- one grant stage, which stands for the grant and traversal registers, and
  the output register; both are dropped while the link is not up (4.3);
- the input buffer of each VC, a FIFO of ``SLOTS`` entries, emptied toward
  the crossbar by an environment choice;
- the credit return: a count of free slots not yet credited, set to the
  free slots while the link is down and given back at one credit a VC a
  cycle once it is up;
- the core reset, reduced to its observable steps: ``*_in_up`` falls (edge
  *A+3*), flits are taken for two more edges, the state is lost at the third
  (edge *A+6*), and the enable may return at any later edge;
- an enable clear, which keeps the state and holds ``*_in_up`` low for
  ``MIN_DOWN`` cycles before the enable may be set again.

Both links start up, with every credit at the sender. Each VC of each
direction has a source of ``FLITS`` numbered flits. The
receiver keeps the number of the last flit it took, outside the router state
so that a reset does not clear it.

1.2 Properties
--------------

The link model checks the properties below.

.. table:: Link model properties

   ==============================  =============================================
   Property                        Check
   ==============================  =============================================
   flit outside the window         error when a flit arrives at an edge at
                                   which 4.1 does not take it
   flit on a VC with no free slot  error on overflow of the input buffer
   credit beyond the slot count    error when a credit would raise a counter
                                   above ``SLOTS``
   flit duplicated or out of       error when a flit number is not above the
   order                           last one taken on that VC
   credits within free slots       credits held or in flight, plus flits
                                   granted or on the wire, never exceed the
                                   receiver's free slots
   slots accounted while up        while the receiver sees the link up, every
                                   slot is occupied, owed, or a credit or flit
                                   on its way, exactly once
   drains with full credit         from every state a state is reachable with
                                   every flit delivered, both routers running
                                   and every counter at ``SLOTS``
   ==============================  =============================================

The last property is a Rumur liveness property: from every reachable state
the condition can be reached. It stands for the deadlock check, because the
clock rule is always enabled.

1.3 Sizes and what is left out
------------------------------

The runs use the sizes in the table. Two VCs with three flits a direction
did not finish in 30 minutes, so the VC count and the flit count trade
against each other.

.. table:: Link model runs

   ===================  ===  =====  =====  ======  ========
   Run                  VCS  SLOTS  FLITS  EVENTS  MIN_DOWN
   ===================  ===  =====  =====  ======  ========
   ``link``             1    2      3      1       2
   ``link_two_events``  1    2      3      2       2
   ``link_two_vcs``     2    2      1      1       2
   ===================  ===  =====  =====  ======  ========

The model leaves out the route unit, the allocator between ports and the
other three links. The input and route registers are merged into the input
buffer, so a flit occupies its slot from the edge at which it is taken. The
sender's waiting flits sit outside the router and survive its reset. The
enable may return at the edge after the state is lost, the shortest down
time, on the assumption that a longer reset only lets the pipeline settle. The fabric reset and the configuration copy are
not modelled; an enable clear stands for both.

1.4 Decisions
-------------

The specification leaves these points open, and the model fixes them as
follows. The RTL must match them.

- The peer's up bit counts toward "link up" as sampled at the previous edge
  (the value behind the launch rule of 4.1), not as seen on the pin.
- A sender whose own ``*_in_up`` is low drops its granted flits and launches
  nothing, although 4.1 alone would let it launch while the peer's bit is
  high.
- The free slots that are returned at link up count every flit taken at the
  pins and not yet popped, including flits in the input and route
  registers.
- A credit that would raise a counter above 16 cannot occur, and the RTL
  may treat it as an assertion failure.

1.5 Results
-----------

The results below were obtained with Rumur 2025.02.02 on four threads.

.. table:: Link model results

   ===================  ======  =======  ========
   Run                  Result  States   Time (s)
   ===================  ======  =======  ========
   ``link``             pass    18,289   3
   ``link_two_events``  pass    69,244   11
   ``link_two_vcs``     pass    22,024   12
   ===================  ======  =======  ========

With ``MIN_DOWN`` at 1 the model fails after 46 states. Router A clears its
enable at edge 1 while both routers grant flit 0. A sets the enable again at
edge 2, so its ``*_in_up`` is low for one cycle. At edge 2 router B still
sees A up, so it launches flit 0, and A, whose link is down in that cycle,
counts two free slots. At edge 3 A takes flit 0 inside the window and, with
the link up again, returns both counted credits and then a third for the
slot that flit 0 frees. B then holds three credits for two slots. The same
trace breaks the last sentence of 4.3 for an enable clear (9.4). With
``*_in_up`` held low for two cycles or more, every flit launched before the
fall has arrived before the free slots are counted, and all runs pass. The
configuration copy takes several fabric cycles, so the design meets the
bound, but 4.2 does not state it yet.

2 Pipeline model
================

2.1 Content
-----------

The model holds one input port with its VCs, cycle by cycle, at the edges
of 7.1:

- the input register and the route register, one flit each;
- per VC, the SRAM as a FIFO of ``SLOTS`` entries and the prefetch of
  ``DEPTH`` entries;
- one SRAM read port, with the read issued at edge *k* landing in the
  prefetch at edge *k+1*;
- the bypass rule and the refill rule of 7.2, with the granted VC first on
  the read port and round robin between the others;
- the request register with two entries per VC, loaded from the prefetch
  after the edge and the read that lands at the next edge;
- the allocator, which grants any VC whose head request is valid, taking
  the second entry for a VC granted at the previous edge;
- the grant register, the traversal pop at the next edge and the credit
  register that returns the freed slot;
- the upstream sender's credit counter, which adds the credit register
  sampled at the edge.

Flits carry a number modulo ``SEQS`` per VC. Empty entries are undefined,
so that equal states compare equal.

2.2 Properties
--------------

The pipeline model checks the properties below.

.. table:: Pipeline model properties

   ======================================  =====================================
   Property                                Check
   ======================================  =====================================
   pop of an empty prefetch                error
   granted flit is not the prefetch head   error
   flit out of order                       error when a pop breaks the VC's
                                           number sequence
   prefetch overflow, SRAM overflow        error
   slots accounted                         upstream credits, credit register,
                                           and flits in the registers, SRAM,
                                           read and prefetch add up to the
                                           slots of the VC
   request register matches the prefetch   entry 0 is the prefetch head, or the
                                           read in flight when it is empty
   lone VC throughput                      after ``WARM`` cycles of lone-VC
                                           streaming, a grant in every cycle
                                           at depth 2 and in every other cycle
                                           at depth 1
   refill read within bounded time         a VC that needs a refill waits
                                           fewer than ``PATIENCE`` cycles
   lone VC can stream again                liveness: from every state, lone-VC
                                           streaming for ``SLOTS + WARM``
                                           cycles can be reached
   drains                                  liveness: from every state, all
                                           VCs can be emptied
   ======================================  =====================================

Lone-VC streaming means that the upstream sends on VC 0 in every cycle, the
allocator grants VC 0 whenever its head is valid, and every other VC is
empty. At depth 1 the upstream sends whenever it holds a credit instead,
because the stream runs at half rate. The streak of such cycles may start in
any reachable state, for example with a backlog in the SRAM after a stall.

2.3 Sizes and what is left out
------------------------------

The runs use the sizes in the table.

.. table:: Pipeline model runs

   ===========================  ===  =====  ============  ====  ====
   Run                          VCS  DEPTH  SLOTS (VC 1)  SEQS  WARM
   ===========================  ===  =====  ============  ====  ====
   ``pipeline_depth2``          1    2      8             10    5
   ``pipeline_depth1``          1    1      6             8     5
   ``pipeline_two_vcs_depth2``  2    2      8 (3)         10    5
   ``pipeline_two_vcs_depth1``  2    1      8 (3)         10    5
   ===========================  ===  =====  ============  ====  ====

The credit loop of the model is 6 cycles, against 9 to 13 in the design,
so 8 slots give the lone VC the slack that 16 slots give it in the design.
The model leaves out the route unit, drops, the flit payload, the traversal
register's path to the crossbar, and depth 3. The allocator is free to
grant or not in every cycle, which covers contention and output credit but
does not check the round robin of 7.3.

2.4 Decisions
-------------

The specification leaves these points open, and the model fixes them as
follows.

- "The VC granted in this cycle" is the VC held in the grant register, which
  is popped at the coming edge.
- "Has a flit in the SRAM" uses the count before the edge, so a flit written
  at an edge can be read at the next edge at the earliest.
- The read port goes first to the granted VC and then, by round robin, to
  the other VCs that need a refill.

2.5 Results
-----------

The results below were obtained with Rumur 2025.02.02 on four threads.

.. table:: Pipeline model results

   ===========================  ======  =======  ========
   Run                          Result  States   Time (s)
   ===========================  ======  =======  ========
   ``pipeline_depth2``          pass    2,060    1
   ``pipeline_depth1``          pass    864      0
   ``pipeline_two_vcs_depth2``  pass    380,400  20
   ``pipeline_two_vcs_depth1``  pass    261,600  13
   ===========================  ======  =======  ========

At depth 2 the lone VC is granted in every cycle once it has streamed for 5
cycles, and a warm-up of 4 fails. At depth 1 it is
granted in every other cycle after 4 cycles. A VC that needs a refill never
waits more than one cycle for the read port. This also held with 11 slots
on VC 0 (827,086 states).

While VC 0 streams from the SRAM, one cycle without input while the read of
its last SRAM flit is in flight sends the next flit to the SRAM, which it
can leave only one edge later, so the output has a gap one cycle later.
When the VC's slots just cover the credit loop, that gap returns to the
upstream as a missing credit one loop later and can repeat. The model
showed this with 6 slots, when a cycle without credit still counted as
streaming. The design has 16 slots against a loop of
at most 13 cycles, and the bench run that stalls one output covers the
case.

3 Dateline check
================

``model/dateline.py`` walks every source to every destination with the
per-hop rules of 6.2 and levels of 6.3, and builds the channel dependency
graph of each dimension. A Murphi model of flits holding channels would
cover only one or two small rings, while the script covers every
configuration the register accepts. A dependency cycle needs channels of
one dimension only, because a flit never turns from Y into X, so each
dateline position is checked on its own dimension. The script checks:

- that every flit arrives, never turns back on its own link, never enters a
  dimension twice or reverses in it, and travels fewer X hops than the ring
  size;
- that each dateline is crossed at most once;
- that neither dimension's dependency graph has a cycle.

Ring sizes 1 to 8 are checked with every dateline position, and sizes up to
16 with the positions 0, *N*/2 and *N*-1, for both allowed twists. The run
checks 2,540 placements without a failure in 53 seconds. Without the level
raise at the dateline, the same script finds cycles (62 of 124 placements
on rings up to 4). With the refused twists (every value other than 0 and
*NY*/2) it finds no cycle and no routing fault on rings up to 8. The
deadlock named in 6.1 for those values is therefore not shown by this
check, and the restriction rests on the register rule alone.

4 Running the models
====================

``make model`` builds each run into ``build/model`` and prints its result,
state count and time. Rumur (Debian package ``rumur``) must be installed.
The generated C is compiled with ``-O2 -mcx16``. A run fails the target when
its verifier reports an error or runs past 300 seconds. Each property was
shown to fail on a copy of the model with a deliberate fault, such as a
reissue of every slot at link up, a sender that keeps its output register
while the link is down, an allocator without the lookahead, a bypass past a
full SRAM, and a read port with fixed priority.
