Release 1.0.1: the maintenance release of both revisions
========================================================

Run ``release_1_0_1`` is the release run of Neepawa-TSF 1.0.1: ``make
signoff`` once, in one pass, in a fresh clone of commit 74fed68 with an
empty build folder and an empty home folder, left to run to its end with
nothing continued by hand. It started at 00:34 UTC and ended at 04:54 with exit
0, after 15,586 s (4 h 20 min).

This release changes no RTL, constraint, floorplan or layout script of the
base, and no file of the respin's layout change. It adds directed cases to
the top-level bench for the mutants that survived release 1.0's draws and a
second draw of every base level, the respin's four-state runs, the input
sums of the hand-off, the respin's bench with the base runs that its draws
missed, and the same-activity power comparison of the respin
(respin specification, Power). The layouts are the same as release 1.0's:
every DEF is byte-identical to those of ``release_1`` (SHA-256
``962799dacd96``, ``8987630c5115`` and ``75ad402e601f``), and every GDS is
identical but for the dates in its headers.

Base revision
-------------

Whole sign-off runs with ``--release``, excerpts in
``runs/signoff_tsf_slice.txt``, ``runs/signoff_tsf_fabric.txt`` and
``runs/signoff_tsf_top.txt``:

==========  ================  =============  ============  ===========  =========  =============
Level       Verdict           Setup SS, FF   Hold FF, SS   Static drop  Power      Mutants,
                              (ps)           (ps)                                  control
==========  ================  =============  ============  ===========  =========  =============
tsf_slice   SIGNOFF PASS, 28  +18.7, +143.7  +6.2, +24.4   0.68%        56.3 mW    29 and 19
            checks                                                                 of 30, 20
tsf_fabric  SIGNOFF PASS, 28  +51.1, +174.9  +10.8, +21.8  0.32%        33.7 mW    26 and 17
            checks
tsf_top     SIGNOFF PASS, 29  +83.4, +283.6  +21.7, +52.9  1.44%        259.5 mW   30 and 17
            checks
==========  ================  =============  ============  ===========  =========  =============

Timing, drop and power are those of release 1.0, as the layouts are. The
slice's draw caught one more mutant over all modules and four more in
control logic than in release 1.0 (28 and 15). Its survivors, the reset
value of the egress buffer's bank A enable and the egress hold count's
compare, are rows of the bench notes (Slice mutants that no port shows).
The fabric's draws are the top-level bench's alone, as a release counts
them, and their survivors are the rows of the fabric's table. The top's
survivors are the three rows of the top's table: the egress slot flags
written in both beats, a parity error that no port can make, and the
ingress clock gate held open. Coverage: slice 99.1% of lines and 98.7% of
branches, fabric 99.6% and 98.9%, top 99.1% and 98.6%. Not applicable: the
lock (no lock beside a fresh clone), frozen, antenna (the kit has no
antenna rules), rebuilt and faults, and at the partitions the levels check.
The runs took 22, 12 and 34 minutes.

Project checks, verdict lines in ``runs/signoff_checks.txt``: four-state
reset on the RTL and the routed netlists of all three levels, scan shift
through every chain of the placed netlists, flat timing in both modes at
both corners (setup +33.2 ps, hold +11.5 ps; the ``tb_switch`` fan-out
+214.2 ps and +110.7 ps), utilization (53.1%, 46.4%), channels
(10.848 um), SLVT, the top's grid analysis (0.780%), the IR sum (2.119% on
the worst path), spare area and reach (2.28%, 2.32%, 10.69%; 16.63, 16.79
and 16.47 um) and idle power (10.10%, 12.19% and 10.77% of full load).

Second mutant draws
-------------------

