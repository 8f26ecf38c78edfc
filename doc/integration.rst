Integration notes
=================

The NIC places one Azulene-CCE at each of its four network ports. Each engine
sits between the host DMA, which abuts its east edge, and the transport engine,
which lies across the packet buffer from its west edge, and the NIC's register
ring passes through its north edge. The engine's deadlock freedom and its
recovery from a reset rest on what these neighbours do, and this chapter states
those rules. The ports and their timing are specified in :doc:`interface` and
:doc:`specification`.

Transport engine
----------------

The transport engine is the engine's link partner in both directions, and the
credit classes only work if it keeps to the following rules.

- It returns credits on ``ring_tx_credit`` only as the receiving peer frees
  buffer space of the same class, and for ring credits of the same context
  (``ring_tx_credit_ctx``), not ahead of it and not for another class or
  context. A ring slot of context c that a peer frees is credited to that
  peer's predecessor in context c's ring order, the only peer that sends it
  ring chunks of context c. The bubble rule on each context's ring assumes this.
- It carries each chunk's class and context on ``ring_rx_class`` and
  ``ring_rx_ctx`` and takes them from ``ring_tx_class`` and ``ring_tx_ctx``,
  beside the chunk and outside its header and CRC.
- A chunk that waits for credits of one pool never holds back a chunk of another
  pool, on either link. The transport engine therefore queues chunks, or
  reserves buffer space, per class and context.
- It is configured with each context's ring predecessor at this peer, since that
  peer alone may be given the ring credits of the context. When software sets a
  context up again, it zeroes its counts of that context's ring pool on both
  links and passes on only the pulses that follow.
- It sends and accepts chunks as the ring link rules in :doc:`interface` require,
  and never advertises more egress credits of a pool than the engine counts
  (1,023).
- While ``ring_rx_up`` is low it sends no flit on ``ring_rx`` and sets its nine
  counts of the engine's ingress credits to zero. It counts again from the
  pulses that follow the rise of ``ring_rx_up``.
- Whenever ``ring_rx_up`` is low it also lowers ``ring_tx_up`` and discards any
  chunk that the engine had open on egress. After ``ring_rx_up`` rises it raises
  ``ring_tx_up`` and advertises all its free egress space afresh as credits,
  except for a context that software is setting up again, whose ring credits it
  advertises only once that context is enabled.
- It reacts to a fall of ``ring_rx_up`` within the reaction time that the reset
  derivation in :ref:`resets` allows.

The last three rules let a core reset alone realign the credits on both links.
The engine restarts all its credit counts from zero, and the transport engine
does the same and then grants everything it has free. When its own side of the
egress link goes down for another reason, the transport engine lowers
``ring_tx_up`` and advertises afresh when it comes back in the same way.

Software moves a context to a new ring order, or changes its peers, in this
order. It waits until the context's last broadcast has been delivered at every
peer. It then disables the context on every peer of the old ring and of the new
one, reconfigures the transport engine (new predecessors, counts of that pool
zeroed), writes the new ring order and control registers, and only then enables
the context on any peer. A disable zeroes the engine's egress count of that
pool and stops its advertising, and the enable advertises the pool's set-aside
slots afresh to the new predecessor. A peer enabled before its predecessor keeps
its credits, since the predecessor counts ring credits of a disabled context
from its disable on.

Software runs a context's next broadcast on the same ring order in the same
way: it writes 0 to the context's enable bit on every peer, and only then 1 on
any peer. Writing 1 to an enabled context instead, peer by peer, can lose
credits. A peer whose clear has ended advertises its slots to its predecessor,
and the predecessor's own write of 1, if it comes later, zeroes that count.

For example, context 0 runs A-B-C and is moved to A-C-B. While it ran, B's pool
for context 0 sent its credits to A. After every peer has disabled the context,
A's count of that pool is zero, and after the enable C's slots are credited to
A and B's slots to C. Without the disable, A would spend B's old credits on C,
and C would drop a lap entry for want of a slot.

Host DMA
--------

Software and the DMA drive one broadcast on a context as follows. Each peer's
context is configured and enabled. The DMA at the root sends one message on the
context, and each other peer delivers the chunks it receives on ``host_out``.
The context's counters at each peer show when it is done: a non-root peer has
delivered every chunk and sent every forward, and the root has closed its
message and sent every chunk. Software enables the context again, on all peers,
only after all of them report completion, and disables it on all of them
first, as below. An enable clears the context's map, so
a peer enabled early would drop chunks of the broadcast that is still running.

