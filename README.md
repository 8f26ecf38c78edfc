# Azulene-CCE

Azulene-CCE is the scatter-allgather broadcast engine of one network port of an
HPC NIC, in ASAP7 at 1.06 GHz (943 ps). The host DMA streams a message in on the
east edge, the engine cuts it into 512-byte chunks and scatters them over a
512-bit credit-based flit link on the west edge, and chunks arriving from the
other peers are stored, delivered to the host and forwarded round the ring as
soon as their head flit is parsed. Contexts may run on different ring orders at
the same time, since every context has ring credits and slot reserves of its
own. The block is a 4:1 strip: four hardened chunk-buffer slices (`cce_slice`,
16 SRAMs) and a hardened scheduler (`cce_sched`, 5 SRAMs) between a ring column
and a host column of top logic (`azulene_cce`).

![Routed top level, 632 x 158 um](runs/pictures/azulene_cce_final.png)

Release 1.4 (`doc/release_notes.rst`) rests on commit `8e24be1`. One
`make signoff RECORD=1` from a clean checkout of that commit (R9, 89 minutes)
gave **SIGNOFF PASS** for `cce_slice`, `cce_sched` and `azulene_cce`, with
`lock` judged against the locked limits, and wrote the record
`runs/signoff.csv`. Every one of the project's own checks passed in the same
run: flat timing in both modes, the bus plan (23 of 23), the floorplan, SLVT
share, four-state after reset and in traffic, forward latency, scan shift and
every failing case, and the measurements (hold classes, port spread, cell
counts, power by kind) ran. The sign-off command was then run again on R9's
layouts with its release bars, under which the figures must match that record:
**SIGNOFF PASS** at every level, with `record` 16 of 16 in each partition and
18 of 18 at the top. The design is signed off at that commit. One target of this
release is missed, listed below with its cause: the top's hold buffers (7,522
against 7,100).

