Unit interfaces
===============

This chapter fixes the signals between the units of Azulene-CCE, their timing
and the encodings they share. Sizes and encodings live in ``rtl/cce_pkg.sv``.
Edge numbers follow the forward latency table of the specification: the head
flit H of a chunk is on the ``ring_rx`` pins in cycle 0, edge n ends cycle n-1.

Conventions
-----------

Every unit registers its outputs. An event is a one-cycle pulse of a ``*_valid``
signal with its fields valid in the same cycle. A signal that crosses the strip
(west column to east column, or top to a partition) is registered at the
sending side and at the receiving side, so each crossing costs exactly one cycle.
Resets inside the core are synchronous to ``clk`` and active low; the reset
synchronizers alone assert asynchronously.

Credit class 0 is scatter (root to owner), class 1 is ring (a chunk on its
allgather lap). Ring credits are kept per context, which gives nine credit
pools, numbered 0 for scatter and 1+c for the ring class of context c. Work
kinds in the ready list are ``DELIVER`` (host delivery), ``SCATTER`` (class 0,
needs 9 scatter credits), ``LAP_ENTRY`` (class 1 at the owner, needs 18 ring
credits of its context) and ``CONTINUE`` (class 1, needs 9 ring credits of its
context). Each grant of a ring-egress kind takes 9 credits of its pool.

Top ports
---------

The top ports are listed in :ref:`ports`.

.. _head-flit:

Head flit and CRC
-----------------

The header is in bits [63:0] of the head flit. Bits [511:64] of a head flit are
sent as zero and ignored on receipt, though the CRC covers them.

============  ======  ===============================================
bits          name    meaning
============  ======  ===============================================
[2:0]         ctx     context, 0 to 7
[9:3]         chunk   chunk index in the message, 0 to 127
[14:10]       owner   rank of the chunk's owner
[19:15]       pos     hops taken: 0 on the scatter hop, 1 after lap entry
[48:20]       dest    transport address of the receiving peer
[58:49]       len     bytes of payload in the chunk, 1 to 512
[63:59]       --      zero
============  ======  ===============================================

The CRC is CRC-32 as in Ethernet: polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF. It is taken over the 9 x 64 bytes of the chunk
in link order (H, then D0 to D7), each flit from byte 0 (bits [7:0]) to byte 63,
each byte least significant bit first. It travels on ``ring_*_crc`` with the tail
flit (D7) and is zero on other flits. A stomped chunk carries the CRC inverted.

Payload byte k of a chunk (k from 0) is byte (k mod 64) of data flit k/64. Bytes
past ``len`` are zero on the ring link: the chunker clears bytes whose ``tkeep``
bit is low, and ``cce_ring_tx`` sends zero flits past the last flit that holds
payload.

Bank rotation
-------------

Each slice has four single-ported banks. An access command is registered twice
on its way (the issuing unit's output register at edge i, the slice's input
register at edge i+1) and the bank is accessed at edge A = i+2. The issuer names
the bank: at access edge A, ring-in owns bank A mod 4, host-in (A+1) mod 4,
ring-out (A+2) mod 4 and host-out (A+3) mod 4. Each issuing unit keeps its own
two-bit edge counter, cleared by the core reset, so all four agree. Flit f
(0 to 7) of a slot s with phase p lies in bank (p+f) mod 4 at address {s, f[2]}.

Slice commands
--------------

All slices get the same commands; each takes its own 128-bit lane. Commands and
lane data are registered at the slice's boundary.

================  =====  ===============================================================
signal            from   meaning
================  =====  ===============================================================
ri_valid          rx     write the e-bus lane registered with it to ``ri_bank`` at ``ri_addr``
ri_bank[1:0]      rx
ri_addr[7:0]      rx     {slot, flit[2]}
hi_push           chk    capture the w-bus lane into host-in buffer entry ``hi_push_idx``
hi_push_idx[1:0]  chk    (a write registered at the same edge reads the new beat)
hi_write          chk    write host-in buffer entry ``hi_write_idx`` to ``hi_bank`` at ``hi_addr``
hi_write_idx      chk    [1:0]
hi_bank[1:0]      chk
hi_addr[7:0]      chk
ro_read           tx     read ``ro_bank`` at ``ro_addr``; the data enters ring-out buffer entry ``ro_idx``
ro_bank[1:0]      tx     one edge after the bank access
ro_addr[7:0]      tx
ro_idx[2:0]       tx
ro_sel[2:0]       tx     the slice drives ring-out buffer entry ``ro_sel`` on its ``w_out`` lane
ro_copy           tx     copy the e-bus lane registered with it into ring-out buffer entry
ro_copy_idx[2:0]  tx     ``ro_copy_idx`` at the next edge
ho_read           htx    as ``ro_read``, for the host-out buffer
ho_bank[1:0]      htx
ho_addr[7:0]      htx
ho_idx[2:0]       htx
ho_sel[2:0]       htx    the slice drives host-out buffer entry ``ho_sel`` on its ``e_out`` lane
================  =====  ===============================================================

