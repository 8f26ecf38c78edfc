First full pass
===============

Every level was taken from synthesis to GDS on commit ``d779f7f``, and the
sign-off command was run whole on each level, in both modes and at SS, TT and
FF. The partitions were built first, then the top with their views of the same
run. The stage figures below are the flow's own reports (setup at SS, hold at
FF, one corner a session, SRAMs on their typical view). The sign-off figures
are in the excerpts beside this record.

What the first routed partitions showed
---------------------------------------

The first routed partitions (``7527844``, :doc:`partition_routing`) missed setup
at SS by 151 ps (slice) and 133 ps (scheduler). Reading the paths, we found four
causes and fixed each.

Clock gates enabled from input ports. A gate enabled straight from a port spends
its setup time and its early clock from a 150 ps capture hop. The slice's
command fields and ring-in lane now load at every edge, the host-in beat is
registered at the boundary and written into its entry one edge later, and the
scheduler's field groups go through ``cce_port_hold``, a boundary register with
a held copy behind a gate on the registered valid. The ring link registers at
the top were the same case (-19 ps) and load at every edge too.

Port registers off the mean clock. With the boundary registers on ungated
branches, they sat 37 ps before the mean register clock at SS and 28 ps after
it at FF: a gated branch grows about 2.2 times from FF to SS and an ungated one
1.5 times, and the gated registers set the mean. The boundary registers now take
their clock through a gate that is open from the first edge on, and the tree
aims at 35 ps of slew at SS. The slice's register clocks then lay within 38 ps
of each other at SS (266 to 304 ps, mean 278 ps), against 116 ps before.

Feedthroughs timed from the mean clock. Counted from a reference register deep
in the tree, a feedthrough lost the derated insertion once at each end, 52 ps in
the scheduler. Its delays now count from the clock at the port.

No hold repair after routing. The route stage now ends with a timing ECO on
extracted wires (three rounds, 5 ps of hold margin).

Three more faults showed on the way. The four SRAM clock buffers of a slice sat
on one BUFx2 leaf net (92 ps of clock pin slew at TT); each SRAM now has a
BUFx12f beside the nearest ungated tree buffer, on a net of its own. The top's
core grid put M5 and M6 straps in the channels beside the bus pins, which left
290 routing violations; a 3 um halo on the partition grid keeps them out. With
one repeater a feedthrough, the wire from one partition's repeater to the next
was a whole partition long, and the top's sign-off found 375 ps of slew at 190
partition pins. Two repeaters now sit at a quarter and three quarters of each
feedthrough, and their nets are kept from repair, which had taken one of the
two out of most feedthroughs (bus plan check).

The crossing budgets were split again from the measured hops (specification,
Strip crossing): 150 ps launch, 125 ps across the scheduler, 135 ps across each
slice and 180 ps capture.

Stage figures
-------------

===========  ======  ========  ========  ============  ===  ==================
level        stage   WNS (ps)  TNS (ps)  hold FF (ps)  DRC  clock slew TT (ps)
===========  ======  ========  ========  ============  ===  ==================
cce_slice    clock   -12.4     -305      +1.0          --   --
cce_slice    global  -36.4     -5,353    +1.5          --   --
cce_slice    final   -17.8     -1,498    +0.3          0    28.2
cce_sched    clock   -46.4     -3,437    +0.2          --   --
cce_sched    global  -66.6     -10,073   -0.2          --   --
cce_sched    final   -33.7     -3,888    +2.3          0    34.6
azulene_cce  clock   -99.1     -3,235    -38.7         --   --
azulene_cce  global  -58.2     -1,521    +1.7          --   --
azulene_cce  final   -7.0      -309      +6.0          0    27.0
===========  ======  ========  ========  ============  ===  ==================

Before and after, at the final stage:

==========  =======================  =======================
level       ``7527844``               ``d779f7f``
==========  =======================  =======================
cce_slice   -151.2 ps, hold -3.4 ps  -17.8 ps, hold +0.3 ps
cce_sched   -132.9 ps, hold -6.8 ps  -33.7 ps, hold +2.3 ps
top         not routed               -7.0 ps, hold +6.0 ps
==========  =======================  =======================

