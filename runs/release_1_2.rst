Clock pin, context disable and four-state traffic
=================================================

These runs took release 1.1 (``ce802ad``) to release 1.2. They put ``clk`` where
the clock plan has it, fixed two credit faults that a reading of the context
disable found in the RTL, and made the block carry traffic in a four-state
simulation. Each RTL change has its row in the specification's RTL freeze table.

The clock pin
-------------

C2 had already put ``clk`` at the middle of the north edge, but its routed ECO
left a hold buffer 6 nm east of the scheduler's west edge, on a ring-side bus
end net, and the bus plan's ``bus_ends/nets`` failed (Closure of the partitions,
The control layers). The repair places its buffers next to the pins they serve
and knows nothing of the columns. We added a step after the repair: a cell on a
bus end net that lies over the partition's edge moves to the nearest free site
on the column's side, and only its nets are routed again (global routing in
incremental mode, then the detailed router). On C2's layout it moved two cells::

   2 bus end cells outside their columns after the routed ECO
   hold13642 moved 2.48 um into the west column
   _43386_ moved 4.97 um into the west column
   [INFO DRT-0199]   Number of violations = 0.

With the pin script placing ``clk`` at 316 um (C3), the bus plan passed 23 of
23, and sign-off read the same timing as C2.

The context disable
-------------------

Settling what the interface leaves open about a disabled context meant tracing
the disable through the RTL, and two paths broke the credit accounting. In the
ready list, the disable zeroes the context's ring credit count in the cycle it
arrives, but the eligibility flags are registered a cycle earlier, so a
continue could still be granted in that cycle and in the next. Each grant pays
its nine credits one cycle later, and the payment came off the zeroed count. A
simulation of the ready list alone showed the 10-bit count at 1015 after a
disable in the grant cycle, and the context's later forwards would have left
without credit. In ring ingress, a credit train loaded for a context in the
very cycle of its disable escaped the abort, which only tests the train already
under way, so nine pulses went out after the disable and the slot was advertised
again at the next enable.

The first fix dropped the payment one cycle after the zeroing. The new bench
run ``disable_grant``, which sweeps the disable over 18 consecutive cycles
against back-to-back continues, then failed on it::

   ready list: ring credit of context 2 below zero

With the assertion set aside in a scratch copy, the bench's own transport model
failed the same run (``pool 3 flit sent with no credit``). The payment is now
dropped in both cycles after the zeroing, and the credit assertions exempt the
cycle after a disable, whose grant spends credits from before it. Ring ingress
picks no context in the cycle of its disable. ``disable_train`` failed on the
release RTL with a pulse of the disabled context 5.8 ns before the frame's
answer, and passes now.

============================  ==============  ==============  ==============
bench run                     release 1.1     first fix       release 1.2
============================  ==============  ==============  ==============
``disable_grant``             fail            fail            pass
``disable_train``             fail            pass            pass
``disable_work``              pass            pass            pass
``delivery_order``            pass            pass            pass
``cfg_lone_beat``             pass            pass            pass
============================  ==============  ==============  ==============

Four-state traffic
------------------

In a four-state simulation of the RTL no delivery left ``host_out``. The host
delivery marks the groups that it has read in a mask, shifting a one by the
phase of the chunk being read. The phase register has no reset, and a zero
shifted by an unknown amount is unknown in every bit, so the mask was unknown
from the first edge after reset. Decoding the shift only with a read leaves
two-state behaviour unchanged. ``make four-state-traffic`` now runs seven bench
runs in four states. On the release RTL six of them failed and one passed, and
all seven pass now. The netlists of release 1.1 did carry traffic in four states,
since the gates AND the shifted bit with the read.

The scheduler's tree
--------------------

The scheduler's insertion stayed 34 ps over its 180 ps budget. Three settings of
the tree builder were judged at the tree step of the placed scheduler:

=========================  ===================  =======  =======================
setting                    insertion at SS      stages   outcome
=========================  ===================  =======  =======================
as released                219.1 to 237.2 ps    7        --
copies of clock gates      219.1 to 237.2 ps    7        no copy made, same tree
skew limit 45 ps           219.1 to 237.2 ps    7        same tree
clusters of 40 sinks       212.4 to 230.8 ps    8        not taken
=========================  ===================  =======  =======================

The top after the scheduler's change
------------------------------------

The scheduler's change gave it new timing views, and the top's tree came out
different. Two faults followed, each in its own run.