(rx is ``cce_ring_rx``, tx ``cce_ring_tx``, chk ``cce_chunker``, htx
``cce_host_tx``.) A ``*_sel`` value that the issuing unit registers at edge
n-2 is registered by the slice at edge n-1, and the slice's lane output register
then holds buffer entry ``*_sel`` during cycle n. When that entry is captured at
edge n itself, the lane register loads the captured data at the same edge, so a
flit read just in time passes the buffer without waiting.

``cce_ring_tx`` copies an early forward instead of reading it. A copy command
issued at edge i is registered by the slices at edge i+1, with the ring-in lane
that carries flit f, and entry f takes that lane at edge i+2, the edge of the
flit's bank write. The copies of D0 and D1 are issued on the arrival, before the
grant, and are left unused if the forward is not granted in time. The buffer has
one write port, so a copy and a bank read must never fill it at the same edge.
That, and two commands that name one bank for one access edge, are design errors,
and the slice asserts against both.

Buses through the partitions: a slice takes its ring-in lane from
``e_in[127:0]``, passes ``e_in[511:128]`` to ``e_out[383:0]`` and drives its
host-out lane on ``e_out[511:384]``. It takes its host-in lane from
``w_in[127:0]``, passes ``w_in[511:128]`` to ``w_out[383:0]`` and drives its
ring-out lane on ``w_out[511:384]``. ``cce_sched`` passes all four buses through
unchanged. The top wires ``e_in`` position j of the first partition from
``ring_rx`` lane j, takes ``host_out`` lane j from slice 3's ``e_out`` position j,
drives slice 3's ``w_in`` position j with host-in lane 3-j, and takes ring-out
lane k from slice 0's ``w_out`` position 3-k (through ``cce_sched``).

Ring ingress to scheduler
-------------------------

======================  ======  ============================================================
signal                  dir     meaning
======================  ======  ============================================================
rx_slot_valid           s->rx   pulse: a slot is set aside, new or returned
rx_slot_id[6:0]         s->rx   that slot
rx_adv[8:0]             s->rx   its pool, one-hot with ``rx_slot_valid``
rx_ctx_enabled[7:0]     s->rx   the contexts enabled, registered from the control registers
rx_take[8:0]            rx->s   pulse: a head of pool p was accepted into the oldest slot
                                that ring ingress holds for p, given on ``rx_arrive_slot``
rx_arrive_valid         rx->s   a head was accepted (edge 2 for H in cycle 0)
rx_arrive_slot[6:0]     rx->s
rx_arrive_class         rx->s   from ``ring_rx_class``
rx_arrive_ctx[2:0]      rx->s   from ``ring_rx_ctx``
rx_arrive_phase[1:0]    rx->s   bank of D0
rx_arrive_hdr[63:0]     rx->s   the header as received, but for a head with its tail (below)
rx_done_valid           rx->s   the chunk in ``rx_done_slot`` has ended
rx_done_slot[6:0]       rx->s
rx_done_bad             rx->s   CRC failed, flit count wrong, or ended by reset of the link
rx_done_mismatch        rx->s   the chunk was good but its header's context differed from
                                ``ring_rx_ctx``
rx_stray                rx->s   pulse: a flit outside any chunk, or a head with no slot, was dropped
pool_ready              s->rx   the slot pool is initialised; ``ring_rx_up`` follows it
======================  ======  ============================================================

