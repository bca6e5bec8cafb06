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
(`tsf_top`). Spare groups stand in every level's layout for a metal-only
respin of two changes (`doc/respin.rst`).

![Top level, routed: four slices, the fabric band, the top's region at its left; spare groups highlighted](runs/tsf_top_route.png)

**Status: every level of both revisions is signed off with the release bars
on the layouts of commit f67f296 (run `fifth_pass`): the base's three levels
and the respin's two changed levels (the fabric is the base's). The commits
after f67f296 change no layout input: records, documents, and at b5fa86a
the hand-off's packing script. Run `clean_checkout_1`, one `make signoff` in
a fresh clone of b5fa86a, ended with exit 0.**

After release 1.0.1 two faults changed what was laid out. In period B − 1 the placement counted a new-page cell that it
was about to drop as on its way to its slot, so a slot that changed owner
directly kept the old owner's pointer after it had closed (commit 0de618c,
RTL, with the bench case `switch_dropped_cell`, which fails on the previous
RTL). In shift mode the crossings' clock-to-clock hold exceptions took hold
away from the scan ports of the six `ring_clk` chains and from `scan_en`
into `ring_clk` registers (commit c53e55f, constraints: those ports are now
timed on `ring_clk`). Every level was laid out again from its RTL (commit
f67f296: runs `tsf_slice_route_15`, `tsf_fabric_route_17` and
`tsf_top_route_22`), the respin's metal-only changes were made again on the
new base with the same scripts, and run `fifth_pass` (`runs/fifth_pass.rst`)
gave SIGNOFF PASS with `--release` at the slice (29 checks), the fabric
(29), the top (30), the changed slice (30) and the changed top (31), one
run at a time, and passed the reset, scan and flat timing checks, the
target scripts, the respin's XOR, gate count and equivalence checks with
their bad inputs, and the hand-off of both revisions. Sign-off's shift reports now hold
the ring chains' scan ports for hold; the worst is the fabric's
`scan_in[1]`, 16.9 ps at the fast corner. No script of an ECO or metal
change was retired: the respin's two layout changes run unchanged on the
new base, and no other ECO stage exists.

Run `clean_checkout_1` (`runs/clean_checkout_1.rst`) is `make signoff`
once in a fresh clone of b5fa86a, with the build folder a plain folder
inside the checkout and the machine's own home folder: it ended with exit 0
after 3 h 26 min, on the same DEF files as `fifth_pass`, with the same
verdicts and figures but for the lock, which no fresh clone holds, and one
mutant of the changed top (below), and the hand-off of both revisions
passed its manifest checks. At commit 0b904f4 the
same target stopped in the hand-off with 19 faults.

Run `fifth_pass` is not a release run. It was made stage by stage in a
working checkout, not as one `make signoff` in a fresh clone, and its build
folder was lost once, after the base's sign-offs and the changed slice's
first. The layouts rebuilt from f67f296 had the same DEF files byte for byte
(SHA-256 beginning 4efa3a58, 922ce415 and 3e90feb6), and every sign-off ran
again on them, the base's with the same figures. The changed top's first run
there failed on one bench run whose vectors the rebuilt folder lacked,
since they had been made by a narrower target than `make respin-signoff`
uses; with them made, its second run passed (`runs/fifth_pass.rst`). `signoff/pending` is empty. The
last release run is `release_1_0_1` (commit 74fed68,
`runs/release_1.0.1.rst`), on the layouts of release 1.0; its figures are
kept in that record.

The RTL was frozen at commit 1204f05: a later RTL change needs a reason
from a report, a review or a failing test, and the one since is the
placement's closing check at commit 0de618c. The respin's changes stand as
patches in `eco/`, applied to a copy.

## Targets and results