First, sign-off's electrical check failed ``port_buffers``: the setup repair
after global routing had moved logic onto ``host_in_tkeep[1]`` and
``host_in_tkeep[50]``, past their port buffers. The top now has a global route
hook of its own, which sources the control nets' layers and keeps the nets on
the data ports from then on, so later repairs work behind the port buffers
(F4).

Second, flat timing failed hold at FF on F4::

   hold at FF: worst slack -2.4 ps, total negative slack -13.8 ps, 13 failing endpoints
          -2.4  host_in_tdata[105] -> u_chunker.port_data[105]$_DFF_P_/D
          -1.6  host_in_tkeep[50] -> u_chunker.skid_data[402]$_DFF_P_/D

The top's own sign-off had read these paths just over the ECO's 5 ps of hold
margin. Flat timing counts the port budgets from the mean clock arrival of every
register of the assembled design, which is earlier than the top's own mean, so
the top's inputs lose hold there as its outputs lose setup (Closure of the
partitions, The release runs). The top's ECO now keeps 12 ps of hold in hand,
against the partitions' 5 (F5).

F5 passed flat timing, but sign-off's routing check failed 39 M6 spacings
between a VDD strap and the host pins' vias at the east edge::

   Metal Spacing/M6: VDD and host_in_tdata[11] at 631.883 33.136 um

The scheduler's new outline had moved the partitions' clock pins, and the M7
straps' offset, which the grid script picks to keep the straps clear of those
pins, now put a VDD strap at 631.72 um, over the pins' way in. The offset search
now keeps the die's west and east edges clear as well, and the nearest strap
stands 1.6 um from the east edge (F6). Routing passed 6 of 6, but flat timing
then read one scan output 1.6 ps short in the functional mode, where the chains
are timed at half a cycle::

   -1.6  u_slice3/u_host_out.g_entry[5].value[78]$_DFF_P_/QN -> scan_out[6]

The top's own sign-off had that path within the ECO's setup aim of 25 ps, and
flat timing counts it from the earlier mean as it does the ring outputs. The aim
is now 35 ps (F7). On F7 the sign-off command's slack, electrical, clocks and
routing checks of the top passed, and so did flat timing, the bus plan and the
project's other checks.

=======================================  ========  ========  ========  ========
figure (top, sign-off)                   C3        F4        F5        F7
=======================================  ========  ========  ========  ========
setup at SS (ps)                         +14.5     +12.8     +12.2     +29.8
hold, worst corner (ps)                  +9.7      +3.3      +11.2     +14.1
port registers' spread (ps)              16.0      21.6      --        19.9
flat setup at SS (ps)                    --        +10.9     +10.9     +10.9
flat hold at FF (ps)                     --        -2.4      +4.9      +1.7
electrical                               pass      pass      pass      pass
routing                                  --        --        fail      pass
bus plan                                 23 of 23  23 of 23  23 of 23  23 of 23
=======================================  ========  ========  ========  ========

The port registers' spread went from 14.7 ps (F1) to 21.6 ps (F4) and 19.9 ps
(F7) with no change to the top's tree settings. The scheduler's views changed
its latency, and the tree builder balanced the top's registers to it
differently each time. Its budget of 15 ps stays open.

The release run
---------------

R4, the ``make signoff RELEASE=1`` of ``7cf97cc`` in a clean checkout with an
empty build folder, rebuilt every level in 110 minutes. Its layouts were
those of F7 and of the scheduler's and slice's runs above, DEF for DEF. All
three levels gave SIGNOFF PASS under the release bars with ``lock`` and
``record`` judged, and every project check passed (README, release notes).

=======================================  ============  ============  ============
figure (R4)                              slice         scheduler     top
=======================================  ============  ============  ============
setup at SS (ps)                         +12.9         +12.4         +29.8
hold, worst corner (ps)                  +7.8          +9.7          +14.1
clock insertion, mean at SS (ps)         180.8         214.3         421.8
port registers' spread (ps)              8.2           11.3          19.9
static drop, worst rail                  0.43%         0.75%         1.18%
synthesized cells                        7,692         48,366        26,183
=======================================  ============  ============  ============

Flat timing passed with setup +10.9 ps at SS inside the scheduler and hold
+1.7 ps at FF on ``host_in_tkeep[22]``. That hold margin is thinner than the 4
to 6 ps by which flat timing has read the partitions' inside worse than their
own runs, and it is the next thing to widen. The scheduler's drop rose from
0.40% to 0.75% with its new outline, within its 1%. Not checked here: the
four-state runs of the new bench runs, and the top's drop with partitions' power
from anything but their own release runs.
