Release 1.0: the release run of both revisions
==============================================

Run ``release_1`` is the release run of Neepawa-TSF: ``make signoff`` in a
fresh clone with an empty build folder, left alone on the machine. It was
made in three parts, because the first stopped where the respin's steps
began and the second on the changed slice's mutant draw. Every part ran in
the same checkout and build folder, so each stage of the base was built
once, and later parts reran only what their commits changed.

=======  ========  ===========================================================
Part     Commit    What ran
=======  ========  ===========================================================
1        251050b   ``make signoff`` from the empty build folder: synthesis
                   and layout of every level to GDS, the whole sign-off of
                   each base level with ``--release``, the four-state reset
                   check, scan shift and flat timing. It stopped at the
                   respin's sign-off target, whose prerequisites named no
                   vector: they were expanded before ``eco/respin.mk``
                   defined the respin's runs (``No rule to make target
                   '/switchover_control.hex'``), so nothing of the respin
                   ran, and the target scripts were stopped with it.
2        381f712   The recipe's last two lines, ``make -j2 signoff-targets
                   respin-signoff`` and ``make handoff``, the fix making the
                   vectors from the recipe. The target scripts, the
                   respin's layout changes, XORs, gate-count and
                   equivalence checks with their bad inputs passed; the
                   changed slice's sign-off failed its control mutant draw
                   (13 of 20), which stopped the recipe ahead of the top.
3        ee073f2   The changed slice's bench takes the base's ``reset_core``
                   run, which catches one of the draw's survivors in the
                   base. Then, each by its sign-off command or make
                   target: the changed slice's whole sign-off with flat
                   timing of the respin beside it, then the changed top's
                   whole sign-off with the hand-off beside it.
=======  ========  ===========================================================

No commit between 251050b and ee073f2 changes the RTL, constraints, flow,
layout scripts or the base's sign-off configurations: 381f712 changes one
make rule, ee073f2 the changed slice's bench list, and c5cb16d the
integration notes. The layouts are byte-identical to those of
``signoff_clean_1`` (DEF SHA-256 ``962799dacd96``, ``8987630c5115`` and
``75ad402e601f``; GDS ``58c05b1566b6``, ``7004ea0071c7`` and
``f35cecf89f1f``).

Base revision
-------------

Whole sign-off runs with ``--release`` (part 1), excerpts in
``runs/signoff_tsf_slice.txt``, ``runs/signoff_tsf_fabric.txt`` and
``runs/signoff_tsf_top.txt``:

==========  ================  =============  ============  ===========  =========  ============
Level       Verdict           Setup SS, FF   Hold FF, SS   Static drop  Power      Mutants,
                              (ps)           (ps)                                  control
==========  ================  =============  ============  ===========  =========  ============
tsf_slice   SIGNOFF PASS, 28  +18.7, +143.7  +6.2, +24.4   0.68%        56.3 mW    28 and 15
            checks                                                                 of 30, 20
tsf_fabric  SIGNOFF PASS, 28  +51.1, +174.9  +10.8, +21.8  0.32%        33.7 mW    26 and 17
            checks
tsf_top     SIGNOFF PASS, 29  +83.4, +283.6  +21.7, +52.9  1.44%        259.5 mW   30 and 17
            checks
==========  ================  =============  ============  ===========  =========  ============

With ``--release`` an extra bench does not count, so the fabric's draws are
its top-level bench's alone, and they pass (26 of 30 and 17 of 20, where 26
and 14 are needed). Coverage: slice 99.1% of lines and 98.7% of branches,
fabric 99.6% and 98.9%, top 99.1% and 98.6%. The record check compared 18
figures at each level with ``runs/signoff.csv`` and passed. Not applicable:
the lock (no lock beside a fresh clone), frozen, antenna (the kit has no
antenna rules), rebuilt and faults, and at the partitions the levels check.
The sign-off runs took 29, 14 and 34 minutes.

Project checks (part 1 and part 2), verdict lines in
``runs/signoff_checks.txt``: four-state reset on the RTL and the routed
netlists of all three levels, scan shift through every chain of the placed
netlists, flat timing in both modes at both corners (setup +33.2 ps, hold
+11.5 ps), utilization (53.1%, 46.4%), channels (10.848 um), SLVT, the top's
grid analysis (0.780%), the IR sum (2.119% on the worst path), spare area
and reach (2.28%, 2.32%, 10.69%; 16.63, 16.79 and 16.47 um) and idle power (10.10%, 12.19% and 10.77% of full load). The target
scripts of part 1 were stopped with the recipe and ran again whole in part 2.

