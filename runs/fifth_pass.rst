Fifth pass: the placement mend and the ring chains' scan hold
=============================================================

Two faults changed what was laid out, so every level was laid out again
from its RTL and both revisions were signed off again. Run ``fifth_pass``
is that work: the layouts of ``make final`` at commit f67f296, a record
run of each level's figures, a whole sign-off with ``--release`` of each
level of both revisions, one at a time, and the project's own checks, all
in one checkout. Its build folder was lost once, after the base's whole
sign-offs, the record runs and the changed slice's first whole sign-off.
``make final`` then rebuilt the layouts from the same commit with the same
DEF files byte for byte, and every whole sign-off and project check below
was run again on them, one sign-off at a time; the figures are those of the
second runs, and where a first run differed it says so.

Causes and fixes
----------------

In period B − 1 the placement counted a new-page cell that it was about to
drop as on its way to the slot it aimed at. The closing check (``fire``) and
the closing prefetch (``earlier_fill``) both took such a cell as a fill, so
a slot that changed owner with no unassigned step kept the old owner's
pointer after it had closed, no underrun was counted, and the old owner's
later cells of B − 1 were dropped. Commit 0de618c leaves new-page cells out
of both terms. A new-page cell aimed at the closing slot is dropped
whenever the old page owns that slot, and when the old page does not own
it the closing cannot fire. The ``switch_dropped_cell`` case, played in the
``switch_faults`` run, fails on the old RTL and passes now.

The crossings' hold exceptions ran from clock to clock, and every scan port
was timed on ``clk``, so in ``shift`` they also took hold away from the
ports of the six ``ring_clk`` chains and from ``scan_en`` into every
``ring_clk`` register. Commit c53e55f times those chains' ports on
``ring_clk`` and gives ``scan_en`` a second minimum delay on ``ring_clk``,
at every level and in both modes. Sign-off's shift reports at the fast
corner (``timing/shift/FF/sta.tsv`` of each whole run) now hold them:

=========  =====================================================  =========
Level      Worst hold path                                         Slack
=========  =====================================================  =========
slice      ``scan_in[2]`` to a request FIFO word's SI              20.6 ps
slice      a request FIFO word to ``scan_out[2]``                  76.7 ps
slice      ``scan_en`` to a ring node register's SE                33.8 ps
fabric     ``scan_in[1]`` to a request FIFO word's SI              16.9 ps
fabric     ``ring_out_data[5]`` to ``scan_out[1]``                 53.5 ps
top        ``scan_in[15]`` to a request FIFO word's SI             32.1 ps
top        ``scan_in[13]``, ``[8]``, ``[2]`` into the partitions   64.2, 67.2, 88.1 ps
top        a synchronizer stage to ``scan_out[15]``                69.7 ps
top        ``scan_en`` to a ring node register's SE                31.6 ps
=========  =====================================================  =========

Layout
------

With both mends the slice first routed at 55.8% utilization, over its 53%
target, with 5,045 of its 7,869 chain hops between two clock gates' flops
carrying hold buffers against 83 of 3,082 hops within one gate. Commit
f67f296 stitches each clock gate's flops together within a stripe (1,021
of 1,767 cross-gate hops then need buffers) and lets the slice's placement
repair to 5 ps of setup margin instead of 10.

==========  ======================  ======================  ===============================
Level       Release 1.0.1           Fifth pass              Run
==========  ======================  ======================  ===============================
tsf_slice   53.1%, +8.5 / +10.3 ps  52.7%, +10.9 / +10.5    ``tsf_slice_route_15``
tsf_fabric  46.4%, +44.6 / +12.2    46.3%, +31.4 / +13.9    ``tsf_fabric_route_17``
tsf_top     5.5%, +82.1 / +22.1     5.2%, +96.2 / +21.1     ``tsf_top_route_22``
==========  ======================  ======================  ===============================

Utilization and the flow's own setup and hold at its last stage. The DEF
files' SHA-256 begin ``4efa3a5817a9``, ``922ce415e072`` and
``3e90feb601af``. Spare gate outputs keeping their via: slice 892 of 944,
fabric 458 of 464, top 1,168 of 1,168.

Base revision
-------------

``runs/signoff.csv`` was renewed first by partial runs with ``--record``
(``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``,
``constrained`` and ``exceptions``, and at the top ``levels`` and ``power``
once the partitions had their whole runs), since a release run compares
its figures with it. Excerpts in ``runs/signoff_tsf_slice.txt``,
``runs/signoff_tsf_fabric.txt`` and ``runs/signoff_tsf_top.txt``:

==========  ================  =============  ============  ===========  =========  =============
Level       Verdict           Setup SS, FF   Hold FF, SS   Static drop  Power      Mutants,
                              (ps)           (ps)                                  control
