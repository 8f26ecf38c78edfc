Closure of the partitions
=========================

The first full pass left every level a few ps short (:doc:`full_pass`). We took
the misses by class, each at its cause, in a series of partition runs from the
placed netlist to the routed, filled database (runs P1 to P6 below). The flow's
own routed figures read 10 to 25 ps worse than sign-off's on the same database,
so each decision rests on a sign-off timing run (``signoff run ... --only
slack``) of the routed partition. P1 to P4 ran on the RTL of ``a43a38b``, P5 and
P6 on the RTL with the early-forward copy and the per-slot error select
(``aba35f1``, ``183c23c``).

Strip crossing
--------------

Every slice feedthrough jogged by 128 rows (24.6 um), because the lanes sat in
blocks at the edges and a slice shifts each lane down by one. The lanes are now
interleaved bit by bit, so a feedthrough moves one row (P1). That alone met the
slice's feedthroughs, but its own lane then spread over the whole bus height,
and the zero minimum delay at its inputs made the flow pad every lane input with
up to three hold buffers (110 ps at SS)::

   w_in[0] (in)                        1045.0
   hold4524/Y (BUFx2_ASAP7_75t_R)      1080.5
   hold4525/Y (BUFx4_ASAP7_75t_R)      1119.7
   input197/Y (BUFx2_ASAP7_75t_L)      1142.7
   hold6925/Y (BUFx4_ASAP7_75t_R)      1181.4   slack -30.8

The partitions' minimum input delays now come from the earliest arrivals that the
assembled design gives them (specification, Partition ports), measured at FF on
the flat netlists of ``d779f7f`` with ``make boundary-arrival`` (P2). P3 kept the
feedthrough repeaters from repair, which had sized the scheduler's down to BUFx2
(157 ps across it), but fixed BUFx12f repeaters then missed by 28 ps in the
slice. Reading the slowest one showed why: its middle wire climbed from 41 um to
94 um on M5, ran over the SRAMs on M6 and came back down, 38 fF for a 46 um
crossing. The global router held back a quarter of every layer, and over the
SRAMs, which block M1 to M4, both buses share M6 with the power straps, so the
router counted M6 as full there. P4 made the repeaters LVT and let the routed ECO
size them up, and P6 gave M5 and M6 90% of their tracks in global routing:

===========================  =========  =========  =========  =========
slice, routed, sign-off SS   P4         P5         P6
===========================  =========  =========  =========  =========
global route overflow edges  1,164      2,550      21
setup                        -1.7 ps    -15.5 ps   met
hold (func and shift)        -25.1 ps   +10.6 ps   met
failing endpoints            131        22         0
===========================  =========  =========  =========  =========

P4's hold misses were in shift mode, whose constraints still had a zero minimum
delay on the functional inputs; they now take the same figures as in func. P5
added the early-forward copy, whose logic sits where the feedthroughs cross, and
the overflow doubled.

The scheduler's feedthroughs missed their 125 ps by 15 ps at ``d779f7f``. Its
share is now 151 ps, from its width (specification, Strip crossing), and its
feedthroughs had 38 to 43 ps to spare from P4 on.

Clock insertion
---------------

The trees took RVT buffers, at about 40 ps a stage at SS, six to nine stages
deep, and every register was balanced to the deepest gated branch. With LVT
buffers (SLVT in the scheduler) and LVT ICGx2 gates, a study of the placed
partitions of ``d779f7f`` with the flow's own tree settings gave:

==========  ==============================  ==============================
partition   mean insertion at SS, before    after
==========  ==============================  ==============================
cce_slice   308 ps                          202 ps
cce_sched   363 ps                          222 ps
==========  ==============================  ==============================

A looser slew aim gave fewer but slower stages and no gain, and the tree
builder's gate cloning changed nothing. The slice's shallower tree left only
three ungated leaf nets for its four SRAM clock buffers, so two SRAMs may now
share one (P5 stopped there).

The scheduler's outputs
-----------------------

