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

Run ``drc_coverage_3`` drew the top's seeds 10 to 20 with ``make`` at commit
2f01ce0 (the same sign-off configurations; sign-off 1.6d), on layouts rebuilt
once more with ``make final``, whose DEF files are again byte-identical to
the release's. Three lanes of 4 cores ran side by side, 3,300 to 3,950 s a
draw, with a peak of 3.7 GB each. The slice's and fabric's rows are those of
``drc_coverage_2``.

================  ==================  ======================  ========================
Level             Draws               Windows covered         Markers beyond the
                                                              stock rules
================  ==================  ======================  ========================
tsf_slice         default, 1 to 13    210 of 324 (64.8%)      0 in every draw
tsf_fabric        default, 1 to 13    83 of 115 (72.2%)       0 in every draw
tsf_top           default, 1 to 20    1,532 of 1,591 (96.3%)  0 in every draw
tsf_slice-respin  default, 1          108 of 324 (33.3%)      0 in both draws
tsf_top-respin    default, 1          531 of 1,591 (33.4%)    0 in both draws
================  ==================  ======================  ========================

Every draw passed its drc check: no marker beyond the 12 rules that stock
blocks break too, and no wire, via, pin or cell of the database missing
from the GDS. The stock markers, which sign-off does not judge, number
17,271 to 19,570 per fabric draw, 25,747 to 28,355 per slice draw and
302,544 to 316,088 per top draw.

Windows not drawn before, per draw in seed order from the default
(``coverage.py sum``)::

    tsf_slice   65 43 25 14 15 11  7 10  4  2  4  1  5  4
    tsf_fabric  36 18  5  2  7  0  3  3  2  2  3  0  1  1
    tsf_top    319 211 158 148 109 98 88 69 51 43 41 33 32 33 21 18 15 12 10 13 10

On the layouts of f67f296
~~~~~~~~~~~~~~~~~~~~~~~~~

Every level was laid out again at commit f67f296 (run ``fifth_pass``), so
the draws above describe release 1.0.1's layouts. Run ``drc_coverage_4``
drew the partitions' seeds 1 to 13 again with ``make drc-coverage-tsf_slice``
(three draws side by side on 3 cores each) and ``make
drc-coverage-tsf_fabric`` (4 cores), on the layouts of ``fifth_pass`` (DEF
SHA-256 ``4efa3a5817a9`` and ``922ce415e072``); the default draws are those
of the whole sign-offs of ``fifth_pass``. Its records are in
``runs/drc/f67f296/``. The top and the changed levels were not drawn beyond
their default windows on these layouts.

================  ==================  ======================  ========================
Level             Draws               Windows covered         Markers beyond the
                                                              stock rules
================  ==================  ======================  ========================
tsf_slice         default, 1 to 13    208 of 324 (64.2%)      0 in every draw
tsf_fabric        default, 1 to 13    82 of 115 (71.3%)       0 in every draw
================  ==================  ======================  ========================

Windows not drawn before, per draw in seed order from the default::

    tsf_slice   65 41 23 18 14 10  5  9  6  2  3  2  3  7
    tsf_fabric  36 17  5  4  7  0  2  3  2  2  2  0  1  1

Both targets fail under 95%, as on the earlier layouts, for the reason below.
The stand-in below ran on these layouts too, as run ``drc_undrawn_2``
(``make drc-undrawn-tsf_slice`` on 8 jobs, ``make drc-undrawn-tsf_fabric``
on 4, records in ``runs/drc/f67f296/``)::

    tsf_slice: 116 undrawn and 24 drawn windows, 4 to 74 s a window
    rule                       drawn  (windows)  undrawn  (windows)
    (unnamed)                    105         19       20         10
    ACTIVE.LUP.1                   8          4        0          0
    LIG.LISD.S.7LIG.LISD.S.7      40          6       28          4
    LIG.S.4-5                     93         18       15          9
    M4.S.3                         6          3        0          0
    M4.S.5                       304         20       24          8
    M5.S.5                        72         11       20          5
    V0.S.1                        42         16       10          6
    V2.M3.AUX.2                   12         12       12         12
    V4.M5.AUX.2                   26         13       98         49
    V5.M6.AUX.2                   28         17      185         92
    no rule is broken in the undrawn windows that the drawn ones do not break too

The fabric's run did not end. Its first pass, with the 2 um halo, ran the
deck on 33 undrawn and 21 drawn windows (4 to 70 s a window), and at least
one undrawn window, window 72, showed a rule that no drawn window broke, so
the script ran that window again with the 32 um halo. That run was still in
the deck's M3 rules after 42 minutes (against 356 s for window 109 in
``drc_undrawn_1``) and was stopped, so the fabric has no result of the
stand-in on these layouts, and which rule window 72 showed is not known:
the wide run writes its report where the narrow one stood. Until it is run
to its end, the fabric's undrawn windows on these layouts stand unchecked,
and it is a listed miss.

