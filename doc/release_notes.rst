Release notes
=============

Release 1.4
-----------

Release 1.4 rests on commit ``8e24be1``, on which the closing ``make signoff
RECORD=1`` (R9) ran from a clean checkout with an empty build folder. The
commits after it change documents, run records, pictures and the record of
figures, and every figure in the README comes from that run unless the README
says otherwise.

R9 gave SIGNOFF PASS at every level, and every project check passed in it. The
sign-off command then ran again on R9's layouts with its release bars, a level
at a time, and gave SIGNOFF PASS at every level with the figures matching the
record.

It repairs five faults of the RTL and closes gaps in the documents:

- RTL. A head flit with ``ring_rx_tail`` ends its chunk bad at the head. The bad
  mark of a slot is cleared when the chunker takes it, so no root chunk is
  stomped. A fall of ``ring_tx_up`` abandons only the chunk open on egress; every
  other granted chunk stays queued and is paid again from nine credits of its
  pool received after the rise, which ring egress keeps back from the
  scheduler. A scatter granted while ``eg_up`` is low takes nothing from the
  zeroed count. Root chunks wait for their owner's lookup in a queue of four, and
  the pool offers the next slot only while there is room in it.
- Interface and notes. Register 0x0003, the wrap of 0x0002, +4 and +5, the map
  entry's position, the register ring's answers, the ring order words, the
  outcome of a forward not yet granted when its chunk turns bad, an empty last
  beat after the 128th chunk, the root of a one-peer ring, the host streams'
  reset, the flits that can leave after a fall of ``ring_tx_up``, the sequence
  for running a context again, and the north pins from the release layout. The
  clock plan's crossing offset now agrees with the strip crossing split.
- Bench. Eleven runs: ``tail_on_head``, ``root_stomp``, ``tx_up_fall``,
  ``scatter_fall`` and ``root_hold`` for the five faults, ``fall_burst``,
  ``fall_count``, ``fall_disable`` and ``root_disable`` for the design review's
  rows V1, V2, V8 and V9, and ``kept_credit`` and ``age_order`` for three mutants
  that had survived. The partitions' sign-off runs the top's list of runs.
- Flow. The top puts a buffer back on an input whose port buffer setup repair
  removed, the clock balance releases a trimmed pad before it takes it out, and
  the scheduler's placement allowance is 8%.

Release 1.3
-----------

Release 1.3 rests on commit ``f8c3e6f``, on which the closing ``make signoff
RELEASE=1`` (R5) ran from a clean checkout with an empty build folder. The
commits after it change documents, run records, pictures and one comment in
the top's settings, and every figure in the README comes from that run unless
the README says otherwise.

It differs from release 1.2 in the layout flow alone. The RTL, the testbench
and the constraints are those of release 1.2.

- The top's clock. A balanced binary trunk of BUFx24 buffers carries ``clk``
  from the centre of the north band to eight taps; feeds at each tap drive the
  top's clock gates and ungated registers, a clock gate is copied for each
  further tap its registers lie under, and each partition pin takes the trunk
  output that brings its registers nearest the others. Every group of sinks is
  padded to one target arrival after the tree, after global routing and in
  the routed ECO.
- Hold. Hold is repaired only by the routed ECO on extracted wires, with 9 ps
  of margin at the top in five rounds and a setup aim of 15 ps (35 ps before).
- The partitions. Every clock gate moves to the middle of its registers before
  the tree, and the gates are ICGx8DC. Each partition's abstract step writes
  its mean clock insertion, which the top's balance reads.
- Measurements. ``make hold-classes``, ``make port-spread``, ``make
  cell-counts`` and ``make power-classes`` run in ``make signoff``, and flat
  timing prints each level's mean clock arrival.

=================  ==================  ====================================================
level              sign-off            notes
=================  ==================  ====================================================
``cce_slice``      SIGNOFF PASS        release bars, record compared
``cce_sched``      SIGNOFF PASS        release bars, record compared
``azulene_cce``    SIGNOFF PASS        release bars, record compared, ``levels`` from the
                                       partitions' runs
=================  ==================  ====================================================

The run took 139 minutes, and every project check passed in it:

==========================  =========================================================
check                       result
==========================  =========================================================
flat timing                 pass in both modes: setup +2.2 ps at SS, hold +8.0 ps at FF
bus plan                    pass: 23 of 23 checks
floorplan                   pass at every level
SLVT share                  pass: 13.3% slice, 13.6% scheduler, 2.3% top
four-state                  pass on the RTL and each level's synthesized netlist
four-state traffic          pass: seven bench runs on the RTL
forward latency             pass: 9 cycles on the assembled final netlists (limit 11)
scan shift                  pass: 16 chains through the final netlists
failing cases               pass: every check's bad inputs fail as expected
==========================  =========================================================

Targets of this release that it misses, each with its cause in the README: the
top's hold buffers (7,250 against 7,100) and flat setup at SS (+2.2 ps against
+5 ps).

Release 1.2
-----------

Release 1.2 rests on commit ``7cf97cc``, on which the closing ``make signoff
RELEASE=1`` ran from a clean checkout with an empty build folder in 110
minutes. The commits after it add one bench run (``disable_map``) and change
documents, run records and pictures, and every figure in the README comes from
that run unless the README says otherwise.

It differs from release 1.1 in these ways:

- RTL. The ready list drops the ring credit payment of a grant in the two cycles
  after its context's disable (or a fall of ``ring_tx_up``), ring ingress
  starts no credit train for a context in the cycle of its disable, and the host
  delivery decodes its read mask only with a read. Each has its row in the
  specification's RTL freeze table.
- Interface. The outcome of a disable for every kind of the context's work, the
  ready list's order of new and pending work, and the register ring node's
  handling of an address beat without a data beat.
- Bench. Five runs judge these rules (``disable_grant``, ``disable_train``,
  ``disable_work``, ``delivery_order`` and ``cfg_lone_beat``), chained after
  existing entries. A project check runs seven bench runs in four states
  (``make four-state-traffic``).
- Layout. ``clk`` enters at the middle of the north edge. The routed ECO moves
  its new cells on bus end nets into their columns, keeps the top's port nets
  with their buffers, and aims 35 ps of setup and 12 ps of hold at the top. The
  top's M7 straps keep clear of the die's west and east edges. The scheduler was
  built again from its new RTL, the slice is as in release 1.1.

=================  ==================  ====================================================
level              sign-off            notes
=================  ==================  ====================================================
``cce_slice``      SIGNOFF PASS        release bars, record compared
``cce_sched``      SIGNOFF PASS        release bars, record compared
``azulene_cce``    SIGNOFF PASS        release bars, record compared, ``levels`` from the
                                       partitions' runs
=================  ==================  ====================================================

The project's own checks in the same run:

==========================  =========================================================
check                       result
==========================  =========================================================
flat timing                 pass in both modes: setup +10.9 ps at SS, hold +1.7 ps at FF
bus plan                    pass: 23 of 23 checks
floorplan                   pass at every level
SLVT share                  pass: 11.3% slice, 12.1% scheduler, 2.4% top
four-state                  pass on the RTL and each level's synthesized netlist
four-state traffic          pass: seven bench runs on the RTL
forward latency             pass: 9 cycles on the assembled final netlists (limit 11)
scan shift                  pass: 16 chains through the final netlists
failing cases               pass: every check's bad inputs fail as expected
==========================  =========================================================

The limits of release 1.0 below still hold, but for the bus plan and the clock
pin, which now pass and stand at the centre, and the mutant survivors, which
the README lists for this release. The top's port registers spread 19.9 ps
from their mean against the clock plan's 15 ps, and the scheduler's insertion
is 214 ps against 180 ps.

Release 1.1
-----------

Release 1.1 is tagged ``v1.1``. Its design, constraints, flow settings and
sign-off configurations are those of commit ``ce802ad``, on which the closing
``make signoff RELEASE=1`` ran from a clean checkout with an empty build folder
in 100 minutes. The commits after it up to the tag add bench runs and change
documents, run records and pictures, and every figure in the README comes from
that run unless the README says otherwise.

It differs from release 1.0 in the top's routing alone. Every control net of
the north band is given the layers M4 to M7 before global routing, in place of
the region adjustment that kept 30% of M2 in the band, so the bus plan check
passes in full. The RTL, the partitions' layouts and every hand-off view of the
partitions are those of release 1.0.

