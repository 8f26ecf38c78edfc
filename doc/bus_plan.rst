Bus plan
========

The top-level buses of Azulene-CCE run along a strip of seven regions. Above a
partition the top owns only M7, which is vertical, so the two 512-bit ring buses
cross the partitions through feedthroughs, and everything else that links the
columns, the scheduler and the slices runs in the 12 um band along the north
edge. The floorplan, the lane order and the timing of a strip crossing are given
in the :doc:`specification`, under Partitions and floorplan and Strip crossing.

The regions lie west to east as below. Their x positions follow from the widths
in the specification's floorplan with 6 um channels. All partitions stand
upright, 142 um tall, with their bottoms in one row.

==================  ===============  ==========
region              x (um)           width (um)
==================  ===============  ==========
ring column         0 to 35.7        35.7
``u_sched``         41.7 to 166.1    124.4
``u_slice0``        172.1 to 274.7   102.6
``u_slice1``        280.7 to 383.3   102.6
``u_slice2``        389.3 to 491.9   102.6
``u_slice3``        497.9 to 600.5   102.6
host column         606.5 to 632     25.4
==================  ===============  ==========

Ring buses
----------

The e bus runs west to east and the w bus east to west, each 512 bits wide. On
each of them a partition has an input port on one edge and an output port on the
other (``e_in`` west and ``e_out`` east, ``w_in`` east and ``w_out`` west). A
slice takes its own 128-bit lane from position 0 of each incoming bus, passes
positions 1 to 3 down by one position, and places its outgoing lane at position
3. ``cce_sched`` passes both buses through unchanged. Lane k of every stream thus
meets slice k, as in the table below.

===============  ===  ============================  =================================  ============================
stream, lane k   bus  starts in                     passes through                     ends in
===============  ===  ============================  =================================  ============================
ring-in          e    ring column, write register   ``u_sched``, slices 0 to k-1       slice k, lane register
host-out         e    slice k, host-out buffer      slices k+1 to 3                    host column, lane register
host-in          w    host column, lane register    slices k+1 to 3                    slice k, host-in buffer
ring-out         w    slice k, ring-out buffer      slices 0 to k-1, ``u_sched``       ring column, ``ring_tx`` lane
                                                                                       register
===============  ===  ============================  =================================  ============================

Every stream is registered only at its two ends, so a crossing takes one cycle
whatever the lane. The longest crossings (ring-in lane 3 and ring-out lane 3)
pass through ``u_sched`` and three slices.

The cells on the end buses belong in the two columns. Where the legalizer leaves
one over the scheduler's west edge or the last slice's east edge, in the north
band, the flow moves it to the nearest free site on its column's side before the
clock tree is built. In the layout of ``4c76cc5``, before that move, one
``ring_tx`` lane register had stayed there, its centre 0.4 um over the edge.

Pins and layers
~~~~~~~~~~~~~~~

A bus pin sits on its partition's west or east edge, and bit i of a bus sits at
the same height on both edges. The partitions are placed with their bottoms in
one row, so bit i leaves one partition at the height where it enters the next
and crosses the 6 um channel as a straight wire on the pin layer. The e bus
uses M4 and the w bus M6. Their pin pitch of 0.192 um is four M4 tracks and
three M6 tracks, so both buses stay on their track grids. The 512 rows are
centred on the 142 um height, which puts the lowest row at 21.944 um before it
snaps up to the next track, at 21.948 um on M4 and 21.968 um on M6. The highest
row lies 98.112 um higher.

The lanes are interleaved bit by bit: bit b of lane p takes row 4b + p, so bit 0
of lanes 0 to 3 takes rows 0 to 3, bit 1 rows 4 to 7, and so on. A slice passes
lane p + 1 of its input to lane p of its output, so a feedthrough moves down by
one row (0.192 um) on its way across. With the lanes in blocks of 128 rows, as
first placed, every feedthrough of a slice dropped 24.576 um, and the one read in
detail made that jog on M5 with a detour of about 30 um. A slice's own lane then
spreads over the whole height of the bus rather than over its lowest quarter.