Release 1.4 repairs five faults of the RTL that simulation against the
interface found, four of which lost or corrupted chunks: a head flit with its
tail bit was taken as a plain head, a root chunk written into a slot freed by a
bad ring chunk left with its CRC inverted, a fall of `ring_tx_up` dropped every
chunk granted behind the open one, a scatter granted as `ring_tx_up` fell
wrapped the scatter credit count, and a root chunk that waited for the ring
order was overwritten by the next. Each has a bench run that failed on the RTL
of release 1.3 and passes now, and the repairs had a design review of their own
(V1 to V13), whose runs found one more fault, now mended. The repairs went
through a new run of every stage, so no ECO script or metal patch stands for
them. The scheduler and the top were laid out again and the slice's layout is
unchanged. The documents also close thirteen gaps that a verifier met and two
errors (the north pins and the clock plan's crossing offset), and the review
added the sequence in which software runs a context again. The figures below come from R9 unless a row says
otherwise. `runs/*_signoff.txt` hold its verdict lines and
`runs/flat_timing.txt` its flat timing (run record `runs/release_1_4.rst`).

## Targets and results

| target | required | measured (`make signoff` of `8e24be1`) |
|---|---|---|
| forward latency, idle ring | at most 11 cycles | 9 cycles on the RTL (bench `test=latency`), on each level's netlist (sign-off `gatesim`) and on the assembled final netlists of all levels (`make latency-netlist`) |
| ring egress, sustained | 1,000 flits per 1,000 cycles | 1,000 (bench `test=workload`) |
| scheduler grants | one a cycle, back to back | met: `test=grants` passes, with no idle cycle behind an early forward |
| contexts on different ring orders | no deadlock | ring model passes (53,420 states); bench `test=contexts` runs three contexts on three orders at full load |
| context disable in mid-traffic | no chunk without credit, no credit after the answer | met: `test=disable_grant` (18 disable timings) and `test=disable_train` (20) |
| a fall of `ring_tx_up` | only the chunk open at the fall is lost, and every other chunk leaves on credits received after the rise | met: `test=tx_up_fall`, `scatter_fall`, `fall_burst`, `fall_count`, `fall_disable` and `kept_credit` |
| setup at SS, 943 ps | no negative slack | +5.9 ps slice, +12.1 ps scheduler, +23.5 ps top (sign-off `slack`) |
| hold at SS, TT and FF | no negative slack | +8.0 ps slice, +9.4 ps scheduler, +4.7 ps top (worst corner, FF) |
| flat timing, both modes | at least +5 ps | setup +11.3 ps at SS, hold +6.7 ps at FF (`make flat-timing`; +2.2 and +8.0 ps in release 1.3) |
| top hold buffers | at most 7,100 (half of release 1.2) | 7,522, over the target by 422 (7,250 in release 1.3, 14,279 in release 1.2); slice 674, scheduler 900 (1,379) (`make cell-counts`) |
| top port registers' offset from their mean, SS | at most 15 ps | 9.7 ps (sign-off `clocks`, port skew; 11.6 ps in release 1.3), 8.1 ps by `make port-spread`; 9.0 ps slice, 12.1 ps scheduler |
| clock pin slew at TT | at most 60 ps | 25.1 ps slice, 26.3 ps scheduler, 27.6 ps top (sign-off `clocks`) |
| partition clock insertion at SS | 180 ps slice, 200 ps scheduler (specification, Clock plan) | 173.5 ps slice, 188.6 ps scheduler, mean at the registers (sign-off `clocks`; 173.5 and 195.6 ps in release 1.3) |
| static IR drop | 1% in a partition, 2% at the top | 0.64% slice, 0.45% scheduler, 1.17% top, with the partitions' own power |
| slew and capacitance | within limits | pass at every level (sign-off `electrical`) |
| DRC, LVS | clean | pass at every level (the DRC deck runs on a sample of windows: 36 of 165 slice, 42 of 210 scheduler, 205 of 1,024 top; no further draws were run on these layouts; the router reports 0 violations on the whole layouts) |
| size | twice each level's measured count | 7,692 slice, 48,733 scheduler, 26,931 top synthesized cells (limits 15,000, 88,000 and 50,000) |
| placed cells | about 108,000 | 141,996 with taps and fill apart: 10,788 a slice, 56,855 scheduler, 41,989 top, of which 11,118 hold buffers and 2,768 clock cells (143,909, 11,325 and 2,782 in release 1.3; specification, Sizes and margins) |
| utilization | 52% slice, 54% scheduler (placed) | 52.2% and 53.5% at placement (`make floorplan-checks`) |
| outline | 4:1 strip, at most 99,856 um2 | 632 x 158 um, 99,856 um2 |
| cell area | (reported) | 2,196.2 um2 a slice, 8,710.5 um2 scheduler, 6,124.8 um2 top (2,196.2, 8,879.9 and 5,937.6 in release 1.3) |
| SLVT share | at most 25% of cells | 13.3% slice, 10.8% scheduler, 3.2% top on the routed layouts (`make vt-share`) |
| coverage | at least 90% | lines and branches: 100% and 100% slice, 98.9% and 97.4% scheduler, 99.3% and 98.4% top |
| mutants | at least 85% | 93.3% slice, 96.7% scheduler, 96.7% top (control draws 90%, 95% and 100%) |
| power | (reported) | 27.1 mW a slice, 25.9 mW scheduler, 148.9 mW whole block at TT, sign-off workload (27.2, 25.7 and 148.4 mW in release 1.3) |
| scan | every chain shifts | 16 chains of 171 to 4,727 flops shift through the final netlists (`make scan-shift`) |
| four-state traffic | (project check) | seven bench runs carry traffic in four states from an unknown start (`make four-state-traffic`) |
| bus plan | every check passes | 23 of 23 (`make bus-plan`) |
| CI | about 20 minutes | 8.7 minutes (521 s) on a clean clone of `5e490fb`, beside other runs (`.ci/run`) |

## Status

Closed, each with its reason in the specification's RTL freeze table or a run
record (`runs/closure.rst`, `runs/release_1_2.rst`):

- Contexts on different ring orders: ring credits, slot reserves and ready-list
  continue groups per context, with the context beside every chunk and credit
  (design review S2, and T1 to T10 from the change's own review).
- `test=grants`: an early forward is copied from the ring-in lane into the
  ring-out buffer.
- `test=head_storm` (a head on every cycle): ring ingress holds every set-aside
  slot, and the ownership map queues its events and merges a chunk's end into
  its waiting arrival.
- Timing at every level and flat: lanes interleaved at the partition edges,
  minimum input delays from the assembled design, clock trees of LVT and SLVT
  buffers, LVT feedthrough repeaters at their planned sites, the scan enable
  tree repaired in the routed ECO, and the top's ECO aiming 35 ps of setup and
  12 ps of hold past zero, so that its ports also meet the assembled design's
  earlier mean clock.
- The top's drop: a denser grid from a drop analysis.
- The scheduler's mutants: three bench runs that fill the slot table, serve
  pending continues of several contexts and read the map across a clear.
- Hand-off views: `make handoff` writes GDS, LEF, Liberty and SPEF for each
  corner, the netlist, and constraints that source nothing, with port delays
  relative to the clock (integration notes, Hand-off views).
- CI keeps what the requirements list.
- Design review T7: `test=slot_return`.
- Bus plan, control runs: every control net of the north band is given the
  layers M4 to M7 before global routing, so no control run of over 12 um is
  left on M2 (331 in release 1.0).
- The clock pin: `clk` enters at the middle of the north edge, as the clock
  plan sets, and the routed ECO moves its own new cells on a bus end net back
  into their column and routes their nets again (one cell in release 1.2).
- The context disable: the interface now gives the outcome for every kind of a
  disabled context's work, and two faults that this reading found are fixed. A
  continue granted in the cycle of its context's disable, or the next, paid its
  credits from the zeroed count, which wrapped to 1015, and a credit train could
  start for a context in the cycle of its disable and send nine pulses after it.
- The ready list's order of new and pending work and the register ring node's
  handling of an address beat without a data beat are specified and tested
  (`test=delivery_order`, `test=cfg_lone_beat`).
- Four-state traffic: the host delivery decodes its read mask only with a read,
  so the RTL carries traffic in a four-state simulation (`make
  four-state-traffic`, seven runs; `head_storm` and `paid_level` stay out,
  since a forward cut short sends bank rows that were never written).

- The top's clock structure: a trunk with eight taps and one planned arrival
  for every group of sinks, built by `flow/azulene_cce/clock_trunk.tcl` and
  balanced by `clock_balance.tcl` (specification, Clock plan). The port
  registers lie within 9.7 ps of their mean, and a new partition view
  changes only the pads, not the taps.
- Hold buffers: 7,522 at the top (7,250 in release 1.3), against 14,279 in
  release 1.2, with each class counted (`make hold-classes`, run record of
  release 1.3). Half of release 1.2's had come from repairs on estimated wires
  before routing.
- Flat timing against the top's own timing: the partitions' registers arrived
  13 ps before the top's at FF, so the two took their port budgets from
  different means; now every level's registers arrive within 8 ps of the
  top's, and flat timing prints each level's mean.
- Partition clock gates at their registers; the scheduler's insertion budget
  re-derived at 200 ps from its cost on the boundary paths (specification,
  Clock plan).

- The five RTL faults of release 1.3, each with its bench run (run record of
  release 1.4): a head flit with its tail bit (`test=tail_on_head`), the stale
  bad mark on root chunks (`test=root_stomp`), a fall of `ring_tx_up`
  (`test=tx_up_fall`), the scatter count at a fall (`test=scatter_fall`) and the
  root chunk overwritten while it waited for the ring order (`test=root_hold`).
  The review of the repairs (design review, V1 to V13) and its runs
  (`fall_burst`, `fall_count`, `fall_disable`, `root_disable`) found that a
  waiting ring credit was still given out in a one-cycle low of `eg_up`; that is
  mended too.
- Flat setup at SS: +11.3 ps against the +5 ps target (+2.2 ps in release 1.3),
  on the new layouts with the same settings.
- The top's input ports keep their buffers through setup repair, and the
  scheduler's outline takes an 8% placement allowance, so it places at 53.5%.

Open:

- The top holds 7,522 hold buffers, 422 over the target of half of release
  1.2's (7,250 in release 1.3). The routed ECO's first round stops at the
  repair's limit of a fifth of the instances, and most of them serve the ring
  and host inputs (4,980 on those classes, `make hold-classes`), whose need is
  the derate on the insertion below. The repairs added about 70 registers to
  `cce_ring_tx` and moved the top's cells, and no layout setting changed for it.
- The top's clock insertion is 468 ps at SS, mean at its registers (sign-off
  `clocks`; 452 ps in release 1.3). The trunk balances every group to the latest
  one, the ring column's port gate of 768 registers; copies of at most 192
  registers a gate made it later (run record of release 1.3, K8).
- The top's routed ECO keeps 9 ps of hold, not the flow's default of 5 ps: its
  own timing on its working parasitics ended at +9.4 ps, where sign-off reads
  +4.7 ps and flat timing +6.7 ps. With 5 ps it took as many hold buffers
  (release 1.3, K14).
- Power is 148.9 mW, 0.5 mW over release 1.3 and 2.0 mW over release 1.2, since
  the top's clock cells cost more than its hold buffers save (`make
  power-classes`).
- The block places 141,996 cells with taps and fill apart, 31% over the planned
  108,000 (specification, Sizes and margins).
- The sign-off DRC ran on its sample of windows only; no further seed draws were
  run on the layouts of release 1.4 (the top's of release 1.3 did not finish).
- Mutant survivors with no test, in R9's draws: slice 6, 12 and control 96 and
  99, scheduler 4 and control 101, top 17. They are those of release 1.2 and
  keep its reasons (`runs/release_1_2.rst`). The new runs catch the earlier
  survivors slice control 101 and 104, scheduler 24 and 32, and top 2 and 31.
- Design review V6: the chunk abandoned at a fall of `ring_tx_up` is lost
  downstream with no error bit, as the interface allows; and V10: the ownership
  map model leaves out the end of a head with its tail bit.

Noticed and left alone: the ready list never held its 32nd entry in any run,
and the scheduler's error count never reached its saturation at 255; the drop
analysis gives a partition no power when its own sign-off run is missing from
the build folder or was made on an earlier GDS (the GDS writer dates each
file, so a rebuilt partition's GDS differs), and a rebuilt partition then needs
its power run again before the top's `--record` run; the flow's own final
report of the scheduler reads about -30 ps on `scan_en` into clock gates, a
path that the flow times with `scan_en` free and sign-off holds constant in
both modes; the sign-off command's timer leaves a net without its parasitics
when an instance has the same name (the first trunk read 4.65 fF on its root
net against 24.5 fF in the SPEF), so the trunk's nets take the suffix `_net`
and no net of any level shares an instance's name; the sign-off command
read the top's ring outputs 62.8 ps met where the router's timer, with the
same constraints and parasitics, read 10.9 ps in release 1.0 (run record
Closure of the partitions, The release runs); the sign-off command's mutants
check set a slice mutant aside in one run and counted it as a survivor in
another on the same RTL and bench while the machine was loaded; the routed
ECO's hold repair puts in hold buffers up to its limit in its first round, so
715 of the 1,336 host input chains still need nothing at FF; a head flit with
its tail bit reaches the scheduler with the inverse of its link context, which
keeps the scheduler's ports as they are but overloads that field (a port of its
own would be cleaner at the next change of the scheduler's pins), and ring
egress sees the chunker's take of a slot as the fall of `hi_slot_valid`, which
holds because the pool never offers a slot in the cycle after a take.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; wrappers for SRAMs, clock gates and synchronizers in `rtl/lib` |
| `tb/`, `model/` | top-level testbench, test plan and reference model; `tb/models` holds simulation models of the SRAM macros and the clock gate cell |
| `doc/` | specification, interface, unit interfaces, integration notes, design review, bus plan, release notes |
| `protocol/` | Murphi models of the ring protocol and the ownership map pipeline |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, pin, power grid, scan, placement, clock tree and global routing scripts and per-level settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations and limits (no item is pending) |
| `scripts/`, `tests/` | the project's own checks, the hand-off constraint writer and their test cases |
| `runs/` | run table, run records, sign-off excerpts and pictures |

## Building, testing and signing off

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, four parts at a time: the sign-off command's lock, design and
bench checks at every level, coverage and mutants of the top, the flow of
`cce_slice` through placement with its placement checks and its equivalence
proof against the RTL, early sign-off of every level (the placed partitions and
the top's synthesized netlist) and the floorplan check with its failing cases.
A clean clone of commit `5e490fb` took 8.7 minutes (`env HOME= bash .ci/run`).

`make signoff` runs outside CI. From a clean checkout it builds every level to
GDS, writes the hand-off views (`make handoff`, under `build/handoff`), signs the
two partitions off side by side and then the top, and runs the project's own
checks: the failing cases of the bus plan, flat timing and latency checks
(`make check-cases`), `make flat-timing`, `make bus-plan`,
`make floorplan-checks`, `make vt-share`, `make four-state`,
`make four-state-traffic`, `make latency-netlist` and `make scan-shift`, and the
measurements `make hold-classes`, `make port-spread`, `make cell-counts` and
`make power-classes`. It fails if any level or check fails. The sign-off command compares the locked limits where they are present
(`lock`). `RELEASE=1` applies
the sign-off command's release bars, under which an open item fails and the
figures must match `runs/signoff.csv`; `RECORD=1` writes that file instead.
R9 took 89 minutes (5,362 s) on this machine, beside CI and other runs.

Other targets: `make flow` (every level through placement), `make finish-LEVEL`
(a level to GDS), `make abstract-LEVEL` (its LEF and Liberty views),
`make boundary-arrival` (the partitions' earliest input arrivals, after
`make flat-timing`) and `make model` (the protocol models, outside CI; needs the
`rumur` package).

The build needs the machine's installed tools: the sign-off command `signoff`,
which is the project's sign-off, OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`. `build/` is a scratch folder and is never committed.