=================  ==================  ====================================================
level              sign-off            notes
=================  ==================  ====================================================
``cce_slice``      SIGNOFF PASS        release bars, record compared
``cce_sched``      SIGNOFF PASS        release bars, record compared
``azulene_cce``    SIGNOFF PASS        release bars, record compared, ``levels`` from the
                                       partitions' runs
=================  ==================  ====================================================

The project's own checks in the same run:

==========================  =========================================================
check                       result
==========================  =========================================================
flat timing                 pass in both modes: setup +8.2 ps at SS, hold +7.9 ps at FF
bus plan                    pass: 23 of 23 checks
floorplan                   pass at every level
SLVT share                  pass: 11.3% slice, 10.6% scheduler, 2.9% top
four-state                  pass on the RTL and each level's synthesized netlist
forward latency             pass: 9 cycles on the assembled final netlists (limit 11)
scan shift                  pass: 16 chains through the final netlists
failing cases               pass: every check's bad inputs fail as expected
==========================  =========================================================

The limits of release 1.0 below still hold, but for the bus plan, which now
passes, the clock pin, which stands 194 um from the west end (the figure of
147 um given for release 1.0 was measured on an earlier layout), and the
mutant survivors, which the README lists for this release.

Release 1.0
-----------

Release 1.0 is tagged ``v1.0``. Its design, constraints, flow settings and
sign-off configurations are those of commit ``09ff85d``, on which the closing
``make signoff RELEASE=1`` ran from a clean checkout with an empty build folder
in 87 minutes. The commits after it up to the tag change only documents, run
records, pictures and the script that reduces the pictures, and every figure in
the README comes from that run.

What it holds
~~~~~~~~~~~~~

- The RTL of the three levels (``azulene_cce``, ``cce_slice``, ``cce_sched``),
  frozen as the specification's RTL freeze section lists, with the change for
  contexts on different ring orders (design review S2).
- Layouts of all three levels to GDS, built by ``make signoff`` from the
  committed files, and the hand-off views that ``make handoff`` writes for each
  level: GDS, LEF, Liberty and SPEF for each corner, the netlist, and the
  constraints of both modes with port delays as numbers relative to the clock
  (integration notes, Hand-off views).
- The bench, the protocol models, the project's own checks with their failing
  cases, and the run records under ``runs/``.

Verdicts
~~~~~~~~

=================  ==================  ====================================================
level              sign-off            notes
=================  ==================  ====================================================
``cce_slice``      SIGNOFF PASS        release bars, record compared
``cce_sched``      SIGNOFF PASS        release bars, record compared
``azulene_cce``    SIGNOFF PASS        release bars, record compared, ``levels`` from the
                                       partitions' runs
=================  ==================  ====================================================

The project's own checks in the same run:

==========================  =========================================================
check                       result
==========================  =========================================================
flat timing                 pass in both modes: setup +8.2 ps at SS, hold +2.7 ps at FF
bus plan                    fail: 22 of 23 checks, 331 control runs over 12 um on M2
floorplan                   pass at every level
SLVT share                  pass: 11.3% slice, 10.6% scheduler, 1.9% top
four-state                  pass on the RTL and each level's synthesized netlist
forward latency             pass: 9 cycles on the assembled final netlists (limit 11)
scan shift                  pass: 16 chains through the final netlists
failing cases               pass: every check's bad inputs fail as expected
==========================  =========================================================

Known limits
~~~~~~~~~~~~

- The bus plan check fails on 331 control runs over 12 um on M2 in the north
  band (bus plan, Results). The design is therefore not signed off in full.
- The SRAMs have a typical timing view only, so every slack that rests on them
  carries the specification's derate and is an estimate.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and the partitions were traced to their
  pins at the top and not inside.
- The kit has no antenna rules, so no antenna check was made.
- The sign-off DRC deck ran on a sample of each die's windows (36 of 165 in the
  slice, 39 of 195 in the scheduler, 205 of 1,024 at the top), and passed on
  them. The router reported no violation on the whole layouts.
- Power comes from a run without cell delays, so glitch power is left out.
- The clock pin stands 147 um from the west end rather than at the centre, and
  the scheduler's clock insertion is over its budget (specification, Clock plan).
- The mutant survivors and the specification's open points that the README lists
  have no test.