=====================  =================================  =================================
item                   e bus                              w bus
=====================  =================================  =================================
pins                   ``e_in`` west, ``e_out`` east      ``w_in`` east, ``w_out`` west
pin layer              M4                                 M6
pin pitch              0.192 um                           0.192 um
inside a partition     M2 to M6                           M2 to M6
top, across a channel  M4 only, one straight piece        M6 only, one straight piece
top, into a column     M2 to M7                           M2 to M7
=====================  =================================  =================================

Inside a partition the router may take a feedthrough onto other layers, since
the SRAMs along the south edge of a slice are 84 um tall and block M1 to M4. A
channel wire must stay on its pin layer and run straight from pin to pin. Its
routed length is the channel width plus the two pins' depth (0.084 um each), and
the check allows 0.5 um over the channel width for that and for the router's
line ends.

Feedthroughs and repeaters
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ========================================  ====================================
partition               feedthroughs                              count
======================  ========================================  ====================================
``cce_slice``           ``e_in[511:128]`` to ``e_out[383:0]``,    768 in each slice
                        ``w_in[511:128]`` to ``w_out[383:0]``
``cce_sched``           ``e_in`` to ``e_out``, ``w_in`` to        1,024
                        ``w_out``, bit for bit
======================  ========================================  ====================================

Each feedthrough carries two repeaters in series and no other load. Before the
clock tree is built, the flow puts a repeater (``FEEDTHROUGH_BUFFER``, a
``BUFx12f_ASAP7_75t_L``) at a quarter and at three quarters of the straight line
between the two pins of every bit that only passes through. The count is
``FEEDTHROUGH_REPEATERS`` in each partition's ``config.mk``. The repeaters and their
nets are kept from repair until the timing ECO on the routed database, where
the repeaters may be sized up but not down. Earlier repairs had sized them down
to BUFx2 while the feedthroughs still had slack on estimated wires. Each
repeater goes to the free site nearest its point, clear of the fixed cells and
of the repeaters already placed, and is locked there while the legalizer fits
the placed logic around it. It is unlocked after the timing repair that
follows the clock tree, so that the ECO can size it. Left to the legalizer, 16
of a slice's repeaters in its dense upper half were pushed up to 24 um, next to
their input pins. A third buffer on a feedthrough, or a missing one, breaks the
plan. With a single repeater halfway, the wire from one
partition's repeater to the next was a whole partition long, which gave too slow
an edge at the next partition's pins (Bus plan in the specification). In a slice
a bit drops by one row (0.192 um) on its way across, so the pin-to-pin distance
is the width, 102.6 um, as it is in ``cce_sched`` (124.4 um).

A repeater's share of its crossing is its Manhattan distance from the input pin
divided by the sum of its distances to both pins, each taken from the
repeater's centre to the pin's centre. Every repeater must lie within 12.5% of
the crossing of its planned share, so the first repeater lies between 12.5% and
37.5% and the second between 62.5% and 87.5%. The limit is a quarter of the
planned spacing. Wire delay goes with the sum of the squares of the segment
lengths, so repeaters at the limit cost at most 25% more wire delay than evenly
spaced ones, and no segment grows past 1.5 times its planned length. Whether
the feedthroughs then meet their budgets is left to timing sign-off (Strip
crossing in the specification).

The limit leaves room for the SRAM rows. In a slice the two points fall in the
logic gaps of the row (about 20 to 33 um and 70 to 83 um from the west edge,
inside the halos), and the repeaters sit within about a site of them. In
``cce_sched`` the point 93 um from the west edge (three quarters of the way for
the e bus, a quarter for the w bus) lies over the back-to-back pair of map
banks, which with their halos reach 45 um up. For about the lowest 120 bits of
each bus that repeater goes to the nearest row beside the banks, up to 12 um
away, about 9% of the crossing.

With every repeater at its planned share, the segments between repeaters are as
follows for the e bus. The w bus has the same segments in the other direction.