With its feedthroughs, inputs and inside paths met, the scheduler still misses at
handshake outputs that the top's register ring node reads (``core_rsp_*``), by
15 ps at SS in sign-off on 8 endpoints (P5). The launching registers sit
mid-partition, 70 um from their pins on the north edge, and clock about 20 ps
after the mean::

   u_ctx.core_rsp_rdata[8]$_DFF_P_/CLK   209.1
   u_ctx.core_rsp_rdata[8]$_DFF_P_/QN    292.4
   core_rsp_rdata[8] (out)               367.3
   required (reference register 170.4)   327.3    slack -40.0 (flow), -15.4 (sign-off)

Runs
----

===  ==================================================  ===========================
run  change                                              result
===  ==================================================  ===========================
P1   lanes interleaved                                   slice feedthroughs met, lane
                                                         inputs -31 ps (hold buffers)
P2   minimum input delays, scheduler share 151 ps        slice -4.6, scheduler -35 ps
                                                         (flow)
P3   LVT and SLVT trees, ICGx2, repeaters kept           slice feedthroughs -28 ps
P4   LVT repeaters, sized in the routed ECO              slice -1.7, scheduler +8.6
                                                         ps setup (sign-off)
P5   RTL with the early-forward copy and error select    slice -15.5 ps, scheduler
                                                         -15.4 ps (sign-off)
P6   M5 and M6 keep 90% in global routing                slice met in sign-off
===  ==================================================  ===========================

The top
-------

The top was routed on the closed partitions with the new supply grid. Its global
router first overflowed, in steps that each decided something:

=====  ===================================================  ==========================================
run    change                                               global route
=====  ===================================================  ==========================================
T1     M8 and M9 straps 4.8 um wide                         stopped at the grid: M8 is at most 2 um
T2     2 um straps, twice as many; M2 keeps 20% and the     14,889 tracks over on 11,276 edges, most
       other layers half                                    on M2 at the north band's cells
T3     M2 keeps half, the others three quarters             9 tracks over on 8 edges
T4     M2 55%, the others 80%                               2 tracks over on 1 edge, a clock net at
                                                            slice 0's clock pin
T5     the vertical layers 90%                              the same edge: the gcell holds 2 tracks
T6     M7 straps moved off the partitions' clock pins       routed, no violation; setup +35.5 ps in
                                                            the flow
=====  ===================================================  ==========================================

At T5 the congestion report named the gcell just above slice 0's north edge at
its clock pin, with a capacity of two tracks: the partition blocks M1 to M6 below
its edge, and an M7 strap at the top's 5.4 um pitch lay right over the pin. The
strap offset is now taken from the partitions' clock pin places, as far from
them as the straps' 2.7 um period allows. Keeping less of M2, meant to move the
north band's long control runs to M4 and M6, left more of them on M2 (385 over
12 um, against 307), so M2 to M6 are back at the stock three quarters.

On the per-context credit RTL the top first missed setup by 7.2 ps at sign-off
on 105 input ports of the ring and host links, each behind five hold buffers
(190 ps at SS) that the tree's hold repair had put in with its 10 ps margin. With
3 ps of margin on the tree (the routed ECO keeps 5 ps more) the top met setup
(+6.1 ps) and hold (+11.2 ps) at sign-off.

The supply grid
---------------

A sign-off drop run of the top on T6's layout read 0.64% on VDD and 0.62% on
VSS, well under the expected 1.7%. That run took no power from the partitions,
whose own runs had not been made in that build folder (the drop analysis gave
them 0 W), so it says nothing of the grid over the slices; the run of
``make signoff``, which signs the partitions off first, is the one that counts.

The last misses
---------------

The ``make signoff`` of ``4c76cc5`` left the scheduler's mutants, the top's slew
on its scan enable tree, the flat timing script and three bus plan checks. Runs
L1 to L3 were made on the committed RTL with the layout changes below, each in
a build of its own, and judged by the sign-off command (``--only slack,electrical``)
and the bus plan check.