Sign-off
--------

Each level was signed off whole (excerpts in ``cce_slice_signoff.txt``,
``cce_sched_signoff.txt`` and ``azulene_cce_signoff.txt``). Every physical
check passed at every level (placement, grid, routing, DRC, LVS, parasitics,
corners, electrical and clocks), and the static drop passed in the partitions. The top's
reset crossings, which failed on a mux that synthesis had mapped with a
consensus term, pass with the synchronizer's output written as an OR, and its
port slew passes with two repeaters a feedthrough.

===========  ===========================================  ==================
level        fails                                        worst
===========  ===========================================  ==================
cce_slice    slack: setup on 21 feedthroughs, hold on 15  -11.7 ps setup,
             input paths                                  -5.8 ps hold (SS)
cce_sched    slack: setup on 346 feedthroughs and 52      -15.0 ps setup
             inside paths
azulene_cce  slack: slice 3 to the ring column; the       -11.7 ps setup,
             scheduler's minimum period in its view       974 ps period
azulene_cce  ir: at the slices, with the bump array       3.0% VDD, 3.4% VSS
             of the specification                         (2% allowed)
azulene_cce  levels: the partitions' own runs fail        --
every level  the listed grants run, and coverage,         --
             mutants and netlist simulation, which need
             every run to pass
===========  ===========================================  ==================

The partition runs were made before their slack misses were listed in
``signoff/pending``, so they read FAIL. An earlier top, fed at its edge pins,
dropped 8.3%, and this layout was run four times for its supply sources, two of
the runs stopped once their drop was read. With three rows of bumps
on every second strap it first read 2.007% on VSS at the west edge, in a run
that reached its drop check before the scheduler's own run, whose power the top
takes, had finished. Two other arrays read 3.35% and 3.6%, and the last run,
with the three rows and two more VSS bumps at the west edge, read 3.0% on VDD
and 3.4% on VSS at the slices (``azulene_cce_signoff.txt``). That run read
FAIL on coverage, mutants and the drop, and OPEN on slack, levels and the grants
run. The drop is listed as open since.

Flat timing and the other checks
--------------------------------

Flat timing of the assembled design (``flat_timing.txt``) misses setup by
18.0 ps in ``func`` at SS, on 35 endpoints. The five worst paths, which the
report lists, lie inside the scheduler, 4 ps worse than the scheduler's own run,
and no crossing is among them. Hold
meets at both corners in both modes (+2.2 ps at FF). So the partition budgets
are tighter than the crossings that they stand for, and the scheduler's inside
paths are the worst miss. The other 30 failing endpoints are not listed by the
report, so whether any crossing misses is not known.

===============================  ==============================================
check                            result on the final layouts
===============================  ==============================================
forward latency, final netlists  9 cycles (``make latency-netlist``)
scan shift, final netlists       16 chains, 96 bits each, 0 wrong
four-state reset                 passes on the RTL and each synthesized netlist
clock pin slew at TT             28.2, 34.6 and 27.0 ps (limit 60)
SLVT share                       18.6%, 8.1% and 10.0% of cells
floorplan (placed)               52.2% and 54.3% utilization, 6.0 um channels,
                                 aspect 4.000, pins, layers and chains pass
bus plan                         21 of 23 pass; 30 scheduler repeaters off
                                 their share, 307 control runs on M2
===============================  ==============================================

What comes next
---------------

The scheduler's inside paths (``u_work`` pending bits, ``u_ready`` grant slot to
``u_egress``) need repair with more margin or a register split. The
feedthroughs take 141 ps in both partitions against shares of 135 and 125 ps,
because their wires jog by a lane (24.6 um) across the partition, and the one
net we read in detail ran its jog on M5 with a detour of about 30 um. A routing
rule that holds them to their bus layers and a planned jog would shorten them. The control nets at the top need the same. The hold misses at the
slice's inputs sit where the repair trades hold against the input's setup, and
flat timing meets them, so their budget wants a minimum input delay from the
top's own launch rather than zero.
