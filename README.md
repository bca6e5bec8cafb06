# Neepawa-TSF

Neepawa-TSF is the time-slotted fabric of a packet-optical aggregation chip.
It carries constant-bit-rate clients between four line-side ports: each port
slice pairs client beats into 64-byte cells, holds each cell for its slot of
a 512-cycle calendar period, and sends it through a 4x4 crossbar that eight
calendars steer; the far slice replays it one period later. A switchover
moves the fabric and every slice to the shadow calendar page at one period
boundary without a hit to live traffic. The block is built in ASAP7 at
1.048576 GHz as three levels: a slice partition (`tsf_slice`, hardened once
and placed four times), a fabric partition (`tsf_fabric`) and the top
(`tsf_top`).

![Top level, routed: four slices, the fabric band and the top's region at its left](runs/tsf_top_route.png)

**Status: not signed off.** The slice partition passes a whole sign-off run
(SIGNOFF PASS). The fabric passes every check but its mutant draw, which
stays open at 25 of 30 (SIGNOFF OPEN). The top is routed to GDS and its
first whole run passes slack, clocks, routing, DRC, LVS and mutants, with
port buffers, power and IR drop open. What is known to be open is listed at
the end and in `signoff/pending`. The figures below come from the layout and sign-off runs
named in the table; the layouts come from commit 0ac2e5e and the sign-off and flat timing runs from commits up to e3a3a0c.

The RTL is frozen at commit 1204f05: a later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (SS, 0.63 V, 100 C) | 953.674 ps, 29/8 ps uncertainty, 5% OCV | slice setup +7.7 ps, hold +11.1 ps (sign-off) | whole sign-off of `tsf_slice_route_7` |
| | | fabric setup +37.9 ps, hold +4.5 ps (sign-off) | whole sign-off of `tsf_fabric_route_9` |
| | | top: sign-off slack passes on the partitions' views; flat across the levels setup +33.6 ps, hold -2.0 ps (open) | whole sign-off of `tsf_top_route_11`; `flat_timing_1` |
| Throughput, full load on four ports | 1073.74 Gb/s | 1073.74 Gb/s | testbench run `workload` |
| Cells per level (synthesis, CONTEXTS = 32) | slice 21,000, fabric 19,000, top 8,500 (estimates) | slice 30,970, fabric 12,608, top 1,965 | `make synth` |
| Placed and routed cells | about 111,500 in all | slice 45,809 (x4), fabric 21,628, top 6,359 | `tsf_slice_route_7`, `tsf_fabric_route_9`, `tsf_top_route_11` |
| Utilization, routed | slice 53%, fabric 46% | slice 53.5%, fabric 40.5% (open) | `tsf_slice_route_7`, `tsf_fabric_route_9` |
| Channels between partitions | at most 12 um | 10.8 um | `tsf_top_route_11` |
| SLVT share | at most 28% of cells | at most 0.01% synthesized, 8.9% placed, 4.5% routed | `make targets` (`doc/targets.rst`) |
| Static IR drop | 3% per rail: 1% per partition, 2% top | slice 0.68%, fabric 0.51% | whole sign-offs of `tsf_slice_route_7` and `tsf_fabric_route_9` |
| Workload power, slice | (no limit) | 55.5 mW, 47.8 mW of it the memories' stated power | whole sign-off of `tsf_slice_route_7` |
| Standard-cell power with no slot assigned | at most 15% of full load | slice 6.6%, fabric 10.1%, block 7.8%, on synthesized netlists (an early figure: no tree, no wires) | `make target-idle-power-*` (`doc/targets.rst`) |
| Mutants | 26 of 30, 14 of 20 control | slice and top pass; fabric 25 of 30 (open) | CI, `signoff --only mutants` |
| Coverage | 90% of lines and branches | 99.1% and 98.6% | `signoff --only coverage` |
| Equivalence | netlist equal to RTL | synthesized, placed and routed netlists proved at slice and fabric | `make equiv-*` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock comparison, the reference model's unit tests, the
function checks of the sign-off command (design, bench, mutants and coverage) on each
level, synthesis and placement of every level, the equivalence proof of the
placed slice, the floorplan check (and its rejection of a bad placement),
and early sign-off of every level. Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | regenerate the test vectors from the reference model and run every testbench run |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make synth` | synthesize every level into `build/<level>/synth/` |
| `make layout` | floorplan and place every level, with reports and pictures |
| `make equiv-<level>` | prove a level's netlist equal to its RTL |
| `make check-floorplan-<level>` | hold a placed level to its floorplan and scan targets |
| `make signoff-early` | early sign-off of every placed level |
| `make final` | clock tree, routing and GDS of every level |
| `make signoff` | every level to GDS, the three whole sign-off runs, then the reset, scan and flat timing checks |
| `make check-reset-x` | four-state simulation: no control output unknown after reset |
| `make check-scan-shift LEVEL=<level>` | shift patterns through every scan chain of a placed netlist |
| `make check-flat-timing` | time the three routed levels flat, both modes, both corners |
| `make model` | the two Murphi protocol models (not in CI; needs the `rumur` package) |

Every stage writes under `build/` and reruns only when the content of its
inputs changes.

## Tools

The sign-off command `signoff` is required: it is the project's sign-off,
configured in `signoff/`, and only its SIGNOFF PASS counts as signed off.
Synthesis, placement and routing, simulation and the equivalence check are
reached through `tools/`, whose README lists the tools, their versions and
which step each one runs. The flow also uses OpenROAD, KLayout, Verilator
and Python 3.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the memories' own simulation models |
| `tb/` | self-checking top-level testbench and its generated vectors |
| `model/` | slot-level reference model, vector generator, Murphi models |
| `tests/` | scenario inputs, bad inputs for the project's own checks, the reset and scan checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the team's tools |
| `scripts/` | CI runner and the scripts for targets that sign-off does not measure |

## Open items

* The fabric's mutant draw catches 25 of 30 where 26 are needed. The five
  survivors change nothing that the interface makes visible at the ports
  (`tb/README.rst`).
* The fabric reaches 40.5% utilization at the routed stage against 46%: its
  band is as high as the 42 um calendars and as long as the slices' fabric
  pins and the calendars need, and its cells fill only 3,110 um2 of it.
* Cell counts are well over the plan's estimates at the slice (30,970 against
  21,000 at CONTEXTS = 32, the nearest of 32 to 64), and under them at the
  fabric and top. Nothing was padded or cut.
* At the top, 2,126 client-bus ports run straight into the slices with no
  buffer, and sign-off's power and IR checks stop on the locked memory
  powers, which it takes only for macros of the top's own layout.
* Flat timing across the levels misses hold by 2.0 ps (func) and 5.8 ps
  (shift) on a scan input of the top, because the flat session counts port
  budgets from the mean arrival of every register of the block.
* The idle power ratio is measured on synthesized netlists only, and the
  IR sum over the levels cannot run while the top has no drop figure.
* The four-state reset check fails on the placed netlists' `scan_out`, which
  the chains leave on registers without reset (`tests/reset_x/README.rst`).