The top's slew. 33 scan enable pins near the ring column read up to 330 ps at SS
against 320. Repairing slew 10% inside its limits (``SLEW_MARGIN``) changed
nothing: a run of ``502a703`` still had 68 pins over, worst 330.4 ps at
``load_slew11493/A``. The functional constraints hold ``scan_en`` at 0, so the
timer gives its tree no slews and the routed ECO never saw it; the electrical
check judges the pins all the same. With ``scan_en`` freed, the same run read::

   load_slew11493/A    320.00  343.70  -23.70 (VIOLATED)

and a driver of 32 loads behind a BUFx2. The ECO now frees ``scan_en`` for its
slew and load repair and sets its paths false in that session only, since they
would read 1.2 ns late at the functional period and sign-off never times them
(it holds ``scan_en`` constant in both modes). From L2 on the top's electrical
check passes.

Repeater and bus end placement. The 16 slice repeaters next to their input pins
were moved by the legalizer at the clock tree stage, 24 um from where the flow
had put them, in the dense upper half of the slice. Each repeater now goes to
the free site nearest its planned point and stays locked until the repair after
the tree; the slice's worst repeater then lies 1.2% of the crossing from its
share, the scheduler's 8.8%. The ring-out lane register in the north band sat
with its centre 0.4 um east of the scheduler's west edge. Such cells now move to
the nearest free site on their column's side before the tree (three in L1).

Control runs on M2. Reading the guides showed that the global router itself puts
the long runs on M2 (``net12006``, 30 um), and the detailed router follows.
Across the north band near the ring column, up to about 470 control nets run
side by side, while M4 and M6 give about 380 tracks there after the stock
quarter is held back. L3 keeps only 30% of M2 in the band, which the database
does not remember, so the flow sets it before global routing and again in the
ECO. Studies of global routing alone on L3's database, counting M2 guides over
12 um in the band, gave:

==========================================  ===============  ==========================
setting in the band                         long M2 guides   global route
==========================================  ===============  ==========================
M2 keeps 30% (L3)                           342              fits
M2 keeps 10% or 5%, M4 and M6 all           127, 119         fits
M2 keeps none, M4 and M6 all                25               12 to 16 gcell edges of the
                                                             ring column short of tracks
M4 and M6 keep all, M2 as before            282              fits
==========================================  ===============  ==========================

With every M2 track taken away, the runs that remain and the ring column's
overflow show that the band is too narrow for its control traffic on M4 and M6
alone, and the die may not grow (its outline is at the 99,856 um2 goal). The
check stays as written, and the miss is listed with L3's count.

==========================  ==============  =============  ==============  ==============
figure                      ``4c76cc5``     ``502a703``    L1              L3
==========================  ==============  =============  ==============  ==============
top slew pins over limit    33              68             --              0
slice repeaters off share   16              --             0               0
bus end cells off column    1               --             0               0
control runs on M2 > 12 um  372             --             410             331
setup, slice / sched / top  +3.1 / +8.8 /   --             -- / +10.9 /    +12.9 / +10.9 /
(ps, sign-off SS)           +2.9                           --              +1.1
hold, slice / sched / top   +10.0 / +9.1 /  --             -- / +9.6 /     +7.8 / +9.6 /
(ps, sign-off)              +11.2                          --              +10.1
==========================  ==============  =============  ==============  ==============

Flat timing stopped at its test that every driver has parasitics, on the open
carry output of a full adder in the scheduler (``_054679_/CON``): the timer gives
an unconnected pin the net ``NULL``, which the script took for a net with loads.
It now counts such a pin as unloaded, and its good case holds such an adder. On
the sign-off outputs of ``4c76cc5`` all four sessions then passed, setup +8.4 ps
at SS and hold +9.1 ps at FF.

The scheduler's mutants check caught 22 of 30 in its general draw. Three runs
that follow existing ones (``slot_fill``, ``pending_turns`` and ``map_clear``,
test plan) fill the slot table and 22 entries of the ready list, serve the
pending continues of several contexts with credit for some, and read the map
across a clear and a disable. The check's own run on the unchanged RTL then
caught 28 of 30 (93.3%) and 18 of 20 in the control draw. Two survivors stay
out of reach of the specification: the refill turn's value after reset (the
order of the first refill is free), and the release of a disabled context's
slot (the specification does not say whether its waiting deliveries leave).

The release runs
----------------