================================================  ==============================================
segment                                           length, Manhattan (um)
================================================  ==============================================
ring column register to ``u_sched``'s first       up to 35.7 + 6 + 31.1 = 72.8, from the
repeater                                          column's west edge
``u_sched``'s first repeater to its second        62.2
``u_sched``'s second repeater to ``u_slice0``'s   31.1 + 6 + 25.7 = 62.8
first
a slice's first repeater to its second            51.4
a slice's second repeater to the next slice's     25.7 + 6 + 25.7 = 57.4
first
``u_slice3``'s second repeater to host column     up to 25.7 + 6 + 25.4 = 57.1, to the column's
register                                          east edge
================================================  ==============================================

In a slice, 0.1 um of the 51.4 um between its repeaters is the bit's drop. A stream that ends in a slice ends at
that slice's lane register or buffer, so its last segment is no longer than the
one in the table.

Control buses
-------------

The control buses carry the bank commands, grants, completions and
configuration. They run in the north band between the columns, the scheduler
and the slices, and they enter the partitions through pins on their north
edges, on M5. Every one of them is registered at both ends. The clock, reset and
scan pins are on the north edge too, but they are not part of this plan.

=====================  ======================================  ====  =============================  =========================
group                  ports                                   bits  between                        passes over
=====================  ======================================  ====  =============================  =========================
ring-side commands     ``ri_*`` from ``cce_ring_rx``,          32    ring column and every slice    ``u_sched``, slices
                       ``ro_*`` from ``cce_ring_tx``
host-side commands     ``hi_*`` from ``cce_chunker``,          33    host column and every slice    slices
                       ``ho_*`` from ``cce_host_tx``
ring handshakes        ``rx_*``, ``pool_ready``, ``eg_*``,     215   ring column and ``u_sched``
                       ``tx_*``
host handshakes        ``hi_slot_*``, ``hi_take``,             85    host column and ``u_sched``    the four slices
                       ``ctx_host_open``, ``root_chunk_*``,
                       ``host_reject_*``, ``hx_*``
configuration          ``core_req_*``, ``core_rsp_*``          85    ``cce_cfg_node`` in the band
                                                                     and ``u_sched``
=====================  ======================================  ====  =============================  =========================

The 65 command bits go to all four slices alike, and the scheduler has 385
control pins. ``hi_slot_valid`` and ``hi_slot_id`` of the host handshakes go to
the ring column as well. In the top, a control wire runs along the band on M4 or M6 and
drops to a pin or a cell on M5 or M7. Short pieces on M2 and M3 serve pin access
and jogs, and a piece counts as a run when it is longer than 12 um, the height
of the band. A horizontal run must lie in the band, above the partitions' north
edge, unless it stays within a column.

=========================  ========================================================
item                       plan
=========================  ========================================================
pins                       north edge of each partition, M5
runs longer than 12 um     horizontal on M4 or M6, vertical on M5 or M7
where                      horizontal runs in the north band, or inside a column
repeater spacing           at most 120 um of wire from a driver to any of its loads
stations                   a register at each end
=========================  ========================================================

Each control net gets the layers M4 to M7 of its own before global routing, and
the routers leave that range only for the way into a pin. The band's other
nets keep M2 for their short connections. The band is 13.9 um tall and carries
up to about 310 horizontal nets at any point, against about 380 tracks on M4
and M6 at the global router's three quarters of their capacity.

A slice pitch is 108.6 um, so a repeater above each partition meets the
spacing. The host handshakes cross about 440 um of the band and need at least
three repeaters on the way.

Layers by level
---------------

============  =========================  ============
level         signal wires               power
============  =========================  ============
partitions    M2 to M6                   M1 to M6
top           M2 to M7                   M7 to M9
============  =========================  ============

Vias down to M1 are allowed at the cell pins, and no signal wire may lie on M1.

Checking the plan
-----------------

``scripts/check_bus_plan.py`` reads the routed DEFs of both partitions and of the
top, with the ASAP7 LEFs from ``$FLOW_HOME/platforms/asap7`` and the partitions'
abstract LEFs::

    python3 scripts/check_bus_plan.py
    python3 scripts/check_bus_plan.py --top TOP.def --slice SLICE.def --sched SCHED.def \
        --slice-abstract cce_slice.lef --sched-abstract cce_sched.lef --flow flow