==========  ================  =============  ============  ===========  =========  =============
tsf_slice   SIGNOFF PASS, 29  +6.4, +150.4   +10.4, +27.4  0.82%        56.2 mW    29 and 19
            checks                                                                 of 30, 20
tsf_fabric  SIGNOFF PASS, 29  +29.7, +163.2  +13.8, +35.5  0.32%        33.5 mW    26 and 17
            checks
tsf_top     SIGNOFF PASS, 30  +99.4, +285.8  +20.6, +52.5  1.74%        258.9 mW   30 and 17
            checks
==========  ================  =============  ============  ===========  =========  =============

The lock check ran and passed, which a fresh clone cannot do, so each level
counts one check more than release 1.0.1. Coverage: slice 99.1% of lines
and 98.7% of branches, fabric 99.6% and 98.9%, top 99.1% and 98.6%. The
slice's sign-off setup slack fell from +18.7 to +6.4 ps. In the rebuilt
folder the runs took 11, 6 and 17 minutes and gave every figure of the first
runs again, to the last digit that sign-off records.

Project checks
--------------

Verdict lines in ``runs/signoff_checks.txt``. The four-state reset check
passes on the RTL and on the routed netlists of all three levels, and scan
shift passes through every chain of the placed netlists. Flat timing passes
in both modes at both corners: setup +34.3 ps, hold +9.2 ps in ``func``
(``scan_en`` into the top's ``tb_sync`` flop) and +11.3 ps in ``shift``.
The IR sum reads 2.560% on the worst path (top 1.741% and slice 0.819%,
against 3%), and the top's own grid analysis 1.010%. Utilization (52.7% and
46.3%), channels (10.848 um), SLVT share, spare groups (2.29%, 2.33% and
11.13% of cell area, reach 16.28, 16.47 and 16.47 um) and idle power
(10.18%, 11.90% and 10.78% of full load) pass on the routed layouts and
netlists (``doc/targets.rst``).

Respin
------

The respin's two layout changes ran unchanged on the new base layouts
(``eco/README.rst``, Results): 11 gates at the slice and 12 at the top, 63
and 27 nets rerouted, no V1 via added or removed. Both XORs find all 19
layers through M1 identical, the gate count stops the slice's change at a
limit of 11, the changed netlists are proved equal to the patched RTL, and
the base's netlists are not, as they must not be. Excerpts in
``runs/signoff_tsf_slice-respin.txt`` and ``runs/signoff_tsf_top-respin.txt``:

================  ================  =============  ============  ===========  =========  =============
Level             Verdict           Setup SS, FF   Hold FF, SS   Static drop  Power      Mutants,
                                    (ps)           (ps)                                  control
================  ================  =============  ============  ===========  =========  =============
tsf_slice-respin  SIGNOFF PASS, 30  +6.4, +151.0   +10.4, +27.4  0.82%        59.5 mW    29 and 19
                  checks                                                                 of 30, 20
tsf_top-respin    SIGNOFF PASS, 31  +27.3, +285.9  +20.6, +52.6  1.76%        272.2 mW   29 and 17
                  checks                                                                 of 30, 20
================  ================  =============  ============  ===========  =========  =============

The frozen check finds no change in placement, base layers, clock tree,
pins, outline or ports at either level. Coverage: changed slice 99.2% of
lines and 98.7% of branches, changed top 99.1% and 98.6%. The runs took 39 and
29 minutes. The power figures come from the respin runs' longer workload
window (respin specification, Power), not from the base's.

The changed slice had a first whole run before the build folder was lost,
which passed with the same figures. The changed top's first run in the
rebuilt folder failed bench, coverage, gatesim and mutants, all on one run:
the vectors of the base run ``reset_release``, which the respin's bench also
plays, had not been made, since the folder's preparation had made the
respin's vectors by ``make respin-vectors``, whose list leaves that run out,
and not by the list that ``make respin-signoff`` makes. Every other check of
that run passed. With those vectors made, the second run gave the figures
above.

Flat timing of the respin passes in both modes at both corners (run
``flat_timing_respin_2``, ``doc/flat_timing.rst``): setup +18.1 ps on the
top's change, hold +9.1 ps in ``func`` and +11.1 ps in ``shift``. The
patched bench passes in the four-state simulator on the patched RTL and on
the changed netlists (the respin's cases took 24.6, 35.9 and 94.1 s there),
and the reset check passes on both changed levels.

Not run in this pass
--------------------

The further DRC draws beyond sign-off's default windows were made again on
these layouts at the partitions (runs ``drc_coverage_4`` and
``drc_undrawn_2``, ``runs/drc_coverage.rst``), but not at the top or the
changed levels, whose further draws stand on release 1.0.1's layouts; the
fabric's run of the stand-in on its undrawn windows did not end. The same-activity power
of the respin was measured again on these layouts (run ``power_respin_2``,
``runs/respin_power.rst``).