R1 is the ``make signoff RELEASE=1`` of ``fdbae60`` (the layouts of L3), run
from a clean checkout beside the locked limits. All three levels gave SIGNOFF
PASS under the release bars, with ``lock`` and ``record`` judged. Of the
project's own checks the bus plan failed as listed, and flat timing failed setup
at SS::

   setup at SS: worst slack -7.6 ps, total negative slack -50.0 ps, 13 failing endpoints
          -7.6  u_ring_tx.ring_tx_data[12]$_DFF_P_/QN -> ring_tx_data[12]
          -7.1  u_ring_tx.ring_tx_data[3]$_DFF_P_/QN -> ring_tx_data[3]

It had passed on the layouts of ``4c76cc5`` (+8.4 ps). The path is the same in
both sessions up to the port: the ring-out register's clock arrives at 428.1 ps
and the data leaves the top at 654.6 ps. What differs is the clock edge that the
output budget counts from. The constraints count port budgets from the mean
clock arrival of the registers that the session holds, and name the register
nearest that mean as the reference. The top alone holds its own registers, mean
388.8 ps at SS, and its reference ``u_chunker.g_entry[2].addr[4]`` arrives at
361.1 ps early. Flat timing holds every register of the assembled design, mean
370.2 ps, since the partitions' registers arrive earlier than the top's: L3's
slice tree came out at 181 ps of insertion, against 203 ps before. Its reference
``u_host_tx.host_out_tdata[444]`` arrives at 342.6 ps, 18.5 ps earlier. In the
router's timer the top alone then read this output at +10.9 ps, and flat timing
at -7.6 ps; 34 ring outputs were under 10 ps flat, and one path inside the
scheduler.

The ring-out registers sit behind their data gate in the ring column, and their
clock's late arrival (428.1 ps) lies 39 ps after the top's mean, so their
outputs carry the tree's variation on both sides of the budget. They had been
repaired only to the ECO's aim of 5 ps. The fix is in the routed ECO, which now aims 25 ps past zero at
the top (E1). It brought the ECO's own worst setup to +27.0 ps. The partitions
did not change.

The sign-off command read this output at +62.8 ps in R1, where the router's
timer read +10.9 ps with the same constraints and parasitics. Its report takes
the reference register's late arrival (417.3 ps) for the required time, with no
reconvergence credit, while the router's takes the early one. Flat timing,
which is the stricter of the two here, is the check that found the miss. The
sign-off command's reading was not changed or worked round.

=============================  ===========  ===========
figure                         R1           E1
=============================  ===========  ===========
top setup, sign-off SS (ps)    +1.1         +21.0
top hold, sign-off (ps)        +10.1        +8.7
flat setup at SS (ps)          -7.6         +8.2
flat hold at FF (ps)           +9.3         +2.7
top cell area (um2)            6,398.1      6,373.3
top power (mW)                 147.18       147.05
top DRC                        pass         pass
control runs on M2 > 12 um     331          331
=============================  ===========  ===========

Flat hold at FF fell to +2.7 ps, on the ring input ``ring_rx_data[318]``, whose
path the ECO made faster for setup; sign-off's own hold at the top stays at
+8.7 ps. E1's top was recorded (``runs/signoff.csv``) and signed off again in R2,
the ``make signoff RELEASE=1`` of the commit that records it.

R2, the ``make signoff RELEASE=1`` of ``09ff85d``, rebuilt every level from a
clean checkout in 87 minutes. The partitions' layouts came out as in R1 and the
top's as in E1, DEF for DEF. All three levels gave SIGNOFF PASS under the
release bars, flat timing passed in both modes (setup +8.2 ps at SS, now inside
the scheduler, and hold +2.7 ps at FF), and every project check but the bus
plan's control layers passed. The top's mutants check caught 28 of 30 where R1
had caught 29. The draw is not the same: R1's mutant 31 was another change
(``eligible[27]`` stuck at 0, caught by the bubbles run), while R2's, context 7's
top ring credit level in the ready list stuck at 0, survived. Nothing in the
bench drove a context to that level on purpose.

