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

Release 1.2 (`doc/release_notes.rst`) rests on commit `7cf97cc`. One
`make signoff RELEASE=1` from a clean checkout of that commit gave
**SIGNOFF PASS** for `cce_slice`, `cce_sched` and `azulene_cce` under the
sign-off command's release bars, with `lock` judged against the locked limits
and every figure matching `runs/signoff.csv`. Every one of the project's own
checks passed in the same run: flat timing in both modes, the bus plan (23 of
23), the floorplan, SLVT share, four-state after reset and in traffic, forward
latency and scan shift checks, and every failing case. The design is signed off
in full at that commit.

Release 1.2 differs from release 1.1 (`v1.1`, commit `ce802ad`, signed off in
full) in three RTL fixes, each with its row in the specification's RTL freeze
table. A context disabled in mid-traffic could have
its ring credit count wrap and its forwards leave without credit, or send nine
credit pulses after the disable, and the host delivery's read mask kept a
four-state simulation from delivering anything. The interface now settles
what a disable does to every kind of the context's work, the ready list's
order and a lone register ring address beat, and new bench runs judge them.
`clk` now enters at the centre of the north edge. The commits after
`7cf97cc` add one bench run (`disable_map`) and change documents, run records
and pictures. The figures below come from that run unless a row says
otherwise. `runs/*_signoff.txt` hold its verdict lines and
`runs/flat_timing.txt` its flat timing (run record `runs/release_1_2.rst`).

## Targets and results

| target | required | measured (`make signoff` of `7cf97cc`) |
|---|---|---|
| forward latency, idle ring | at most 11 cycles | 9 cycles on the RTL (bench `test=latency`), on each level's netlist (sign-off `gatesim`) and on the assembled final netlists of all levels (`make latency-netlist`) |
| ring egress, sustained | 1,000 flits per 1,000 cycles | 1,000 (bench `test=workload`) |
| scheduler grants | one a cycle, back to back | met: `test=grants` passes, with no idle cycle behind an early forward |
| contexts on different ring orders | no deadlock | ring model passes (53,420 states); bench `test=contexts` runs three contexts on three orders at full load |
| context disable in mid-traffic | no chunk without credit, no credit after the answer | met: `test=disable_grant` (18 disable timings) and `test=disable_train` (20) |
| setup at SS, 943 ps | no negative slack | +12.9 ps slice, +12.4 ps scheduler, +29.8 ps top (sign-off `slack`) |
| hold at SS, TT and FF | no negative slack | +7.8 ps slice, +9.7 ps scheduler, +14.1 ps top (worst corner, FF) |
| flat timing, both modes | no negative slack | setup +10.9 ps at SS, hold +1.7 ps at FF (`make flat-timing`) |
| clock pin slew at TT | at most 60 ps | 23.7 ps slice, 33.3 ps scheduler, 27.3 ps top (sign-off `clocks`) |
| partition clock insertion at SS | 180 ps (budget) | 180.8 ps slice, 214.3 ps scheduler, mean at the registers (scheduler over budget, specification, Clock plan) |
| static IR drop | 1% in a partition, 2% at the top | 0.43% slice, 0.75% scheduler, 1.18% top, with the partitions' own power |
| slew and capacitance | within limits | pass at every level (sign-off `electrical`) |
| DRC, LVS | clean | pass at every level (the DRC deck runs on a sample of windows: 36 of 165 slice, 39 of 195 scheduler, 205 of 1,024 top; the router reports 0 violations on the whole layouts) |
| size | twice each level's measured count | 7,692 slice, 48,366 scheduler, 26,183 top synthesized cells (limits 15,000, 88,000 and 50,000) |
| utilization | 52% slice, 54% scheduler (placed) | 52.2% and 54.9% at placement (`make floorplan-checks`) |
| outline | 4:1 strip, at most 99,856 um2 | 632 x 158 um, 99,856 um2 |
| SLVT share | at most 25% of cells | 11.3% slice, 12.1% scheduler, 2.4% top on the routed layouts (`make vt-share`) |
| coverage | at least 90% | lines and branches: 100% and 100% slice, 98.9% and 97.4% scheduler, 99.3% and 98.3% top |
| mutants | at least 85% | 93.3% slice, 93.3% scheduler, 96.7% top (control draws 85%, 95% and 95%) |
| power | (reported) | 27.1 mW a slice, 24.8 mW scheduler, 146.9 mW whole block at TT, sign-off workload |
| scan | every chain shifts | 16 chains of 171 to 4,660 flops shift through the final netlists (`make scan-shift`) |
| four-state traffic | (project check) | seven bench runs carry traffic in four states from an unknown start (`make four-state-traffic`) |
| bus plan | every check passes | 23 of 23 (`make bus-plan`) |
| CI | about 20 minutes | 9.7 minutes (579 s) on a clean clone of `7cf97cc` (`.ci/run`) |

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

Open:

