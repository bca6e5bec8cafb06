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

Run ``drc_coverage_2`` made the further draws with ``make`` at commit
643c18f (sign-off configurations of release 1.0.1), on layouts rebuilt with
``make final`` whose DEF files are byte-identical to those of the release
runs ``release_1`` and ``release_1_0_1`` (SHA-256 ``962799dacd96``,
``8987630c5115`` and ``75ad402e601f``). It drew the slice's seeds 3 to 13 on
4 cores (14 to 16 minutes each), the fabric's seeds 10 to 13 on 3 cores
(12 to 13 minutes each) and the top's seeds 1 to 9 on 8 cores (29 to
37 minutes each), three lanes side by side on the machine's 15 cores. The
fabric's seeds 1 to 9 and the slice's 1 and 2 are the records of the earlier
draws at commits 50acc25 to 74fed68, on the same layouts, and the changed
levels' seed 1 too. The default draws are those of the whole sign-off runs of
``release_1``.

================  ==================  ======================  ========================
Level             Draws               Windows covered         Markers beyond the
                                                              stock rules
================  ==================  ======================  ========================
tsf_slice         default, 1 to 13    210 of 324 (64.8%)      0 in every draw
tsf_fabric        default, 1 to 13    83 of 115 (72.2%)       0 in every draw
tsf_top           default, 1 to 9     1,294 of 1,591 (81.3%)  0 in every draw
tsf_slice-respin  default, 1          108 of 324 (33.3%)      0 in both draws
tsf_top-respin    default, 1          531 of 1,591 (33.4%)    0 in both draws
================  ==================  ======================  ========================

Every draw passed its drc check: no marker beyond the 12 rules that stock
blocks break too, and no wire, via, pin or cell of the database missing
from the GDS. The stock markers, which sign-off does not judge, number
17,271 to 19,570 per fabric draw, 25,747 to 28,355 per slice draw and
304,085 to 316,036 per top draw.

Windows not drawn before, per draw in seed order from the default
(``coverage.py sum``)::

    tsf_slice   65 43 25 14 15 11  7 10  4  2  4  1  5  4
    tsf_fabric  36 18  5  2  7  0  3  3  2  2  3  0  1  1
    tsf_top    319 211 158 148 109 98 88 69 51 43

What is not reached
-------------------

The 95% share was not reached at any level. A draw is not uniform over the
die: it favours windows with more layout. Fourteen independent draws of 65
of the slice's 324 windows would leave about 4% undrawn, and of 36 of the
fabric's 115 about 0.5%; the real draws left 35.2% and 27.8%, and their last
five draws added 16 windows at the slice and 7 at the fabric. So more seeds
alone will not reach 95% at the partitions. The windows never drawn
(columns from the left, rows from the top; ``#`` drawn, ``.`` never
drawn) lie in the sparse right half of the fabric's band::

    ###############....#.#.
    #################.#....
    ###############....#...
    #############.#.....#..
    #############.#.##...#.

and at the slice in its left and right edge columns and between the macros
of its lower half, where a window holds mostly a macro's blockage::

    ...#############..
    ...##############.
    ...##############.
    ...##############.
    ..################
    .#################
    .#################
    ..#..##.#..##..#..
    .##...##...#...#..
    ..#...##..##...#..
    ..#.#.##.###..###.
    ..#..###..##..###.
    .##...#...##...#..
    ..#.#.##..##...#..
    .##...##..##.###..
    .########.####.##.
    ##################
    .....#############

The top's draws still add 40 to 50 windows a draw; its undrawn windows are
spread over the die (``make drc-coverage-tsf_top`` prints the map), and at
29 to 37 minutes a draw on 8 cores the further draws that it would need
were not made. ``make drc-coverage-<level>`` fails at every level for this
reason, and the item stays open.
