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

- It returns credits of a class on ``ring_tx_credit`` only as the receiving peer
  frees buffer space of that class, not ahead of it and not for the other
  class. The bubble rule on the ring assumes this.
- It carries each chunk's class on ``ring_rx_class`` and takes it from
  ``ring_tx_class``, beside the chunk and outside its header and CRC.
- It sends and accepts chunks as the ring link rules in :doc:`interface` require,
  and never advertises more egress credits of a class than the engine counts.
- While ``ring_rx_up`` is low it sends no flit on ``ring_rx`` and sets its count
  of the engine's ingress credits to zero. It counts again from the pulses that
  follow the rise of ``ring_rx_up``.
- Whenever ``ring_rx_up`` is low it also lowers ``ring_tx_up`` and discards any
  chunk that the engine had open on egress. After ``ring_rx_up`` rises it raises
  ``ring_tx_up`` and advertises all its free egress space afresh as credits.
- It reacts to a fall of ``ring_rx_up`` within the reaction time that the reset
  derivation in :ref:`resets` allows.

The last three rules let a core reset alone realign the credits on both links.
The engine restarts both counts from zero, and the transport engine does the
same and then grants everything it has free. When its own side of the egress
link goes down for another reason, the transport engine lowers ``ring_tx_up``
and advertises afresh when it comes back in the same way.

Host DMA
--------

Software and the DMA drive one broadcast on a context as follows. Each peer's
context is configured and enabled. The DMA at the root sends one message on the
context, and each other peer delivers the chunks it receives on ``host_out``.
The context's counters at each peer show when it is done: a non-root peer has
delivered every chunk and sent every forward, and the root has closed its
message and sent every chunk. Software enables the context again, on all peers,
only after all of them report completion. An enable clears the context's map, so
a peer enabled early would drop chunks of the broadcast that is still running.

The DMA sends one message per enable. Beats on a context that is not open are
taken and dropped, and the context counts an error, so a second message, or one
sent before the enable has finished clearing, does not mix with the first.
Delivered chunks do not come in index order, and the DMA places each one at the
offset given by its chunk index in ``host_out_tuser``. A set error bit tells
software that a chunk of the context was lost and the broadcast must be
repeated.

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
:doc:`units`, Module ports. Chain lengths are known once the chains are stitched
and are given with the netlist. The SRAMs are not scanned, and their chip
enables are held low while ``scan_en`` is high.

.. _restrictions:

Restrictions
------------

Contexts with different ring orders share the ring-class credits of a link. The
bubble rule then no longer keeps a free buffer on each cycle of peers, and the
ring can deadlock. Per-context ring credits would fix this and are not built.
Until they are, contexts that run at the same time must use the same ring order,
though their roots may differ. The design review table lists this as an open
finding.

Hand-off views
--------------

The Makefile builds the views of each level from its routed database.

=============  ===============================  ===================================================
view           levels                           content
=============  ===============================  ===================================================
GDS            top, each partition              layout, with the partitions merged into the top's
LEF            top, each partition              abstract with pins and blockages
Liberty        top, each partition              timing at the slow and fast corners, one file each
netlist        top, each partition              with scan stitched
SPEF           top, each partition              parasitics at each corner
SDC            top, each partition              constraints of the func and shift modes
=============  ===============================  ===================================================

The SRAMs have a typical view only, so every timing view that includes them is an
estimate.
