Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and who read only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. Their findings are R1 to
R9. A second review of the revised plan found six more cases by reading alone,
listed as S1 to S6. The plan was fixed wherever a finding held. The change that
fixed S2 changed the architecture, and its own review, by a reader who had only
the requirements, the specification and the change, found ten more faults,
listed as T1 to T10. The top's clock trunk and group balance (specification,
Clock plan) had a review of the same kind, after the first six trials of the
change and before the release layouts, and its findings are U1 to U11. The
repairs of release 1.4 to the ring links and the root chunks' path had their own
review, V1 to V13.

A test named ``test=NAME`` is a run of the top-level testbench on the RTL, and
the model runs are those of ``make model``. A status of "passes" means the named
run passes on the RTL at the commit that the README gives. Layout findings are
judged by the runs named in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 15 8

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - With straight wiring at both columns, ring lane k is stored in slice k but
       leaves as ``ring_tx`` lane 3-k, and the new CRC covers the scrambled flit,
       so every forward corrupts data while scatter and delivery look right.
     - high
     - The top reverses the w-bus lane order at both ends, so slice k holds lane k
       for every stream.
     - ``test=latency``
     - passes
   * - R2
     - Back-to-back root chunks all get the same bank phase, and in-order reads
       wait three edges for each next D0, so ring egress falls to 750 flits per
       1,000 cycles.
     - high
     - Host-in, host-out and ring-out move four flits at a time in whatever bank
       order comes round, and lane buffers in the slices restore the order. An
       early forward is copied from the ring-in lane into the ring-out buffer, so
       it takes no bank turn from the chunk behind it.
     - ``test=workload`` (1,000 flits per 1,000 cycles), root chunks alone and
       mixed with forwards; ``test=grants`` (no idle cycle behind an early
       forward)
     - passes
   * - R3
     - A one-cycle DMA bubble inside a chunk costs host-in four cycles, so the
       root cannot keep egress busy.
     - medium
     - As R2, host-in writes whichever buffered beat's bank comes round.
     - ``test=bubbles``
     - passes
   * - R4
     - A bit error turns owner 5 into 21 on a ring of 8. The forward is granted
       before the CRC fails, no successor has rank 21, and the chunk circles the
       ring for ever. A disabled context in the header does the same.
     - high
     - The parse check refuses to forward a head whose context is disabled or
       whose owner or position is not below the ring size, and no chunk is
       forwarded more than ring size minus one hops.
     - ``test=parse``
     - passes
   * - R5
     - The upstream stops after D1. The granted forward reads D2 to D7 from the
       slot's previous chunk and sends them with a fresh, valid CRC, and a late
       flit after a gap is written to the wrong bank.
     - high
     - ``cce_ring_rx`` counts the nine flits. A missing flit or a misplaced head or
       tail makes the chunk bad, its forward leaves with the CRC inverted and it
       is not delivered.
     - ``test=framing``
     - passes
   * - R6
     - Three peers each root a context. The hosts fill all but a common reserve,
       scatter fills the reserve, and every peer then holds a chunk that its
       successor has no slot for.
     - high
     - Two credit classes with a slot reserve each, and bubble flow control on
       the ring class. The transport engine's part is stated in the integration
       notes.
     - ring model, three peers; ``test=contexts``
     - passes
   * - R7
     - ``ring_tx`` holds 6 of 18 credits when the core resets and later gets 12
       back. Restarting at 0 loses 6 for good and restarting at 18 gives 30 for
       an 18-flit buffer.
     - high
     - Link state signals ``ring_rx_up`` and ``ring_tx_up``. Both counts restart
       from zero, and credits are advertised again only after the link is up.
     - ``test=resets``, ``test=reset_sweep``
     - passes
   * - R8
     - The strip's regions and channels came to 578 um against a 576 um die, the
       host column could not hold its buffers, and the scheduler came out at
       52.9% utilization.
     - medium
     - Host buffering moved into the slices' lane buffers, the columns were sized
       from their registers and CRC networks, and the die was derived again as
       600 x 150 um with every channel counted.
     - floorplan check in CI
     - passes: the scheduler came out at about 43,000 cells, so the strip was
       re-derived at 4:1 with 142 um partitions on a 632 x 158 um die, and the
       floorplan check passes at every placed level
   * - R9
     - About 218 ps of clock insertion to the ring column would leave the
       ``ring_tx`` port register 39 ps short of its 300 ps.
     - none
     - Rejected. Port delays count from the mean clock arrival at the port
       registers, so insertion delay is not spent from the 300 ps, and the tree
       keeps the port registers at both ends close to that mean.
     - sign-off's check of the port registers, flat timing script
     - rejected
   * - S1
     - Scatter chunks that wait for credit fill the common ready list, so no
       peer can list a forward or a delivery and every peer deadlocks.
     - high
     - Each kind of work has its own reserve of list entries, and work that
       finds the list full waits in a pending bitmap of its kind.
     - ``test=credits`` (scatter credits withheld, ready list overflowing)
     - passes
   * - S2
     - Two contexts use different ring orders on one link pair. They share the
       ring-class credits, so bubble flow control no longer keeps a free buffer
       on each cycle of peers, and the ring can deadlock.
     - high
     - Ring credits, ring slot reserves and ready-list continue groups are kept
       per context, and the context travels beside the chunk and with each ring
       credit (``ring_rx_ctx``, ``ring_rx_credit_ctx``, ``ring_tx_ctx``,
       ``ring_tx_credit_ctx``). A freed ring slot goes back to its own
       context's set-aside slots first. The transport engine's part is stated in
       the integration notes.
     - ring model, two-order configuration (passes) and shared-credit
       configuration (deadlocks as expected); the testbench runs with two
       contexts on different ring orders at full load, and the one-slot-a-cycle
       return and reconfiguration cases
     - fixed in the RTL, covered by the runs that the testbench adds
   * - S3
     - After a core reset alone the engine restarts its egress count at zero, but
       the transport engine never returns the credits it already counted as
       given, so egress stops for good.
     - high
     - The integration contract makes the transport engine lower ``ring_tx_up``
       while ``ring_rx_up`` is low and advertise all its free space after it
       rises. The testbench's transport model follows the contract.
     - ``test=resets``
     - passes
   * - S4
     - Two grants in back-to-back cycles both see the same credits, because the
       count is updated only when the chunk leaves, and the second chunk is sent
       without space at the receiver.
     - high
     - The credit counts are kept in the scheduler. A scatter grant takes its
       credits in the grant cycle, and a ring grant takes its context's credits
       one cycle later, before the second pick after the grant. The pick between
       them counts every ring entry's own context as paid, so it never spends
       the same credits.
     - ``test=credits`` (two lap entries on 18 credits), ``test=paid_level`` (a
       lap entry on 36 and 35 credits after two ring grants),
       ``test=other_level`` (a lap entry on 27 and 26 credits in the cycle after
       another context's ring grant); ring model, late-credit configuration
       (fails as expected)
     - passes
   * - S5
     - The host sends a second message on a context whose first is still being
       distributed, and its chunks mix with the first in the map.
     - medium
     - One message per enable. An enable clears the context's map, and beats on
       a context that is not open are dropped with an error.
     - ``test=registers`` (second message before the context is enabled again)
     - passes
   * - S6
     - A corrupted owner field makes the receiver take a chunk for the wrong
       class, so its credits are returned to the other class.
     - high
     - The class travels on ``ring_rx_class`` and ``ring_tx_class`` beside the
       chunk, and the header no longer decides it.
     - ``test=parse`` (ring-class head with a corrupted owner)
     - passes
   * - T1
     - A context is enabled again with a new ring order (A-B-C, then A-C-B). A's
       ring count of that context still holds the credits that B's slots gave
       it, A spends them on C, and C drops a lap entry as a stray, so the
       broadcast hangs with no error bit. A peer that joins the ring never gets
       credit for its predecessor's slots.
     - high
     - Disabling context c zeroes the egress count of pool 1+c and stops
       advertising that pool. Enabling it advertises the pool's set-aside slots
       again. The integration notes make the transport engine zero its count of
       that pool on reconfiguration and take each context's predecessor, and
       make software disable c on every peer of the old and new rings before
       enabling it on any.
     - testbench reconfiguration case
     - fixed in the RTL
   * - T2
     - Two ring slots become free in one cycle while their pools are below four.
       Only one can be handed to ring ingress a cycle, so the other could reach
       the free bitmap and be taken by the host, and a ring holding more than its
       reserve loses its free buffer.
     - high
     - At most one slot is freed a cycle, lowest slot first, and the others wait
       in the set of slots ready to be freed. A return goes to ring ingress in
       place of that cycle's allocation, so a ring slot never reaches the bitmap
       while its pool is below four.
     - testbench one-slot-a-cycle return case
     - fixed in the RTL
   * - T3
     - Taking credits from the winner's context in the grant cycle adds a
       context select and decode after the pick, in the block's critical cycle.
     - medium
     - The grant's valid and context are registered, and the credits are taken
       one cycle later. The conservative eligibility after a ring grant covers
       the grant in flight (S4).
     - ``test=credits``, ``test=grants``, ``test=paid_level``,
       ``test=other_level``
     - fixed in the RTL
   * - T4
     - A chunk whose header context is corrupted and whose CRC fails is charged
       to the header's context, which sees a false error, while its own context
       loses the chunk with no error bit and hangs.
     - medium
     - Errors and the error bit are charged to the context on ``ring_rx_ctx``,
       which the slot table keeps for every ring slot.
     - ``test=parse``
     - fixed in the RTL
   * - T5
     - A chunk with a corrupted ``ring_rx_ctx`` and a good CRC takes a slot of
       the wrong pool, which is then returned to that pool, and the credits of
       two pools drift apart until reset.
     - medium
     - A sticky link error bit (register 0x0001, bit 2) records a context
       mismatch under a good CRC, and the interface calls for a core reset.
     - ``test=parse``
     - fixed in the RTL
   * - T6
     - The change sized the ring pools' in-use counts at 3 bits, but stored
       chunks count as in use and reach about 100 while the host is stalled.
     - medium
     - Every pool's in-use count is 8 bits.
     - ``test=credits`` with ``test=stall``
     - fixed in the RTL
   * - T7
     - No run fails without the return rule or the per-context continue groups.
     - medium
     - The testbench adds a case in which a peer above its reserve frees ring
       slots while its host saturates.
     - ``test=slot_return`` after ``test=head_storm``
     - closed by the testbench: on a copy of the scheduler without the return
       rule only ``slot_return`` fails, and with every continue in one group
       ``slot_return`` and ``credits`` fail (scratch copies of the RTL, not
       kept)
   * - T8
     - The time at which the scatter credits are all out after ``ring_rx_up``
       was given as 36 cycles, which holds only if slots are set aside before
       the rise.
     - low
     - The interface says that slots are set aside from the rise, ring pools
       first, so the scatter credits are out about 70 cycles after it.
     - ``test=resets``
     - fixed in the documents
   * - T9
     - The old two-order counterexample is still labelled as a deadlock to
       expect, while the testbench must see that scenario complete.
     - low
     - The trace is kept as the shared-credit scheme's counterexample, and the
       two-order run of the testbench must complete.
     - ring model, shared-credit configuration; testbench two-order run
     - fixed in the documents
   * - T10
     - The change adds about 2,900 cells to the scheduler, which no longer fits
       the strip at the floorplan's density.
     - low
     - READY_ENTRIES is reduced so that the scheduler's synthesized cell area
       does not grow (see the specification's sizes and margins).
     - scheduler synthesis before and after
     - fixed in the RTL

Clock trunk and group balance
-----------------------------

The trials that the U rows name are in the run record of release 1.3 (K6 is the
layout that the review read, K7 the one after the fixes). Every U row was judged
by a run on those layouts, named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 15 8

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - run
     - status
   * - U1
     - The balance measured every group once, before any pad, and later only
       the gate groups. A pad in front of a partition pin moved the trunk node
       it hangs on, so the feeds were padded from stale arrivals: the ungated
       register groups ended 412 to 416 ps against a target of 437.5 ps, and the
       groups spread over 32 ps after the tree.
     - high
     - Each pass measures every group again after its pads, in up to three
       rounds, until all are within the tolerance or no pad can help.
     - K7 tree step: rounds at 25.5, 13.5 and 10.0 ps from the target
     - fixed
   * - U2
     - The target was the latest group at every pass and pads were only added,
       so it rose from 437.5 to 465.1 ps over the three passes, with 550 pads.
     - high
     - A later pass keeps the target at the latest group that has no pad to
       give up, and takes pads out of groups that have come out late.
     - K7: targets 475.4, 477.8 and 470.2 ps; the later passes added 91 and 68
       pads net
     - fixed in part: the target after the tree is still the latest group
       (the columns' port gates), see the run record
   * - U3
     - A pad could move a group further from the target than no pad, since the
       last pad was added whenever the rest exceeded half of a first guess of
       15 ps, and a pad is up to 29 ps.
     - medium
     - The pad step starts at 20 ps and follows the measured pad. The last pad
       takes the size and threshold that comes nearest, and is taken out where
       none comes nearer than no pad.
     - K7 logs
     - fixed
   * - U4
     - The trunk's east and west taps differed by 23 ps, and the slew at the
       second-level nodes' inputs was 51 ps at SS, against the tree's aim of
       35 ps.
     - medium
     - Trunk buffers are BUFx24 and the partition pins no longer hang on the
       first nodes with long pad chains (U8).
     - K7, trunk arrivals on extracted wires
     - fixed in part: see the run record for the taps' spread
   * - U5
     - The rule of twice the width was written as the layers' least width, so
       the trunk's resistance was not halved.
     - medium
     - The rule keeps twice the spacing only, and the specification no longer
       claims a wider wire.
     - K7 routed DEF
     - fixed
   * - U6
     - The routed ECO's hold margin of 12 ps was dropped without a derivation.
     - medium
     - Flat timing now prints the mean clock arrival of each level, and the
       partitions' registers arrive within 8 ps of the top's (they were 13 ps
       earlier at FF), so flat timing and the top's own sign-off agree. Both
       still read the ring inputs 3 to 4 ps below the ECO's own timing, so the
       top's ECO keeps 9 ps, derived in its settings from K7 and K9.
     - flat timing of R4, K7 and K9
     - fixed at the cause of the disagreement; the margin is 9 ps, not the
       default (README)
   * - U7
     - Moving hold repair to the routed ECO gives the ring inputs five hold
       buffers each, drops the setup repair after global routing unstated, and
       the text said the tree's repair is for setup alone though it inserted 6
       hold buffers.
     - medium
     - The repair after global routing runs again for long wires and setup
       with a hold margin of minus a period (it also buffers the bus plan's
       control runs, K13), and the specification says that the tree's repair
       still pads a few ends. The ring inputs' buffers are the derate on the
       insertion (hold classes table), and the ECO's setup aim is 15 ps.
     - K7 ECO log; K13; hold classes
     - fixed
   * - U8
     - The earliest trunk output within reach put slices 0 and 1 on the root
       side with chains of 8 and 9 pads, which also shrank their common clock
       path with the columns.
     - medium
     - A partition pin takes the output that brings its registers nearest the
       others by stage count, so the slices hang on taps and the scheduler on a
       first-level node.
     - K7 tree log (slices on stage-4 outputs)
     - fixed
   * - U9
     - The pad delay was given three ways, the pins named were incomplete, the
       repair text disagreed with the log, and the insertion budget was not
       updated.
     - low
     - Text corrected from the K7 and release figures.
     - reading
     - fixed in the documents
   * - U10
     - No step checked that a clock gate copy has the original's inputs.
     - low
     - The trunk script stops if any input pin of a copy differs from its
       gate's, and sign-off's equivalence check proves the final netlist.
     - release run, ``equiv``
     - fixed
   * - U11
     - ``cfg_clk`` was padded at every pass for no benefit.
     - low
     - It is balanced after the tree only.
     - K7 logs
     - fixed


Link repairs
------------

The repairs of a fall of ``ring_tx_up``, of a head flit with its tail, of the
bad mark on root chunks, of the scatter count and of the root chunks' wait for
the ring order (interface, Ring links and Host ingress; unit interfaces) had a
review of the same kind, by a reader who had only the requirements and the
documents. Its findings are V1 to V13. Where a finding rests on an order of
events that the documents left open, the RTL was read to judge it, and the row
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 15 8

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - V1
     - When the last owing grant takes its ninth pulse, a pulse held in the
       delayed register and a new pulse of the same class could meet on
       ``eg_credit`` and one be lost.
     - high
     - Not reachable in the RTL: a pulse taken into the register keeps its class
       on the delayed path one more cycle, and a waiting ring pulse goes out
       ahead of a new one. The unit interfaces now say so.
     - ``test=fall_count`` (after falls, the last of N chunks leaves on exactly
       its credits)
     - passes
   * - V2
     - Two falls a few cycles apart: ring pulses waiting for a header from
       before the second fall could be paid out after it.
     - high
     - Held. A fall emptied the pulse queue, but in a low of one cycle of
       ``eg_up`` the queue still gave out a waiting pulse, which the scheduler
       then counted after the rise, one credit too many. The queue now gives out
       nothing while ``eg_up`` is low.
     - ``test=fall_burst`` (two and three falls 1 to 6 cycles apart; failed
       before the fix)
     - passes
   * - V3
     - The window of grants that owe credit is exact with no margin, and a
       header later than two cycles would overflow the queue of four.
     - high
     - The last grant judged on credits from before the fall reaches
       ``cce_ring_tx`` in the third cycle after the first low cycle, which the
       window covers, and the first grant on fresh credits comes at least nine
       cycles later. The header comes two cycles after its grant, and an
       assertion watches the queue.
     - ``test=scatter_fall``, ``test=tx_up_fall``
     - passes
   * - V4
     - A flit that the sender loaded before ``eg_up`` showed the fall could leave
       in the cycle after a one-cycle low.
     - medium
     - The port registers are gated by ``eg_up`` as well as by the pin. The unit
       interfaces now say so, and that the pin gates data, not a clock.
     - ``test=tx_up_fall`` (fails a flit in the cycle after a one-cycle low)
     - passes
   * - V5
     - A fall of ``ring_tx_up`` during a reconfiguration: the transport engine
       advertises a disabled context's space afresh, and the engine counts
       credits for slots that the new successor does not hold.
     - high
     - The integration notes now say that the transport engine advertises no
       ring credit of a context being set up again until its enable.
     - the bench's transport engine follows that rule (testbench plan)
     - fixed in the documents
   * - V6
     - The chunk abandoned at a fall is lost downstream, and no error bit shows
       it, while register +5 counts it.
     - medium
     - None. The interface allows the loss of the open chunk, and software sees
       it as a missing delivery.
     - reading
     - open
   * - V7
     - The pool could offer the next slot with ``hi_slot_valid`` held high, so
       that ``cce_ring_tx`` would miss the take and keep a stale bad mark.
     - medium
     - Not reachable in the RTL: the pool offers the next slot only once the
       take has cleared the last offer, so the valid is low for a cycle after
       every take. The unit interfaces now say so.
     - ``test=root_stomp`` (root chunks in every free slot)
     - passes
   * - V8
     - Root chunks dropped after a disable might never leave the queue of four,
       so that the pool stops offering slots.
     - medium
     - Not reachable in the RTL: a dropped root chunk passes through the queue.
       The unit interfaces now say so.
     - ``test=root_disable`` (16 root chunks dropped in a row, then a message
       on another context)
     - passes
   * - V9
     - A grant dropped at a disable never puts its head on the link, and reads
       wait for the head before them.
     - low
     - Not reachable in the RTL, whose wait counts from the last head that
       entered the sender. Text corrected.
     - ``test=fall_disable`` (a waiting lap entry dropped at its context's
       disable, and the continue behind it sent)
     - passes
   * - V10
     - The end of a head with its tail reaches the map one cycle after its
       arrival, against the map queues' premise of four, and the map model
       leaves that case out.
     - low
     - The end merges into its waiting arrival. Neither the premise nor the
       model was changed.
     - ``test=tail_on_head``
     - passes; model open
   * - V11
     - The bus plan's counts of the ring handshakes and the scheduler's control
       pins were short.
     - low
     - Counted from the scheduler's ports: 215 and 385.
     - reading
     - fixed in the documents
   * - V12
     - ``host_in_tready`` now also falls while four root chunks wait for their
       owner's lookup.
     - low
     - The interface counts that queue as buffer space.
     - ``test=root_hold``
     - fixed in the documents
   * - V13
     - Outside the repairs: enabling a context again by writing 1 peer by peer
       loses the credits that a peer whose clear has ended advertised to a
       predecessor written later, and the next broadcast hangs.
     - high
     - The integration notes now have software write 0 on every peer before 1
       on any, as for a new ring order.
     - the bench disables before it enables (testbench plan)
     - fixed in the documents