Without options it reads the flow's final DEFs and abstracts under
``build/flow``, and the repeater count of each partition from
``flow/LEVEL/config.mk``, where it must be set once as ``export
FEEDTHROUGH_REPEATERS = COUNT``. It prints one PASS or FAIL line with figures
for each check and exits with 1 on any FAIL. It exits with 2 when a file is
missing, or a DEF section or the repeater count it needs does not parse. A check
that finds nothing to check fails, and the top's routed checks fail as not run
while the top DEF holds no routing.

=============================  =================================================================
check                          passes when
=============================  =================================================================
``pins/bus``                   every bus pin is on its edge and layer, bit i at one height on both
                               edges, pitch 0.192 um
``pins/control``               every control pin is on the north edge on M5
``pins/abstract``              the abstract's pins and outline match the routed partition
``feedthrough/paths``          each feedthrough runs from its input pin to the planned output pin
                               with no other load, and a slice's own lane pins meet logic
``feedthrough/repeaters``      each feedthrough has exactly ``FEEDTHROUGH_REPEATERS`` repeaters
                               in series
``feedthrough/position``       every repeater lies within 12.5% of the crossing of its planned
                               share (25% or 75%)
``layers``                     every signal wire of the level lies on its layers
``strip``                      the five partitions are placed upright, west to east
``channels/lineup``            each pair of facing bus pins has one height and the bus's layer
``channels/nets``              each channel net joins exactly the two facing pins of one bit
``bus_ends/nets``              ``u_sched``'s west bus pins reach the ring column and
                               ``u_slice3``'s east bus pins the host column
``channels/route``             each channel net is one straight piece on its bus's layer
``bus_ends/spacing``           no wire from a column cell to a bus pin is longer than 120 um
``control/layers``             control runs follow the layer and band rules
``control/spacing``            no control wire is longer than 120 um from driver to load
=============================  =================================================================

The longest unbuffered wire is measured along the routed wires from the driver
to each load. Where the wires do not join the driver's and a load's pins, the
net's whole wire length stands in, which can only be longer, and the check
reports how many nets were measured that way.

The check also prints an INFO line, ``feedthrough/segments``, with the longest
wire from a partition's last repeater across a channel to the next partition's
first repeater, over the 2,304 such segments of the strip. It adds the routed
wire of the two partitions to the channel wire, which it takes from the top's
routing or, while the top is only placed, pin to pin. The line judges nothing,
but it fails as not run when a partition is missing or no segment can be
measured, and it names the segments that it leaves out.

The check's own cases plant one fault each in a generated strip and run with
``bash tests/cases/bus_plan/run.sh``.

Results
~~~~~~~

On the layouts of the release ``make signoff`` (README), all 23 checks pass.
Every feedthrough carries exactly two repeaters at its planned share, the lanes
lie in their interleaved rows, every channel wire runs straight on its pin
layer, every bus end cell stands in its column, and no control run of over
12 um leaves M4 to M7.

=====================================  ==================================  ======
check                                  result                              status
=====================================  ==================================  ======
``cce_slice`` repeater position        1,536 of 1,536 within 12.5%, worst  pass
                                       off by 1.2%
``cce_sched`` repeater position        2,048 of 2,048, worst off by 8.8%   pass
longest segment between repeaters      97.3 um (``u_sched`` to             info
                                       ``u_slice0``)
channel wires                          4,096 of 4,096 straight on M4/M6,   pass
                                       longest 6.08 um
bus ends, nets                         2,048 of 2,048 in their columns     pass
bus ends, longest unbuffered wire      115.0 um (limit 120)                pass
control, longest unbuffered wire       103.9 um (limit 120)                pass
control, layers                        2,108 nets, 0 runs over 12 um off   pass
                                       M4 to M7; wire on M4 50%, M5 12%,
                                       M6 36%, M7 2%
=====================================  ==================================  ======

The feedthrough repeaters go to the free site nearest their planned point
before the clock tree and stay locked until the repair after it, and a bus end
cell that the legalizer leaves over a partition's edge moves into its column.
The routed ECO's hold buffers are not moved that way. In a trial with ``clk``
at the centre of the north edge, one of them stood in the band just east of the
scheduler's west edge and ``bus_ends/nets`` failed (run record Closure of the
partitions, The control layers).