What is not reached
-------------------

The top reaches 95% (``make drc-coverage-tsf_top`` passes); its 59 undrawn
windows are spread over the die, most of them alone. The partitions do not.
A draw is not uniform over the die: it favours windows with more layout.
Fourteen independent draws of 65 of the slice's 324 windows would leave
about 4% undrawn, and of 36 of the fabric's 115 about 0.5%; the real draws left 35.2% and 27.8%, and their last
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

``make drc-coverage-tsf_slice`` and ``make drc-coverage-tsf_fabric`` fail
for this reason, and the item stays open there. The windows that no draw
covered were checked by the stand-in below instead.

The undrawn windows: the flow's deck as a stand-in
--------------------------------------------------

Since sign-off's draws do not reach the partitions' sparse and macro
windows in any number of seeds that can be run, ``make
drc-undrawn-<level>`` (``scripts/drc/undrawn.py``, commit 64280ba) stands in
for them. It is not sign-off's check and does not replace it: it clips each
window that no draw covered from the die's GDS with a 2 um halo, runs the
flow's own KLayout deck for the kit on it, and counts every marker whose
centre lies in the window proper. It does the same for up to 24 drawn
windows beside the undrawn ones, which all passed sign-off with no marker
beyond the stock rules. A rule broken in an undrawn window and in none of
the drawn ones fails the check. One rule reaches further than the halo
(``ACTIVE.LUP.1`` looks 30 um round a device for its well tap), so a window
that shows such a rule runs again with a 32 um halo, and that run stands.
The check does not judge how many markers of a stock rule a window holds.

Run ``drc_undrawn_1`` is ``make drc-undrawn-tsf_slice`` (4 jobs) and ``make
drc-undrawn-tsf_fabric`` (1 job) at commit 64280ba, on the layouts above and
the draw records of the table. Both passed; records in
``runs/drc/undrawn-tsf_slice.json`` and ``runs/drc/undrawn-tsf_fabric.json``.
Markers by the window under their centre, in the sampled drawn windows and
in the undrawn ones (window counts in brackets)::

    tsf_slice: 114 undrawn and 24 drawn windows, 6 to 132 s a window
    rule                       drawn  (windows)  undrawn  (windows)
    (unnamed)                     90         21       18          6
    GATE.S.1                      11          1        0          0
    LIG.LISD.S.7LIG.LISD.S.7     120         16       16          3
    LIG.S.4-5                     79         22       17          7
    M4.S.3                         1          1        2          1
    M4.S.4                         1          1        0          0
    M4.S.5                       375         19       22          5
    M5.S.5                       116         14       28          8
    V0.S.1                        84         22        7          5
    V2.M3.AUX.2                   11         11        9          9
    V4.M5.AUX.2                   18          9       92         46
    V5.M6.AUX.2                   33         18      167         80
    no rule is broken in the undrawn windows that the drawn ones do not break too

    tsf_fabric: 32 undrawn and 17 drawn windows, 6 to 127 s a window;
    window 109 again with the 32 um halo (356 s)
    rule                       drawn  (windows)  undrawn  (windows)
    (unnamed)                     18          6        7          3
    LIG.LISD.S.7LIG.LISD.S.7      60          8       80         10
    LIG.S.4-5                     15          6        6          3
    M4.S.5                        52          3        0          0
    M5.S.5                         6          2        4          1
    V0.S.1                        21         10       21         11
    V2.M3.AUX.2                    6          6        6          6
    V4.M5.AUX.2                   18          9       18          9
    V5.M6.AUX.2                   32         13       48         22
    no rule is broken in the undrawn windows that the drawn ones do not break too

The names are the deck's own; ``(unnamed)`` is a category that the deck
writes without a name, and ``LIG.LISD.S.7`` repeats its name in the deck.
Every rule broken in the undrawn windows is broken in the drawn ones too, so
sign-off counts it as stock. The vias between M4 and M6
(``V4.M5.AUX.2``, ``V5.M6.AUX.2``) break their rule more often over the
slice's macros than beside them: those are the power grid's via stacks over
the macros' blockage, of the same rule as in the drawn windows.

An earlier form of the script, with the 2 um halo alone, failed the fabric
on two ``ACTIVE.LUP.1`` markers in window 109 at the die's top edge, a rule
that no drawn window broke. Run with a 32 um halo, the deck found no
``ACTIVE.LUP.1`` marker in that whole clip: the well taps lay outside the
narrow halo. That is why a failing window now runs again wide. The bad
input, ``make drc-undrawn-bad``, copies the fabric's window reports, adds
one ``M8.S.1`` marker at the centre of its first undrawn window, and
classifies them; it failed, as it must::

    M8.S.1                         0          0        1          1
    rules broken in undrawn windows and in none of the drawn ones: M8.S.1
    bad input: a marker of M8.S.1 in an undrawn window fails the check, as it must

The stand-in was not run at the top, whose draws reach 95% (above), nor at
the changed levels.
