Trial placement at 134 um
=========================

The first pass took every level through synthesis, scan swap, floorplan and
placement with the partitions at the plan's 134 um height. The partitions placed
within a picosecond of 943 ps, but the top did not fit its 600 x 150 um die. The
scheduler synthesized to 36,252 cells at its first synthesis, against about
18,000 planned, and came out 132.5 um wide at 54%, against 57 um. The strip then
needs about 652 um::

    [ERROR MPL-0034] Cannot place u_slice3 at (506.436, 2) (614.328, 136), outside of the core (0, 0) (599.994, 149.85).

We placed the top once on a 660 um die to see its timing, which met with +41 ps
but has an aspect of 4.4, outside the specification's 4:1. Fences that held the
ring and host units in their columns made timing worse (-727 ps with the CRC
logic crowded into the ring column, -399 ps with only the host units fenced), so
the top has no unit regions.

Most of the scheduler's size is its 128-slot table (about 4,000 flops) and the
ready list with its age matrix. The table's fields are read within two edges of
a grant or an event, so they cannot move into the ownership map without breaking
the header timing of the unit interfaces. We kept the RTL and re-derived the
strip instead (see the 4:1 record).

The same run gave the count that sizes the ready list. At 48 entries the levels
placed 107,116 cells with taps aside (slice 7,876 four times, scheduler 45,475,
top 30,137). Each entry adds about 280 placed cells (the scheduler synthesized
to 37,810, 40,424 and 44,295 cells at 32, 48 and 64 entries), so 51 entries come
nearest to 108,000, and READY_ENTRIES was set to 51.

=========================  ===========  ===========  ============
figure                     cce_slice    cce_sched    azulene_cce
=========================  ===========  ===========  ============
cells, first synthesis     7,038        36,252       24,293
outline (um)               109.0 x 134  132.5 x 134  660 x 150
placed WNS (ps)            +11.1        -0.7         +41.1
=========================  ===========  ===========  ============

Not run: clock tree, routing, hold, the fast corner.