- Clock plan: the scheduler's clock insertion is 214 ps at SS against a 180 ps
  budget, with the slice at 181 ps. Three further settings of the tree builder
  (copies of the clock gates, a looser skew limit, larger sink clusters) did
  not shorten it (specification, Clock plan). The port budgets count from the
  mean arrival, so this is not spent from them, but every boundary path pays OCV
  on it. The top's port registers spread 19.9 ps from their mean
  (`u_host_tx.host_out_tdata[237]`, early) against a 15 ps budget, within the
  sign-off command's limit of 47 ps. With `clk` at the centre the spread was
  16.0 ps on release 1.1's partitions and 14.7 ps on the first layout with the
  disable fixes, and the top's tree changes with every change to the
  partitions' views.
- Flat hold at FF is +1.7 ps on the host inputs, thinner than the 4 to 6 ps by
  which flat timing has read the partitions' inside worse than their own runs.
- The scheduler grew 3.0% in synthesis for the map's queues, against the 1%
  aimed at, and 0.7% more (48,366 cells) with the disable fix; its outline grew
  with it and the strip still fits the die.
- Mutant survivors with no test, in the release run's draws. None can be told
  apart from the design at the pins within the specification: slice 6 (the
  boundary clock gate's enable stuck open, which changes only the first edge
  after power-up), 12 and control 96 and 99 (the bank hit and host push
  registers, whose changes are overwritten before they are read, or need a push
  that the top never issues); scheduler 4 (the first refill turn after reset,
  whose order the interface leaves free) and control 101 (a chunk whose head
  came before the disable and whose tail after it, which at the specified clocks
  the disable's own cycle must split); top 17 (the register ring reset
  synchronizer's second stage, seen only under a reset shorter than the
  minimum) and control 102 (a term of the scheduler's pending refill that is 0
  whenever an arrival bids, by reading the RTL). Scheduler survivor 24 (a map
  release after a disable) is caught by `test=disable_map`, added after the
  release commit. Slice control survivor 104 (`ro_sel_changed` held in reset),
  new in this draw, was not analysed. The earlier survivors were applied by
  hand to a copy of the RTL and passed every bench run, also random host
  bubbles on four contexts and ten core resets in mid-traffic (runs not kept in
  the bench).

Noticed and left alone: the ready list never held its 32nd entry in any run,
and the scheduler's error count never reached its saturation at 255; the drop
analysis gives a partition no power when its own sign-off run is missing from
the build folder or was made on an earlier GDS (the GDS writer dates each
file, so a rebuilt partition's GDS differs), and a rebuilt partition then needs
its power run again before the top's `--record` run; the flow's own final
report of the scheduler reads about -30 ps on `scan_en` into clock gates, a
path that the flow times with `scan_en` free and sign-off holds constant in
both modes; the top's layout holds 14,279 hold buffers, against 13,270 in
release 1.1, since its ECO now keeps 12 ps of hold in hand; the sign-off command
read the top's ring outputs 62.8 ps met where the router's timer, with the
same constraints and parasitics, read 10.9 ps in release 1.0 (run record
Closure of the partitions, The release runs); the sign-off command's mutants
check set a slice mutant aside in one run and counted it as a survivor in
another on the same RTL and bench while the machine was loaded.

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
| `signoff/` | sign-off configurations and the locked limits (no item is pending) |
| `scripts/`, `tests/` | the project's own checks, the hand-off constraint writer and their test cases |
| `runs/` | run table, run records, sign-off excerpts and pictures |

## Building, testing and signing off

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, four parts at a time: the sign-off command's lock, design and
bench checks at every level, coverage and mutants of the top, the flow of
`cce_slice` through placement with its placement checks and its equivalence
proof against the RTL, early sign-off of every level (the placed partitions and
the top's synthesized netlist) and the floorplan check with its failing cases.
A clean clone of commit `7cf97cc` took 9.7 minutes (`env -u HOME bash .ci/run`).

`make signoff` runs outside CI. From a clean checkout it builds every level to
GDS, writes the hand-off views (`make handoff`, under `build/handoff`), signs the
two partitions off side by side and then the top, and runs the project's own
checks: the failing cases of the bus plan, flat timing and latency checks
(`make check-cases`), `make flat-timing`, `make bus-plan`,
`make floorplan-checks`, `make vt-share`, `make four-state`,
`make four-state-traffic`, `make latency-netlist` and `make scan-shift`. It fails if any level or check
fails. It must run in a checkout beside the project's shared folder, so that the
sign-off command can compare the locked limits (`lock`). `RELEASE=1` applies
the sign-off command's release bars, under which an open item fails and the
figures must match `runs/signoff.csv`; `RECORD=1` writes that file instead.
The release run took 110 minutes (6,620 s) on this machine.

Other targets: `make flow` (every level through placement), `make finish-LEVEL`
(a level to GDS), `make abstract-LEVEL` (its LEF and Liberty views),
`make boundary-arrival` (the partitions' earliest input arrivals, after
`make flat-timing`) and `make model` (the protocol models, outside CI; needs the
`rumur` package).

The build needs the machine's installed tools: the sign-off command `signoff`,
which is the project's sign-off, OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`. `build/` is a scratch folder and is never committed.