After the release, two runs were added to the bench. ``slot_return`` frees ring
slots above a context's reserve while the host saturates, and alone fails on a
copy of the scheduler without the return rule (design review T7).
``paid_level`` grants a lap entry of context 7 on 36 ring credits, and passes it
over on 35, after two ring grants, and fails on a copy with R2's survivor 31.
Bench, coverage and mutants of every level were then run again
(``--only bench,coverage,mutants``) on ``ccc6ebe``:

=============================  ==============  ==============  ==============
figure                         slice           scheduler       top
=============================  ==============  ==============  ==============
lines, branches                100%, 100%      98.9%, 97.4%    99.2%, 98.2%
mutants, all draw              28 of 30        28 of 30        28 of 30
mutants, control draw          17 of 20        18 of 20        18 of 20
=============================  ==============  ==============  ==============

The draws changed with the bench. The top's survivor 31 is now the same level
flag of context 6, which ``paid_level`` does not reach, and the slice's control
draw has a new survivor, 101 (``ho_sel_changed`` at 1 during reset). Neither
has a test yet.

The control layers
------------------

The bus plan check had failed one item since the full pass: 331 control runs of
over 12 um lay on M2 in the north band (``control/layers``), where the plan puts
them on M4 and M6. Layer and region adjustments had only moved them about. A
read of the release layout showed the band far from full on the upper layers.
At any x it carried at most about 310 horizontal nets, 57 of them on M2 at
x = 205 um, with 114 of 291 M4 tracks and 82 of 218 M6 tracks in use. The
global router put the control runs on M2 because M2 still had room in the band
and lies nearest the band's cells.

The fix names the nets rather than the region. Before global routing, every
control net (a partition pin other than a bus lane, the clock, the reset or scan,
and the nets behind it through repeaters, as the check finds them) gets the
layers M4 to M7 of its own, and the band's region adjustment is dropped, so that
its cells have all of M2 for their own short connections (C1). On the release's
clock tree, global routing alone then left 2 of 1,393 control nets 0.57 um off
that range, and its overflow fell from 1,559 gcell edges (M2 1,293, M4 193, M6
73) to 45. The routed top had no control run off M4 to M7, and every check of
the bus plan passed.

We also tried ``clk`` at the centre of the north edge, as the clock plan sets
(C2, on C1). The top's port skew fell from 19.6 to 16.0 ps and its clock
latency stayed at 393 ps, with setup +14.4 ps and hold +9.7 ps at sign-off, and
flat timing passed. But the routed ECO placed a hold buffer (``hold13642``) of
a ring-side bus end net in the band 6 nm east of the scheduler's west edge,
outside the ring column, and the bus plan's ``bus_ends/nets`` failed. The ECO
does not move its own new cells into the columns, which C1 meets only because
no such buffer landed there. C2 was not taken.

=============================  ===========  ===========  ===========
figure                         R2           C1           C2
=============================  ===========  ===========  ===========
control runs on M2 > 12 um     331          0            0
bus plan checks passed         22 of 23     23 of 23     22 of 23
global route overflow          1,559        45           12
top setup, sign-off SS (ps)    +21.0        +17.2        +14.4
top hold, sign-off (ps)        +8.7         +7.9         +9.7
top port skew (ps)             22.2         19.6         16.0
flat setup at SS (ps)          +8.2         +8.2         +8.2
flat hold at FF (ps)           +2.7         +7.9         +8.0
top cell area (um2)            6,373.3      6,472.8      --
=============================  ===========  ===========  ===========

R3, the ``make signoff RELEASE=1`` of ``ce802ad``, which records C1's figures,
rebuilt every level from a clean checkout in 100 minutes. The partitions came
out as in R2 and the top as in C1, DEF for DEF. All three levels gave SIGNOFF
PASS under the release bars, flat timing passed in both modes (setup +8.2 ps at
SS, hold +7.9 ps at FF), and every project check passed, the bus plan's 23
among them. The top's mutants check caught 28 of 30 and 18 of 20 in its control
draw. Its survivor 31 is now context 7's flag for three chunks of ring credit
(27 credits) in the ready list stuck at 0, which the bench at that commit did
not reach.
