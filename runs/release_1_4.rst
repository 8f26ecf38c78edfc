Link and root-path repairs
==========================

These runs took release 1.3 (``f8c3e6f``) to release 1.4. Simulation against the
interface found five faults in the RTL, four of which lose or corrupt chunks.
Each was mended at its cause, and each has a bench run that failed on the RTL of
release 1.3 and passes now. The layouts of the scheduler and the top were made
again, the slice's is unchanged, and every level was signed off again.

The five faults
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - fault
     - cause
     - repair
   * - A head flit with ``ring_rx_tail`` was taken as a head.
     - ``cce_ring_rx`` accepted a head whenever its pool had a slot and never looked at the tail bit on a head.
     - The head takes its slot but opens no chunk, and it ends bad one cycle later. Its header reaches the scheduler with the inverse context, so the parse check fails and the error goes to ``ring_rx_ctx``. The eight flits after it are strays.
   * - A root chunk written into a slot freed by a bad ring chunk left stomped.
     - The bad-slot mark in ``cce_ring_tx`` was cleared only by a ring head arriving in the slot.
     - The mark is also cleared when the chunker takes the slot, seen in the ring column as the fall of ``hi_slot_valid``. A grant kept over a fall stops following its slot once a new chunk is written into it.
   * - A fall of ``ring_tx_up`` dropped every chunk granted behind the open one.
     - ``cce_ring_tx`` drained its queue while ``eg_up`` was low, and every drained grant freed its slot.
     - Only the chunk open at the fall is abandoned. Every other grant stays queued and is paid again from nine credits of its pool received after the rise, which ``cce_ring_tx`` keeps back from the scheduler. The port's control registers are gated by the pin itself and by ``eg_up``, so no flit leaves after the first low cycle, and reads start only once the head before them has left, so a kept chunk's buffer entries stay whole.
   * - A scatter granted in the cycle of a fall wrapped its count.
     - The nine credits were taken from a count that the fall had just zeroed, and the 10-bit count wrapped to 1015.
     - The nine are taken only while ``eg_up`` is high. An assertion checks that every count is zero after a cycle with ``eg_up`` low.
   * - A root chunk that waited for the ring order was overwritten.
     - The work unit held one root chunk for its owner read, and a scatter's header read goes first.
     - Root chunks wait in a queue of four, owner reads start at least three cycles apart, and the pool offers the next slot only while fewer than four offered slots have a root chunk still waiting.

Each new bench run was written from the interface and the repaired rules, by
someone other than the RTL's author, and was run on the RTL of release 1.3
first. Its last lines there (Poppy, seed 1):

- ``test=tail_on_head``: ``unexpected delivery ctx 0 chunk 3 (512 bytes)``,
  ``register 0002 reads 00000000, expected 00000008``, ``errors: register 0103
  reads 00000000, expected 00000100``.
- ``test=root_stomp``: ``egress chunk ctx 3 chunk 2 ...: CRC inverted, expected
  good`` after ``the bad chunk was in slot 12`` and ``root chunk 2 took slot 12``.
- ``test=tx_up_fall``: ``flit on ring_tx although ring_tx_up was low in the
  cycle before``, ``fall inside chunk 10: not done ... [egress scatter: ctx 2
  chunk 11] [chunk 12] [chunk 13]`` and ``36 root chunks left whole, expected
  39``.
- ``test=scatter_fall``: ``cce_sched_ready.sv: scatter credit flag 3 out of step
  with the count``.
- ``test=root_hold``: ``cce_sched_work.sv: root chunk while the last one still
  waits for the ring order`` and ``context 2 chunks sent ...: register 0125
  reads 00000003, expected 00000004``.

The existing run ``test=resets`` also failed there, because it lowers
``ring_tx_up`` in mid-traffic and now checks the repaired rule. On the repaired
RTL all of them pass.

The review and the fault it found
---------------------------------

