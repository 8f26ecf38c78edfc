Partitions routed
=================

Both partitions were taken from placement through the clock tree, global and
detailed routing and finishing to GDS, and the whole sign-off command was run on
each. The stages time setup at SS, hold at FF and clock pin slew at TT, one
corner a session. The SRAMs have a typical view only, so every slack is an
estimate.

First run
---------

The first slice run hung each SRAM clock pin on the nearest register buffer of
the tree, and that buffer lay behind a clock gate. Sign-off then found the four
bank clocks changed and the final netlist failing the workload::

    fail macros: 4 of 556 macro inputs differ from the synthesised netlist: u_banks.g_bank[3].u_sram.u_macro/clk, ...
    error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL workload cycle 1889: ... payload byte 0 (flit 0 lane 0) is 00, expected f3

Every bus bit that only passes through was a bare wire from pin to pin, which
sign-off counts as ports without a buffer::

    fail port_buffers: 1516 ports meet logic with no buffer or pad between: e_in[128], e_in[129], ...

We now take only buffers that reach the clock port through buffers alone, and
put one repeater halfway along each feedthrough (768 in the slice, 1,024 in the
scheduler), as the bus plan asks. The figures below are from that second run.

=========================  ==========  ==========
figure                     cce_slice   cce_sched
=========================  ==========  ==========
setup WNS at SS, clock     -159.5      -139.7
setup WNS at SS, global    -165.0      -142.5
setup WNS at SS, routed    -151.2      -132.9
setup TNS at SS, routed    -16,252     -53,025
hold WNS at FF, routed     -3.4        -6.8
register latency at SS     216-332     277-364
clock pin slew at TT       49.8        41.4
global route edges over    1,277       24
the adjusted capacity
edges short of tracks      0           0
detailed route DRC         0           0
=========================  ==========  ==========

Sign-off on the second run failed slack and the open grants item only (equivalence,
electrical checks, power, drop, DRC and LVS passed)::

    cce_slice  fail setup/func/SS: -0.14916 ns, hi_push_idx[1] to u_host_in.g_entry[3].u_gate.u_icg/ENA; 662 of 6625 endpoints miss
               fail output_setup/func/SS: -0.029092 ns, e_in[132] to e_out[4]; 13 of 1026 endpoints miss
               fail hold/func/FF: -0.003343 ns, hi_write_idx[1] to u_command.hi_write_idx_q[1]$_DFF_P_/D; 8 of 6625 endpoints miss
    cce_sched  fail setup/func/SS: -0.12986 ns, rx_arrive_valid to u_arrive_gate.u_icg/ENA; 169 of 19737 endpoints miss
               fail output_setup/func/SS: -0.014047 ns, w_in[103] to w_out[103]; 103 of 1203 endpoints miss
               fail hold/func/FF: -0.006757 ns, rx_done_slot[3] to done_slot_q[3]$_DFF_P_/D; 14 of 19737 endpoints miss

The scheduler also fails ``structure`` on 37 unread inputs (``core_req_wdata[29]``
and more), which is a matter of the RTL or its sign-off configuration.

What fails setup
----------------

The worst endpoints of both partitions are clock gate enables driven from input
ports, such as ``hi_push_idx[0]`` to ``u_host_in.g_entry[1].u_gate.u_icg/ENA``
in the slice and ``u_arrive_gate.u_icg/ENA`` in the scheduler. The input arrives
763 ps after the mean register clock, the gate's setup time is 65 ps at SS, and
the gate is clocked about 150 ps ahead of its registers, since its branch of
the tree lies behind it. Even a gate that drove its registers directly would
miss by about 50 ps. Such an enable needs a register at the port or a smaller
input budget, and the layout cannot supply either.

The next group in the slice are the lane inputs into the host-in buffer
(``w_in[115]`` to ``u_host_in.g_entry[0].value[115]``, -45 ps after the tree).
Zero minimum input delay at the mean clock calls for hold buffers on every
registered input, and a buffer that pads hold at FF costs about 55 ps at SS,
which is a third of the 150 ps left inside.

Not done
--------

Hold after detailed routing is not repaired, so 3 to 10 ps of hold misses
remain. Some feedthroughs miss their pin-to-pin share by up to 29 ps with one
repeater halfway. The SRAM clock buffers sit at the SRAM pins, up to 49 um from the tree,
and clock the slice's banks about 70 ps after its registers.
