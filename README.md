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

Release 1.1 (local tag `v1.1`, `doc/release_notes.rst`) rests on commit
`ce802ad`. One `make signoff RELEASE=1` from a clean checkout of that commit
gave **SIGNOFF PASS** for `cce_slice`, `cce_sched` and `azulene_cce` under the
sign-off command's release bars, with `lock` judged against the locked limits
and every figure matching `runs/signoff.csv`. Every one of the project's own
checks passed in the same run: flat timing in both modes, the bus plan (23 of
23), the floorplan, SLVT share, four-state, forward latency and scan shift
checks, and every failing case. The design is signed off in full at that
commit. The commits after it up to the tag add bench runs and change documents,
run records and pictures (After the release, below). The figures below come
from that run unless a row says otherwise. `runs/*_signoff.txt` hold its
verdict lines and `runs/flat_timing.txt` its flat timing.

Release 1.0 (`v1.0`, commit `09ff85d`) had failed one item of the bus plan
check, 331 control runs on M2, which the control nets' routing layers closed.

## Targets and results

| target | required | measured (`make signoff` of `ce802ad`) |
|---|---|---|
| forward latency, idle ring | at most 11 cycles | 9 cycles on the RTL (bench `test=latency`), on each level's netlist (sign-off `gatesim`) and on the assembled final netlists of all levels (`make latency-netlist`, netlists of `ce802ad`) |
| ring egress, sustained | 1,000 flits per 1,000 cycles | 1,000 (bench `test=workload`) |
| scheduler grants | one a cycle, back to back | met: `test=grants` passes, with no idle cycle behind an early forward |
| contexts on different ring orders | no deadlock | ring model passes (53,420 states); bench `test=contexts` runs three contexts on three orders at full load |
| setup at SS, 943 ps | no negative slack | +12.9 ps slice, +10.9 ps scheduler, +17.2 ps top (sign-off `slack`) |
| hold at SS, TT and FF | no negative slack | +7.8 ps slice, +9.6 ps scheduler, +7.9 ps top (worst corner, FF) |
| flat timing, both modes | no negative slack | setup +8.2 ps at SS, hold +7.9 ps at FF (`make flat-timing`) |
| clock pin slew at TT | at most 60 ps | 23.7 ps slice, 28.0 ps scheduler, 27.9 ps top (sign-off `clocks`) |
| partition clock insertion at SS | 180 ps (budget) | 180.8 ps slice, 215.2 ps scheduler, mean at the registers (scheduler over budget, specification, Clock plan) |
| static IR drop | 1% in a partition, 2% at the top | 0.43% slice, 0.40% scheduler, 1.18% top, with the partitions' own power |
| slew and capacitance | within limits | pass at every level (sign-off `electrical`) |
| DRC, LVS | clean | pass at every level (the DRC deck runs on a sample of windows: 36 of 165 slice, 39 of 195 scheduler, 205 of 1,024 top; the router reports 0 violations on the whole layouts) |
| size | twice each level's measured count | 7,692 slice, 47,753 scheduler, 26,243 top synthesized cells (limits 15,000, 88,000 and 50,000) |
| utilization | 52% slice, 54% scheduler (placed) | 52.2% and 54.7% at placement (`make floorplan-checks`) |
| outline | 4:1 strip, at most 99,856 um2 | 632 x 158 um, 99,856 um2 |
| SLVT share | at most 25% of cells | 11.3% slice, 10.6% scheduler, 2.9% top on the routed layouts (`make vt-share`) |
| coverage | at least 90% | lines and branches: 100% and 100% slice, 98.9% and 97.4% scheduler, 99.2% and 98.2% top |
| mutants | at least 85% | 93.3% slice, 93.3% scheduler, 93.3% top (control draws 90% each) |
| power | (reported) | 27.1 mW a slice, 24.7 mW scheduler, 147.2 mW whole block at TT, sign-off workload |
| scan | every chain shifts | 16 chains of 171 to 4,652 flops shift through the final netlists (`make scan-shift`) |
| bus plan | every check passes | 23 of 23 (`make bus-plan`) |
| CI | about 20 minutes | 8.8 minutes (530 s) on a clean clone of `ce802ad` (`.ci/run`) |

