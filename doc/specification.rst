Design specification
====================

Azulene-CCE is the scatter-allgather broadcast engine of one network port of
an HPC NIC, and the NIC carries four of them. The host DMA streams a message in
on the east edge. At the root the engine cuts it into 512-byte chunks and sends
chunk i to its owner, peer i, over a credit-based flit link on the west edge.
Every peer stores the chunks it receives, delivers them to its host and passes
them on around the ring until all peers hold all chunks. A chunk is passed on
as soon as its head flit has been parsed, so the allgather overlaps the scatter
and a chunk's own arrival.

The block runs on one core clock (``clk``, 1.06 GHz) in ASAP7, with a register
ring on its own clock (``cfg_clk``, 200 MHz) for configuration. What is seen at
the pins and registers is specified in :doc:`interface`, the signals between the
units in :doc:`units`, and what the surrounding blocks must do in
:doc:`integration`.

Protocol
--------

A context is one broadcast group: a ring of up to 32 peers, a root and a message
of up to 128 chunks (64 KiB). There are eight contexts. Chunk i is owned by the
peer at ring position i mod N, where N is the ring size. The root sends each
chunk straight to its owner (scatter). The owner starts the chunk on its lap
round the ring, and each peer that receives it stores it, delivers it to its
host and forwards it to its successor, unless the successor is the chunk's
owner. A chunk makes at most N-1 hops on its lap, and a peer does not forward a
chunk beyond that count, so even a corrupted header cannot keep a chunk circling
the ring.

On the link a chunk is nine flits of 512 bits: a head flit H, whose low 64 bits
carry the header, and eight data flits D0 to D7. They are sent back to back. A
CRC-32 covers all nine and travels on a sideband with the tail flit D7. A
forwarded chunk gets a new header and a new CRC.

The links have two credit classes so that the ring cannot deadlock: scatter
(root to owner) and ring (a chunk on its lap). Ring credits are further kept per
context, because contexts that run at the same time may use different ring
orders over the same peers, and each context's ring needs its own free buffer.
A sender starts a chunk only when it holds nine credits of the chunk's class,
and for a ring chunk of its context. Ingress keeps a slot reserve for the
scatter class and for each context's ring class that host traffic cannot take.
A chunk entering its lap needs two chunks of its context's ring credit and one
continuing its lap needs one, so a free chunk buffer always remains somewhere
on each context's ring (bubble flow control). This holds only if the transport
engine returns credits of a class and context as the receiving peer frees space
of that class and context, which :doc:`integration` requires of it. A freed
ring slot also goes back to its own context first, so that a ring cannot lose
its free buffer to the host.

For example, context 0 runs A-B-C and context 1 runs A-C-B. B's ring
predecessor is A in context 0 and C in context 1. With one ring credit count per
link, the slots that B frees could all be credited to A while C waits for room
to send a lap entry of context 1, and with every other buffer full no peer can
move. With a count per context, B's ring slots of context 1 are credited to C
alone.

A chunk is bad when its CRC fails, when a flit is missing or a head or tail
comes out of place, or when its header fails the parse check. The parse check
passes when the context is enabled and equal to the link's context, and the
owner and ring position are below the ring size. A bad chunk is not delivered and its context counts an error. If its
forward had already been granted, the forwarded copy leaves with its CRC
inverted, so the next peer drops it too. A head that fails the parse check is
never forwarded.

Two Murphi models check this protocol before the map's RTL is written: one of
the ring messages with credit classes, per-context ring credits, slot reserves
and the ready list's groups, and one of the scheduler's map pipeline cycle by
cycle. Both run with ``make model``, outside CI. The ring model passes with two
contexts in different ring orders, and deadlocks, as it should, when the ring
credits and reserves are shared by the contexts.

Units
-----

===================  ===============  ==========================================================
unit                 level            function
===================  ===============  ==========================================================
``cce_ring_rx``      top, west        ring ingress port register, head parse, CRC-32 check,
                                      flit count, write commands, ingress credits
``cce_ring_tx``      top, west        ring egress: grant queue, header, CRC-32 generation,
                                      read commands, egress credits
``cce_chunker``      top, east        host ingress stream, cutting into chunks, write commands
``cce_host_tx``      top, east        host delivery stream, read commands
``cce_cfg_node``     top, north band  register ring node on ``cfg_clk``, crossing into ``clk``
``cce_slice``        partition, x4    one 128-bit lane of every flit: four banks, lane
                                      registers, lane buffers, bus feedthroughs
``cce_sched``        partition        slot pool, ready list and pick, ownership map, ring
                                      order, context registers, bus feedthroughs
===================  ===============  ==========================================================