The pool of a head is 0 for the scatter class and 1 + ``ring_rx_ctx`` for the
ring class. ``cce_ring_rx`` keeps the slots set aside for each pool in a queue of
``ADV_MAX`` and accepts a head when its pool's queue is not empty. It counts the
slots of each pool waiting to be advertised and turns each into nine pulses, one
a cycle, of ``ring_rx_credit[0]`` for pool 0, or of ``ring_rx_credit[1]`` with
the context on ``ring_rx_credit_ctx``. The ring pools take turns as
:ref:`ports` describes, a ring pool counts only while its context is enabled,
and no pulse is sent while ``ring_rx_up`` is low. On a rise of
``rx_ctx_enabled[c]`` the count of pool 1+c is loaded with the slots in its
queue, and on a fall it is cleared together with a train under way. ``rx_take`` and
``rx_arrive_valid`` come in the same cycle. ``rx_done`` follows every accepted
head exactly once, also for bad chunks.

A head with ``ring_rx_tail`` set is accepted into its slot like any other head,
but it opens no chunk, so the flits after it are outside any chunk. It ends bad
at once, and its ``rx_done`` comes one cycle later than for a chunk cut short at
a head, so that two ends never fall in one cycle. Its header reaches the
scheduler with the inverse of ``ring_rx_ctx`` in the context field. The parse
check therefore fails, the chunk is never forwarded, and its error is charged to
``ring_rx_ctx``.

The scheduler records every arrival and every end in its ownership map, each
after a wait in the queue of its source. An end that still finds its arrival
waiting is merged into it. A good end then writes the entry once as stored,
and a bad end removes the arrival, so a chunk cut short can leave no map write
at all. The specification's Scheduler section sizes the queues.

Ring egress and scheduler
-------------------------

=====================  ======  ============================================================
signal                 dir     meaning
=====================  ======  ============================================================
eg_credit[1:0]         tx->s   one flit of credit of class c: registered ``ring_tx_credit``,
                               less the pulses kept for grants that owe credit
eg_credit_ctx[2:0]     tx->s   the context of ``eg_credit[1]``
eg_up                  tx->s   registered ``ring_tx_up``
tx_grant_valid         s->tx   a ring-egress grant (edge 4 for an early forward)
tx_grant_slot[6:0]     s->tx
tx_grant_phase[1:0]    s->tx
tx_grant_class         s->tx
tx_hdr_valid           s->tx   the outgoing header of the oldest grant without one,
tx_hdr[63:0]           s->tx   at most three edges after its grant
tx_free                tx->s   pulse: a grant queue entry was freed (tail sent, chunk
                               abandoned at a fall of ``ring_tx_up``, or chunk dropped)
tx_done_valid          tx->s   the last bank read or copy of ``tx_done_slot`` was performed,
                               or the chunk was abandoned or dropped before it
tx_done_slot[6:0]      tx->s
=====================  ======  ============================================================

``cce_ring_tx`` holds ``TXQ_DEPTH`` grants. The scheduler keeps the count of free
entries and grants ring egress only while one is free. ``ring_tx_ctx`` is driven
from the context field of ``tx_hdr`` on every flit of the chunk, since every
outgoing chunk keeps the context of the chunk it came from. ``cce_ring_tx`` also
takes ``rx_ctx_enabled``, ``hi_slot_valid`` and ``hi_slot_id``.

The bad-slot bitmap in ``cce_ring_tx`` marks the slot of every chunk that
``rx_done_bad`` reports. The mark belongs to that chunk and is cleared when a new
chunk is written into the slot from either side: a ring head arriving in it
(``rx_arrive_valid``), or the chunker taking it for a root chunk, which
``cce_ring_tx`` sees as the fall of ``hi_slot_valid`` with the slot on
``hi_slot_id``. A grant reads the mark of its slot in the cycle after the grant and
follows the slot from then on, until a new chunk is written into it. The tail of a
grant whose mark is set leaves with its CRC inverted, so only the forward of a bad
ring chunk granted before the fault showed is stomped, and a root chunk never is.