## Status

Closed, each with its reason in the specification's RTL freeze table or its run
record (`runs/closure.rst`):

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
  tree repaired in the routed ECO, and the top's ECO aiming 25 ps past zero so
  that its ring outputs also meet the assembled design's earlier mean clock.
- The top's drop: a denser grid from a drop analysis.
- The scheduler's mutants: three bench runs that fill the slot table, serve
  pending continues of several contexts and read the map across a clear.
- Hand-off views: `make handoff` writes GDS, LEF, Liberty and SPEF for each
  corner, the netlist, and constraints that source nothing, with port delays
  relative to the clock (integration notes, Hand-off views).
- CI keeps what the requirements list.
- Design review T7: `test=slot_return`.
- Bus plan, control runs: every control net of the north band is given the
  layers M4 to M7 before global routing, in place of a region adjustment of M2,
  so no control run of over 12 um is left on M2 (331 in release 1.0). The hook
  that does it names the router's own command and stands in `tools/`
  (`tools/README.rst`; run record Closure of the partitions, The control
  layers).

Open:

- Clock plan: the scheduler's clock insertion is 215 ps at SS against a 180 ps
  budget, and the slice's 181 ps. The port budgets count from the mean arrival,
  so this is not spent from them, but every boundary path pays OCV on it. The
  top's port registers spread 20 ps from their mean against a 15 ps budget
  (within the sign-off command's limit of 47 ps). The clock pin stands 194 um
  from the west end, where the pin placer put it, not at the centre that the
  clock plan sets. A trial with the pin at the centre lowered the spread to
  16.0 ps and passed sign-off's slack and clocks checks and flat timing, but the
  routed ECO left one hold buffer of a bus end net outside the ring column, so
  the bus plan check failed and the trial was not taken (run record, The
  control layers).
- The scheduler grew 3.0% in synthesis for the map's queues, against the 1%
  aimed at; its outline grew with it and the strip still fits the die.
- Four-state simulation of traffic: in a four-state run of the RTL no delivery
  leaves the host port, because the host delivery shifts a mask by the phase of
  the chunk it reads, a register without a reset, and an unknown shift makes the
  whole mask unknown. Two-state runs, from reset and from random register
  values, pass, and `make four-state` (known control outputs after reset)
  passes. The RTL is frozen, so the register is not given a reset.
- Mutant survivors with no test, in the draws of the bench, coverage and
  mutants runs of `d9678d1` after the release (below). None can be told apart
  from the design at the pins within the specification: slice 6 (the boundary
  clock gate's enable stuck open, which changes only the first edge after
  power-up), 12 and control 96 and 99 (the bank hit and host push registers,
  whose changes are overwritten before they are read, or need a push that the
  top never issues); scheduler 4, 24 and control 101 (the first refill turn
  after reset, and a disabled context's slot release and delivery, which the
  specification leaves open); top 17 (the register ring reset synchronizer's
  second stage, seen only under a reset shorter than the minimum), control 99
  (a register ring data beat, seen only after an address beat with no data beat)
  and control 102 (a term of the scheduler's pending refill that is 0 whenever
  an arrival bids, by reading the RTL). Each was applied by hand to a copy of
  the RTL and passed every bench run, also random host bubbles on four contexts
  and ten core resets in mid-traffic (runs not kept in the bench).
- The specification leaves open what happens to a disabled context's waiting
  deliveries, forwards and map records, the order in which the pending kinds
  are served and where that order starts after reset, and what the register ring
  node does with an address beat that no data beat follows. The bench does not
  judge them, and the survivors above that change only these have no test.

Noticed and left alone: the ready list never held its 32nd entry in any run,
and the scheduler's error count never reached its saturation at 255; the drop
analysis gives a partition no power when its own sign-off run is missing from
the build folder or was made on an earlier GDS (the GDS writer dates each
file, so a rebuilt partition's GDS differs), and a rebuilt partition then needs
its power run again before the top's `--record` run; the
routed ECO does not move its own new cells on a bus end net into the columns,
which release 1.1 meets only because none landed outside; the flow's own final
report of the scheduler reads -27.3 ps on `scan_en` into a clock gate, a path
that the flow times with `scan_en` free and sign-off holds constant in both
modes; the sign-off command read the top's ring outputs 62.8 ps met where the
router's timer, with the same constraints and parasitics, read 10.9 ps in
release 1.0 (run record Closure of the partitions, The release runs); the
sign-off command's mutants check set a slice mutant aside in one run and
counted it as a survivor in another on the same RTL and bench while the
machine was loaded.

## After the release

Three bench changes came after the release commit, with no change to the design.
`paid_level` now judges the lap entry of every context on its own four-chunk
ring credit level, and fails on a copy of the RTL with any one context's level
stuck at 0 (release 1.0's top survivor was context 7's). `counters` follows
`parse` and delivers 512 chunks on context 7 with no new enable, so bit 9 of the
context's delivered count is read, which catches the scheduler's control survivor 104. `other_level`
follows `resets` and judges, for every context, a lap entry that arrives in the
cycle after another context's ring grant: on exactly 27 ring credits it must be
granted at once, on 26 it must be passed over (interface, Credits and egress
queue). It fails on a copy of the RTL with the release run's top survivor 31
(context 7's flag for three chunks of ring credit stuck at 0) and on the same
change for context 3. It does not judge a credit arriving in the decision cycle,
an entry already waiting in the ready list, or continues at their own
boundary. The sign-off command's bench, coverage and mutants checks of every
level then passed on `d9678d1` (`--only bench,coverage,mutants`), with the same
figures as on `f3e06f1` before `other_level`, since neither draw held the
release run's survivor 31:

| figure | slice | scheduler | top |
|---|---|---|---|
| lines, branches | 100%, 100% | 98.9%, 97.4% | 99.2%, 98.2% |
| mutants, all draw | 28 of 30 | 28 of 30 | 29 of 30 |
| mutants, control draw | 18 of 20 | 19 of 20 | 18 of 20 |

The layouts and the sign-off verdicts above are those of the release.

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
A clean clone of commit `ce802ad` took 8.8 minutes (`env -u HOME bash .ci/run`).

`make signoff` runs outside CI. From a clean checkout it builds every level to
GDS, writes the hand-off views (`make handoff`, under `build/handoff`), signs the
two partitions off side by side and then the top, and runs the project's own
checks: the failing cases of the bus plan, flat timing and latency checks
(`make check-cases`), `make flat-timing`, `make bus-plan`,
`make floorplan-checks`, `make vt-share`, `make four-state`,
`make latency-netlist` and `make scan-shift`. It fails if any level or check
fails. It must run in a checkout beside the project's shared folder, so that the
sign-off command can compare the locked limits (`lock`). `RELEASE=1` applies
the sign-off command's release bars, under which an open item fails and the
figures must match `runs/signoff.csv`; `RECORD=1` writes that file instead.
The release run took 100 minutes (5,985 s) on this machine.

Other targets: `make flow` (every level through placement), `make finish-LEVEL`
(a level to GDS), `make abstract-LEVEL` (its LEF and Liberty views),
`make boundary-arrival` (the partitions' earliest input arrivals, after
`make flat-timing`) and `make model` (the protocol models, outside CI; needs the
`rumur` package).

The build needs the machine's installed tools: the sign-off command `signoff`,
which is the project's sign-off, OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`. `build/` is a scratch folder and is never committed.