A reader with only the requirements and the documents reviewed the repairs (design
review, V1 to V13). Four findings could not happen in the RTL and the documents
now say why, one documented behaviour was missing from the text, and two were
about software sequences outside the repairs, now written into the integration
notes. Four rows had no run, so four bench runs were added for them:
``fall_burst`` (two and three falls 1 to 6 cycles apart), ``fall_count`` (after
falls, the last of N chunks of a pool leaves on exactly its credits),
``fall_disable`` (a waiting ring chunk dropped at its context's disable) and
``root_disable`` (16 root chunks dropped in a row after a disable, then a message
on another context).

``fall_burst`` failed on the repaired RTL: ``pool 6 chunk started on 8 credits,
fewer than a chunk``. A ring pulse that waited in ``cce_ring_tx`` for a kept
grant's header was still given out in a low of one cycle of ``eg_up``, and the
scheduler counted it after the rise. Ring pulses are now given out only while
``eg_up`` is high, and the run passes. Each of the four runs was also seen to fail
on a copy of the RTL broken on purpose (for example ``fall_count`` with a pulse
lost at the end of the hold-back: ``the last of 5 chunks of pool 0 did not leave
on exactly its credits``).

Mutants
-------

The sign-off command's mutants check on the repaired RTL, before the new runs of
the review, left these survivors: at the top ``ring_want`` stuck at 0 (a kept ring
grant never collects its credits) and bit 2 of ``scatter_to`` stuck at 1 (every
scatter pulse after a rise also given to queue entry 2), and in the scheduler one
bit of the ready list's age matrix stuck at 1. ``fall_count`` and ``fall_burst``
catch the first. The scores were 90.0% at the top (control 95%) and 90.0% in the
scheduler (control 95%), and 93.3% at the top (control 100%) with the review's
runs.

Layout
------

The slice's inputs did not change, and its layout came out the same as in release
1.3. The scheduler grew by 367 synthesized cells (48,733), mostly the queue of
four root chunks, and its outline by 1% (size derived from the cells). The top's
``cce_ring_tx`` has about 70 more registers.

R7, the first ``make signoff RECORD=1`` of these repairs, from a clean checkout of
``2e635e5``, signed off both partitions and failed the top's ``electrical`` check:

::

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
     ring_tx_credit_ctx[0], ring_tx_credit_ctx[1], ring_tx_credit_ctx[2]

Port buffering after global placement had given them buffers, and setup repair
after placement removed them among 146 buffers it took out, since the three
inputs now reach a multiplexer ahead of their register. The top's placement hook
(``flow/azulene_cce/place_repair.tcl``) now notes the inputs that have a buffer,
and puts a dont_touch buffer back on each input that lost its own in the repair.
The rerun of the top then stopped in the routed ECO's clock balance, where the
database refused to destroy the dont_touch pad ``clk_pad7634``: a pad that the
balance had trimmed and marked dont_touch was taken out again when no pad came
nearer the target. The balance now releases a pad before it takes it out.

A run of CI on a clean clone of ``f5bf343`` then failed the floorplan check of
the scheduler:

::

   FAIL utilization/placed: 55.04% of a 128.79 x 139.59 um core, target 54% within 1 point

The outline is sized from the synthesized cells with an allowance for what
placement adds, 5.5% from the trial run. The repaired scheduler's placement
added 8.0%, so the allowance is now 8%, as in the slice, and the scheduler places
at 53.45% of a core of 131.33 x 139.59 um. R8, started on ``f5bf343``, was stopped
for it, and R9 is the ``make signoff RECORD=1`` of ``8e24be1`` from a clean
checkout.

R9
--

R9 took 89 minutes (5,362 s) and gave SIGNOFF PASS at every level, with every
project check passing. Against R5, the release run of release 1.3:

=================================  ======================  ======================
figure                             R5 (``f8c3e6f``)        R9 (``8e24be1``)
=================================  ======================  ======================
setup at SS, slice / sched / top   +5.9 / +12.3 / +22.7    +5.9 / +12.1 / +23.5
hold at FF, slice / sched / top    +8.0 / +11.0 / +10.5    +8.0 / +9.4 / +4.7
flat timing, setup SS / hold FF    +2.2 / +8.0             +11.3 / +6.7
scheduler insertion at SS          195.6 ps                188.6 ps
top insertion at SS (mean)         452 ps                  468 ps
port skew, top / sched             11.6 / 11.0 ps          9.7 / 12.1 ps
synthesized cells, sched / top     48,366 / 26,154         48,733 / 26,931
placed cells, sched / top          60,383 / 40,374         56,855 / 41,989
hold buffers, sched / top          1,379 / 7,250           900 / 7,522
power at TT, block                 148.4 mW                148.9 mW
static drop, sched / top           0.63% / 1.19%           0.45% / 1.17%
mutants, slice / sched / top       93.3 / 93.3 / 96.7%     93.3 / 96.7 / 96.7%
=================================  ======================  ======================

Flat setup moved from the ring outputs (+2.2 ps on ``ring_tx_data[0]``) to the
scheduler's admission count (+11.3 ps on ``u_ready.admit[10]``), and the ring
outputs no longer bind. The top's hold at FF fell to +4.7 ps in sign-off, and the
flow's final report reads +5.0 ps, where the routed ECO's own timing ended at
+9.4 ps on its working parasitics, after its second round; flat hold is +6.7 ps on the ring outputs and a scan output. The ECO's
first round stopped at its limit of 7,513 hold buffers. The top's hold buffers rose by 272 to 7,522: the host inputs take 2,889
(2,579 in R5) and the ring data inputs 2,091 (2,277). The scheduler's fell from
1,379 to 900, on its wider outline.

The sign-off command was then run again on R9's layouts with ``--release``, a
level at a time, so that each level's figures were compared with the record that
R9 had written (``build/release``):

::

   SIGNOFF PASS cce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cce_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS azulene_cce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 16 of 16 in each partition and 18 of 18 at the top.

Not run: further DRC draws on these layouts, and the hold classes before the
routed ECO. CI passed on a clean clone of ``5e490fb``, whose code and
settings are those of ``8e24be1`` (``.ci/run``, 521 s).