The ``ring_tx_up`` pin gates the valid, head, tail, class and context registers of
the port directly, as data and not through a clock gate, and ``eg_up`` gates them
as well, so a flit that the sender loaded before ``eg_up`` showed the fall does
not leave after it. A flit can therefore leave in the first cycle in which the pin is
low, but in no later cycle while it is low, nor in the cycle after a low of one
cycle. The rest of ``cce_ring_tx`` sees the fall a cycle later through ``eg_up``.
The chunk open on the link at the fall is abandoned: the chunk with a flit on
``ring_tx`` in that first low cycle, or whose head left before it and whose tail did
not. Its entry is freed with ``tx_free``, and with ``tx_done`` if its reads or copies
were cut short. Every other grant stays queued in grant order and is sent in full
after the rise. A kept grant whose reads or copies were all done is sent from the
ring-out buffer, which still holds it, because the next chunk's reads start only once
the head before them has left (or its grant was dropped). The reads of any other kept grant are done again from
its slot, and ``tx_done`` comes once for each chunk.

Every kept grant was paid from credits that the transport engine no longer holds.
So was every grant that reaches ``cce_ring_tx`` while ``eg_up`` is low or in the two
cycles after a low cycle, since the scheduler's input register and its registered
eligibility put its grants two cycles behind ``eg_up``. Each such grant owes nine
credits of its own pool and leaves only once they have been received after the
rise. Credit pulses normally pass straight from the port to ``eg_credit``. While a
queued grant owes credit, they pass through one more register instead: a pulse of
an owing grant's pool goes to the oldest grant that owes it and is not passed on,
and any other pulse reaches ``eg_credit`` a cycle later. A pulse taken into
that register keeps its class on the delayed path for one more cycle, and a
waiting ring pulse goes out ahead of a new one, so no two pulses of a class meet
on ``eg_credit`` in one cycle. A ring pulse that arrives
while an owing ring grant still waits for its header, which names its pool, waits
in a queue of four until the header has come. It comes two cycles after its
grant, so two entries are used at most, and an assertion watches for overflow.
A fall empties the queue and the delayed register with the collected counts,
and while ``eg_up`` is low, also for a single cycle, no pulse is given out. The scheduler's counts therefore
hold only credits that no queued grant will spend. A later fall clears what the
owing grants have collected. An owing ring grant whose context is disabled
(``rx_ctx_enabled``) collects nothing more, and when it reaches the head of the
queue it is dropped with ``tx_free``, and with ``tx_done`` if its reads were not
done. An owing scatter waits for scatter credit whatever its context.

Host path and scheduler
-----------------------

=======================  ======  ==========================================================
signal                   dir     meaning
=======================  ======  ==========================================================
hi_slot_valid            s->chk  a pre-allocated slot for the next root chunk
hi_slot_id[6:0]          s->chk
hi_take                  chk->s  pulse: the chunker took ``hi_slot_id``
ctx_host_open[7:0]       s->chk  the context is enabled, this peer is its root, and its message is open
root_chunk_valid         chk->s  all beats of a root chunk are written
root_chunk_slot[6:0]     chk->s
root_chunk_ctx[2:0]      chk->s
root_chunk_len[9:0]      chk->s
root_chunk_phase[1:0]    chk->s
root_chunk_last          chk->s  this chunk ends the message (``host_in_tlast``)
host_reject_valid        chk->s  a message on a closed context was dropped
host_reject_ctx[2:0]     chk->s
hx_grant_valid           s->htx  a host delivery grant
hx_grant_slot[6:0]       s->htx
hx_grant_phase[1:0]      s->htx
hx_grant_len[9:0]        s->htx
hx_grant_user[10:0]      s->htx  {error, chunk, ctx} for ``host_out_tuser``
hx_free                  htx->s  pulse: a delivery queue entry was freed (last beat accepted)
hx_done_valid            htx->s  the last bank read of ``hx_done_slot`` was performed
hx_done_slot[6:0]        htx->s
=======================  ======  ==========================================================

The scheduler numbers root chunks of each context from 0 and closes the context's
message after the chunk with ``root_chunk_last``. ``cce_host_tx`` holds
``HXQ_DEPTH`` grants.

Each root chunk then reads its owner's rank from the ring order SRAM, where the
header read of a scatter grant goes first. Root chunks wait for that read in a
queue of four, in the order they came, and owner reads start at least three
cycles apart. The chunker's reports cannot be held back, so the pool raises
``hi_slot_valid`` only while fewer than four offered slots have a root chunk
that has not yet left the queue. A root chunk dropped after its context's
disable still passes through the queue, so it releases its place too. The queue
therefore never overflows, and ``host_in_tready`` falls only for want of a slot
or buffer space, this queue counting as buffer space. After every take
``hi_slot_valid`` is low for at least one cycle, because the pool offers the next
slot only once the take has cleared the last offer.

