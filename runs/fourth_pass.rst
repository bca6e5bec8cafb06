Fourth pass: one clean sign-off of the base, and the respin on its layouts
==========================================================================

The base revision was rebuilt and signed off by one ``make signoff`` in a
fresh checkout of commit c86af55 with an empty build folder, started early in
a session and left alone. The respin's layout changes were then run on the
layouts that this run built, and each changed level had its first whole
sign-off run. The RTL is unchanged (freeze at 1204f05).

Clean sign-off of the base
--------------------------

``make signoff`` (run ``signoff_clean_1``) synthesized and laid out every
level, ran a whole sign-off of each, one at a time, and then the project's
own checks. The layouts are byte-identical to those of ``tsf_slice_route_14``,
``tsf_fabric_route_16`` and ``tsf_top_route_21`` (same DEF, SHA-256
``962799dacd96``, ``8987630c5115`` and ``75ad402e601f``), so the flow repeats
exactly at its pinned thread count.

==========  ================  =============  ============  ===========  ===========  ===========
Level       Verdict           Setup SS, FF   Hold FF, SS   Static drop  Power        Die / goal
                                                                                     (um2)
==========  ================  =============  ============  ===========  ===========  ===========
tsf_slice   SIGNOFF PASS, 28  +18.7, +143.7  +6.2, +24.4   0.68%        56.3 mW      29,393 /
            checks            ps             ps                                      29,400
tsf_fabric  SIGNOFF PASS, 28  +51.1, +174.9  +10.8, +21.8  0.32%        33.7 mW      10,954 /
            checks            ps             ps                                      11,000
tsf_top     SIGNOFF PASS, 29  +83.4, +283.6  +21.7, +52.9  1.44%        259.5 mW     151,763 /
            checks            ps             ps                                      152,000
==========  ================  =============  ============  ===========  ===========  ===========

The flows took 6 minutes from synthesis to the three GDS files, and the
sign-off runs 19, 17 and 38 minutes. The checks that count as not applicable
are the lock (no lock beside a fresh checkout), frozen, antenna (the kit has
no antenna rules), rebuilt and faults, and at the partitions the levels
check.

Respin layout changes on the final layouts
------------------------------------------

Run ``eco_final_1`` (commit fff3f48) ran both changes on the databases that
the clean run built. The first forms, with two AO21 gates at the slice and an
AO22 as the boundary's AND gate at the top, were not clean there:

==========================================  ==================  ==================
Attempt on the final layouts                Slice               Top
==========================================  ==================  ==================
AO21 form (9 gates), touched pins held      AO21 spares 66 and  not run
                                            100 um away, 11 V1
                                            vias added, 10
                                            removed, setup
                                            -12.1 ps
NAND2/NOR2/INV form (11 gates)              13 vias of          not run
                                            neighbouring nets
                                            moved
Pins within 10 um held too                  clean, setup        clean, setup
                                            +6.4 ps             -7.9 ps (AO22 AND
                                                                gate 40 um away)
AND gate placed from the boundary's         --                  clean, setup
driver and the state machine                                    +1.8 ps (AO22
                                                                39 um away)
Boundary through NAND2 and INV (12 gates)   --                  clean, setup
                                                                +57.6 ps
==========================================  ==================  ==================

Two causes were found. The router reroutes nets beside the change and places
their pin vias anew, so the V1 blockages that hold the touched pins' vias
now cover every pin within 10 um of the touched cells' span (43,831 pins at
the slice). And a gate placed from the mean of all its inputs' drivers is the
wrong choice on the latest path: the boundary's gates are now measured from
its driver and the state machine alone, and take the plentiful NAND2 and INV
spares. The final figures are
in the respin notes (``eco/README.rst``, section Results). Both XORs pass,
with all 19 layers through M1 identical.

Flat timing of the respin (``flat_timing_respin_1``, ``doc/flat_timing.rst``)
passes in both modes: setup 33.2 ps and hold 11.5 ps overall, 214.9 and
110.4 ps on the ``tb_switch`` fan-out, 50.3 and 87.8 ps into the flag flops.

Respin sign-off
---------------

The respin's sign-off bench holds the three respin cases and seven of the
base's runs in their frame-timed form (``switchover``, ``switch_faults``,
``traffic``, ``placement``, ``errors``, ``ring`` and ``workload``). With the
respin cases alone, the slice's mutant draws caught 17 of 30 and 8 of 20;
with four base runs added, 26 of 30 and 10 of 20 at the slice and 24 of 30
and 11 of 20 at the top, where the survivors sat in the switchover and the
page handling. The ten runs take 113 s together, against the 40 s that
sign-off advises, so both configurations have patience 4.

Run ``signoff_respin_1`` was the first whole run of each changed level, with
``--record``, on the layouts of the clean run (commit fff3f48, benches of
eadc601). The slice passed (SIGNOFF PASS, 28 checks; mutants 28 of 30 and
14 of 20). The top failed two checks. Its goal on ``bench_egress_gbps``
(at least 1073.7 Gb/s, from the locked limits) read 17.39 Gb/s, because the
respin's vector generator moved the end of the workload run's measure window
with the arm inside it, but not its start, so the window took in the idle
periods inserted ahead of the arm. And its ``levels`` check found no run of
the slice that had judged the changed slice's GDS, because these layouts
stood outside the project's folder and the slice's report records only the
project's own files. The generator now ends such a window at the first
inserted period (commit 60451d1), and the runs were made again in a checkout
whose build folder holds the changed layouts (run ``signoff_respin_2``).


==================  =================  =============  ============  ===========  ============
Level               Verdict            Setup SS, FF   Hold FF, SS   Static drop  Mutants
==================  =================  =============  ============  ===========  ============
tsf_slice-respin    FAIL on mutants    +19.2, +136.3  +4.6, +24.8   0.69%        28 of 30,
                    alone (27 checks   ps             ps                         13 of 20
                    pass)
tsf_top-respin      FAIL on levels     +67.4, +283.5  +21.7, +52.9  1.45%        27 of 30,
                    alone (28 checks   ps             ps                         16 of 20
                    pass)
==================  =================  =============  ============  ===========  ============

The slice's control draw caught 13 of 20, where 70% (14) is needed. Mutant
106 (``u_ingress.u_config.busy`` stuck at 0 in ``request_ctx``) was proved
equivalent in ``signoff_respin_1`` and in a later ``--only mutants`` run,
whose proof took 15.3 s of the 19 s of processor time that sign-off gives
it. In ``signoff_respin_2``, made while a CI run used the machine, both of
its proofs ended with no output, so it counted as a survivor. A bench with
``hold_off`` and ``jitter`` added (twelve runs) caught the same 28 of 30 and
14 of 20 in that later run, so those runs were not added. The top failed only
its levels check, which needs the slice's PASS. Its goal on
``bench_egress_gbps`` now passes (1073.74 Gb/s), and the frozen check found
no change through M1 at either level. The slice's setup is +19.2 ps against
the base's +18.7 ps and its hold +4.6 ps against +6.2 ps; the top's setup is
+67.4 ps against +83.4 ps, on the new boundary path, and its hold is
unchanged. The power of each respin level comes from its own workload run,
which is 25 times longer than the base's and waits through idle periods:
59.6 mW at the slice (56.3 mW in the base) and 272.7 mW at the top (259.5 mW);
the cause of the difference was not traced further. Both runs wrote their
figures to ``runs/signoff.csv`` for the record check of later runs.
