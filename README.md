# Azulene-CCE

Azulene-CCE is the scatter-allgather broadcast engine of one network port of an
HPC NIC, in ASAP7 at 1.06 GHz (943 ps). The host DMA streams a message in on the
east edge, the engine cuts it into 512-byte chunks and scatters them over a
512-bit credit-based flit link on the west edge, and chunks arriving from the
other peers are stored, delivered to the host and forwarded round the ring as
soon as their head flit is parsed. The block is a 4:1 strip: four hardened
chunk-buffer slices (`cce_slice`, 16 SRAMs) and a hardened scheduler
(`cce_sched`, 5 SRAMs) between a ring column and a host column of top logic
(`azulene_cce`).

![Placed top level, 632 x 158 um](runs/pictures/azulene_cce_place.png)

The design is not signed off. Every level is placed, the two partitions are
routed to GDS with a whole sign-off run each (both fail, first of all on setup),
and the top is not routed yet.

## Targets and results

Figures come from commit `5a3c5cf` (placement of every level), commit `7527844`
(routing and sign-off of the partitions) and from the bench on the RTL of the
commit this README is part of. Slacks rest on SRAMs with a typical view only, so
they are estimates.

| target | required | measured | run |
|---|---|---|---|
| forward latency, idle ring | at most 11 cycles | 9 cycles | bench `test=latency` on the RTL |
| ring egress, sustained | 1,000 flits per 1,000 cycles | 1,000 | bench `test=workload` on the RTL |
| scheduler grants | one a cycle, back to back | met by assertion; a root chunk right behind an early forward leaves one cycle late | bench `test=grants` (listed miss) |
| clock | 943 ps at SS, 5% OCV, 30 ps uncertainty | placed WNS +15.9 ps slice, -0.8 ps scheduler, -13.7 ps top | 4:1 placement (`runs/strip_placement.rst`) |
| outline | 4:1 strip | 632 x 158 um, aspect 4.000 | 4:1 placement |
| utilization | 52% slice, 54% scheduler | 52.3%, 54.5% | 4:1 placement, floorplan check |
| channels | at most 12 um | 6.0 um | 4:1 placement, floorplan check |
| SLVT share | at most 25% of cells | 15.4% slice, 7.7% scheduler, 11.2% top | 4:1 placement, SLVT check |
| size | about 108,000 cells, 21 SRAMs | 110,870 placed cells (taps aside), 21 SRAMs | 4:1 placement |
| setup with extracted parasitics, both modes | no negative slack | -149 ps slice, -130 ps scheduler at SS; top not routed | sign-off, `runs/cce_slice_signoff_first.txt`, `runs/cce_sched_signoff_first.txt` |
| hold with extracted parasitics | no negative slack | -5 ps slice, -10 ps scheduler | the same sign-off runs |
| clock pin slew at TT | at most 60 ps | 49.8 ps slice, 41.4 ps scheduler | partition routing (`runs/partition_routing.rst`) |
| static IR drop | 1% in a partition, 2% at the top | passes in both partitions; top not run | the same sign-off runs |
| DRC and LVS | clean | pass in both partitions; top not run | the same sign-off runs |

## Status

Closed: the specification (`doc/`), the protocol models (`make model`), the RTL
of every unit, the testbench and its reference model (11 of 12 runs pass), the
constraints of every level and mode, the flow through placement at every level
with its floorplan, scan and SLVT checks, and the partitions' clock trees,
routing (no overflow, no DRC marker) and GDS, where sign-off passes placement,
routing, grid, IR drop, DRC, LVS, clocks, constraints and equivalence. The
four-state reset simulation passes on the RTL (no control output unknown after
reset), and the scan shift simulation returned its pattern through every chain
of each placed level in the 134 um trial placement.

Open, each with its figure in `signoff/pending` or below:

- The bench run `test=grants` fails: a stored chunk granted right behind an early
  forward can leave one or two cycles late, because the forward's in-order reads
  take every ring-out bank slot. Throughput under load is not affected.
- Coverage and mutants run in CI with every bench run but `test=grants`, since
  both checks need all runs to pass: coverage 99.0% of lines and 97.6% of
  branches, mutants 27 of 30 caught in the general draw (90%, 85% needed) and 17
  of 20 in control logic (85%). Three survivors (a slot's map record after a
  context is cleared, the register ring reset synchronizer's second stage, and
  `cfg_out_data` while `cfg_out_valid` is low) change nothing that the
  specification fixes at the ports.
- Contexts that run at the same time with different ring orders can deadlock,
  because they share the ring-class credits (design review S2, shown by the
  protocol model). The integration notes restrict contexts to one ring order.
- The locked limits give a planned size of 36,000 cells at every level, twice the
  requirements' estimate of 18,000 per level (listed in `signoff/pending`).
- The partitions miss setup at SS by 149 ps (slice) and 130 ps (scheduler),
  mostly on clock gate enables driven straight from input ports (for example
  `hi_push_idx` to the host-in buffer's gates, `rx_arrive_valid` to the
  scheduler's arrival gate): with a 763 ps input budget and the gate clocked
  ahead of its registers, such an enable needs a register at the port or a
  smaller budget. Hold misses by 2 to 10 ps, unrepaired after routing. The
  scheduler has 37 unread inputs that the structure check lists.
- A head flit on every cycle of the ring link, each ending the previous chunk as
  bad, made the ownership map drop an event (an assertion in the scheduler) in
  a faulty bench build; no test covers that load yet.
- The top is not routed. Hand-off views of the top, flat timing, the bus plan,
  the latency on the final netlist and the scan shift through the routed design
  are not done. RTL freeze is not declared.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; wrappers for SRAMs, clock gates and synchronizers in `rtl/lib` |
| `tb/`, `model/` | top-level testbench, test plan and reference model; `tb/models` holds simulation models of the SRAM macros and the clock gate cell |
| `doc/` | specification, interface, unit interfaces, integration notes, design review |
| `protocol/` | Murphi models of the ring protocol and the ownership map pipeline |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, pin, power grid, scan and placement scripts and per-level settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `runs/` | run table, run records and pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design and bench checks at every
level, coverage and mutants of the top, the flow of `cce_slice` and `cce_sched`
through placement with the slice's placement checks and its equivalence proof
against the RTL, early sign-off of every level, and the floorplan check with its
failing cases. A clean run took 32 minutes on this machine.

Other targets: `make flow` (every level through placement), `make finish-cce_slice`
and `make finish-cce_sched` (a partition through clock tree and routing to GDS), `make model` (the
protocol models, outside CI; needs the `rumur` package), `make four-state`,
`make scan-shift` and `make vt-share` (the project's own checks).

The build needs the machine's installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD, Verilator
and the tools listed in `tools/README.rst`. `build/` is a scratch folder and is
never committed.