SRAMs, clock gates, synchronizers and reset synchronizers are used only through
their wrappers (``cce_sram_*``, ``cce_clock_gate``, ``cce_sync``,
``cce_reset_sync``). Every register bank wider than a few bits is clock gated by
its valid or enable, except at a partition's inputs. A clock gate enabled
straight from an input port spends its setup time and its early clock from the
port's budget, and the first routed partitions missed setup there by 130 to
150 ps. So a partition registers its input fields at every edge. A field that is
read only in the next cycle needs nothing more (the slice's command fields and
ring-in lane). A field that must hold its value is copied from there into a
register gated by the registered valid, and read through a bypass in the cycle
of its load (``cce_port_hold`` in the scheduler, and the slice's host-in buffer).

Pipeline and forward latency
----------------------------

The forward latency is counted from the cycle in which a flit is on the
``ring_rx`` pins to the cycle in which it is on the ``ring_tx`` pins, for an
early-forwarded chunk on an idle ring. The head flit H is on the pins in cycle 0
and data flit Df in cycle f+1. Edge n ends cycle n-1, so a register loaded at
edge n drives its output in cycle n.

====  ===================================================  =========================================
edge  head flit H                                          data flit D0 (Df is f edges later)
====  ===================================================  =========================================
1     H in the ``ring_rx`` port register
2     header parsed, arrival sent to the scheduler         D0 in the port register
3     arrival registered in the scheduler, bids in the     D0 parsed, write and copy commands issued
      pick
4     grant registered                                     D0 in the slice lane registers, commands
                                                           registered in the slices
5     grant taken by ``cce_ring_tx`` as an early forward   D0 written to its bank and copied into
                                                           the slice's ring-out buffer
6     header composed from the grant and the context
      registers, H enters the sender
7
8                                                          D0 in the slice's ring-out lane register
9     H in the ``ring_tx`` port register                   D0 in the ``ring_tx`` lane register
10                                                         D0 in the ``ring_tx`` port register
====  ===================================================  =========================================

Each flit leaves nine cycles after it arrives, two inside the limit of 11
cycles. The context travels beside the chunk with its class, through the same
port and unit registers, and the forward's credit check selects its context's
flags from registers in the pick cycle, so the per-context ring credits add no
stage. We keep the two spare cycles for one register
station on each way across the strip, in case placed timing asks for one. The
testbench prints ``FIGURE forward_latency_cycles N``, and the same test runs on
the signed-off netlists. Ring egress must also sustain one flit per cycle. The
testbench's sustained workload prints ``FIGURE egress_flits_per_kcycle N``, the
ring egress flits per 1,000 cycles over its busy window, which must read 1000.

A root chunk follows a different path. The chunker writes the host beats into
the banks and reports the chunk to the scheduler once all its beats are written.
The scheduler then queues a scatter or a lap entry for ring egress. Delivery to
the host is queued when ``cce_ring_rx`` reports that a chunk ended good.

Memories
--------

=============  ===================  ==============  ====================================================
memory         macro                count           organisation
=============  ===================  ==============  ====================================================
chunk buffer   ``fakeram_256x128``  16, 4 a slice   128 slots of 8 data flits. Slice k holds bits
                                                    [128k+127:128k] of every flit.
ownership map  ``fakeram7_256x32``  4               8 contexts x 128 chunks in bank chunk[1:0] at
                                                    address {context, chunk[6:2]}. An entry holds
                                                    owner, ring position, slot, state and length.
ring order     ``fakeram7_256x34``  1               entry {context, position}: the peer's rank and
                                                    its transport address
=============  ===================  ==============  ====================================================

Each slice serves four streams at one flit per cycle each: ring-in writes,
host-in writes, ring-out reads and host-out reads. Its four banks are single
ported, so we share them in time by a fixed rotation. At access edge A, ring-in
owns bank A mod 4, host-in (A+1) mod 4, ring-out (A+2) mod 4 and host-out
(A+3) mod 4. No two streams ever meet on a bank, so there is no arbiter, and all
four slices act alike because they receive the same commands.

Ring-in writes each flit as it arrives, and the bank that D0 lands in becomes
the slot's phase p. Flit f of slot s then lies in bank (p+f) mod 4 at address
{s, f[2]}. The other three streams move a chunk four flits at a time. A group of
four flits covers every bank once, so at each edge a stream takes whichever flit
of its group lies in the bank it owns, and eight flits move in eight edges
whatever the phase. Lane buffers in each slice put the flits back in order:
eight entries each for ring-out and host-out and four for host-in. They also let
ring-out read ahead of the link, since a chunk takes eight reads but nine link
cycles, let host-in absorb a one-cycle DMA bubble at the cost of that cycle, and
hold host-out reads while ``host_out_tready`` is low.

An early forward is not read from the banks at all. Each slice copies the
forward's flits from its ring-in lane register into the ring-out buffer, flit f
into entry f at the edge that writes it to its bank, so the forward leaves every
ring-out bank turn free. The ring-out buffer has one write port, and
``cce_ring_tx`` never lets a copy and a bank read fill it at the same edge. A
stored or root chunk granted behind the forward can start its reads in the
cycle of the forward's last copy command. Its first group fills at edges 13 to 16
for a head on the pins in cycle 0, and its D0 is due in the lane register at
edge 17, so it follows the forward's tail without a gap whatever its phase.

D0 and D1 pass the ring-in lane register before a grant could order their
copies, so ``cce_ring_tx`` orders those two on the arrival alone. It does so
while no grant waits to be read and the chunk ahead has reached D4 in the
sender, and the copy goes on only when the grant two edges later is for that
slot and finds the queue read out. Otherwise the two entries are left unused,
and a forward granted late is read from the banks like a stored chunk. A forward
whose chunk turns out bad is still sent from its copy, and its tail carries the
CRC of the flits as sent, inverted.

An example shows the rotation. A chunk arrives into slot 37, and D0 is written
at edge 5, so the phase is 5 mod 4 = 1. D0 to D3 go to banks 1, 2, 3 and 0 at
address 74, and D4 to D7 to the same banks at address 75. The early forward
copies D0 to D7 into ring-out buffer entries 0 to 7 at edges 5 to 12, and the
slice's lane register loads them at edges 8 to 15. Later the host-out stream
starts on the same slot at edge 20:

=====  ===============  ==========
edge   host-out bank    flit read
=====  ===============  ==========
20     3                D2
21     0                D3
22     1                D0
23     2                D1
24     3                D6
25     0                D7
26     1                D4
27     2                D5
=====  ===============  ==========

The host-out buffer releases D0 to D7 in order onto the bus.

Scheduler
---------

The scheduler owns the slot pool. Its slots are kept in a free bitmap, with a
reserve for the scatter class and for each context's ring class that host
traffic cannot take. It sets slots aside for these nine credit pools, one a
cycle, and hands each to ``cce_ring_rx`` with its pool. Ring ingress keeps every
pool's set-aside slots in its own small queue and takes one in the head's cycle,
so a head finds a slot in any cycle in which its pool has one. The scheduler
only counts the slots of each pool, and its count learns of a take a few edges
late, which errs on the safe side. Each slot set aside is advertised to the
transport engine as one chunk of credit of its pool. Slots are freed one a
cycle, and a slot freed from a ring chunk goes straight back to its pool when
that pool is short. The reserves and limits are given in :ref:`slot-pool`. It
also hands a slot to ``cce_chunker`` ahead of need, so the next root chunk does
not wait for one.

We moved the queues to ring ingress after a head that arrived two cycles after
an accepted head of the same class was dropped as a stray. The scheduler had
offered the head of its queue, which stayed stale for the round trip of the
take, while the next slot already waited behind it.

Each chunk is recorded in the ownership map by a read-modify-write. Two events
for one chunk can meet in that pipeline, and the later one then takes the
earlier one's result from a bypass at the write stage. An event whose read falls
on the bank that the write stage is writing in that cycle is held for one cycle,
because the bank is single-ported, and the events behind it wait in their
queues. The protocol model of the pipeline showed that without this stall a read
two cycles behind a write to the same bank can lose an update. The successor's
rank and address are per-context registers, so a forward decision needs no SRAM
read. The ring order SRAM is read only for the destinations of root chunks.

Five sources bring events to the map. Each has its own queue, and the read stage
takes the oldest event of the first source in this order that has one:

=====================  =======  ================================================
source                 entries  event
=====================  =======  ================================================
root chunk placed      2        write the whole entry, stored
end of a ring chunk    4        set the state to stored or bad
arrival of a ring      5        write the whole entry, receiving (stored once a
head                            good end is merged into it)
slot freed             1        set the state to released
register read-back     1        read the entry
=====================  =======  ================================================

A slot free and a register read wait upstream until their register is empty, so
one register each is enough. The first three sources cannot wait. The map takes
an event every cycle, or one in two cycles when every event falls on one bank,
since each then waits for the two writes ahead of it. While a context is
cleared, a clear write takes every other cycle, but not one in which the read
stage holds an event of the first three sources, so a clear does not slow them
down.

Every accepted head brings two events, its arrival and later the end of its
chunk. When heads come in back-to-back cycles, each one cutting the chunk before
it short, that is two events a cycle for a map that takes one at most. We
therefore merge an end into its arrival while the arrival still waits in its
queue. A good end marks the waiting arrival stored, so the map writes the entry
once. A bad end removes the arrival and is dropped as well. The context still
counts the error and the slot is freed as usual, but the free writes nothing,
so a chunk cut short before the map took its arrival leaves its map entry as it
was. An end whose arrival has already gone into the pipeline is queued and
written as usual. Ends go ahead of arrivals, so arrivals wait while ends are
queued, and a burst of short chunks then mostly cancels itself. An arrival with
a merged end goes ahead of the ends, since nothing can cancel it any more.

The queue depths follow from the timing at the map's inputs. An arrival enters
in the cycle in which its head reaches the scheduler, and an end three cycles
after the flit that ended its chunk. That flit is the next head for a chunk cut
short, or the tail eight cycles after the head for a full chunk, so an end comes
at least four cycles after its own arrival. We call a chunk open from its
arrival until its end reaches the map.

- Open chunks. Chunks on a link follow one another, so the open chunks are
  always the newest ones. The oldest of them ended at most two cycles ago, and
  every newer head came after that end, so at most four chunks are open.
- Ends. An arrival without a merged end leaves its queue only in a cycle in
  which no end is queued. From the first cycle with an end queued until that
  queue is empty again, only chunks that were open at its start can queue an
  end, so four entries are enough. The model needs all four: with three, an
  end is lost.
- Arrivals. The queue holds the arrivals of open chunks, four at most, and
  arrivals with a merged end. Such an arrival is at the head of its queue,
  because the chunks before it ended before its head came, and it waits only
  for root chunks and for a read stage that is held. The next good chunk's end
  comes at least nine cycles later, by which time it has left, so one entry
  more is enough.
- Root chunks. They go first, and the read stage is held for three cycles at
  most (behind two writes to its bank, and a clear write when it holds a slot
  free or a read-back). The work unit starts an owner read at most once in
  three cycles, so root chunks reach the map at least three cycles apart. Each
  leaves its queue within four cycles of its arrival, before the next root
  chunk but one can come, so two entries are enough.

For example, heads H0 to H5 reach the map in cycles 0 to 5, each ending the
chunk before it, and the map is idle. The arrivals of H0 to H3 go straight into
the pipeline. Their ends come in cycles 4 to 7 and are written, and while they
are queued the arrivals of H4 and H5 wait. The end of H4 comes in cycle 8 and
removes H4's arrival, and so on. The bench run ``test=head_storm`` (seed 11),
whose 34 heads are cut short, held at most four arrivals and two ends.

The model of the map pipeline checks these depths with this timing, for five
heads and one root chunk and for three heads and two root chunks, each on
either of two banks. Four arrival entries already pass at that size, and the
fifth comes from the argument above. A larger run did not finish within the
models' time limit.

Work waits in the ready list as an entry holding a slot and its kind: delivery,
scatter, lap entry or continue. Each cycle the oldest eligible entry is picked
by an age matrix and granted. The pick, the removal of the winner and the age
update close in one cycle, so grants come back to back without a bubble. This
loop cannot be pipelined and is the block's critical logic. An arriving ring
chunk bids in the pick in the cycle it reaches the scheduler and wins over the
list, so forwarding comes ahead of new root chunks. A ring-egress grant also
needs the credits of its pool (scatter, or the ring pool of its context) and a
free entry in the egress grant queue. The scheduler takes the scatter credits
and the queue entry in the grant cycle. A ring grant's valid and context are
registered, and its context's credits are taken at the next edge, before the
second pick after the grant.

Each entry holds its context beside its kind, and each ring pool has its own
credit count with its threshold flags. The winner's context only reaches
registers (the context that pays, and the group that loses an entry). It does
not reach the next cycle's eligibility, which after a ring grant treats every
ring entry as if its own context had paid. While a payment waits for its edge,
its context's flags are read one chunk higher. That keeps the pick loop as it was, at the cost of one cycle for an entry
of another context with just enough credit. Ring egress needs one grant every
nine cycles and the grant queue holds four, so the throughput does not change.

Each group of work has a reserve of list entries that no other group may fill:
delivery, scatter, lap entry, and the continues of each context. Work that
finds no entry waits in a pending bitmap of its kind, one bit a slot, and enters
the list as entries free up, in the order given in :ref:`ready-order`. The list
has READY_ENTRIES entries, 32 since the per-context credits (see
:ref:`sizing`). The 11 groups reserve 22 entries, so 10 are shared.

Clocks, resets and modes
------------------------

==============  =============  =============  ====================  ==========================
clock           period, func   period, shift  enters                reaches
==============  =============  =============  ====================  ==========================
``clk``         943 ps         10 ns          north edge, centre    every partition and the top
``cfg_clk``     5 ns           10 ns          north edge, west      ``cce_cfg_node`` only
==============  =============  =============  ====================  ==========================

The two clocks are asynchronous to each other. Each reset asserts asynchronously
and is released through a reset synchronizer on its own clock. Inside the core,
registers take the synchronized reset synchronously. What each reset does alone
and how long it must be held are given in :ref:`resets`.

The modes are ``func`` and ``shift``. In shift both clocks run at the shift
period with ``scan_en`` and ``test_mode`` high. In test mode the resets come
straight from their pins, so the tester controls them. Full scan covers both
clock domains in separate chains. Scan flops replace every flop after synthesis,
clock gates take ``scan_en`` as their test enable, and SRAM chip enables are
held low while ``scan_en`` is high.

Registers without a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Data registers take no reset, and only the valids and states that qualify them
do. A four-state simulation after each reset (``make four-state``) once found
one that reached a control output, the host delivery's read index, which made
its availability mask unknown until it is decoded only with its command. We have
since read every clocked block of the RTL for the same case. Each register
without a reset is read only under a valid or state that is reset, or is loaded
at every edge from reset logic, so no unknown reaches a control output:

=====================  =============================================  ===============================================
unit                   registers without a reset                      read only under
=====================  =============================================  ===============================================
``cce_port_hold``      boundary register, held copy                   the valid that came in with them
slot table             each row's context, chunk, owner, position,    a grant, end or release of a written slot
                       length, phase and error select
ready list             entry slot and phase, age matrix, grant slot   ``entry_kind`` (reset); both age bits of a pair
                       and class                                      are written when the later entry is placed
pool                   held class, queue slots, ``hi_slot_id``        ``held``, the queue valids, ``hi_slot_valid``
work                   stage slots and kinds, late registers,         each stage's valid; ``stage_phase`` is loaded
                       ``chosen_slot``                                at every edge
map                    queue entries, lookup and write data           the queue valids and the stage valids
contexts               staging address, counters cleared on           ``core_rsp_valid``
                       restart, read data
egress                 header and host grant fields                   ``compose_valid``, ``tx_hdr_valid``,
                                                                      ``hx_grant_valid``
``cce_chunker``        port and skid data, message and chunk          ``port_valid``, ``skid_valid``; the push index
                       records, slot ids, bank indexes                is loaded at every edge
``cce_host_tx``        grant register, queue, read and deliver        the read command; the queue below the reset
                       copies, skid                                   grant pointer
``cce_ring_rx``        link data, chunk and arrival slots, CRC        the link and stage valids
                       pipeline, done slot
``cce_ring_tx``        grant and header values, read offset and       ``port_load``; stage data is loaded at every
                       bank, stage data, lane and CRC                 edge
``cce_cfg_node``       frame address and data, reply, core request    the frame state and ``cfg_out_valid``
                       and response
``cce_slice``          buffer entries, command boundary registers,    the reset commands; boundary registers load at
                       fill indexes, lane registers                   every edge, so one edge of the reset knows them
=====================  =============================================  ===============================================

Traffic is also simulated in four states (``make four-state-traffic``, seven
bench runs from an unknown start). It found the read phase's shift of the same
mask, and passes since that shift is decoded only with a read. Two bench runs
stay out of it, ``head_storm`` and ``paid_level``, because a forward cut short
is sent in full from bank rows that were never written. Its payload and CRC are
unknown there, which is data rather than control, and the bench cannot check
the inverted CRC.

This reading is not a proof. The four-state runs of the RTL and of each level's
netlists show no unknown at a control output after either reset.

Partitions and floorplan
------------------------

The die is a 4:1 strip, and the data flow sets its order from west to east: the
ring column of top logic, ``u_sched``, ``u_slice0`` to ``u_slice3``, and the
host column of top logic. A 12 um band of top logic runs along the north edge.
The planned channel between neighbouring regions is 6 um, against a limit of 12
um.

=====================  ======================================  =========  ======  ===============
region                 contents                                macros     util.   w x h (um)
                                                               (um2)
=====================  ======================================  =========  ======  ===============
``cce_slice`` (each)   7,200 cells, 4 SRAMs                    5,618      52%     102.6 x 142
``cce_sched``          43,000 cells, 5 SRAMs                   1,780      54%     124.4 x 142
ring column            ring ingress and egress, two 512-bit    0          --      35.7 x 142
                       CRC-32 networks
host column            chunker and host delivery               0          --      25.4 x 142
north band             register ring node, commands to the     0          low     632 x 12
                       slices, clock trunk
die                    about 111,000 placed cells, 21 SRAMs    24,250             632 x 158
=====================  ======================================  =========  ======  ===============

The plan sized the partitions at 134 um tall on a 600 x 150 um die, from an
estimate of 18,000 cells in each. At its first synthesis the scheduler came to
36,252 cells, and after its timing fixes to about 43,000, mostly its 128-slot
table and the ready list, so at 134 um the strip needs about 652 um. We keep the
4:1 outline and make the partitions taller instead. At a partition height of
142 um the partitions at their utilizations and the six 6 um channels take 618.8
um, the die is 142 + 12 + 4 = 158 um tall and 4 x 158 = 632 um wide, and the
13.2 um left over goes to the two columns in the plan's 28:20 ratio. The slice
keeps its four SRAMs, so it narrows from 114 um to 102.6 um, and each partition
is sized from its synthesized cell area with an allowance for placement repair
(8% in each, as placement added in the release layouts; run records).

======  ======================================================
edge    ports
======  ======================================================
west    ``ring_rx_*``, ``ring_tx_*``
east    ``host_in_*``, ``host_out_*``
north   ``cfg_*``, ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
======  ======================================================

Each slice places its four SRAMs in a row along its south edge, mirrored in
pairs so that the pins of each pair face a common logic gap with room for hold
buffers. The macros are 84 um tall, which leaves a band of about 56 um of logic
between the row and the slice's north edge. ``cce_sched`` places its five SRAMs in a row
along its south edge the same way. Macro placement, pin placement and the power
grid are scripts that find their objects by query.

Bus plan
~~~~~~~~

The top owns only M7, which is vertical, above the partitions, so the lane buses
cross the strip through feedthroughs in the partitions. Each slice has four
512-bit bus ports. ``e_in`` (west edge) and ``e_out`` (east edge) run west to
east, and ``w_in`` (east edge) and ``w_out`` (west edge) run east to west. A
slice takes its lane from position 0 of each incoming bus, shifts the other
three positions down by one and puts its outgoing lane at position 3. All four
copies are then identical and use all their pins. ``cce_sched`` passes both
buses through unchanged. The top reverses the lane order of the w bus at both
ends, so slice k holds lane k for every stream. The exact bit ranges are given
in :doc:`units`.

===================  ============  ===================  ==========================  ==========================
bus                  lanes         from, to             stations                    feedthroughs
===================  ============  ===================  ==========================  ==========================
ring-in (e)          4 x 128       ring column,         ring column write           ``cce_sched``, slices
                                   slice k              register, slice lane        0 to k-1
                                                        register
host-out (e)         4 x 128       slice k,             slice host-out buffer,      slices k+1 to 3
                                   host column          host column lane register
host-in (w)          4 x 128       host column,         host column lane register,  slices k+1 to 3
                                   slice k              slice host-in buffer
ring-out (w)         4 x 128       slice k,             slice ring-out buffer,      slices 0 to k-1,
                                   ring column          ``ring_tx`` lane register   ``cce_sched``
slice commands       65 bits       columns, all four    registered at both ends     none, north band
                                   slices
scheduler            about 460     ``cce_sched``, the   registered at both ends     none, north band
handshakes           bits          four top units
===================  ============  ===================  ==========================  ==========================

The lane buses run on M4 and M6 and are registered only at their two ends, so
each crossing takes one cycle. Two repeaters are placed in each partition a bus
crosses, at a quarter and three quarters of its width, which gives segments of
about 51 um in a slice and 62 um in the scheduler. With one repeater, the wire
across a channel from one repeater to the next was a whole partition long and
gave 375 ps of slew at the next partition's pin at SS. Each slice edge has 1,024 bus
pins. The macros block M1 to M4, so a bus wire on M4 must lie in the 50 um logic
band, and M6 takes the rest over the full height. At every second track, and
after the M6 straps, that is about 480 wires on M4 and 860 on M6 (estimates),
about 30% more than the buses need. Control between the columns, the scheduler
and the slices runs in the north band on M4 and M6, with repeaters about every
120 um, and enters the partitions through pins on their north edges. A script
checks this plan against the routed database.

Clock plan
----------

``clk`` enters at the centre of the north edge, and a trunk of buffers carries it
east and west along the north band to every group of sinks in the strip: the
five partition clock pins, the top's clock gates and the top's ungated
registers. Port delays count from the mean clock arrival at the port registers,
so the insertion delay is not spent from the port budgets. Two things are
spent. Each port register's offset from the mean comes off its port's budget,
and the 5% early and late derate on the insertion is paid on every port path,
because the reference register's clock and the port register's clock share only
the part of the tree above them. At FF that derate is most of the hold that the
ring and host inputs need (Timing budgets). ``cfg_clk`` enters at the west end
of the north edge and drives only the register ring node in the band.

The trunk is a balanced binary tree laid out along x. The root buffer at the
centre drives two nodes a quarter of the strip away, each of those drives two
nodes an eighth away, and the third level ends in eight taps 79 um apart, at
39.5 um plus a multiple of 79 um. Every tap therefore lies behind the same
number of stages and the same length of wire, five BUFx24 stages, because a run
longer than 80 um gets a repeater in its middle (the root's two runs of 158 um).
On the release layout a stage takes 29 to 38 ps at SS and 79 um of trunk wire
10 to 12 ps, on sign-off's extraction. Without repeaters the root's runs took about 120 ps to the first
nodes, against 90 ps with them, and their edges missed the tree's 35 ps slew
aim. With BUFx16f buffers the second-level nodes, each driving two runs of
79 um, saw 51 ps edges at SS, so every trunk buffer is a BUFx24. The trunk and
feed nets are routed on M6 and M7, which the band's control nets (M4 to M7)
share, at twice the layers' spacing. A tap serves 39.5 um to either side, so
the ring column (0 to 36 um) lies under tap 0 and the host column (606 to
632 um) under tap 7.

At each tap one feed buffer drives the top's clock gates and another its
ungated registers, and the tree builder builds only the trees below the feeds
and the gates. A clock gate whose registers lie under more than one tap is
copied, one copy a tap, and each gate stands at the middle of its registers.
The host column's skid and port gates, for example, had registers from 295 to
628 um, and 41 copies were made in all. A copy takes every input net of its
gate, and the trunk script stops if one differs.

A partition's registers come a whole partition tree after its pin, so each pin
takes the trunk output within 40 um that brings its registers nearest the
others. Outputs are ranked by stage at 32 ps a stage plus the partition's own
insertion. The scheduler, whose tree is the longest, can come no earlier than
from the west first-level node, and that sets the aim. Each slice takes the
output that comes nearest to it, which is a tap or a second-level node. Taking
the earliest
output within reach had put slices 0 and 1 on the root side, behind chains of
eight and nine pads that also shortened their common clock path with the
columns.

Each group (a partition pin with the partition's own mean insertion, a gate's
registers, or a feed's registers) is then delayed by a chain of pad buffers at
its root to one target arrival at SS, with a common chain at each feed and the
rest at each gate or pin. A pad is 12 to 29 ps at SS, so the last pad of a chain
takes the size and threshold that comes nearest to the need, or is left out
where none comes nearer than none. The balance runs three times: after the tree
on placement estimates, after global routing, and in the routed ECO on extracted
wires, because the placement estimate saw the column groups balanced where
global routing and extraction put the ring column's gated trees 16 ps after the
port registers' mean and the host column's 13 ps before it. After the tree the
target is the latest group, which is the ring column's port gate of 768
registers. A later pass keeps the target at the latest group that has no pad to
give up, takes pads out of groups that came out late, and measures every group
again after its pads, up to three rounds. ``cfg_clk`` is balanced after the tree
only, since its ports have 2.5 ns and its paths to ``clk`` are bounded apart.
The partitions' registers then arrive with the top's, so the mean that flat
timing takes over every register of the assembled design is the top's own
(Timing budgets). The scripts are ``clock_trunk.tcl``, ``clock_balance.tcl`` and
its two later passes at the top.

The trunk leaves its taps up to 17 ps apart on the release layout (200 to
217 ps at SS), the west taps later, since the scheduler's pin and its pads hang
on the west first-level node. The balance takes that up with the rest. Hold is repaired once, by the
routed ECO on extracted wires, and not on the tree or after global routing,
where estimated wires had left 6,955 of release 1.2's 14,279 hold buffers in
chains whose paths met hold at FF without them (run record of release 1.3). The
tree's own repair is for setup and still pads a few ends, and the repair after
global routing keeps to long wires and setup.

The budgets below were estimates at the slow corner, the scheduler's
re-derived below. The measured figures are the sign-off command's from R9, the
release ``make signoff`` of commit ``8e24be1`` (register clock pins at SS;
README).

===============================================  ================  ============================
item                                             budget            measured
===============================================  ================  ============================
insertion, partition clock pin to the mean       180 ps slice,     173.5 ps slice, 188.6 ps
register                                         200 ps scheduler  scheduler
mean clock arrival of the top's registers        none              468 ps
port register offset from the mean arrival       +/- 15 ps         within 9.0 ps (slice), 12.1 ps
                                                                   (scheduler), 9.7 ps (top)
offset between launching and capturing sinks of  22 ps             at most 18.7 ps, the top's
one strip crossing                                                 and the slice's port
                                                                   register offsets added
===============================================  ================  ============================

Both partitions meet their insertion budgets, and the top's port registers lie
within 9.7 ps of their mean. The top's insertion at its registers is 468 ps at
SS, against about 414 ps in release 1.2: the balance brings every group to the
latest, which is the ring column's port gate of 768 registers. Flat timing,
whose mean counts the partitions' registers as well, reads 470.3 ps over all
registers and 467.9 ps over the top's own (README). The crossing's offset of
22 ps is tighter than two port register offsets of 15 ps would allow, and the
measured offsets of the top and the slice add up to 18.7 ps within it.

The first trees put the partitions' insertion far over its budget. Reading them
showed the cause. Without a buffer list the tree builder took RVT buffers, at
about 40 ps a stage at SS, and every register was balanced to the longest
branch, which had six to nine stages. The largest gated branches (the
scheduler's age matrix gate with 1,275 registers, and the slice's boundary gate,
whose 331 registers spread over the whole slice) sat three or four stages deep
on either side of their gate, the wrapper's RVT ICGx1 drove a single buffer, and
every other branch was padded with fanout-1 buffers up to them. A looser slew
aim gave fewer stages that were each slower, and no shorter tree. The trees are
now built of LVT buffers in the slice and at the top and of SLVT buffers in the
scheduler, whose SLVT share has room for them, and every clock gate is an LVT
ICGx2. On the placed partitions of ``d779f7f`` this took the mean insertion at SS
from 308 to 202 ps in the slice and from 363 to 222 ps in the scheduler, with
the skew and the port registers' offsets within their limits.

The scheduler's tree stayed 34 ps over the budget with the tree builder's
settings alone (seven stages for 9,311 sinks, its clock gates about 120 ps down
the tree, and copies of the gates, a skew limit of 45 ps or clusters of 40 sinks
changed nothing). Three designed trees were then tried on the placed scheduler
and judged at the tree step, each with the gates at their registers and the
tree builder building only below the taps: a grid of 17 taps fed column by
column from a root at the pin, a trunk split by direction with repeaters at
most 80 um apart, and 27 to 45 taps placed at the centres of register clusters
and fed by a repeated trunk. All three came out at 218 to 239 ps before any
balance, later than the builder's own tree (223 ps in the same session),
because each trunk stage took 40 to 50 ps against the builder's 35 to 45, and
balanced to their latest group they would have put the mean past 250 ps.

What the partitions take from this is the gates. Placement leaves a clock gate
beside the logic of its enable, up to 104 um from its registers in the
scheduler, so each gate is moved to the middle of its registers before the tree
(``partition_clock.tcl``), and the gates are ICGx8DC, which drive most groups
without a buffer behind them (SLVT in the scheduler, LVT in the slice). Together
they took the mean insertion at SS from 225 to 205 ps at the scheduler's tree
step and from 215 to 196 ps on its routed layout, and in the slice from 183 to
175 ps. The scheduler is still over 180 ps, for three reasons: the
south-western gates of the map and the contexts lie 180 to 190 um from the
clock pin, where repeated clock wire costs about 0.55 ps/um at SS; the groups
that spread over the whole partition need about 90 ps behind their gate; and
about 840 first-level sinks need four levels of 35 to 45 ps ahead of the gates.

The budget is therefore re-derived. A partition's insertion is spent only
through the derate on the part of the clock that a boundary path's launch and
capture do not share. The top's trunk and balance put the partition's
registers at the top's arrival, so that part is the partition's own insertion
on one side and the top's tree below the trunk node on the other, and each
boundary path pays 5% of both at SS, early against late: about 0.1 x 200 = 20 ps
for the scheduler. The launch hop of 150 ps and the capture hop of 180 ps in the
strip crossing budget carry that (Strip crossing), and the partitions' own port
budgets count from their mean arrival, so the insertion itself costs them
nothing. The insertion budget is 200 ps for the scheduler and stays 180 ps for
the slice. Each partition's sign-off, with its port budgets, and flat timing of
the assembled design show that the budgets close (README).

Power plan
----------

The partitions route signals and power on M1 to M6, and their grids end in
horizontal M6 straps. The top routes signals on M1 to M7. Its vertical M7 straps
join the partitions' M6 straps and its own grid, and M8 and M9 carry power from
the supply sources down to M7. Because the drops of the two levels add, the 3%
static drop allowed on each rail is split: 2% for the top, from the
sources to the partition straps, and 1% inside a partition. For the drop
analysis each ``fakeram_256x128`` draws 3 mW and each smaller SRAM 1 mW, which
is 12 mW of macro power in a slice, 5 mW in the scheduler and 53 mW in all. Cell
power comes from the activity of the testbench's sustained workload.

The supply sources are the bumps of a micro-bump array over the die. The M9
straps run north to south and the M8 straps east to west, 10.8 um apart for each
rail. Each rail has a bump column every 43.2 um, on every fourth of its M9
straps, at six heights 26 um apart (13, 39, 65, 91, 117 and 143 um), and the VDD
and VSS columns alternate. The VSS strap at the west edge has a column of its
own, so there are 90 VDD and 96 VSS bumps.

==========  ==========  =====================  ===============================
layer       width (um)  pitch per rail (um)    direction
==========  ==========  =====================  ===============================
M9          2.0         10.8                   north to south, bumps on top
M8          2.0         10.8                   east to west
M7          0.544       5.4                    north to south, over the whole
                                               strip, joined to the
                                               partitions' M6 straps
==========  ==========  =====================  ===============================

The grid was sized from the drop of the earlier grid, with 1.6 um straps on M8
and M9 21.6 um apart, M7 straps 10.8 um apart and bumps at three heights, which
read 3.0% on VDD and 3.4% on VSS at the slices (21.0 and 24.1 mV, layout of
``d779f7f``). Each slice draws 27 mW and the scheduler 24 mW. We ran the
sign-off drop analysis of that layout again with each layer's sheet resistance
changed in turn, which stands for a change of its strap width or count, and with
the bumps moved:

==========================================================  ============  ============
change to the earlier grid                                  VDD (mV)      VSS (mV)
==========================================================  ============  ============
none                                                        21.0          24.1
M9 without resistance                                       13.0
M8 without resistance                                       12.6
M7 without resistance                                       15.7
V6 to V8 without resistance                                 20.1
M8 and M9 twice the conductance                             15.6          17.6
a bump on every M9 strap, three heights                     15.5
the same, with M8 and M9 twice the conductance              12.6          13.7
bumps at six heights on every second strap, M8 and M9       14.0          13.9
twice the conductance
the same, with M7 twice the conductance                     13.2          13.0
the same, with M8 and M9 2.5 times the conductance          12.2          12.0
==========================================================  ============  ============

A bump on every strap would put the VDD and VSS bumps 10.8 um apart, which is
tighter than a micro-bump array, so we doubled the heights instead. M8 and M9
straps may be at most 2 um wide, so the rails take twice as many 2 um straps,
2.5 times the earlier conductance, and M7 twice as many straps. The last row is
the grid that is built, and we expect 12.2 mV (1.7%) on VDD and 12.0 mV (1.7%)
on VSS, before the changes that the new layout brings. Fed only at the supply
pins on the die's edge, the top's drop read 8.3%.

Timing budgets
--------------

Setup is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold at FF as well.
Clock uncertainty is 30 ps for setup and 8 ps for hold. The SRAMs have a typical
view only, so they carry a 10% derate, and every figure that rests on them is an
estimate.

Top level
~~~~~~~~~

The port delays of the top follow from the specification's shares of the period.

===========================================  ===========  ============  ===========================
ports                                        input delay  output delay  left inside after setup
                                                                        uncertainty
===========================================  ===========  ============  ===========================
``ring_rx_*``, ``ring_tx_*``                 613 ps       613 ps        300 ps
``host_in_*``, ``host_out_*``                377 ps       377 ps        536 ps
``cfg_*`` and chain 15 (``cfg_clk``)         2.5 ns       2.5 ns        2.47 ns
chains 0 to 14, ``scan_en``, ``test_mode``   472 ps       472 ps        441 ps
(func)
every port (shift)                           5 ns         5 ns          4.97 ns
===========================================  ===========  ============  ===========================

The ring links keep 65% of the period outside because the transport engine sits
across the packet buffer, so the ring port registers must sit at the west pins.
The host streams keep 40% because the DMA abuts, and the register ring 50%. The
scan ports carry no functional data and are timed at half a cycle. Minimum
delays are zero at the top's ports, so hold at the block's pins is met inside
the block. The partitions' inputs take the earliest arrivals that the top gives
them (Partition ports).
The reset pins assert asynchronously, and only their wire delay is bounded, to
one period of the clock they reset. Paths between ``clk`` and ``cfg_clk`` pass
only through the register ring node's synchronizers and the data they qualify,
and are bounded to one core cycle.

.. _crossing:

Strip crossing
~~~~~~~~~~~~~~

A signal that crosses the strip is registered at both ends and gets one cycle,
913 ps after setup uncertainty. The longest crossings run between the ring
column and slice 3: about 470 um, through ``cce_sched`` and three slices. We
split the cycle into hops and give each level its share:

=============================================================  ======
hop                                                            budget
=============================================================  ======
launch: clock to output and drive to the region's edge         150 ps
feedthrough across a slice, pin to pin                         135 ps
feedthrough across ``cce_sched``, pin to pin                   151 ps
capture: pin to register, including setup                      180 ps
=============================================================  ======

The longest crossing then takes 150 + 151 + 3 x 135 + 180 = 886 ps with the 5%
OCV applied. The 27 ps left cover the five channel wires, about 1 ps each
across a channel of at most 12 um (an estimate), and 22 ps of clock offset
between the crossing's two ends (Clock plan).

A feedthrough is two repeaters and the wire between the pins, so its delay grows
with the partition's width. The scheduler is 124.4 um wide and a slice 102.6 um,
so the scheduler's share is the slice's 135 ps times 124.4 / 102.6, which is
164 ps, less what the cycle does not hold: 151 ps. With 125 ps, an even split
of the remainder, its feedthroughs missed by 15 ps at sign-off while the slices'
met theirs once the lanes were interleaved (Bus plan).

The first split gave 150 ps to each slice feedthrough and to the capture hop and
100 ps to the scheduler's feedthrough. On the first routed partitions, with one
repeater in each, a slice feedthrough took 138 ps and a scheduler feedthrough
121 ps at SS, and a capture hop missed by up to 34 ps. The derated clock of the
port register and the hold buffers that a zero minimum delay calls for take
about 60 ps of the capture hop before any wire. The feedthroughs now carry two
repeaters each, and the split above moves 30 ps from the slice feedthroughs to
the capture hop.

Partition ports
~~~~~~~~~~~~~~~

A partition's port budget is the hop budget seen from its pins, counted like the
top's from the mean clock arrival at its port registers. A registered input gets
the crossing less its capture hop, 913 - 180 = 733 ps, and a registered output
the crossing less its launch hop, 913 - 150 = 763 ps. For a feedthrough only the sum of
its input and output delay matters, 913 ps less its pin-to-pin hop, and we split
that sum evenly. The partition's reset comes from the top's reset synchronizer
without a register and fans out to every register inside, so it gets more of the
cycle inside than a handshake does. The scan ports take the top's delay plus 100
ps (func) or 1 ns (shift) for the top's wiring to the partition's north edge.
Functional ports keep their functional budgets in shift mode.

Registered ports count from the mean clock arrival at the partition's registers.
A feedthrough meets no register inside, so its delays count from the clock at
the port. Counted from the mean arrival, the derated insertion of the reference
register came off the pin-to-pin hop once for the launch and once for the
capture, about 50 ps in the scheduler.

=============================================================  ===========  ============  ======
``cce_slice`` ports                                            input delay  output delay  inside
                                                               (ps)         (ps)          (ps)
=============================================================  ===========  ============  ======
``e_in[127:0]``, ``w_in[127:0]``, ``ri_*``, ``hi_*``,          733                        180
``ro_*``, ``ho_*``
``e_out[511:384]``, ``w_out[511:384]``                                      763           150
``e_in[511:128]`` to ``e_out[383:0]``, ``w_in[511:128]`` to    389          389           135
``w_out[383:0]``
``rst_n``                                                      400                        513
``scan_in``, ``scan_en``, ``scan_out`` (func)                  572          572
``scan_in``, ``scan_en``, ``rst_n``, ``scan_out`` (shift)      6,000        6,000
=============================================================  ===========  ============  ======

=============================================================  ===========  ============  ======
``cce_sched`` ports                                            input delay  output delay  inside
                                                               (ps)         (ps)          (ps)
=============================================================  ===========  ============  ======
handshake inputs from the top's units                          733                        180
handshake outputs to the top's units                                        763           150
``e_in`` to ``e_out``, ``w_in`` to ``w_out``                   381          381           151
``rst_n``                                                      400                        513
``scan_in``, ``scan_en``, ``scan_out`` (func)                  572          572
``scan_in``, ``scan_en``, ``rst_n``, ``scan_out`` (shift)      6,000        6,000
=============================================================  ===========  ============  ======

The handshakes between the scheduler and the host column cross four slices in
the north band and fit the same 733 ps (inputs) and 763 ps (outputs) as the lane
data.

The minimum input delays come from the top. A zero minimum delay made the flow
pad every input path for hold inside the partition, up to three buffers and
110 ps at SS on a slice's own lane, which the input's setup then missed. We
measured the earliest arrival at every partition input in the assembled design
at FF (flat timing with the partitions' routed netlists and parasitics, layout
of ``d779f7f``), counted from the mean clock arrival at that partition's
registers, and took the smallest over the instances of each port group less a
margin of 5 to 15 ps. One SDC serves the four slices, so slice 3's own w lane,
which comes straight from the host column, sets that group. The other groups are
set by the partition nearest their source.

=========================  ==========================  ==========================  =========
port group                 earliest arrival, FF (ps)   where                       -min (ps)
=========================  ==========================  ==========================  =========
slice ``e_in[127:0]``      98.5                        ``u_slice0``                90
slice ``w_in[127:0]``      27.2                        ``u_slice3``                20
slice ``hi_*``             37.3                        ``u_slice0``                30
slice ``ho_*``             66.1                        ``u_slice0``                55
slice ``ri_*``             40.3                        ``u_slice0``                30
slice ``ro_*``             31.3                        ``u_slice0``                25
scheduler ``rx_*``         32.5                        ``u_sched``                 25
scheduler ``tx_*``         56.4                        ``u_sched``                 45
scheduler ``eg_*``         69.4                        ``u_sched``                 60
scheduler ``root_*``       88.3                        ``u_sched``                 80
scheduler ``host_*``,      113.7                       ``u_sched``                 105
``hx_*``
scheduler ``core_*``       121.6                       ``u_sched``                 110
scheduler ``hi_take``      143.0                       ``u_sched``                 130
=========================  ==========================  ==========================  =========

Feedthrough inputs, the reset and the scan ports keep a minimum delay of 0. The
flat timing of the assembled design checks every one of these figures again on
each layout.

.. _sizing:

Sizes and margins
-----------------

The cell counts are estimates. Each partition and the top logic hold about
18,000 cells, so the block holds about 108,000 placed cells and 21 SRAMs. We
size a region from its cells at about 0.13 um2 each (a scan flop takes 0.36
um2), its macros and its utilization. A ``fakeram_256x128`` is 16.72 x 84 um
(1,404.5 um2), a ``fakeram7_256x32`` 8.36 x 42 um and a ``fakeram7_256x34`` 8.93
x 42 um.

====================  ===============  ===========  ======  =============  =============
region                cells (um2)      macros       util.   area needed    outline
                                       (um2)                (um2)          (um)
====================  ===============  ===========  ======  =============  =============
``cce_slice``, plan   2,340            5,618        52%     15,304         114 x 134
``cce_sched``, plan   2,340            1,780        54%     7,630          57 x 134
``cce_slice``         1,609 + 8%       5,618        52%     14,149         103.5 x 142
``cce_sched``         7,515 + 8%       1,780        54%     18,332         133.5 x 142
====================  ===============  ===========  ======  =============  =============

The plan's rows come from the estimate above. The measured rows take the
synthesized cell area with every flop at its scan flop's size (1,379 + 230 um2 in
the slice, 6,826 + 689 um2 in the scheduler) and the placement allowance, as
``size.tcl`` works them out for the release layouts (area needed is the core). The ring and host columns take what the strip leaves, 35.7 and
25.4 um.

The ready list is the scheduler's main lever on size. Its age matrix alone holds
N(N-1)/2 bits, which is 496 at 32 entries, 1,128 at 48 and 2,016 at 64, and the
pick logic grows with it. Throughput does not depend on the size within that
range. The cell count is taken at the first synthesis of each level, and
READY_ENTRIES is then set between 32 and 64 to come nearest to 108,000 placed
cells in all. If the complete design is still off, the planned size is corrected
here, and no logic is added or removed to reach a count. At most 25% of the
cells of each level may be SLVT cells.

The first synthesis gave 7,038 cells for the slice, 36,252 for the scheduler and
24,293 for the top's own logic. The trial placement at 48 entries gave 107,116
placed cells with taps aside, and each entry adds about 280 (the scheduler
synthesized to 37,810, 40,424 and 44,295 cells at 32, 48 and 64 entries), so
READY_ENTRIES is 51. The scheduler's later timing and reset fixes added about
2,900 cells, and the design now places 110,870 cells with taps aside, 2.7% above
the planned 108,000. The partitions' planned sizes are corrected in the
floorplan table above.

The per-context ring credits (design review S2) grew the scheduler, so we set
READY_ENTRIES again to keep its synthesized cell area from growing. Synthesis of
``cce_sched`` alone, on the same script and constraints, gave:

=========================================  ======  =========  ===========
RTL                                        cells   registers  area (um2)
=========================================  ======  =========  ===========
before the change, 51 entries              45,172  9,746      8,330.5
with the change, 51 entries                51,170  10,173     8,942.7
with the change, 34 entries                46,827  9,170      8,348.6
with the change, 32 entries                45,942  9,071      8,219.5
=========================================  ======  =========  ===========

READY_ENTRIES is therefore 32, the lowest size the requirements accept, and the
scheduler's cell area is 1.3% below its area before the change, with 1.7% more
cells. The 51-entry row was taken before two compares were shared (the
admission of the 11 groups and the set-aside limit of the nine pools), and the
34-entry row before the last fix of the in-use counts, so both are a little
high. The 32-entry list leaves 10 shared entries beside the
22 reserved ones.

The top's share of the change (the set-aside queues and the ring credit turns in
``cce_ring_rx``) and the later fixes are now in every level's synthesis, and the
floorplan was re-derived from them: each level's outline follows from its
synthesized area at the floorplan step, and the strip still fits the die. The
final layouts of release 1.4 (``make cell-counts``) hold these placed cells,
with taps and fill apart, against release 1.3's:

=============  =======================  =======  ============  ======  =====
level          placed cells             logic    hold buffers  clock   taps
=============  =======================  =======  ============  ======  =====
``cce_slice``  10,788 (10,788)          9,950    674           164     2,072
``cce_sched``  56,855 (60,383)          54,847   900           1,108   2,905
top logic      41,989 (40,374)          33,463   7,522         1,004   3,087
block          141,996 (143,909)        128,110  11,118        2,768   14,280
=============  =======================  =======  ============  ======  =====

Logic counts the synthesized cells with the buffers and resized cells of the
timing repairs, and clock the tree's buffers, the clock gates, the SRAM clock
buffers and, at the top, the trunk, its feeds and pads. The block places
141,996 cells, 31% above the planned 108,000. The logic alone is 19% above it,
mostly in the scheduler (48,733 synthesized cells against about 18,000 planned,
for the per-context ring credits and the fixes since), and the hold buffers
take 11,118 more, 18,108 in release 1.2. No logic was added or removed to come
nearer the planned count.

Measured
--------

The figures below come from the runs that the run records name. Slacks rest on
the SRAMs' typical view, so they are estimates.

==============================  =====================  ==================================
figure                          measured               run
==============================  =====================  ==================================
forward latency                 9 cycles               bench, ``test=latency``, on the RTL
                                                       and on the netlists of every level;
                                                       ``make latency-netlist`` on the
                                                       assembled final netlists of
                                                       ``8e24be1`` (R9)
ring egress                     1,000 flits per 1,000  bench, ``test=workload``
                                cycles
synthesized cells               7,692 a slice, 48,733  R9, the ``make signoff`` of
                                scheduler, 26,931 top  ``8e24be1``
die                             632 x 158 um, 4.000    4:1 placement
setup WNS at SS, sign-off (ps)  +5.9 slice, +12.1      R9
                                scheduler, +23.5 top
hold WNS, sign-off (ps)         +8.0 slice, +9.4       R9
                                scheduler, +4.7 top
flat timing (ps)                setup +11.3 at SS,     R9, ``make flat-timing``
                                hold +6.7 at FF
static drop                     0.64% slice, 0.45%     R9
                                scheduler, 1.17% top
clock pin slew at TT (ps)       25.1 slice, 26.3       R9
                                scheduler, 27.6 top
==============================  =====================  ==================================

RTL freeze
----------

The RTL is frozen at commit ``40168c3``. The last changes before it came from
the first routed runs: boundary registers in place of clock gates enabled from
input ports, an always-open gate on the boundary registers' clock, the reset
synchronizer's output written as an OR, and the host delivery's read index
decoded only with its command. Any later change to the RTL needs a reason from a
report, a review or a failing test, and the bench's coverage (at least 90% of
lines and branches) runs in CI. The changes since the freeze:

========================================  ==================================================
change                                    reason
========================================  ==================================================
Early forward copied from the ring-in     The bench run ``test=grants`` failed with an idle
lane into the ring-out buffer             cycle on ``ring_tx`` between an early forward and
(``ro_copy``, ``ro_copy_idx``)            the root chunk granted behind it. The forward read
                                          its flits from the banks in order, two edges after
                                          each write, so it held the ring-out bank turn at
                                          every edge up to its D7, and the next chunk's first
                                          group could not be read in time for every phase.
                                          The copy leaves the bank turns to the next chunk,
                                          and the forward latency stays at 9 cycles.
Error bit of a host grant selected per    Sign-off of the routed scheduler at SS failed setup
slot in the slot table                    by 14.3 ps at ``u_egress.hx_grant_user[10]``, from
                                          ``u_ready.grant_slot_q``. The error bit was found
                                          by two dependent selects in one cycle, the slot's
                                          context from the 128-entry slot table and then that
                                          context's pending error. Each row now selects its
                                          own context's pending error, so the grant reads the
                                          bit through one 128-way select. Function and cycle
                                          are unchanged, for about 2% more area in synthesis.
Per-context ring credits: four ring       Design review S2 showed that contexts on different
ports for the context, nine credit        ring orders deadlock on shared ring credits, and the
pools, set-aside slots held by ring       review of that change (T1 to T10) added the disable
ingress, one-a-cycle slot return, ring    and enable rules, the one-a-cycle return, late
credits taken one cycle late, 11          credit payment, errors charged to ``ring_rx_ctx``,
ready-list groups, link error bit,        the link error bit, 8-bit in-use counts and a
READY_ENTRIES 32                          smaller list. The bench run ``test=head_storm``
                                          showed the stale slot offer of ring ingress.