Register access
---------------

``cce_cfg_node`` crosses register requests into ``clk`` and the scheduler
answers them; it holds every core register.

====================  ======  =============================================
signal                dir     meaning
====================  ======  =============================================
core_req_valid        n->s    pulse in ``clk``
core_req_write        n->s
core_req_addr[15:0]   n->s    word address
core_req_wdata[31:0]  n->s
core_rsp_valid        s->n    pulse in ``clk``, one for every request
core_rsp_rdata[31:0]  s->n
core_rsp_status[1:0]  s->n    0 done, 2 no such register
====================  ======  =============================================

The node answers status 1 itself while the core is in reset.

Register ring frames and registers
----------------------------------

The frame format and the register map are given in :ref:`register-ring`.

Module ports
------------

Each unit's ports carry the names in these tables. Per-class pairs and
per-pool sets are packed into one vector, class c or pool p in the c-th or
p-th field (``eg_credit[1:0]`` holds class 0 in bit 0). The partitions' ports
are:

- ``cce_slice``: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``,
  ``e_in``, ``e_out``, ``w_in``, ``w_out`` (each [511:0]) and the slice commands.
- ``cce_sched``: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``,
  the four buses as above (passed through), and the scheduler's side of every
  table in this chapter.

``rst_n`` of a partition is the core reset after the top's reset synchronizer,
synchronous to ``clk``. In the RTL the partitions' ``scan_out`` are tied low; scan
flops and chains are inserted after synthesis. The top's ``scan_in[15:0]`` and
``scan_out[15:0]`` carry chains 0 to 7 through the slices (two each, slice k on
chains 2k and 2k+1), 8 and 9 through ``cce_sched``, 10 to 14 through the top's
``clk`` logic and 15 through its ``cfg_clk`` logic.

.. _protocol-rules:

Protocol rules the units implement
----------------------------------

Root. Chunk i of the message on context c goes to the owner at ring position
q = i mod N. Ring order entry {c, q} gives its rank r and address a. If r is this
peer's own rank the chunk enters the lap here (``LAP_ENTRY``, class 1, pos 1,
dest the successor's address), unless N is 1, when it is not sent; otherwise it is a ``SCATTER`` (class 0, pos 0,
dest a). The root delivers nothing of its own message.

Peer, on an accepted head. The parse check passes when context c is enabled,
equals ``rx_arrive_ctx``, and owner and pos are below N. A forwarded chunk
therefore pays from the ring pool of the context its slot was charged to. A head that fails it makes the chunk bad: it is
stored and dropped, never forwarded or delivered, and counted. A scatter-class
head whose owner is not this peer's rank fails the same way. A passing head is
forwarded when the successor's rank is not the owner and pos+1 is at most N-1:
as ``LAP_ENTRY`` (pos 1) for a scatter-class head, as ``CONTINUE`` (pos+1) for a
ring-class head. The forward bids in the pick in the cycle the arrival reaches
the scheduler (edge 3) and wins over the ready list. A good chunk is delivered
to the host when ``rx_done`` reports it good, unless this peer is the context's
root. The error bit of ``host_out_tuser`` is set on the first delivery of a
context after one of its chunks was dropped as bad, and cleared by it. A chunk
found bad after its forward was granted leaves with its CRC inverted. Errors are
charged to the context on ``rx_arrive_ctx``, which the slot table keeps for
every arrival, and the map records only a head whose context agrees with it.
``rx_done_mismatch`` sets the link error bit.

Slots. A slot is freed when its chunk has ended and its forward (if any) and its
delivery (if any) have done their last bank read or copy. Each pool has a reserve,
``SCATTER_RESERVE`` (2) for pool 0 and ``RING_RESERVE`` (2) for each ring pool,
in use for the slots set aside for the pool and the slots holding a chunk taken
from it. The host may take a slot only while the free slots exceed all reserves
not yet in use; pool p may set a slot aside only while the free slots exceed
the other pools' reserves not yet in use. At most ``ADV_MAX`` (4) slots of a
pool are set aside at once. Slots are freed one a cycle, lowest first. A freed
slot whose chunk came from ring pool p goes back to pool p, without passing
through the free bitmap, while p holds fewer than ``ADV_MAX``, and no slot
leaves the bitmap in that cycle. Each pool's in-use count is ``IN_USE_W`` (8)
bits, since stored chunks count too.

