Clock trunk, group balance and hold buffers
===========================================

These runs took release 1.2 (``7cf97cc``) to release 1.3. They replace the top's
clock tree by a trunk with planned group insertion, move the partitions' clock
gates to their registers, and repair hold once, on extracted wires. The RTL and
the testbench did not change.

Where the hold buffers were
---------------------------

We counted the hold buffers of release 1.2's final layouts (R4) chain by chain.
A chain is a run of hold buffers joined driver to load, and its class is where
its input comes from, traced back through buffers and inverters. For each chain,
one hold path at FF through its first buffer gives the hold that the path would
need without the chain, split into the clock arrival difference (a, capture
clock against launch clock or the port's reference register), the capture
register's hold time (b), the clock uncertainty (c, 8 ps), clock reconvergence
pessimism (crpr), the routed ECO's margin (d) and the path's own delay without
the chain (e): need = a + b + c + crpr + d - e. The command was
``flow/common/hold_classes.tcl`` in a laypnr session a level, on R4's
``6_final.odb`` with sign-off's ``FF.spef`` and the level's fast Liberty list
(``make hold-classes`` runs the same on the current layouts, and
``scripts/hold_classes.py`` makes the table). Figures are in ps, a to e are
means.

===========  ====================  ======  =======  ====  ===  ===  ===  ===  =========  =====  ====  ===  =====  ====  =====  =========
level        class                 chains  buffers  1     2    3    4-5  6+   need mean  a      b     c    crpr   d     e      need <= 0
===========  ====================  ======  =======  ====  ===  ===  ===  ===  =========  =====  ====  ===  =====  ====  =====  =========
azulene_cce  other top logic       1957    2883     1365  428  99   38   27   -6.9       35.7   6.1   8.0  -18.1  12.0  50.6   1513
azulene_cce  host outputs          807     2611     171   83   129  424  0    -30.0      38.6   0.0   8.0  -2.5   12.0  86.1   807
azulene_cce  host inputs           867     2465     72    186  439  165  5    15.6       31.2   7.0   8.0  0.0    12.0  42.6   171
azulene_cce  ring_rx_data inputs   518     2397     6     2    34   449  27   50.6       41.4   7.5   8.0  0.0    12.0  18.3   1
azulene_cce  partition outputs     423     1864     77    5    12   213  116  -22.9      152.9  6.2   8.0  -8.7   12.0  193.3  327
azulene_cce  chunker port data     536     1121     22    451  56   7    0    4.5        37.6   8.0   8.0  -11.9  12.0  49.1   43
azulene_cce  ring outputs          385     625      145   240  0    0    0    -23.1      33.2   0.0   8.0  -16.2  12.0  60.1   385
azulene_cce  ring_rx_crc inputs    32      129      0     0    0    32   0    54.9       43.1   6.8   8.0  0.0    12.0  15.0   0
azulene_cce  register ring inputs  33      68       1     29   3    0    0    16.2       10.2   1.5   8.0  0.0    12.0  15.4   1
azulene_cce  other outputs         12      64       1     0    1    3    7    -20.2      133.0  0.0   8.0  -4.7   12.0  168.6  10
azulene_cce  scan and test inputs  9       26       4     0    2    2    1    19.0       4.1    25.4  8.0  0.0    12.0  30.5   4
azulene_cce  other ring inputs     14      26       7     4    1    2    0    4.5        33.3   3.3   8.0  0.0    12.0  52.2   6
cce_sched    register to register  942     998      887   54   1    0    0    -3.5       22.6   8.0   8.0  -7.9   5.0   39.2   770
cce_sched    SRAM pins             57      118      19    15   23   0    0    2.9        29.2   50.0  8.0  -7.7   5.0   81.6   26
cce_sched    inputs (handshakes)   17      17       17    0    0    0    0    -8.4       18.3   4.3   8.0  0.0    5.0   44.0   17
cce_sched    scan and test inputs  2       4        1     0    1    0    0    12.0       23.4   6.8   8.0  0.0    5.0   31.2   1
cce_sched    reset inputs          2       2        2     0    0    0    0    -16.2      18.3   5.8   8.0  0.0    5.0   53.4   2
cce_sched    output ports          2       2        2     0    0    0    0    -13.4      26.6   0.0   8.0  -5.5   5.0   47.5   2
cce_slice    register to register  310     349      271   39   0    0    0    -3.0       18.9   8.3   8.0  -5.0   5.0   38.3   240
cce_slice    SRAM pins             169     305      74    57   35   3    0    -16.1      39.2   50.0  8.0  -3.7   5.0   114.7  154
cce_slice    inputs (own lanes)    9       9        9     0    0    0    0    -1.4       12.3   6.2   8.0  0.0    5.0   32.9   5
cce_slice    scan and test inputs  7       7        7     0    0    0    0    6.3        17.4   8.7   8.0  0.0    5.0   32.8   1
cce_slice    inputs (commands)     1       1        1     0    0    0    0    -16.0      14.5   6.3   8.0  0.0    5.0   49.8   1
cce_slice    reset inputs          1       1        1     0    0    0    0    -6.0       13.1   5.8   8.0  0.0    5.0   37.8   1
===========  ====================  ======  =======  ====  ===  ===  ===  ===  =========  =====  ====  ===  =====  ====  =====  =========

The last column counts the chains whose need is 0 or less.

Half of the top's hold buffers, 6,955 of 14,279 in 3,268 chains, sat on paths
that met hold at FF with the ECO's margin and without them. Only the ring and
host inputs needed theirs, and there most of the need is a: the reference
register of the port budgets arrives at 245.7 ps early and 281.2 ps late at FF,
so the 5% derate on the insertion alone is 35 ps, and no reconvergence credit
comes back on a port path. The buffers on the other classes had come from the
repairs before routing: 6,034 after the tree and 12,301 after global routing,
both on estimated wires, against 1,978 from the routed ECO. The output chains
need nothing at FF but are held at SS, where the derate on 420 ps of insertion
is larger (the table is taken at FF only).

The same count on the release layouts (R5's layouts, rebuilt identically in a
second checkout, ``make hold-classes`` with the top's ECO margin of 9 ps):

===========  ====================  ======  =======  ====  ===  ===  ===  ==  =========  =====  ====  ===  =====  ===  =====  =========
level        class                 chains  buffers  1     2    3    4-5  6+  need mean  a      b     c    crpr   d    e      need <= 0
===========  ====================  ======  =======  ====  ===  ===  ===  ==  =========  =====  ====  ===  =====  ===  =====  =========
azulene_cce  host inputs           1036    2579     415   16   332  273  0   6.5        36.5   6.3   8.0  0.0    9.0  53.3   419
azulene_cce  ring_rx_data inputs   512     2277     0     6    49   457  0   49.5       42.3   7.2   8.0  0.0    9.0  17.1   0
azulene_cce  other top logic       1001    1106     902   94   4    1    0   -2.8       39.7   7.1   8.0  -22.1  9.0  44.5   644
azulene_cce  host outputs          481     528      434   47   0    0    0   -7.4       44.2   0.0   8.0  -2.8   9.0  65.8   481
azulene_cce  partition outputs     139     398      11    6    113  9    0   7.1        138.4  5.8   8.0  -13.5  9.0  140.6  24
azulene_cce  ring_rx_crc inputs    32      158      0     0    0    32   0   53.3       43.1   6.4   8.0  0.0    9.0  13.2   0
azulene_cce  chunker port data     86      86       86    0    0    0    0   -3.4       39.7   7.3   8.0  -25.0  9.0  42.4   64
azulene_cce  register ring inputs  33      65       1     32   0    0    0   16.9       11.1   2.2   8.0  0.0    9.0  13.5   1
azulene_cce  scan and test inputs  12      31       7     1    1    0    3   15.7       -18.9  38.9  8.0  0.0    9.0  21.3   3
azulene_cce  other ring inputs     9       22       2     2    4    1    0   13.2       37.5   0.5   8.0  0.0    9.0  41.8   2
cce_sched    register to register  1144    1277     1019  117  8    0    0   -2.7       25.1   7.8   8.0  -8.0   5.0  40.5   852
cce_sched    SRAM pins             50      89       17    29   2    2    0   5.7        33.0   50.0  8.0  -15.2  5.0  75.1   14
cce_sched    inputs (handshakes)   9       9        9     0    0    0    0   -8.6       17.2   5.2   8.0  0.0    5.0  43.9   9
cce_sched    scan and test inputs  2       3        1     1    0    0    0   6.9        20.4   6.3   8.0  0.0    5.0  32.8   1
cce_sched    reset inputs          1       1        1     0    0    0    0   -7.3       19.6   6.9   8.0  0.0    5.0  46.9   1
cce_slice    register to register  489     511      467   22   0    0    0   -2.6       19.5   8.6   8.0  -5.6   5.0  38.1   359
cce_slice    inputs (own lanes)    104     110      98    6    0    0    0   -3.5       18.2   5.5   8.0  0.0    5.0  40.2   83
cce_slice    inputs (commands)     37      37       37    0    0    0    0   -19.2      15.6   5.6   8.0  0.0    5.0  53.5   37
cce_slice    scan and test inputs  8       8        8     0    0    0    0   8.4        16.8   8.6   8.0  0.0    5.0  30.1   0
cce_slice    SRAM pins             7       7        7     0    0    0    0   -22.0      19.8   50.0  8.0  -3.9   5.0  100.9  7
cce_slice    reset inputs          1       1        1     0    0    0    0   -0.6       17.6   6.3   8.0  0.0    5.0  37.5   1
===========  ====================  ======  =======  ====  ===  ===  ===  ==  =========  =====  ====  ===  =====  ===  =====  =========

=====================  ==========  ==========
top class              release     release
                       1.2         1.3
=====================  ==========  ==========
ring inputs            2,552       2,457
host inputs            2,465       2,579
host outputs           2,611       528
ring and other         689         0
outputs
partition outputs      1,864       398
chunker port data      1,121       86
other top logic        2,883       1,106
register ring, scan    94          96
and test inputs
all                    14,279      7,250
=====================  ==========  ==========

The hold buffers that the repairs on estimated wires had left are gone from the
outputs, the partition outputs, the chunker and the other logic. The ring and
host inputs keep theirs: their need is the derate on the port registers' clock,
now about 450 ps at SS. A third of the host input chains (419 of 1,036) and 644
chains of the other logic still need nothing at FF; the ECO's first round puts
in hold buffers until the repair's limit of a fifth of the instances, and the
partitions' hold buffers, 674 a slice and 1,379 in the scheduler (1,141
before), serve scan paths (register to SI) almost all.

Power and area by kind, from ``make power-classes`` on the sign-off power runs
and ``make cell-counts`` (the top's own cells; the partitions' rows count their
cells, without the SRAMs' power):

=============  ==========  ===============  ===============  ===============
level          figure      logic            hold buffers     clock cells
=============  ==========  ===============  ===============  ===============
top            mW          9.53 to 9.07     2.18 to 1.92     2.08 to 2.99
top            um2         5,230.7 to       1,186.2 to       147.9 to 178.5
                           5,171.9          587.2
scheduler      mW          2.89 to 2.90     0.00 to 0.00     1.95 to 2.93
scheduler      um2         8,407.5 to       87.4 to 106.5    234.7 to 309.4
                           8,463.9
slice          mW          2.45 to 2.48     0.04 to 0.02     0.55 to 0.60
slice          um2         2,096.8 to       53.9 to 52.9     48.6 to 53.6
                           2,089.7
=============  ==========  ===============  ===============  ===============

The whole block went from 146.9 to 148.4 mW at TT. The top's hold buffers and
logic save 0.7 mW, and its trunk, feeds and pads cost 0.9 mW more than the tree
builder's tree. The scheduler's clock rose by 1.0 mW and 75 um2: its gates are ICGx8DC
(SLVT), larger than the ICGx2 before, and their clock pins toggle every cycle.

Flat timing and the top's own timing
------------------------------------

Flat timing of R4 now prints each level's mean clock arrival. At FF the mean of
every register of the assembled design was 250.9 ps and the top's own 263.5 ps;
the slices' registers arrived at 232 to 250 ps and the scheduler's at 258 ps.
The port budgets count from the mean of the registers that a session holds, so
flat timing launched the host and ring inputs 12.6 ps earlier than the top's
own timing, which is why the top's ECO had kept 12 ps of hold in hand. The
cause was the reference arrival, and the fix is in the clock: with the
partitions' registers padded to the top's arrival, the means on K7 were 277.0 ps
for every register against 276.5 ps for the top's, and every level lay within
8 ps. Flat timing and the top's own sign-off then read the same hold on the ring
inputs (2.2 ps against 2.0 ps).

Clock structure trials
----------------------

K1 to K3 were judged at the tree step, the rest through routing. Port register
spread is the farthest port register from their mean at SS on the flow's final
extraction, from ``flow/common/port_spread.tcl``; hold buffers are those of the
final layout; setup and hold are the flow's final report at SS and FF unless
the row names sign-off.

=====  =============================================  =======  ======  ======  ======  ===============
trial  change                                         hold     port    setup   hold    at
                                                      buffers  spread  (ps)    (ps)
                                                               (ps)
=====  =============================================  =======  ======  ======  ======  ===============
R4     release 1.2, the tree builder's tree           14,279   19.9    +29.8   +14.1   sign-off
K1     trunk with repeaters every 80 um, balance      --       --      -122.6  -65.6   tree step
       after the tree, gates at their registers
K2     no repeaters, BUFx24, gate copies a tap        --       --      -39.5   +4.7    tree step
K3     repeaters every 40 um                          --       --      +0.1    +4.3    tree step
H1     release 1.2's tree, hold repaired only in      6,875    21.8    +32.9   +7.8    final report
       the routed ECO (margin 5 ps)
K4     repeaters every 80 um, hold only in the ECO    6,940    33.0    +8.6    +9.6    final report
K5     balance again after global routing, trunk on   6,547    16.1    +32.0   +6.0    final report
       M6 and M7, last pad trimmed
K6     balance once more in the routed ECO            7,001    11.8    -28.7   -20.3   sign-off
K7     review fixes, trunk nets renamed               6,729    11.6    +47.9   +2.2    sign-off
K8     gate copies of at most 192 registers           --       --      --      --      stopped
K9     K7 with a hold margin of 9 ps                  7,053    --      --      +6.6    sign-off
K10    P1 partitions, hold margin 9 ps                7,127    --      +35.9   -0.2    flat timing
K11    hold repair limit 30%, five rounds             8,820    --      +18.8   +2.2    final report
K12    setup aim 15 ps, hold 9 ps, five rounds        6,916    13.5    +6.8    +8.9    sign-off
K13    repair after global routing for long wires     7,250    --      +20.4   +11.7   final report
       and setup again (release layout)
K14    K13 with the default hold margin of 5 ps       7,249    --      +20.8   +8.8    final report
=====  =============================================  =======  ======  ======  ======  ===============

K1 built the trunk with repeaters every 80 um and balanced after the tree only.
The host column's port gates had registers over 333 um of the strip and took a
tree of their own down it (572 ps), and the gates, moved to their registers,
left their enables 122 ps short. K2 copied each gate for every further tap of
its registers and dropped the repeaters: the root's unrepeated 158 um runs took
about 120 ps. K3 repeated every 40 um, which cost a 25 to 28 ps stage per 40 um
for 5 ps of wire saved. From K4 on, hold is repaired only by the routed ECO. K4
showed the cost of balancing on placement estimates alone: after routing the
ring column's gated trees came 18 ps after the port registers' mean and the host
column's 16 ps before it, and global routing saw the same pattern (16 and
-13 ps), so K5 balances again there and K6 once more in the routed ECO.

K6 failed sign-off, setup by 28.7 ps from slice 1 into the ring column and hold
by 20.3 ps on a scan input into slice 1. Slice 1 hung on the root behind nine
pads, whose derate neither side shared, and every trunk net had its buffer's
name. Sign-off's timer read the trunk nets without their wire (4.65 fF on the
root's net against 24.5 fF in the SPEF), so at FF its trunk ran 12 ps a stage
against 28. The nets now take the suffix ``_net``, and no net of any level shares
an instance's name. The review of K6 (design review, U1 to U11) led to K7:
groups measured again after each pad, pads taken out where a group came out
late, the last pad's size and threshold chosen, the trunk in BUFx24, the rule
for spacing only, and the partition pins chosen by stage. K7 passed sign-off's
slack (42 of 42) and clocks (16 of 16).

K8 tried copies of at most 192 registers a gate, in bands from south to north,
to shorten the columns' gated trees. The feed trees took the extra copies and
the target rose from 475 to 500 ps, so it was stopped and not taken.

Hold margin and rounds
----------------------

On K7 the routed ECO kept 5 ps of hold at FF in its own timing, and sign-off and
flat timing read 2.2 ps: the ECO's own extraction puts the port budgets'
reference register up to 4 ps earlier at FF. K9 kept 9 ps and read 6.6 ps in
sign-off and 6.9 ps in flat timing for 324 more hold buffers. With the
partitions of P1, K10 kept 9 ps but its first ECO round stopped at the repair's
limit of 6,909 hold buffers (a fifth of the instances), the second round was
undone, and flat timing read -0.2 ps on ``ring_rx_data[1]``. K11 raised the limit
and took 8,820 hold buffers, and still left ``ring_rx_data[1]`` at 2.2 ps, where
more hold would have cost the ECO's setup aim of 35 ps. That aim dated from the
earlier disagreement of the means, so K12 aims 15 ps of setup, keeps 9 ps of
hold and has five rounds: 6,916 hold buffers, sign-off setup +6.8 ps and hold
+8.9 ps, flat timing +6.5 and +8.0 ps, port registers within 13.5 ps of their
mean.

K12 failed the bus plan: without the repair after global routing, 15 control
runs of the north band went 122 to 133 um without a repeater, against 120 um,
and one bus end net 121.8 um. That repair buffers long wires as well as
repairing timing, so K13 runs it again for design rules and setup, with a hold
margin of minus a period, so that every hold end is left to the ECO. The bus
plan then passed 23 of 23. Its buffers raised the top's instance count, and
with it the hold repair's limit, and the ECO's first round stopped at that
limit of 7,244 hold buffers; K14, with the default margin of 5 ps, stopped at
the same 7,244, so the release keeps 9 ps.

Flat timing of K13 read setup +2.2 ps at SS on ``ring_tx_data[0]``, where the
top's own sign-off read +31.1 ps. The means agree within a picosecond, and the
reference register's clock arrives within 1 ps in both, but the reference is a
different register: the top's own timing takes ``u_ring_tx.lane_data[496]`` in
the ring column, whose clock shares the trunk's west branch and the ring feed
with the launching register and gives back 33.6 ps of reconvergence
pessimism, and flat timing takes ``u_chunker.skid_data[81]`` in the host
column, which shares only the root (5.6 ps). Release 1.2's setup aim of 35 ps
had covered this, though its record put it down to the means. With 35 ps, K10's
ECO could not hold the ring inputs, so the release aims 15 ps and flat setup
misses the +5 ps target by 2.8 ps.

Partition trees
---------------

P1 moved every clock gate of the partitions to the middle of its registers and
made the gates ICGx8DC. Three designed trunks for the scheduler (a grid of 17
taps, a split trunk with repeaters, and taps at register clusters) came out at
218 to 239 ps before any balance, later than the tree builder's 223 ps, and
were not taken (specification, Clock plan). P1 passed sign-off's slack in both
partitions (scheduler setup +12.3 ps, hold +11.0 ps; slice 36 of 36 items, with
the flow's own report at -4.7 ps setup).

The insertion below is the mean of the registers' clock arrival at SS, midway
between early and late, on the finished layouts with the flow's extraction,
measured in a scratch session with the sign-off command's clock arrival helper
(not kept); setup and hold are the flow's final report.

=============  ===========  ========================  ======  ======  ======  ============
level          layout       insertion mean (min to    skew    setup   hold    clock pin
                            max) (ps)                 (ps)    (ps)    (ps)    slew TT (ps)
=============  ===========  ========================  ======  ======  ======  ============
``cce_sched``  release 1.2  214.8 (201.2 to 234.2)    33.0    -2.8    +10.0   43.4
``cce_sched``  P1           195.9 (179.7 to 217.0)    37.3    +0.1    +11.4   52.0
``cce_slice``  release 1.2  183.2 (176.7 to 208.0)    31.3    +5.0    +7.6    46.5
``cce_slice``  P1           175.3 (168.3 to 183.6)    15.3    -4.7    +8.3    48.7
=============  ===========  ========================  ======  ======  ======  ============

Slice control survivor 104
--------------------------

Slice control survivor 104 holds ``ro_sel_changed`` at its reset value of 1, so
the ring-out lane register is clocked at every edge and not only when ``ro_sel``
has changed or its entry is written. Out of reset the lane register always holds
the entry that ``ro_sel_q`` selects, because a write to that entry reaches the
lane through the bypass at the same edge and a new select sets the flag for the
next edge. An edge at which the flag would have been low therefore reloads the
value the register already holds, and only the clock power of the 128 lane bits
changes. The first edge of any reset, even a one-cycle one, sets the flag in
both designs, so they differ only from a start state that no reset leads to,
and every bench run starts in reset. Applied by hand to a copy of the RTL, the
mutant passed every bench run, and a pair of slices driven side by side with
random commands and about a hundred resets of 1 to 12 cycles (20,000 cycles a
seed, three seeds) showed no difference at the pins, while the opposite fault
(flag held at 0) differed in 13,252 cycles. None of this is kept in the bench,
which is locked for this release. No test is due within the specification.

The release run
---------------

R5 is the ``make signoff RELEASE=1`` of ``f8c3e6f`` from a clean checkout with an
empty build folder, with six cores a partition. Its flow built the same
layouts as the working checkout (the DEF files of all three levels are
identical), so the figures that this record takes from that checkout (hold
classes, cell counts, power and area by kind, flat timing of K13, bus plan)
hold for R5 too. ``cce_slice`` and ``cce_sched`` passed sign-off in full under
the release bars:

======================  ==================  ==================
figure                  ``cce_slice``       ``cce_sched``
======================  ==================  ==================
setup, SS (ps)          +5.9                +12.3
hold, worst (ps)        +8.0                +11.0
clock latency (ps)      173.5               195.6
port skew (ps)          9.0                 11.0
clock pin slew TT (ps)  25.1                25.8
static drop             0.64%               0.63%
power (mW)              27.2                25.7
DRC windows             36 of 165, 0        39 of 195, 0
mutants                 93.3% (control      93.3% (control
                        80%)                95%)
======================  ==================  ==================

The top passed as well (``SIGNOFF PASS azulene_cce: 30 passed``, ``record`` 18
of 18), with setup +22.7 ps at SS, hold +10.5 ps, clock latency 452.1 ps,
port skew 11.6 ps, clock pin slew 25.8 ps, static drop 1.19%, 148.4 mW for the
whole block, coverage 99.3% of lines and 98.3% of branches, mutants 96.7%
(control 95%) and the DRC deck on 205 of 1,024 windows with 0 violations
(244,307 markers of the stock rules that are not judged). Every project check
passed, and the run took 139 minutes (8,333 s) beside other runs::

   SIGNOFF PASS cce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cce_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS azulene_cce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: 4 of 4 sessions pass, report in build/flat_timing/flat_timing.rpt
   check_bus_plan: 23 passed, 0 failed, 0 of 3 levels not read, 22 s
   forward latency on the final netlists: 9 cycles (limit 11)
   scan shift done: 16 chains, 4756 shifts

The hand-off constraints name ``u_ring_tx.lane_data[496]`` as the top's
reference register, at 419.0 to 485.1 ps at SS and 262.4 to 301.0 ps at FF
(release 1.2: 391.5 to 452.2 and 245.7 to 281.2 ps).

Three more draws of the DRC deck's windows on the same layouts (``signoff run
--only drc --seed N``, N = 1, 2, 3) gave 0 violations at each partition, on 36
of 165 windows each in the slice (17,077 to 18,823 markers of the stock rules
that sign-off does not judge) and 39 of 195 in the scheduler (20,142 to
22,955). The top's three draws, at two threads each beside R5, had run the
deck on about 161 of their 205 windows each when this record was closed, and
did not finish; they give no result.