Each base level's mutants check ran once more with ``--seed 2`` on the
bench of this release (commit cc0e388, whose bench, vectors and model are
this release's), excerpts in ``runs/mutants_second_draw.txt``:

==========  ======================  ======================  ==================================
Level       Release 1.0 bench       Release 1.0.1 bench     Survivors left (all rows)
==========  ======================  ======================  ==================================
tsf_slice   24 of 30, 16 of 20      27 of 30, 17 of 20      context range, egress buffer busy,
            (fails)                 (passes)                slot error of one slot, egress
                                                            hold reload, register target load,
                                                            pointer taken
tsf_fabric  24 of 30, 17 of 20      26 of 30, 17 of 20      calendar parity count (two),
            (fails)                 (passes)                output 1's gate, ``slot_port[3]``,
                                                            ``read_next``, the gates' access
                                                            term and its reset
tsf_top     23 of 30, 16 of 20      26 of 30, 18 of 20      ring status, calendar read slot,
            (fails)                 (passes)                ring reset scan bypass, pointer
                                                            refusal, egress hold count,
                                                            calendar entry page
==========  ======================  ======================  ==================================

Respin revision
---------------

Layout changes on the base's routed databases of this run:

==========  ===================================  =============  ============
Level       Gates used                           Nets rerouted  Longest new
                                                                wire
==========  ===================================  =============  ============
tsf_slice   11: 6 NOR2, 2 NAND2, 3 INV and the   92             38.56 um
            kept STATUS flop (missed-replay
            flag)
tsf_top     12: 5 NOR2, 4 NAND2, 2 INV, 1 AO22   27             36.62 um
            (frame-boundary switchover)
==========  ===================================  =============  ============

The XOR of each changed level's merged GDS against the base's found all 19
layers through M1 identical at both levels, and failed or stopped on its
bad inputs as it must. The gate count stopped the slice's change when its
limit was lowered to 11. The equivalence checker proved the changed top
equal to the patched RTL, and the changed slice in two legs; the base's top
and slice against the patched RTL were not proved, as they must not be.
Each layout change record now carries the SHA-256 of every input of its
session (8 inputs at the slice, 16 at the top).

Whole sign-off runs with ``--release``, excerpts in
``runs/signoff_tsf_slice-respin.txt`` and ``runs/signoff_tsf_top-respin.txt``:

================  ================  =============  ============  ===========  =========  =============
Level             Verdict           Setup SS, FF   Hold FF, SS   Static drop  Power      Mutants,
                                    (ps)           (ps)                                  control
================  ================  =============  ============  ===========  =========  =============
tsf_slice-respin  SIGNOFF PASS, 29  +19.2, +136.3  +4.6, +24.8   0.69%        59.6 mW    29 and 18
                  checks                                                                 of 30, 20
tsf_top-respin    SIGNOFF PASS, 30  +67.4, +283.5  +21.7, +52.9  1.45%        272.7 mW   29 and 17
                  checks
================  ================  =============  ============  ===========  =========  =============

Both frozen checks passed, and the top's levels check read the changed
slice's PASS and the fabric's base PASS. Release 1.0's draws were 28 and 14
at the slice and 27 and 16 at the top. The changed slice's draw no longer
rests on one proof: the configuration's ``busy`` stuck at 0 in
``request_ctx`` counted as a survivor again, beside the base's two rows, and
the draw passes at 18 of 20. At the top the twelve-run bench now catches the
reset synchronizer's first stage, the fabric's ring reset and the closing
prefetch (respin specification, Sign-off bench). The survivors left are the
fabric's spare flop and the base top's three rows. The runs took 65 and
41 minutes. The changed levels' power is averaged over longer workload
runs than the base's; on the same activity the changed slice draws 2.7 uW
more than the base's (respin specification, Power, run ``power_respin_1``,
not part of ``make signoff``).

Flat timing of the respin (``make check-flat-timing-respin``) passes in
both modes at both corners: setup +33.2 ps, hold +11.5 ps, the
``tb_switch`` fan-out +214.9 ps and +110.4 ps, and the missed-replay flag's
paths +50.3 ps and +87.8 ps. The four-state reset check passes on the
patched RTL and on the changed netlists of the slice and the top, and the
patched bench passes every run on the patched RTL in the four-state
simulator and the respin's cases on the changed netlists
(``make respin-four-state``; on the netlists ``respin_flag`` 48.8 s,
``respin_reset`` 97.3 s and ``respin_switchover`` 125.2 s).

Hand-off
--------

``make handoff`` built ``build/handoff/base`` (34 files, 659.0 MB, 105
input sums) and ``build/handoff/respin`` (44 files, 659.5 MB, 120 input
sums), and checked each folder against its manifest: every SHA-256 as
listed. Both manifests name commit 74fed68. They also list three local
changes, the route pictures ``runs/tsf_*_route.png``, which the flow
rewrote in the clone: their image data is the same as the committed
pictures', and only their time and text chunks differ. None of the hand-off
is committed.

What was not run
----------------

* ``make power-respin`` (respin specification, Power) is not part of ``make
  signoff``, since its gate-level build of the changed block takes about an
  hour; its figures come from run ``power_respin_1`` at commit 0d130a5. The
  changed top was not simulated on the base's activity.
* The further DRC draws (``runs/drc_coverage.rst``) and the second mutant
  draws (``runs/mutants_second_draw.txt``) are not part of ``make signoff``
  and ran on their own, as those records say.
* On the changed netlists the four-state runs take the respin's own cases;
  the whole patched bench there ran once by hand (``eco/README.rst``).
* The lock check had no lock beside the fresh clone, so it compared
  nothing.
* The CI command was not part of this run. It passed 21 of 21 checks in
  1,072 s on a fresh clone of cfed1ff, whose checks and bench are this
  release's.