A queue for each ownership map event      The bench run ``test=head_storm`` (seed 11) lost
source, and an end merged into its        map events (``event of source N lost``). Heads in
waiting arrival                           back-to-back cycles bring an arrival and an end
                                          each, two events a cycle, and each source had one
                                          holding register. A bad end now removes its
                                          waiting arrival, so a chunk cut short needs no map
                                          write, and the queues are sized in Scheduler.
Host delivery's read mask decoded only    In a four-state simulation of traffic on the RTL
with a read                               no delivery left ``host_out``. The mask shifted a
                                          zero by the phase of the chunk being read, a
                                          register without a reset, and an unknown shift
                                          made every bit unknown from the first edge after
                                          reset. Two-state behaviour is unchanged. The
                                          project check ``make four-state-traffic`` runs
                                          seven bench runs in four states.
A ring credit payment in the two cycles   Tracing the disable rules (interface, Context
after a disable or a fall of              enable and disable) through the ready list showed
``ring_tx_up`` is dropped (``zeroed``,    that a continue or lap entry granted in the cycle
``zeroed_before``)                        of its context's disable paid its nine credits
                                          from the count that the disable had just zeroed.
                                          The 10-bit count wrapped to 1015 in a simulation
                                          of the ready list alone, and the context's
                                          forwards would have left without credit. The bench
                                          run ``test=disable_grant`` then showed the same
                                          for a grant in the next cycle, whose eligibility
                                          is a cycle behind the count.
No credit train starts for a context in   The same trace showed that a train loaded for a
the cycle of its disable                  context in the cycle of its disable escaped the
                                          abort, which looks only at the train under way.
                                          Its nine pulses went out after the disable while
                                          the slot stayed set aside and was advertised again
                                          at the next enable, so the predecessor would have
                                          held nine credits more than the pool has slots.
                                          The bench run ``test=disable_train`` judges it.
========================================  ==================================================
