DRC beyond the default windows
==============================

Sign-off's drc check runs the kit's deck on a draw of each die's 10 um
windows: 65 of the slice's 324, 36 of the fabric's 115 and 319 of the top's
1,591. ``--seed`` draws others. ``scripts/drc/drc.mk`` runs further draws
(``signoff run ... --only drc --seed N``, each with its own ``--out``) and
``scripts/drc/coverage.py`` maps each draw's window files onto the die's grid
and sums the share of windows covered. The via layers of a window file are
clipped to the window and its halo, so the window is the grid cell nearest
their extent that holds them all. Each record in ``runs/drc/`` is that
script's output for one draw (``collect``), and ``make drc-coverage-<level>``
sums them and fails under 95%. Its bad input, ``make drc-coverage-bad``,
sums the fabric's default draw alone and fails, as it must.

The mapping was checked against the two top-level default draws of release
1.0, base and respin: the same seed drew 318 of the same 319 windows, and the
one difference follows one inserted window that shifts the rest of the list.

Coverage
--------

The further draws ran with ``make`` at commits 50acc25 to 74fed68 (their
sign-off configurations are those of release 1.0 and 1.0.1), on the layouts
of the release run ``release_1``, whose DEF files release 1.0.1 rebuilt
byte for byte. Fabric draws 5 to 9 and slice draws 1 and 2 ran at the lowest
priority beside the release run of 1.0.1.
The default draws are those of the whole sign-off runs of ``release_1``.

================  ===============  ======================  ========================
Level             Draws            Windows covered         Markers beyond the
                                                           stock rules
================  ===============  ======================  ========================
tsf_slice         default, 1, 2    133 of 324 (41.0%)      0 in every draw
tsf_fabric        default, 1 to 9  78 of 115 (67.8%)       0 in every draw
tsf_top           default          319 of 1,591 (20.1%)    0
tsf_slice-respin  default, 1       108 of 324 (33.3%)      0 in both draws
tsf_top-respin    default, 1       531 of 1,591 (33.4%)    0 in both draws
================  ===============  ======================  ========================

Every draw passed its drc check: no marker beyond the 12 rules that stock
blocks break too, and no wire, via, pin or cell of the database missing
from the GDS. The stock markers, which sign-off does not judge, number
about 18,000 per fabric draw, 27,000 to 28,000 per slice draw and 305,000
to 316,000 per top draw.

What is not reached
-------------------

The 95% share was not reached at any base level. A draw is not uniform over
the die: ten fabric draws covered 78 windows, where independent draws of 36
would cover about 112. The windows never drawn lie in the right half of the
fabric's band, where its layout is sparse (columns of 9.7 um from the left,
rows from the bottom; ``#`` drawn, ``.`` never drawn)::

    #.#############....#.#.
    ##############.##.#....
    ##############.....#...
    #############.#.....#..
    #.###########.#.#....#.

So the last windows come slowly, and more seeds alone may not reach 95%. The draws are also
long. One draw of the changed top took 103 minutes on 4 cores while the
machine was shared (16 minutes of it in the single-threaded layout
comparison before the deck), a fabric draw about 20 minutes on 3 to 4
cores, and the whole sign-off runs of release 1.0 spent 21 minutes (slice),
8 minutes (fabric) and 34 minutes (top) in the check on all cores. The
thirteen or more draws per level that 95% needs come to about 14 hours of
the whole machine, which was not spent beside the release run of 1.0.1. The base slice and top have their default draws only; the changed
levels have one draw each beside the default, as planned.