The DMA sends one message per enable. Beats on a context that is not open are
taken and dropped, and the context counts an error, so a second message, or one
sent before the enable has finished clearing, does not mix with the first.
Delivered chunks do not come in index order, and the DMA places each one at the
offset given by its chunk index in ``host_out_tuser``. A set error bit tells
software that a chunk of the context was lost and the broadcast must be
repeated.

``rst_n`` is the reset of both host streams. A core reset ends a delivery under
way without ``host_out_tlast`` and withdraws a beat that was waiting for
``host_out_tready``, since ``rst_n`` may be applied alone at any time. The DMA
therefore resets its receive path with ``rst_n``, or discards the packet that
the reset cut (interface, Resets).

Register ring
-------------

The engine is one node of the register ring, and the hop count in each frame
selects the node. The ring master keeps one frame on the ring at a time and
reads the status of each frame that comes back. Status 1 means that the
engine's core was in reset and the frame had no effect. If ``cfg_rst_n`` is
applied while a frame is on the ring, the frame is lost, and the master sends it
again and reads back any register it had written.

Clocks, resets and scan
-----------------------

``clk`` enters at the centre of the north edge and ``cfg_clk`` at its west end.
They are asynchronous to each other. ``rst_n`` and ``cfg_rst_n`` can be asserted
at any time and alone, and must be held for the minimum lengths in
:ref:`resets`. A core reset disables every context and clears the ring order,
so software configures the engine again after it. A register ring reset
leaves the core's configuration in place.

For scan the engine takes ``scan_en`` and ``test_mode`` high and runs both
clocks at the shift period of the specification. In test mode the resets come
straight from their pins. The 16 chains run from ``scan_in[15:0]`` to
``scan_out[15:0]``, and their allocation to the partitions is listed in
:doc:`units`, Module ports. The SRAMs are not scanned, and their chip enables
are held low while ``scan_en`` is high. The stitched chains of the release
layouts (``make scan-shift``, README) are:

============  =======================  =====================  ==========
chains        level                    flops each             clock
============  =======================  =====================  ==========
0 to 7        ``u_slice0`` to          1,579                  ``clk``
              ``u_slice3``, two each
8, 9          ``u_sched``              4,651 and 4,652        ``clk``
10 to 14      top core                 1,453 or 1,454         ``clk``
15            register ring node       171                    ``cfg_clk``
============  =======================  =====================  ==========

The kit's scan flop has only an inverted output, so each stage of a chain
inverts. The scan shift simulation of the final netlists shifts a pattern
through every chain and compares what leaves it. The longest chain takes 4,652
shift cycles.

Pins and layers
---------------

============================  ==========  =====================================================
ports                         edge        layer and place
============================  ==========  =====================================================
``ring_rx_data``              west        M4, each bit at the height of the scheduler's
                                          ``e_in`` pin that it feeds, so the lanes are
                                          interleaved bit by bit (bus plan)
``ring_tx_data``              west        M6, each bit at the height of the scheduler's
                                          ``w_out`` pin that gives it
``host_out_tdata``            east        M4, at the heights of slice 3's ``e_out`` pins
``host_in_tdata``             east        M6, at the heights of slice 3's ``w_in`` pins
other ``ring_*``              west        M4 and M6
other ``host_*``              east        M4 and M6
``cfg_*``, ``clk``,           north       M5: ``clk`` at the middle, 316.0 um from the west
``cfg_clk``, resets, scan                 end, and the others placed by the pin placer,
                                          ``cfg_clk`` at 85.3 um (release layout)
============================  ==========  =====================================================

The block routes signals on M1 to M7 and leaves M8 and M9 to its supply grid.
Inside, the partitions route on M1 to M6 only, and the top's M7 crosses them.

Power
-----

The block has one supply, VDD and VSS at 0.7 V, fed from a micro-bump array on
its M9 straps: 90 VDD and 96 VSS bumps in columns 43.2 um apart for each rail,
the rails alternating, at six heights 26 um apart (specification, Power plan).
The 3% static drop allowed on each rail is split between the levels: 2% for the
top, from the bumps to the partitions' M6 straps, and 1% inside a partition.
The chip's own grid must hold the bumps to the supply within its share of the
chip's budget, which this block does not count.

Hand-off views
--------------

``make handoff`` builds the views of each level from its routed database, into
``build/handoff/LEVEL``. It runs the flow to GDS first where that has not been
done.