Setup is at the slow corner and hold at the fast one, the worst of both
modes, from run `fifth_pass` on the layouts of commit f67f296 (excerpts in
`runs/signoff_*.txt` and `runs/signoff_checks.txt`, target figures with
their inputs' SHA-256 in `doc/targets.rst`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS (29 checks), fabric PASS (29), top PASS (30, its levels check included), each with `--release` | whole sign-offs in `fifth_pass` |
| Core clock, slow corner (SS, 0.63 V, 100 C) | 953.674 ps, 29/8 ps uncertainty, 5% OCV | slice setup +6.4 ps, hold +10.4 ps | whole sign-off of the slice in `fifth_pass` |
| | | fabric setup +29.7 ps, hold +13.8 ps | same, fabric |
| | | top setup +99.4 ps, hold +20.6 ps (on the partitions' timing views) | same, top |
| | | flat across the levels: setup +34.3 ps, hold +9.2 ps in `func` and +11.3 ps in `shift` | `make check-flat-timing` in `fifth_pass` (`doc/flat_timing.rst`) |
| Die area (goals of the limits) | slice 29,400, fabric 11,000, top 152,000 um2 | slice 29,393 (172.80 x 170.10 um), fabric 10,954 (222.91 x 49.14), top 151,763 (360.77 x 420.66) | sign-off goals, same runs |
| Utilization, routed | slice 53%, fabric 46% | slice 52.7%, fabric 46.3% | `make target-utilization-*` on the routed layouts |
| Spare groups: area share | at least 2% of each level's cell area | slice 2.29%, fabric 2.33%, top 11.13% | `make target-spares-*` on the routed layouts |
| Spare groups: reach | every row site within 20 um of a group | slice 16.28 um, fabric 16.47 um, top 16.47 um (worst) | same |
| Spare gate outputs ready for a metal-only change | every one with a via and an M2 stub | slice 892 of 944, fabric 458 of 464, top 1,168 of 1,168 | route stage (`build/<level>/8_stubs.txt`) |
| Channels between partitions | at most 12 um | 10.848 um | `make target-channels`, routed top |
| SLVT share | at most 28% of cells | routed: slice 4.19%, fabric 2.25%, top 1.26% | `make target-slvt-*` |
| Static IR drop | 3% per rail: 1% per partition, 2% top | slice 0.82%, fabric 0.32%, top 1.74% (VSS; 1.47% VDD); worst path 2.56% (top 1.74% + slice 0.82%); the top's own grid analysis reads 1.01% as a cross-check | whole sign-offs; `make target-ir-budget` |
| Workload power | (no limit) | slice 56.2 mW, fabric 33.5 mW, block 258.9 mW (the memories' stated power counted in each partition) | whole sign-offs |
| Standard-cell power with no slot assigned | at most 15% of full load | slice 10.18%, fabric 11.90%, block 10.78% | `make target-idle-power-*`, final netlists with their extracted parasitics, typical corner |
| Throughput, full load on four ports | 1073.74 Gb/s | 1073.74 Gb/s | testbench run `workload`, and sign-off's bench |
| Cells per level (synthesis, CONTEXTS = 32) | slice 21,000, fabric 19,000, top 8,500 (estimates) | slice 30,928, fabric 12,608, top 1,966 | `make synth` |
| Placed and routed cells | about 111,500 in all | slice 44,383 (x4), fabric 21,016, top 7,772, taps and fill left out; 138,257 logic cells by sign-off's count of all levels | same runs |
| Four-state reset (no control output unknown) | every level | passes on the RTL and the routed netlists of all three levels | `make check-reset-x RESET_X_ON="rtl netlist"` |
| Scan shift through every chain | every level | passes on the placed netlists of all three levels, spare flops in the chains | `make check-scan-shift-*` |
| Mutants | 26 of 30, 14 of 20 control | slice 29 and 19, fabric 26 and 17 (the top-level bench alone, as a release counts), top 30 and 17; a second draw (`--seed 2`) of each on release 1.0.1's RTL: slice 27 and 17, fabric 26 and 17, top 26 and 18 | whole sign-offs with `--release`; `runs/mutants_second_draw.txt` |
| Coverage | 90% of lines and branches | slice 99.1% and 98.7%, fabric 99.6% and 98.9%, top 99.1% and 98.6% | whole sign-offs |
| Equivalence | netlist equal to RTL | routed netlists of all three levels proved | whole sign-offs |

The respin (`doc/respin.rst`, `eco/README.rst`), from the same run
`fifth_pass`, excerpts in `runs/signoff_tsf_slice-respin.txt`,
`runs/signoff_tsf_top-respin.txt` and `runs/signoff_checks.txt`:

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Gates per change | under 30, from the base's spare groups and kept flops | flag 11 (6 NOR2, 2 NAND2, 3 INV, the kept STATUS flop), switchover 12 (5 NOR2, 4 NAND2, 2 INV, 1 AO22) | `make eco-tsf_slice`, `eco-tsf_top` in `fifth_pass`; the gate count stops the change when its limit is lowered to 11 |
| Nets rerouted, longest new wire | (recorded) | slice 63 nets, 50.51 um; top 27 nets, 48.48 um | same |
| Nothing changed through M1 | no cell added, removed, resized or moved; layers through M1 identical | frozen check: 0 changes in placement, base layers, clock tree, pins, outline, ports, V0 and M1 at both levels; XOR: all 19 layers through M1 identical at both levels | `make eco-xor-tsf_slice`, `eco-xor-tsf_top`, and the whole sign-offs, in `fifth_pass` |
| Equivalence with the patched RTL | proved | slice in two legs (patched RTL to its synthesis, that to the changed slice), top in one job; the base's netlists against the patched RTL not proved, as they must not be | `make respin-equiv`, `respin-equiv-bad` |
| Respin sign-off verdict | SIGNOFF PASS at each changed level | slice PASS (30 checks), top PASS (31 checks, levels included); both with `--release`; the fabric is the base's | whole sign-offs in `fifth_pass` |
| Respin timing | as the base | slice setup +6.4 ps, hold +10.4 ps; top setup +27.3 ps, hold +20.6 ps; static drop 0.82% (slice) and 1.76% (top); power 59.5 mW (slice), 272.2 mW (block), from longer workload runs than the base's (respin specification, Power) | same |
| Respin mutants | 26 of 30, 14 of 20 control | slice 29 and 19, top 29 and 17 (28 and 17 in `clean_checkout_1`) | same |
| Flat timing of the respin | both modes, both corners | setup +18.1 ps (the top's change), hold +9.1 ps in `func` and +11.1 ps in `shift`; `tb_switch` fan-out +198.3 / +131.0 ps; flag paths +268.6 / +44.0 ps | `make check-flat-timing-respin` in `fifth_pass` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock comparison, the reference model's unit tests, the
hand-off manifest's unit tests (packing and checking with the build folder
inside the checkout and linked from elsewhere, and the rejection of a
changed or uncommitted input), the check
that the vectors are current, the fabric's partition bench and the top-level
bench's rejection of a broken copy of the RTL, the respin's patched bench,
the rejection of bad inputs by the spare check and the XOR, the function
checks of the sign-off command (design, bench, mutants and coverage) on each
level, synthesis and placement of every level (spare groups included), the
equivalence proof of the placed slice, the floorplan check (and its
rejection of a bad placement), and early sign-off of every level.
`scripts/ci_checks.py` runs the checks in four lanes side by side, each
with its cores pinned, and the whole set of 22 checks took 14 minutes on
this machine's 15 cores (837 s for `.ci/run` on a fresh clone of d5c0707
with an empty home folder). Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | regenerate the test vectors from the reference model and run every testbench run |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make bench-bad` | the bench on an RTL copy whose fabric busy flag comes a cycle late, which it must fail |
| `make synth` | synthesize every level into `build/<level>/synth/` |
| `make layout` | floorplan and place every level, with reports and pictures |
| `make equiv-<level>` | prove a level's netlist equal to its RTL |
| `make check-floorplan-<level>` | hold a placed level to its floorplan and scan targets |
| `make signoff-early` | early sign-off of every placed level |
| `make final` | clock tree, routing and GDS of every level |
| `make signoff` | every level to GDS, the three whole sign-off runs with `--release`, the reset, scan and flat timing checks, every target script on the routed layouts and netlists beside the respin (`make respin-signoff`), then the hand-off |
| `make respin-signoff` | the respin's layout changes on the base's routed databases, their XOR, gate-count and equivalence checks with bad inputs, a whole sign-off of the changed slice and top with `--release`, flat timing of the respin, and its four-state runs |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of every level of both revisions, with a manifest, into `build/handoff/` (`doc/integration.rst`) |
| `make targets` | the target scripts: utilization, channels, SLVT, spare groups, the top's grid analysis, IR sum and idle power (`doc/targets.rst`) |
| `make targets-bad` | each target script on its bad inputs, which it must fail |
| `make fabric-bench` | the fabric's partition bench, three seeds |
| `make check-reset-x` | four-state simulation: no control output unknown after reset |
| `make check-scan-shift-<level>` | shift patterns through every scan chain of a placed netlist |
| `make check-flat-timing` | time the three routed levels flat, both modes, both corners |
| `make respin-rtl`, `make respin-bench`, `make respin-bench-bad` | the respin's patched copies, their bench, and its failure on RTL without each change (`eco/README.rst`) |
| `make eco-tsf_slice`, `make eco-xor-tsf_slice`, `make eco-xor-bad` | the respin's layout change of the slice on its routed database, the XOR of the layers through M1, and the XOR's bad input (the same targets for `tsf_top`) |
| `make respin-equiv`, `make check-flat-timing-respin` | the changed netlists proved against the patched RTL, and flat timing of the respin |
| `make respin-four-state` | the patched bench in the four-state simulator on the patched RTL and on the changed netlists (the respin's cases), and the reset check of both changed levels (`eco/README.rst`) |
| `make power-respin`, `make power-respin-bad` | the changed slice's power against the base's on the base bench's workload window, at gate level with parasitics, and its bad inputs (respin specification, Power; not in `make signoff`, since the gate-level build takes about an hour) |
| `make power-respin-top` | the changed block's power against the base's on the respin's workload vectors, both whole blocks at gate level with parasitics, split by slice, fabric and the top's own cells (not in `make signoff`) |
| `make drc-coverage-<level>`, `make drc-coverage-bad` | further draws of sign-off's DRC windows and the share of the die they cover, which must reach 95% (`runs/drc_coverage.rst`; not in `make signoff`) |
| `make drc-undrawn-<level>`, `make drc-undrawn-bad` | the flow's own DRC deck on the partition's windows that no draw covered, against the drawn windows beside them; a stand-in, not sign-off (`runs/drc_coverage.rst`; not in `make signoff`) |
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
| `tb/` | self-checking top-level testbench and its generated vectors; `tb/fabric/` the fabric's partition bench |
| `model/` | slot-level reference model, vector generator, Murphi models |
| `tests/` | scenario inputs (`tests/cases/respin/` for the respin), bad inputs for the project's own checks, the reset and scan checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, placement, spare groups, clock tree and routing scripts |
| `eco/` | the respin: RTL, bench and model patches, the layout change scripts and their make include |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, respin specification, design review, integration notes, targets, flat timing |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the team's tools |
| `scripts/` | CI runner, the XOR and the scripts for targets that sign-off does not measure |

## Open items

* The slice's sign-off setup slack is thin: +6.4 ps at the slow corner on
  the layout of `tsf_slice_route_15`, down from +18.7 ps on release 1.0.1's.
  The mended placement and the ring chains' hold repair made the slice
  route at 55.8% first; the stitch by clock gate and a placement repair to
  5 ps of setup margin brought it back to 52.7%, with less setup to spare
  (`runs/fifth_pass.rst`).
* DRC beyond the default windows reaches 95% at no level on the layouts of
  f67f296 (`runs/drc_coverage.rst`). Run `drc_coverage_4` drew the
  partitions' seeds 1 to 13 again on them: the slice has 64.2% of its
  windows drawn in fourteen draws and the fabric 71.3%, with no marker
  beyond the stock rules, so `make drc-coverage-tsf_slice` and
  `make drc-coverage-tsf_fabric` fail. Sign-off's draws favour windows with
  standard cells, so the partitions' macro and sparse windows are drawn
  seldom or never. In their place stands our own check, not sign-off's: the
  flow's DRC deck on each undrawn window and on drawn windows beside them
  finds no rule broken in the slice's undrawn windows that its drawn ones
  do not break too (run `drc_undrawn_2`). At the fabric that run did not
  end: window 72 showed a rule that no drawn window broke, and its rerun
  with the wide halo was stopped after 42 minutes, so the fabric's
  undrawn windows on these layouts are unchecked, a listed miss (on
  release 1.0.1's layouts the check passed, run `drc_undrawn_1`).
  It knows no stock list and does not judge how many markers of a stock
  rule a window holds. The top and the changed levels were not drawn beyond
  their default windows on these layouts (about 1 h a draw at the top); on
  release 1.0.1's layouts the top had reached 96.3% (run `drc_coverage_3`).
* The respin's same-activity power (respin specification, Power) is not
  part of `make signoff`, because each gate-level build takes about an hour.
  Run `power_respin_2` made `make power-respin` and `make power-respin-top`
  by hand on the layouts of f67f296: the changed slice draws 2.5 uW and the
  changed block 10.3 uW more than the base on the same activity, of which
  the change's own gates and flops draw 0.007 uW (`runs/respin_power.rst`).
  Sign-off's respin power figures (59.5 mW at the slice, 272.2 mW for the
  block) come from the respin runs' longer workload window.
* The reference model and the design differ in two corners that no case
  reaches, found by reading the model against the RTL. The model ignores
  ingress beats before period 1, while the design takes them from port
  cycle 4 of period 0 (interface, Frame reference and timebase). A last beat whose context
  is CONTEXTS or more is a context error in both, but only the design also
  takes it as the port's previous last beat, so a last beat in the next
  cycle is a bus error in the design and not in the model. The bench's
  cases send no beat before period 1 and no such pair, so neither
  difference shows in any run.
* Mutant survivors that the specification gives an outcome but no port can
  make: a parity error on a beat from the fabric to a slice, and a calendar
  word with bad parity in the fabric. A fault injected at the partition
  boundary or bound into the calendar macro's model showed the outcome, but
  sign-off's design check refuses a bench that reaches inside the design, so
  these stay survivors (`tb/README.rst`, What the bench does not cover).
* The changed top's mutant draw caught 28 of 30 in run `clean_checkout_1`
  against 29 in `fifth_pass`, on the same RTL and the same draw: mutant 1,
  the reset value of `switch_prev` in `u_slice2`'s ingress inverted,
  survived in `clean_checkout_1` and was caught in `fifth_pass`. The cause
  was not found; the bar is 26. No case was added for it.
* Mutants found two pieces of logic that serve no function that we can
  find: the clear term of the slice placement's `pointer_taken`, and the
  `access_busy` term in the fabric crossbar's clock-gate enables. The RTL is
  frozen, so they stay, and their rows in `tb/README.rst` say so.
* The respin's sign-off bench cannot be made shorter: every case needs the
  frame boundary that comes 256 periods after the timebase starts (respin
  specification, Verification), so a whole respin run of the slice takes
  most of an hour in gate-level simulation and mutants.
* On the changed netlists the four-state simulator runs the respin's own
  cases by default; the whole patched bench there takes about 40 minutes,
  and was run once by hand (`eco/README.rst`).
* The top's GDS, as sign-off reads it, holds the unnamed layer 31/0, which
  the GDS merge writes for the channels' soft placement blockages. The
  hand-off's copy leaves it out; the merge step itself is unchanged
  (`doc/integration.rst`).
* The input sums of the base layouts in the hand-off manifests are taken
  when the hand-off is packed, not when the layouts were made.
* `make final` writes the layout pictures `runs/<level>_route.png` again,
  and the picture writer stamps its time into each, so a checkout that has
  built shows them as changed: a hand-off packed there says "with local
  changes" and lists the three pictures, though none is an input of any
  packed file.
* Cell counts are well over the plan's estimates at the slice (30,928 against
  21,000 at CONTEXTS = 32, the nearest of 32 to 64), and under them at the
  fabric and top. Nothing was padded or cut (specification, Sizes).
* The die-area goals hold with little room: the slice is 7 um2 and the top
  237 um2 under theirs.
* 52 of the slice's 944 spare gate outputs and 6 of the fabric's 464 lost
  their via in detailed routing, so a metal-only change passes those gates
  over.
* A slot-map or slot-tag write whose write access falls at port cycle 3 or 4
  of B - 1 reaches the memory but is answered retry, in both revisions; the
  specification says the word then holds either value and software reads it
  back (respin specification).
