Interface specification
=======================

Azulene-CCE talks to three neighbours. The transport engine sits on the west
edge and exchanges chunks with the engine over two credit-based flit links, one
in each direction. The host DMA sits on the east edge and streams messages in
and takes delivered chunks out as AXI4-Stream. The register ring enters on the
north edge. All ports are sampled and driven on the rising edge of ``clk``,
except the ``cfg_*`` ports, which belong to ``cfg_clk``. The clock periods and
port timing are given in :doc:`specification`.

.. _ports:

Ports
-----

=======================  ===  ========================================================
port                     dir  meaning
=======================  ===  ========================================================
clk                      in   core clock
rst_n                    in   core reset, active low
cfg_clk                  in   register ring clock
cfg_rst_n                in   register ring reset, active low
scan_en                  in   scan shift enable
test_mode                in   test mode: resets come straight from the pins
scan_in[15:0]            in   scan chain inputs
scan_out[15:0]           out  scan chain outputs
ring_rx_valid            in   a flit is on the link
ring_rx_head             in   the flit is a head
ring_rx_tail             in   the flit is a tail (D7)
ring_rx_class            in   the flit's credit class, 0 scatter, 1 ring
ring_rx_ctx[2:0]         in   the flit's context
ring_rx_data[511:0]      in
ring_rx_crc[31:0]        in   valid with the tail
ring_rx_credit[1:0]      out  one pulse returns one flit of credit of that class
ring_rx_credit_ctx[2:0]  out  the context of a ring credit on ``ring_rx_credit[1]``
ring_rx_up               out  the engine's ingress is up
ring_tx_valid            out
ring_tx_head             out
ring_tx_tail             out
ring_tx_class            out
ring_tx_ctx[2:0]         out
ring_tx_data[511:0]      out
ring_tx_crc[31:0]        out
ring_tx_credit[1:0]      in   one pulse grants one flit of credit of that class
ring_tx_credit_ctx[2:0]  in   the context of a ring credit on ``ring_tx_credit[1]``
ring_tx_up               in   the transport engine's side of egress is up
host_in_tvalid           in
host_in_tready           out
host_in_tdata[511:0]     in
host_in_tkeep[63:0]      in
host_in_tlast            in   end of message
host_in_tuser[2:0]       in   context, constant through a message
host_out_tvalid          out
host_out_tready          in
host_out_tdata[511:0]    out
host_out_tkeep[63:0]     out
host_out_tlast           out  end of chunk
host_out_tuser[10:0]     out  {error, chunk[6:0], ctx[2:0]}
cfg_in_valid             in
cfg_in_data[31:0]        in
cfg_out_valid            out
cfg_out_data[31:0]       out
=======================  ===  ========================================================

Ring links
----------

A chunk crosses a link as nine flits in nine consecutive cycles with
``ring_*_valid`` high: the head flit H with ``ring_*_head``, data flits D0 to
D6, and D7 with ``ring_*_tail``. ``ring_*_class`` carries the chunk's credit
class and ``ring_*_ctx`` its context on every flit, and both stay the same
through the chunk. They travel beside the chunk, not in it, so a corrupted
header cannot move a chunk or its credits into another class or context. The
header layout, the CRC and the zero fill of bytes past the chunk's length are
given in :ref:`head-flit`.

Scatter credits are counted per link, and ring credits per link and context,
both in flits. We call each of these counts a credit pool: the scatter pool and
the eight ring pools. One pulse on ``ring_*_credit[0]`` gives one flit of
scatter credit. One pulse on ``ring_*_credit[1]`` gives one flit of ring credit
to the context on ``ring_*_credit_ctx`` in the same cycle, and
``ring_*_credit_ctx`` means nothing without that pulse. Each flit sent spends
one credit of its chunk's pool, and a sender starts a chunk only when that pool
holds at least nine credits. Ring credits are kept per context because
contexts may run round the same peers in different ring orders. A peer's ring
predecessor then differs from context to context, and only credits of the
chunk's own context keep a free buffer on each context's ring.