Ready list. Each group (``DELIVER``, ``SCATTER``, ``LAP_ENTRY``, and
``CONTINUE`` of each context) has ``KIND_RESERVE`` entries that no other group
may fill; work that finds no entry waits in its kind's pending bitmap and enters
the list as entries free, lowest slot first, except that pending continues are
taken round robin from the slot after the last one staged. A staged continue
whose group may not take an entry goes back to the bitmap. The scheduler grants
at most one chunk a cycle: the oldest eligible entry, by an age matrix.
``SCATTER`` needs 9 scatter credits, ``CONTINUE`` 9 ring credits of its
context, ``LAP_ENTRY`` 18 ring credits of its context, each also a free
ring-egress queue entry; ``DELIVER`` needs a free delivery queue entry. The
scatter count and the queue counts are updated in the grant cycle, and a ring
grant's context pays at the next edge. After a ring-egress grant, the next
cycle's eligibility of every ring entry and of the bid is taken as if its own
context had paid 9 credits. Disabling context c zeroes its ring credit count.
While ``eg_up`` is low, the scatter count and every ring count are zero, and
they count again from the first ``eg_credit`` pulse after the rise. A grant in a
cycle in which ``eg_up`` is low was judged on credits from before the fall and
takes nothing from the zeroed counts, and the same holds for a ring grant in the
cycle of its context's disable or the next.

Links. ``ring_rx_up`` rises once the core is out of reset and the scheduler's
slot pool is ready. The engine holds no egress credit while ``ring_tx_up`` is
low. A chunk that is open on ingress when the core resets is lost with the
reset; on egress, a chunk open when ``ring_tx_up`` falls is abandoned, and the
other granted chunks wait for credits received after the rise.

Per-context ring credits in the units
-------------------------------------

The ring credits, reserves and continue groups kept per context touch these
units:

=======================  ==================================================================
unit                     part
=======================  ==================================================================
top ports                ``ring_rx_ctx``, ``ring_rx_credit_ctx``, ``ring_tx_ctx`` and
                         ``ring_tx_credit_ctx`` (3 bits each), with ``ring_rx_ctx`` and
                         ``ring_tx_credit_ctx`` in the ``ring_rx`` and ``ring_tx`` port
                         registers like the class bits
``cce_ring_rx``          a queue of ``ADV_MAX`` set-aside slots for each of the nine pools,
                         head accepted from its pool's queue, ``rx_take`` and
                         ``rx_arrive_ctx``; a count of slots waiting to be advertised for
                         each ring pool (0 to 4), loaded or cleared with the context's
                         enable, the context in turn and its nine-pulse counter; the
                         header's context against ``ring_rx_ctx``, carried to
                         ``rx_done_mismatch``
``cce_ring_tx``          ``ring_tx_ctx`` from ``tx_hdr`` on every flit; ``eg_credit_ctx``
                         from ``ring_tx_credit_ctx``; after a fall of ``ring_tx_up``, ring
                         pulses kept for owing grants of the header's context
``cce_sched`` pool       a count of set-aside slots and an 8-bit in-use count for each of
                         the nine pools, the held class of every slot with its context
                         from the slot table, the return of a freed ring slot to its
                         pool, and the one-a-cycle order: ring pools from context 0,
                         then scatter, then host
``cce_sched`` ready      the context in every entry, eight ring credit counts of
                         ``CREDIT_W`` bits with eight threshold flags each, the registered
                         payment of the last ring grant, eligibility by the entry's
                         context, and 11 admission groups in place of four
``cce_sched`` work       the header's context compared with ``rx_arrive_ctx`` in the parse
                         check, the bid's and insertion's context, the slot table
                         written with ``rx_arrive_ctx``, and the round-robin continue
                         refill with the staged slot's context read from the slot table
``cce_sched`` egress     no change: the header already carries the context
``cce_sched`` ctx        the link error bit in register 0x0001
=======================  ==================================================================
