Clean checkout: make signoff with the build folder inside the checkout
=====================================================================

Run ``clean_checkout_1`` is ``make signoff`` once, in one pass, in a fresh
clone of commit b5fa86a, with no build folder at the start, so that make
wrote ``build/`` as a plain folder inside the checkout, and left to run to
its end with nothing continued by hand. The home folder was the machine's
own, not an empty one. It started at 16:07 UTC on 2026-12-24 and ended at
19:34 with exit 0, after 12,382 s (3 h 26 min).

What it shows
-------------

At commit 0b904f4 the same target, run the same way, stopped in the
hand-off: the base revision's manifest check found 19 faults. In a clone
of 0b904f4 with a plain build folder, ``make final`` and then
``make handoff-base`` gave those 19 faults, each a built file named as if
the commit held it (``input build/tsf_slice/final/tsf_slice.odb: not in
commit 0b904f416d4e``, the same for the DEF, GDS, database and parasitics
of each level and the partitions' LEF and Liberty views). In the same
clone at b5fa86a, ``make handoff-base`` passed (34 files), and after the
respin's layout changes ``make handoff-respin`` passed too (44 files).
The checks that ran before the hand-off in ``make signoff`` were not run
in that clone; this run covers the whole target.

Commit b5fa86a changes no input of any layout: the DEF files' SHA-256
begin ``4efa3a5817a9``, ``922ce415e072`` and ``3e90feb601af``, as in run
``fifth_pass``.

Sign-off
--------

Whole sign-off runs with ``--release``, one at a time as ``make signoff``
gives them; excerpts in ``runs/clean_checkout_1/signoff.txt``.

================  =============  ===========  ===========  =======  ========  ==========
Level             Verdict        Setup SS     Hold FF      Drop     Power     Mutants,
                                 (ps)         (ps)                            control
================  =============  ===========  ===========  =======  ========  ==========
tsf_slice         PASS, 28       +6.4         +10.4        0.82%    56.2 mW   29, 19
tsf_fabric        PASS, 28       +29.7        +13.8        0.32%    33.5 mW   26, 17
tsf_top           PASS, 29       +99.4        +20.6        1.74%    258.9 mW  30, 17
tsf_slice-respin  PASS, 29       +6.4         +10.4        0.82%    59.5 mW   29, 19
tsf_top-respin    PASS, 30       +27.3        +20.6        1.76%    272.2 mW  28, 17
================  =============  ===========  ===========  =======  ========  ==========

The changed top's draw caught one mutant fewer than in ``fifth_pass`` (29
and 17 there), on the same RTL and the same draw: mutant 1, the reset value
of ``switch_prev`` in ``u_slice2``'s ingress inverted, survived here. The
cause was not found (README, open items).

Setup is the worst of the slow corner, hold the worst of the fast corner,
as the reports' figures give them. Not applicable at every level: the lock
(no lock stands beside a fresh clone; CI compares it with ``signoff lock``),
antenna (the kit has no antenna rules), rebuilt and faults; at the base's
levels also frozen, and at the partitions the levels check. Each run counts
one check fewer than in ``fifth_pass``, where the lock passed.

Project checks
--------------

Verdict lines in ``runs/clean_checkout_1/checks.txt``: four-state reset on
the RTL and the routed netlists, scan shift through every chain, flat
timing in both modes at both corners of both revisions, utilization
(52.7%, 46.3%), channels (10.848 um), SLVT, the top's grid analysis
(1.010%), spares, the IR sum, the respin's XORs, gate count and
equivalence checks with their bad inputs, the respin's four-state runs,
idle power (10.18%, 11.90%, 10.78%), and the hand-off of both revisions:

* ``build/handoff/base``: 34 files, every SHA-256 as listed, 74 inputs
  named by their path in the project and each equal to the commit's, 19
  built inputs named by their full path.
* ``build/handoff/respin``: 44 files, every SHA-256 as listed, 83 inputs
  compared with the commit, 25 built inputs named by their full path.

After the run, ``make handoff-check-bad`` in the same clone held the
hand-off's checks to their bad inputs (a file changed, added or removed, an
input script's sum that is not the commit's, a port that does not exist, a
missing input and a change record without input sums): each of the seven
failed, as it must.

Both manifests say "with local changes". The changed paths are the three
layout pictures ``runs/<level>_route.png``, which ``make final`` writes
again with a new time stamp; no packed file is made from them (README,
open items).