On ingress the engine advertises nine pulses in nine consecutive cycles for
every slot it sets aside, one slot at a time on each credit wire. When ring
slots of several contexts wait to be advertised, the contexts take turns in
ascending order from the one after the last served, starting at context 0 after
a core reset. The engine sets at most four slots of each pool aside at once, so
the transport engine holds at most 36 scatter credits and 36 ring credits of
each context, 324 in all. No credit is returned while ``ring_rx_up`` is low.

A ring pool is advertised only while its context is enabled. Slots are set
aside for it all the same, and when the context is enabled every slot then set
aside for its pool is advertised (four at most, so 36 pulses). When the context
is disabled, its slots still waiting to be advertised are dropped, and so is
the rest of a train of pulses under way. The engine also zeroes its egress count
of that pool at the disable, and counts the ring credits of that context again
from the next pulse. This lets software move a context to a new ring order, in
the sequence given in :doc:`integration`.

On egress the engine counts the credits of each pool up to 1,023, and holds
none while ``ring_tx_up`` is low. How a grant spends them is given in
:ref:`credit-order`. After ``ring_tx_up`` falls, a flit can leave only in the
first cycle in which it is low, never later while it stays low, and not in the
cycle after a low of one cycle. Such a flit belongs to the chunk open on egress at
the fall (the chunk with a flit on ``ring_tx`` in that first low cycle, or whose
head left before it and whose tail did not), which is abandoned, and the transport
engine discards it. Every other granted chunk stays queued and leaves whole after
the rise, in grant order, each once nine credits of its pool have been received
after the rise. A chunk of the ring class that still waits for those credits when
its context is disabled is dropped instead, once it reaches the head of the queue.
The abandoned chunk and a dropped one each count once in register +5.

The engine checks each received chunk. The outcomes are:

=====================================================  ========================================================
received                                               outcome
=====================================================  ========================================================
a good chunk that passes the parse check               stored, delivered unless this peer is the root, and
                                                       forwarded when the forwarding rule asks for it
CRC mismatch at D7                                     the chunk is bad
``ring_rx_valid`` low inside a chunk                   the chunk ends bad at the gap, and its later flits
                                                       are dropped as flits outside any chunk
a head inside a chunk                                  the open chunk ends bad, and the new head starts a chunk
``ring_rx_tail`` before D7, or missing on D7           the chunk ends bad at that flit
a head that fails the parse check                      the chunk is bad and is not forwarded
a flit outside any chunk, or a head whose pool has no  the flit, or the whole chunk, is dropped and every
slot set aside                                         dropped flit is counted in register 0x0002
=====================================================  ========================================================

A bad chunk is never delivered, and the errors field of the context on
``ring_rx_ctx`` counts it. That context's next delivery carries the error bit,
even when the header names another context. If its forward was granted before the fault showed, the
forwarded copy is sent in full with its CRC inverted. A forward not yet granted
is dropped if it still waits in the pending bitmap, and is sent with its CRC
inverted if it already holds a ready-list entry. A head fails the parse
check when its context is not enabled, when its context differs from
``ring_rx_ctx``, when its owner or position is not below the ring size, or when
it is of the scatter class and names another peer as the owner. The root's
choice between scatter and lap entry, the forwarding rule and the fields of an
outgoing header are given in :ref:`protocol-rules`.

A head whose context differs from ``ring_rx_ctx`` while its chunk's CRC is good
shows a fault in the transport engine's sideband, not in the data. The slot it
took has then been charged to the wrong pool, and the credits of two pools no
longer match the slots behind them. The engine sets the sticky link error bit
(register 0x0001, bit 2), which only a core reset clears, and software must then
apply a core reset.

Host ingress
------------

The host sends a broadcast as one message on ``host_in``: the beats up to and
including the one with ``host_in_tlast``. ``host_in_tuser`` names the context
and is taken from the message's first beat. ``host_in_tkeep`` is all ones on
every beat except the last, where it is a run of ones from bit 0 with at least
one bit set. Bytes whose keep bit is low are sent on the ring as zero.

The message is cut into chunks of eight beats (512 bytes). Chunk i holds beats
8i to 8i+7, and the last chunk ends at the beat with ``host_in_tlast``. Its
length is 64 bytes for each beat but its last, plus the keep bits set in the
last beat. A message holds at most 128 chunks. A message that goes on past its
128th chunk ends there: that chunk closes the context, and the beats after it are
taken and dropped and counted once in the context's errors. A last beat whose
keep bits are all low carries no byte, so the message ends at the beat before it,
and such a beat after the 128th chunk is not counted.
A message with no byte at all is dropped and counted, and the context stays open.