Respin revision
---------------

Layout changes (part 2), on the base's routed databases of part 1:

==========  ===================================  =============  ============  ============
Level       Gates used                           Nets rerouted  Longest new   Setup, hold
                                                                wire          (ps)
==========  ===================================  =============  ============  ============
tsf_slice   11: 6 NOR2, 2 NAND2, 3 INV and the   92             38.56 um      +6.4, +11.2
            kept STATUS flop (missed-replay
            flag)
tsf_top     12: 5 NOR2, 4 NAND2, 2 INV, 1 AO22   27             36.62 um      +57.6, +22.1
            (frame-boundary switchover)
==========  ===================================  =============  ============  ============

The XOR of each changed level's merged GDS against the base's found all 19
layers through M1 identical, at both levels; each XOR failed on its bad
input (one M1 shape moved), stopped on a missing file and on a differing
unnamed layer, and passed an M2 move and an equal unnamed layer. The gate
count stopped the slice's change when its limit was lowered to 11. The
equivalence checker proved the changed top equal to the patched RTL, and
the changed slice in two legs (patched RTL to its synthesis, that to the
changed slice); the base's top and slice against the patched RTL were not
proved, as they must not be.

Whole sign-off runs (part 3), excerpts in
``runs/signoff_tsf_slice-respin.txt`` and ``runs/signoff_tsf_top-respin.txt``:

================  ================  =============  ============  ===========  =========  ============
Level             Verdict           Setup SS, FF   Hold FF, SS   Static drop  Power      Mutants,
                                    (ps)           (ps)                                  control
================  ================  =============  ============  ===========  =========  ============
tsf_slice-respin  SIGNOFF PASS, 29  +19.2, +136.3  +4.6, +24.8   0.69%        59.6 mW    28 and 14
                  checks                                                                 of 30, 20
tsf_top-respin    SIGNOFF PASS, 30  +67.4, +283.5  +21.7, +52.9  1.45%        272.7 mW   27 and 16
                  checks
================  ================  =============  ============  ===========  =========  ============

Both frozen checks found 0 cells added, removed, resized or moved and no
change in placement, base layers, clock tree, pins, outline, ports, V0 or
M1. The top's levels check read the changed slice's PASS and the fabric's
base PASS. Coverage: slice 99.2% and 98.7%, top 99.1% and 98.6%. The
record check compared 18 figures at each level with ``runs/signoff.csv``
and passed. The runs took 73 and 38 minutes.

In part 2 the changed slice's run had failed its control draw alone (13 of
20, at least 14 needed; 28 checks passed). Two survivors there had answers:
the reset value of the placement's ``underrun_wait`` inverted is caught by
the base's ``reset_core`` run, which the respin bench lacked, and the
configuration's ``busy`` stuck at 0 in ``request_ctx`` was proved equivalent
in two earlier runs, with 15 s of the 19 s of processor time that sign-off
gives the proof. With ``reset_core`` in the bench (ee073f2) the first is
caught; the second was again cut off at its time limit, on a machine that
also ran the target scripts' simulations, and counts as a survivor, so the
draw stands at 14 of 20, its threshold. The other survivors of the draw
(``u_ingress.u_placement.pointer`` twice, ``u_egress.hold``,
``u_ingress.u_buffer.entry_page``, the timebase's ``notice_seen``) survive
in the base's draw too.

Flat timing of the respin (part 3, ``make check-flat-timing-respin``)
passes in both modes at both corners: setup +33.2 ps, hold +11.5 ps, the
``tb_switch`` fan-out from the top's timebase to the slices and the fabric
+214.9 ps setup and +110.4 ps hold, and the missed-replay flag's paths
+50.3 ps and +87.8 ps.

Hand-off
--------

``make handoff`` (part 3) built ``build/handoff/base`` (34 files, 659.0 MB)
and ``build/handoff/respin`` (44 files, 659.5 MB), and checked each folder
against its manifest. Both manifests name commit ee073f2 with no local
changes, and give every level's sign-off verdict: SIGNOFF PASS with
``--release`` at the three base levels and SIGNOFF PASS at the changed
slice and top (the fabric's folder is the base's). The first packing ran
while the changed top's run was still going, and its manifest said that
level's report was missing; it was packed again once that run had ended.
None of the hand-off is committed.

What was not run
----------------

* The changed levels were not run with ``--release``: ``make signoff``
  gives that flag to the base levels only.
* The CI command was not part of this run. It ran on its own on a fresh
  clone of ee073f2 (``.ci/run`` with an empty home folder): 21 of 21 checks
  passed.
