Placement on a 4:1 strip
========================

With the scheduler at its measured size, a 4:1 strip fits when the partitions
are 142 um tall. The die is then 158 um tall (the 12 um north band and 4 um of
spacing on top of the partitions) and 632 um wide. The partitions at their
utilizations and six 6 um channels take 618.8 um, and the 13.2 um left over is
shared between the ring and host columns in the plan's 28:20 ratio, which gives
35.7 um and 25.4 um. The sizing allowance on top of the synthesized cell area
was set to what placement actually added in the trial (8% in the slice, 5.5% in
the scheduler), so that both partitions sit at their utilization after repair.

Two scan faults came up and were fixed in the flow. Placement repair used the
clock inverter ``CKINVDCx20`` on a slice scan path, which the floorplan check
does not follow, so clock inverters are now kept off data paths. The new scan-out
buffers were left unplaced and pulled the top's ``scan_out`` pins toward the
middle of the north edge, so they are now placed at the last flop of their
chain.

===========================  ============  ============  ============
figure                       cce_slice     cce_sched     azulene_cce
===========================  ============  ============  ============
cells at synthesis           7,169         43,033        24,315
placed cells, taps aside     8,136         48,549        29,777
outline (um)                 102.6 x 142   124.4 x 142   632 x 158
utilization (floorplan       52.3%         54.5%         --
check)
placed WNS / TNS (ps)        +15.9 / 0     -0.8 / -0.8   -13.7 / -13.7
SLVT share                   15.4%         7.7%          11.2%
===========================  ============  ============  ============

The design holds 110,870 placed cells with taps aside and 125,244 with them.
The scheduler's count grew by about 2,900 cells after READY_ENTRIES was set,
from the timing and reset fixes of its RTL, so the total now lies 2.7% above
108,000.

The worst paths: in the slice the input ``ho_sel[2]`` to ``u_command.ho_sel_changed``
(+15.9 ps); in the scheduler the register ``u_ctx.core_rsp_rdata[20]`` to its
output pin (-0.8 ps, 150.8 ps against the 150 ps left inside), while the pick
loop (``u_ready.older`` to ``u_ready.eligible``) has +42.1 ps; at the top the
input ``host_in_tuser[0]`` to ``u_chunker.port_open`` (-13.7 ps), because the
placer put that register 400 um from its pin in the north band, where it also
drives the slices' commands. All three are within the trial's -47 ps.

The floorplan check (utilization, keep-outs, pin sides, macro orientation,
chains, layers, channels of 6.0 um, aspect 4.000) and the SLVT check pass at
every level. Not run: clock tree, routing, hold, the fast corner.