=============  ===========================================  =============================================
view           files                                        content
=============  ===========================================  =============================================
GDS            ``6_final.gds``                              layout, with the partitions merged into the
                                                            top's
LEF            ``LEVEL.lef``                                abstract with pins and blockages
Liberty        ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,   timing at each corner, each written in a
               ``LEVEL_fast.lib``                           session of its own
netlist        ``6_final.v``                                with scan stitched
SPEF           ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,        parasitics of each corner, as the sign-off
               ``LEVEL_FF.spef``                            command extracts them
SDC            ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      constraints of each mode
=============  ===========================================  =============================================

The project's own constraints count a level's port budgets from the mean clock
arrival at its registers, through a helper of the sign-off command. The hand-off
constraints source no file. Their port delays are numbers relative to the clock
at the level's clock pin: the budget plus the reference register's latency for
an input, and less it for an output, at the slow corner for ``-max`` and at the
fast corner for ``-min`` (``scripts/handoff_sdc.py``). Each file names the
reference register and its latencies in its first lines.

The partitions' port budgets, counted from the mean clock arrival at their
registers, are derived in the specification (Strip crossing and Partition
ports):

==========================================================  ===========  ===========  ===========
port group                                                  input -max   input -min   output -max
                                                            (ps)         (ps)         (ps)
==========================================================  ===========  ===========  ===========
``cce_slice`` ``e_in[127:0]``                               733          90
``cce_slice`` ``w_in[127:0]``                               733          20
``cce_slice`` ``hi_*``, ``ri_*``                            733          30
``cce_slice`` ``ho_*``                                      733          55
``cce_slice`` ``ro_*``                                      733          25
``cce_slice`` ``e_out[511:384]``, ``w_out[511:384]``                                  763
``cce_slice`` feedthroughs, from the clock at the port      389          0            389
``cce_sched`` ``rx_*``                                      733          25
``cce_sched`` ``tx_*``                                      733          45
``cce_sched`` ``eg_*``                                      733          60
``cce_sched`` ``root_*``                                    733          80
``cce_sched`` ``host_*``, ``hx_*``                          733          105
``cce_sched`` ``core_*``                                    733          110
``cce_sched`` ``hi_take``                                   733          130
``cce_sched`` handshake outputs                                                       763
``cce_sched`` feedthroughs, from the clock at the port      381          0            381
either, ``rst_n``                                           400          0
either, ``scan_*`` (func)                                   572          0            572
==========================================================  ===========  ===========  ===========

Output minimum delays are 0. The SRAMs have a typical view only, so every timing
view that includes them is an estimate.

The top's own ports keep minimum delays of 0 at the mean clock arrival of its
port registers, for inputs and outputs alike: the DMA and the transport engine
may change the block's inputs right after that edge, and the block may change
its outputs right after it too. A larger input minimum delay would take hold
buffers off the ring and host inputs, whose hold is now most of the top's, but
it changes the contract with the neighbours. It would need the neighbour's
launching register's clock-to-output at FF and the chip's clock skew between
that register and our reference register, neither of which this release has,
so the delays stay 0.

Measured and not measured
-------------------------

These figures come from the release ``make signoff`` named in the README, on
the layouts it built.

==========================================  ==============================================
item                                        measured
==========================================  ==============================================
``clk`` insertion at the top's registers    mean 468 ps at SS and 292 ps at FF
``cfg_clk`` insertion at its registers      mean 83.6 ps at SS and 48.1 ps at FF
partition clock pin to the mean register,   slice 173.5 ps, scheduler 188.6 ps
SS
port registers' offset from the mean        9.7 ps at the top, 9.0 ps in a slice,
arrival                                     12.1 ps in the scheduler
setup and hold, sign-off                    met at SS, TT and FF in both modes at every
                                            level, and in flat timing of the assembled
                                            design
power at TT, sign-off workload              148.9 mW, about 213 mA on each rail at 0.7 V
static drop                                 1.17% at the top, 0.64% in a slice, 0.45% in
                                            the scheduler
==========================================  ==============================================

Not measured: dynamic drop and electromigration (the kit gives no current
limits); crosstalk; the SRAMs' timing beyond their typical view; glitch power,
since the power run has no cell delays; the devices under the layout, since the
kit has no LVS deck and sign-off traced metal and vias to the cells' pins only;
antenna effects, for which the kit has no rules; the offset between the
launching and capturing sinks of a strip crossing on its own; and the chip's
grid above the bumps.