A context is open for host ingress while it is enabled, this peer is its root
and its message has not yet ended. Its message closes after the beat with
``host_in_tlast`` and stays closed until the context is enabled again, so the
host sends one message per enable. A message on a context that is not open is
taken and dropped, beat by beat, and counted once in that context's errors. The
engine lowers ``host_in_tready`` only to wait for a free slot or buffer space
(four root chunks at most wait for their owner's lookup),
and holds it low during reset.

Host delivery
-------------

Every good chunk received by a peer other than the context's root is delivered
to the host once, as a packet of one to eight beats with ``host_out_tlast`` on
the last. ``host_out_tkeep`` is all ones except on the last beat, where it marks
the bytes that remain of the chunk's length from bit 0. ``host_out_tuser`` holds
the context and chunk index of the packet and stays the same through it. Its
error bit is set on the first delivery of a context after one of that context's
chunks was dropped as bad, and that delivery clears it. The packet that carries
it is itself good.

Chunks come out in the order their deliveries were granted, not in index order,
so the host places each chunk by its index. The
beats of one chunk are not interleaved with another chunk's.

.. _register-ring:

Register ring
-------------

A frame is two beats on ``cfg_*_data`` with ``cfg_*_valid`` high: an address
beat and a data beat in the next cycle. One frame is on the ring at a time, and
the ring master sends the next frame only after the last one has come back. The
delay through a node is not fixed. While ``cfg_out_valid`` is low,
``cfg_out_data`` holds the last beat that the node sent. The register ring reset
clears it to zero at its first ``cfg_clk`` edge, and it stays zero until the
node sends its next beat.

=======  =========  ===========================================================
beat     bits       meaning
=======  =========  ===========================================================
address  [31]       1 write, 0 read
address  [30]       served: set by the node that answered the frame
address  [29:28]    status from that node: 0 done, 1 core in reset, 2 no such
                    register
address  [27:24]    hop count: a node serves a frame whose count is 0 and that
                    is not served, and otherwise passes it on with the count
                    less one (a served frame, or a count of 0 already used,
                    passes unchanged)
address  [23:16]    unused, and they come back as sent
address  [15:0]     register word address
data     [31:0]     write data, which a write's answer returns unchanged, or
                    read data on the way back
=======  =========  ===========================================================

An address beat that no data beat follows (``cfg_in_valid`` high for one cycle
and low in the next) is a frame without its data beat. A node that would pass
the frame on passes the lone beat in the same way, with the hop count less one
where that applies, so ``cfg_out_valid`` is high for one cycle, with the delay of
any passed address beat, and nothing follows it. A node that would serve the
frame drops it. No register is accessed and nothing is sent on ``cfg_out``, so
the ring master gets no answer and must send the frame again. Either way the
node waits for a new frame again from the next cycle on, so an address beat
two cycles after the lone one, or later, starts a frame that is served or passed
as usual.

Registers
~~~~~~~~~

============================  ====  ============================================================
word address                  type  contents
============================  ====  ============================================================
0x0000                        RO    identification, 0x4343_4501
0x0001                        RO    [0] ``ring_rx_up``, [1] ``ring_tx_up``, [2] link error:
                                    a head's context differed from ``ring_rx_ctx`` under a
                                    good CRC (sticky until ``rst_n``)
0x0002                        RO    [15:0] flits dropped outside any chunk (``rx_stray``),
                                    wrapping past 65,535
0x0003                        RO    [7:0] free slots: slots neither set aside for a pool,
                                    nor held for the next root chunks (two), nor in use;
                                    90 when the engine is idle
0x0100 + 16c + 0              RW    context c control: [0] enable, [1] this peer is root
0x0100 + 16c + 1              RW    [5:0] ring size N (1 to 32), [12:8] own rank, [20:16]
                                    successor rank
0x0100 + 16c + 2              RW    [28:0] successor transport address
0x0100 + 16c + 3              RO    [0] enabled, [1] clearing, [2] message closed (root),
                                    [15:8] errors (bad chunks, rejected host messages),
                                    stopping at 255
0x0100 + 16c + 4              RO    [15:0] chunks delivered to the host since enable,
                                    wrapping past 65,535
0x0100 + 16c + 5              RO    [15:0] chunks sent on the ring since enable, each
                                    granted chunk once, one abandoned at a fall of
                                    ``ring_tx_up`` too, wrapping past 65,535
0x1000 + 2e                   RW    ring order entry e = {ctx, position}: [28:0] transport
                                    address; a read returns the stored entry's address, not
                                    an address word written since without its rank
0x1000 + 2e + 1               RW    [4:0] rank; a write stores the whole entry with the
                                    address word last written to any entry
0x2000 + {ctx, chunk}         RO    ownership map entry: [4:0] owner, [9:5] position
                                    (the hops taken, the pos of the chunk's header: 0 for a
                                    root's scatter, 1 for its lap entry),
                                    [16:10] slot, [19:17] state, [29:20] length
============================  ====  ============================================================

Writing 1 to the enable bit clears the context's 128 map entries, its counters
and its message state. The context is enabled when the clear ends, which is when
status bit 1 falls. The map states are 0 empty, 1 receiving, 2 stored, 3 bad and
4 released.

A frame for an address that holds no register is answered with status 2. A write
to a read-only register has no effect and is answered with status 0.

.. _context-enable:

Context enable and disable
~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 0 to the enable bit disables the context. The disable stops new work of
the context but cancels none that already exists. The core has taken the disable
before the frame's answer leaves the node, at least three ``cfg_clk`` cycles
earlier. A testbench can therefore treat every chunk whose head reaches
``ring_rx`` after the answer's address beat has left ``cfg_out`` as arriving on
a disabled context, and every chunk whose tail reached ``ring_rx`` before the
frame's address beat reached ``cfg_in`` as received while it was enabled. For a
chunk between these two points either outcome is allowed. At the specified
clocks a chunk's nine flits are shorter than a frame's passage through the node,
so the row below for a chunk whose head came before the disable and whose tail
after it applies to a chunk that the disable's own cycle splits, which is
always between those two points. After the disable:

===================================  =============================================================
work of the context                  outcome
===================================  =============================================================
a ring chunk whose head arrives      fails the parse check. It is stored and dropped as bad,
                                     counted in the context's errors and neither forwarded nor
                                     delivered. The pool's set-aside slots are kept through the
                                     disable, so the credits that the transport engine still
                                     holds bring at most four such chunks into the ring pool. A
                                     head with no slot set aside is dropped and counted in
                                     register 0x0002.
a chunk whose head came before the   not delivered and not counted as an error. A forward that it
disable and whose tail comes after   bid for before the disable is kept, as below.
a delivery already waiting           delivered on ``host_out`` as usual and counted in register
                                     +4, with the error bit as usual
a scatter already waiting (root)     sent when scatter credits allow, and counted in register +5
a ring chunk in the egress queue     dropped when it reaches the head of the queue, and counted
that waits for credit after a fall   in register +5 (Ring links)
of ``ring_tx_up``
a lap entry or continue already      kept. The ring credit count of the context is zeroed, and
waiting                              credits received on ``ring_tx_credit`` after the disable are
                                     counted again. The forward is sent once 9 (continue) or 18
                                     (lap entry) of them have come, to the successor address held
                                     in register +2 at that time. Until then it keeps its slot and
                                     its list entry, if necessary until a core reset. A forward
                                     granted in the cycle of the disable or the next, on credits
                                     held before it, is sent, and its credits are not taken from
                                     the new count.
a host message under way             its beats are taken up to ``host_in_tlast`` as usual. Every
                                     chunk completed after the disable is dropped without a count
                                     and adds nothing to register +5, and the chunk numbering and
                                     the closed bit stay as they are.
a host message that starts           taken and dropped, and counted once in the errors
a slot that is freed                 freed as usual. A ring slot goes back to its pool and stays
                                     set aside, but is not advertised.
ring credits on ``ring_rx_credit``   a train of the context under way is cut short, and no train
                                     of the context starts in the cycle of the disable or after
                                     it, so no pulse of the context comes after the frame's
                                     answer. A slot whose train was cut short or never started
                                     stays set aside and is advertised at the next enable.
ownership map                        an event that reaches the map after the disable is not
                                     recorded. The entries keep what they held and can be read.
registers +3 to +5                   keep their values and go on counting the work above until
                                     the next enable clears them
===================================  =============================================================

Writing 1 to the enable bit starts the clear at once, and clears the counters,
the message state and the pending error bit in the same cycle. The clear writes
four map entries every other cycle, so it takes at least 64 cycles, and longer
while the map is busy. During the clear the context counts as disabled, so a
ring chunk or host message of the context that arrives then is dropped and
counted in the errors that the enable has just cleared. Writing 1 to a context
that is enabled disables it for the length of the clear, with the outcomes
above. When the clear ends, every slot that its ring pool then holds is
advertised (36 pulses at most). The ring credit count holds whatever was
received since the disable.

Work kept from before the disable is still served after the enable, and counts
in the new counters. A kept delivery comes out with its old chunk index, and a
kept forward carries its old chunk to the successor, which takes it as a chunk
of the new broadcast. The end of such a chunk, or the release of its slot,
after the clear writes its state into the map entry of its chunk index. A host
message still under way when the clear ends goes on as the new message, and its
chunks completed after the clear are numbered from 0. Software therefore
disables a context only when no work of it waits, as the sequences in
:doc:`integration` ensure, and the DMA ends a message before the context is
enabled again.

Contention and order
--------------------

Requests meet on a few resources inside the engine. Where they do, the outcome
is fixed as below, or the order is free and either order gives a correct result.

Banks
~~~~~

The four streams of a slice share its four banks by the fixed rotation given in
:doc:`specification`. At any edge each bank belongs to exactly one stream, so no
two requests ever meet on a bank and there is no arbiter. A command that names a
bank outside its stream's turn is a design error, and the slice asserts against
it.

Ownership map
~~~~~~~~~~~~~

Each event for a chunk (arrival, end of the chunk, end of its forward or
delivery) updates its map entry by a read-modify-write. When two events for one
entry follow each other closely, the later one takes the earlier one's result
from a bypass at the write stage, so the entry ends as if the events had been
applied one after the other in the order they reached the scheduler. Events for
different entries are independent, and their order is free. A ring chunk whose
end reaches the scheduler while its arrival still waits for the map is recorded
once: a good chunk as stored, and a bad chunk not at all, so that its entry
keeps what it held before.

.. _slot-pool:

Slot pool
~~~~~~~~~

The pool holds all slots of the chunk buffer. Each credit pool of ring ingress
has a reserve of slots that the host cannot take: two for the scatter pool and
two for the ring pool of each context, 18 in all. A reserve counts as in use for
the slots set aside for its pool and the slots that hold a chunk that came in
on it. The ring pool's reserve is two because a chunk entering its lap needs two
chunks of its context's ring credit.

=================================  ==================================================
request                            served while
=================================  ==================================================
set a slot aside for a pool        the pool is below the limit given in Ring links,
                                   and the free slots exceed the other pools'
                                   reserves not yet in use
take a slot for the host           the free slots exceed all reserves not yet in use
=================================  ==================================================

One slot a cycle leaves the free bitmap: to the ring pools first, lowest context
first, then to the scatter pool, then to the host. A slot becomes free once its
chunk has ended and its forward and its delivery, where it has them, no longer
need its banks. At most one slot is freed a cycle, lowest slot first, and the
others wait until then, however many become free in one cycle. A freed slot
that held a ring-class chunk goes straight back to the ring pool it was taken
from (the context on ``ring_rx_ctx``) while that pool is below its limit, and is
advertised again. No slot leaves the bitmap in that cycle. Any other freed slot
returns to the bitmap. A ring slot therefore never reaches the bitmap while its
pool is below the limit.

For example, a delivery that ends on slot 5 (context 0) and a forward that ends
on slot 9 (context 1) in the same cycle, both pools at two slots, free slot 5 in
one cycle and slot 9 in the next, and each goes back to its own pool.

Note that the return is what keeps the bubble rule sound with a shared pool.
Without it, a context whose ring holds more than its reserve could lose a freed
buffer to the host or to another pool, and its ring could fill with chunks that
each wait for the next peer.

.. _ready-order:

Ready list
~~~~~~~~~~

The list's entries are reserved by group. Delivery, scatter and lap entry are
one group each, and the continues of each context are a group of their own, 11
groups in all. Each group has two entries that no other group may fill.

At most one piece of work enters the list per cycle, and new work comes first:
a forward that lost its bid, then a root chunk's scatter or lap entry, then a
delivery. New work whose group may not take an entry, or that loses the cycle to
other new work, waits in the pending bitmap of its kind. In a cycle without new
work a pending piece enters. The pending kinds take turns in the order delivery,
scatter, lap entry, continue, from the kind after the last one taken, and a
kind is passed over while its bitmap is empty or, for the first three, while its
group may not take an entry. Within a kind the lowest slot goes first. Pending
continues are taken in ascending slot order from the slot after the last one
taken, wrapping to slot 0, and one whose context's group may not take an entry
goes back to its bitmap until its next turn. After a core reset the turn starts
at delivery and the continues at slot 0. Pending work is therefore not granted
in arrival order.

When entries free up depends on the pick, so a testbench cannot rely on the
order of the kinds. It can rely on this: a kind whose group admits it enters
within four turns, a pending continue whose group admits it enters within one
round of the pending continues of the other contexts, and pending work is lost
only as the forward of a chunk that ends bad. Within one kind the order can be
checked. For example, at a non-root peer with ``host_out_tready`` held low,
the delivery queue takes four grants and the list up to twelve more deliveries,
and the chunks that end after that wait in the bitmap. When ``host_out_tready``
rises and no other chunk arrives, ``host_out`` carries the granted and listed
deliveries in the order their chunks ended, and then the waiting ones in
ascending slot order. The slot of each chunk is read from its map entry.

The continues need a group for each context because the continues of one
context all wait for the same ring credits. If the continues of another context
held the entries, and that context's ring waited in turn on this one at another
peer, neither ring would move again. Lap entries and scatters need no such
split, since a waiting lap entry or scatter only waits for a ring to drain, and
no ring waits on them.

One chunk is granted per cycle at most: a forward arriving in that cycle first,
otherwise the oldest eligible entry of the list. A delivery is eligible while
the delivery queue has a free entry.

.. _credit-order:

Credits and egress queue
~~~~~~~~~~~~~~~~~~~~~~~~

A scatter chunk is granted only while at least 9 scatter credits are held, and a
chunk continuing its lap only while at least 9 ring credits of its context are
held. A chunk entering its lap needs at least 18 ring credits of its context,
which keeps room for one more chunk on that context's ring. A ring-egress grant
also needs a free entry of the egress grant queue. A grant takes the queue entry
and, for a scatter, its 9 credits in the grant cycle. A ring grant's 9 credits
are taken from its context's count at the end of the next cycle, before the
second pick after the grant. Two back-to-back grants never spend the same
credits, because the pick in between counts them as spent, as below. Chunks
leave on ``ring_tx`` in grant order. A queued chunk waits for credit only after a
fall of ``ring_tx_up``, as described under Ring links, and only then can the
queue hold one context behind another.

In the cycle after a ring-egress grant, the pick judges every ring-class entry
and the arriving forward as if their own context had just paid for that grant,
whichever context it was. An entry of another context with just enough credit
is therefore passed over for that one cycle. The grant's context then stays out
of the pick loop. On an idle ring no grant precedes an early forward, so its
timing is unchanged.

.. _resets:

Resets
------

Each reset asserts asynchronously and is released through a reset synchronizer
three edges of its own clock after the pin rises. In test mode the pin drives
the reset directly. No port accepts a transfer while the logic behind it is in
reset.

While ``rst_n`` is in effect the core is held and the register ring keeps going:

- ``ring_rx_up`` is low, no ingress credit is returned and ``ring_rx`` flits are
  ignored.
- ``ring_tx_valid``, ``host_out_tvalid`` and ``host_in_tready`` are low, and
  egress credits are ignored.
- The register ring node still forwards every frame, and it answers each frame it
  serves with status 1 and no effect on any register.

After ``rst_n`` all contexts are disabled and their registers hold 0, all slots
are free, the ready list and queues are empty, and the nine egress credit counts,
the reserves in use, the set-aside slots, the ring slots waiting to be advertised
and the link error bit are zero.
After the reset the scheduler writes 0 to all 256 ring order entries, one a
cycle, before the slot pool is ready, so ``ring_rx_up`` rises about 260 cycles
after the release. A register access to the ring order during that walk is
answered when the walk ends. The map is an SRAM and keeps stale entries, and a
context's map entries are cleared when it is enabled. A
chunk open on either link is lost, and the downstream peer sees it as truncated.
``rst_n`` is also the reset of both host streams. It clears ``host_out_tvalid``
and ``host_out_tlast`` whatever the packet's progress, so a packet under way ends
without ``host_out_tlast``, and a beat offered while ``host_out_tready`` is low is
withdrawn. The DMA must reset its receive path with ``rst_n``, or discard a
packet that a core reset cut.
``ring_rx_up`` rises once the slot pool is ready, and the pool starts to set
slots aside in the same cycle, one a cycle, the ring pools first. The ring pools
hold their four slots each after 32 cycles and the scatter pool after 36, and
the scatter credits are all out about 70 cycles after the rise. The ring pools
are advertised when their contexts are enabled, all eight within 288 cycles. The
engine gets egress credits again only when the transport engine advertises them
after ``ring_rx_up`` has risen.

While ``cfg_rst_n`` is in effect ``cfg_out_valid`` is low and ``cfg_in`` is
ignored. The core keeps its configuration and its traffic. A frame inside the
node is lost, and a write that it carried may or may not have taken effect, so
the ring master must read the register back. Applied together, each reset does
what it does alone.

Minimum lengths
~~~~~~~~~~~~~~~

=============  ===================================================
reset          held low for at least
=============  ===================================================
``rst_n``      8 ``clk`` cycles and 4 ``cfg_clk`` cycles
``cfg_rst_n``  4 ``cfg_clk`` cycles and 4 ``clk`` cycles
=============  ===================================================

The release through the synchronizer is not counted in these lengths, because
test mode bypasses it.

``rst_n`` must be held until the transport engine has stopped and its last flit
and credit have reached the core while it is still in reset. Otherwise a credit
pulse sent before the reset could be counted after it, on top of the credits the
transport engine advertises afresh. Counted in ``clk`` edges after the pin
falls:

======  ==============================================================================
edges   step
======  ==============================================================================
1       the pin falls at any point of a cycle and crosses the reset tree
1       all core registers are in reset and ``ring_rx_up`` is low at the pins
3       the transport engine sees ``ring_rx_up`` low, stops its flits and credits and
        lowers ``ring_tx_up`` (its reaction time)
2       its last flit or credit passes the port register and the unit's register
1       it reaches the credit and flit counters, which are still held
======  ==============================================================================

That makes 8 ``clk`` cycles. On the ``cfg_clk`` side the register ring node must
learn that the core is in reset before the core leaves it, so that it drops a
request in flight and answers the frame with status 1. That takes one cycle for
the pin's phase, two synchronizer stages and one edge to act, 4 ``cfg_clk``
cycles.

``cfg_rst_n`` must be held until the request and acknowledge handshake between
the node and the core is idle on both sides. The node lowers its request at the
second ``cfg_clk`` edge, one cycle for the pin's phase and one to apply the
reset, and it must not leave reset while the core still shows an acknowledge
from before. The core sees the request fall after the pin's phase and its two
synchronizer stages and lowers its acknowledge one edge later, 4 ``clk`` cycles.
The remaining two ``cfg_clk`` cycles let that acknowledge settle before the
node's synchronizer samples it again. This gives 4 ``cfg_clk`` cycles, and at
least 4 ``clk`` cycles when ``clk`` is the slower clock.

In the first cycle after a reset ends the ports follow their normal rules. A host
beat taken then belongs to a context that is not yet open, so its message is
dropped and counted. A ring flit that arrives before ``ring_rx_up`` has risen is
dropped and counted in register 0x0002. A register frame after ``cfg_rst_n`` is
served normally.
