Respin patches and bench
========================

The respin's RTL, testbench and reference model are the frozen base's, with
the patches in this folder applied to a copy in ``build/respin/``. The two
changes are specified in the Neepawa-TSF respin document (``doc/respin.rst``).
Nothing here edits ``rtl/``, ``tb/``, ``model/`` or ``tb/vectors/``, so make
still rebuilds the base's database from them.

Patches
-------

===================================  =========================================  ============================================
Patch                                Files                                      Change
===================================  =========================================  ============================================
``rtl/frame_boundary_switchover``    ``rtl/tsf_timebase.sv``                    The switchover leaves ``ARMED`` only at the
                                                                                end of ``PERIOD`` 254, so B is a frame
                                                                                boundary
``rtl/missed_replay_flag``           ``rtl/tsf_replay_flag.sv`` (new),          The egress's empty-replay event sets the
                                     ``tsf_egress.sv``, ``tsf_slice.sv``,       kept ``STATUS`` bit 15 flop, and a
                                     ``tsf_slice_registers.sv``, ``files.f``    ``STATUS`` write with bit 15 clears it
``tb/vectors_folder``                ``tb/tsf_tb.sv``                           ``+vectors=DIR`` names the vector folder
``model/frame_boundary_model``       ``model/tsf_model.py``,                    B on a frame boundary and the flag in the
                                     ``model/respin_vectors.py`` (new)          model, and the respin's vector generator,
                                                                                which reads a run's cases from the
                                                                                folder of the case it is given
===================================  =========================================  ============================================

The flag's register keeps the instance and register name of the base's kept
flop (``u_registers.u_spare_bit.spare_flop``), because the layout change
reuses that flop in place.

Make targets
------------

``eco/respin.mk`` is a make include, read by the project's ``Makefile`` with
the line ``-include eco/respin.mk`` after ``tb/tb.mk``, whose simulator flags,
run list and pass rule it uses.

======================  =====================================================================
Target                  What it does
======================  =====================================================================
``respin-rtl``          Copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` to
                        ``build/respin/`` and applies every patch. It fails when a hunk does
                        not apply with its context lines as written.
``respin-vectors``      Writes the vectors of the respin's cases and of every base run into
                        ``build/respin/vectors/``, from the patched model.
``respin-bench``        Builds the patched testbench on the patched RTL with the simulator
                        and flags of ``tb/tb.mk``, and runs the respin's cases and every
                        base run. It passes when every run passes.
``respin-bench-bad``    Builds the patched testbench on three copies that lack a change and
                        passes only when each listed run fails on them: the base RTL
                        (all respin cases), the switchover change alone (``respin_flag``)
                        and the flag alone (``respin_switchover``, ``respin_reset``).
``respin-four-state``   Runs the patched bench in the four-state simulator: every run on
                        the patched RTL (``respin-bench-four-state``), the respin's cases
                        on the changed netlists (``respin-bench-four-state-netlist``), and
                        the reset check on both (``check-reset-x-respin``).
``respin-bench-four-``  Runs ``respin_flag`` on the base RTL in the four-state simulator
``state-bad``           and passes only when it fails.
======================  =====================================================================

Cases
-----

The respin's cases are ``tests/cases/respin/respin_*.toml``, in a folder that
the base's generator does not read. ``model/respin_vectors.py`` looks for the
other cases of a run in the folder of the case that it is given, which for a
respin case is that folder. The cases give their times
as the respin runs them, with ``frame_timed = true`` in a ``[respin]`` table,
and keep their claims under keys that the base's generator does not read:
``delivered`` in that table, and ``respin_expect`` on an ``[[arm]]`` or
``[[ring]]`` entry.

A base case expects its switchover two periods after the arm, but the
respin switches at the next frame boundary. ``model/respin_vectors.py``
therefore moves every arm that the base executes to ``PERIOD`` 254 of a
frame. It inserts whole periods in front of the arm's period and moves every
later time word, ``skip`` and ``late`` entry with it, so each switchover keeps
its two periods of distance and its place among the case's other events.
Clients send nothing in the inserted periods, and the arms that the base
refuses stay put. For example, the traffic case arms at 4:20 and 9:20. Its
first arm moves to 254:20 and its second to 510:20, and the case runs for
267,905 cycles instead of 11,392.

A measure window that holds a moved arm would take in the inserted
periods, in which clients send nothing, so it ends where the first of them
begins. The workload case arms at 161:20 inside its window of 158:0 to
162:0, which then measures three periods of full load (1073.74 Gb/s).

A case that the base plays after another run's case (one with a ``run`` key)
is left out, because its start cycle fixes the phase of ``ring_clk`` against
``clk``, which the inserted periods would move.

Runs
----

``respin-bench`` on the patched RTL, each run on its own, in seconds of
simulation on one thread:

=====================  =========  =====  ====================  =========  =====
Run                    Cycles     Time   Run                   Cycles     Time
=====================  =========  =====  ====================  =========  =====
``respin_flag``        148,598    5.9    ``errors``            399,355    13.1
``respin_reset``       271,061    10.5   ``ring``              266,909    5.4
``respin_switchover``  397,988    11.7   ``reset_core``        136,812    4.6
``traffic``            267,905    10.3   ``reset_ring``        265,640    9.5
``switchover``         403,968    16.5   ``idle``              5,667      0.1
``switch_faults``      396,953    16.1   ``workload``          286,108    10.0
``jitter``             266,898    10.4   ``hold_off``          266,792    8.4
``placement``          268,408    11.0
=====================  =========  =====  ====================  =========  =====

All fifteen runs pass. ``respin-bench-bad`` sees every listed run fail,
each on its first check of the missing change:

==========================  ======================  =====================================================
RTL                         Run                     First error
==========================  ======================  =====================================================
Base                        ``respin_flag``         slice 2 ``STATUS`` reads 0x0006 where 0x8006 is due
Base                        ``respin_reset``        top ``STATUS`` reads 0x0003 (switched, not pending)
                                                    where 0x0005 is due
Base                        ``respin_switchover``   the second arm, 100 periods into the wait, is answered
                                                    done where retry is due
Switchover change alone     ``respin_flag``         as on the base
Flag alone                  ``respin_switchover``   as on the base
Flag alone                  ``respin_reset``        as on the base
==========================  ======================  =====================================================

Four-state runs
~~~~~~~~~~~~~~~

``make respin-four-state`` runs the patched bench and the reset check in the
four-state simulator. The netlists are the changed slice and top of the
release run ``release_1`` with the base's routed fabric, simulated with the
kit's cell models and with timing off. The RTL runs and the reset check were
made at commit ``34f40a6`` and the netlist runs at ``1451c17``, where every
run of the bench was made on the netlists once
(``RESPIN_FOUR_STATE_NETLIST_RUNS``). Each
used four threads on a shared machine under a load of 13 to 20 on 15 cores,
so the times are rough:

=====================  =========  ================  ==================
Run                    Cycles     Patched RTL       Changed netlists
=====================  =========  ================  ==================
``respin_flag``          148,598  pass, 3.0 s       pass, 103 s
``respin_reset``         271,061  pass, 5.1 s       pass, 349 s
``respin_switchover``    397,988  pass, 5.2 s       pass, 527 s
``traffic``              267,905  pass, 4.0 s       pass, 86 s
``switchover``           403,968  pass, 5.9 s       pass, 164 s
``switch_faults``        396,953  pass, 5.2 s       pass, 155 s
``jitter``               266,898  pass, 4.5 s       pass, 92 s
``placement``            268,408  pass, 3.7 s       pass, 118 s
``errors``               399,355  pass, 4.7 s       pass, 189 s
``ring``                 266,909  pass, 3.2 s       pass, 183 s
``reset_core``           136,812  pass, 2.9 s       pass, 81 s
``reset_ring``           265,640  pass, 4.4 s       pass, 161 s
``idle``                   5,667  pass, 0.7 s       pass, 8 s
``workload``             286,108  pass, 4.6 s       pass, 164 s
``hold_off``             266,792  pass, 4.1 s       pass, 122 s
=====================  =========  ================  ==================

The reset check passes on the patched RTL and on the changed netlists, for
the top (``reset_x_tb``, with both partitions) and for the slice
(``reset_x_slice_tb``). Each releases the resets in cycle 64 and finds no
control output unknown from cycle 328 (top) or 325 (slice) to 3,656. As bad
input, ``respin-bench-four-state-bad`` runs ``respin_flag`` on the base RTL,
where it fails at cycle 135,567: a slice's ``STATUS`` read (node 6) returns
0x0006 and 0x8006 is due.

The first netlist runs listed the kit's cell models ahead of the bench. The
models set a time precision of 10 ps, which then held for the bench too and
rounded its clock edges to 10 ps, so ``clk`` drifted against ``ring_clk``.
``reset_core`` failed (the top's ``STATUS`` read sent just before the core
reset was answered retry) and so did ``reset_ring`` (two requests went out
more than 40 cycles late after a ring reset). The base's ``reset_core``
failed the same way on the base's routed netlists. The bench now comes first
in the list, and both runs pass, as does the base's ``reset_core`` on the
base's netlists. The other runs had also passed with the drifting clock.

On the netlists the simulator took between about 700 and 3,100 cycles a
second, depending on the traffic and the machine's load. The whole
bench took 42 minutes there, so by default the netlists run only the respin's
three cases, and ``RESPIN_FOUR_STATE_NETLIST_RUNS`` names others.

Open items
----------

* Sign-off advises keeping all runs of a bench under 40 s together. Every
  switchover of the respin waits up to a frame, so the respin's sign-off
  bench takes about two minutes, and its configurations have patience 4.
  It holds the three respin cases and nine base runs in their frame-timed
  form at each changed level, twelve runs in all (respin specification,
  Sign-off bench). With the respin cases alone the mutant draws fell far
  short (17 of 30 and 8 of 20 at the slice).
* The slice's control mutant draw stands at its threshold (14 of 20) in the
  release run, with ``reset_core`` in its bench. One equivalent mutant's
  proof runs close to sign-off's time limit, and in both release parts,
  made on a loaded machine, it was cut off and counted as a survivor
  (``runs/release_1.rst``).
* Some rules cannot be aimed from the ports or made there at all, and are
  checked only by reading the RTL (respin document, section Verification).
* On the changed netlists the four-state simulator runs only the respin's
  cases by default, because the whole bench takes about 40 minutes there
  (see Runs).

Layout change
-------------

Each change is a script on its level's routed database, a session of the
router that ``eco/eco.mk`` runs. ``eco/eco_slice.tcl`` adds the missed-replay
flag to the slice. It builds the flop's new next state from eleven spare gates
and reuses the kept ``STATUS`` bit 15 flop in place. ``eco/eco_top.tcl`` makes
the top's switchover wait for a frame boundary. It builds a qualified period
boundary from twelve spare gates and hands it to the switchover state
machine. Neither moves a cell or a shape through M1, and neither needs a
spare flop.

Gates of the slice
~~~~~~~~~~~~~~~~~~

Every register of the kit's scan library gives ``QN`` alone, so each register
input below is the complement of the register. The table is written out in
the script in the same form.

=======================  =====  ================================================  ============================
Net                      Gate   Inputs                                            Value
=======================  =====  ================================================  ============================
``respin_status_local``  NOR2   ``local_pending``, ``target_q[0]``                local_pending & target_q[0]
``respin_status_write``  NOR2   ``cfg_write``, ``cfg_addr[0]``                    cfg_write & cfg_addr[0]
``respin_status_hit_n``  NAND2  the two nets above                                complement of their AND
``respin_data_bit15``    INV    ``cfg_wdata[15]``                                 cfg_wdata[15]
``respin_data_clear_n``  NAND2  ``target_q[1]``, ``respin_data_bit15``            complement of
                                                                                  !target_q[1] & cfg_wdata[15]
``respin_status_clear``  NOR2   ``respin_status_hit_n``, ``respin_data_clear_n``  status_clear
``respin_flag_hold``     NOR2   the flag, ``respin_status_clear``                 flag & !status_clear
``respin_empty_event``   INV    ``empty_event``                                   empty_event
``respin_flag_next_n``   NOR2   ``respin_empty_event``, ``respin_flag_hold``      !(empty_event | flag_hold)
``respin_reset``         INV    ``rst``                                           rst
``respin_flag_d``        NOR2   ``respin_reset``, ``respin_flag_next_n``          !rst & (empty_event |
                                                                                  (flag & !status_clear))
=======================  =====  ================================================  ============================

The decode reads both bits of ``target_q`` and so gives exactly the RTL's
``status_clear`` (``target_q`` equal to ``TARGET_LOCAL``). An earlier form
built the hold and the reset term from two AO21 spares (nine gates). On the
base's final slice the nearest AO21 spares that could take two different
nets stood 66 and 100 um from their inputs (see below), so the change now
uses NAND2, NOR2 and INV spares alone, of which every group holds two.

Each gate takes the nearest free spare of its type, measured from the
drivers of its inputs (and, for the last gate, the flag flop). A spare is
free while all its inputs sit on its group's tie net and its output has a
net of its own with a via on the pin.

Gates of the top
~~~~~~~~~~~~~~~~

In the synthesized timebase the state machine reads the period boundary
(``started`` and ``cycle`` at 511) on a single net, which also feeds the
period counter and its clock gate. The change leaves that net in place and
gives the state machine a qualified copy instead::

    notice_boundary = boundary & (PERIOD == 254 | state past ARMED)

In ``IDLE`` and ``ARMED`` this is the patch's ``notice_boundary``. Past
``ARMED`` (``NOTICE``, ``FLIPPED``, ``DRAIN`` and the unused codes) it equals
the plain boundary, so those transitions and the page register keep their
behaviour. The state keeps its binary code (``IDLE`` 0, ``ARMED`` 1,
``NOTICE`` 2, ``FLIPPED`` 3, ``DRAIN`` 4), so past ``ARMED`` is bit 1 or bit 2
set.

==========================  =====  ==================================================  ===========================
Net                         Gate   Inputs                                              Value
==========================  =====  ==================================================  ===========================
``respin_period_76``        NOR2   ``period[7]``, ``period[6]``                        period[7] & period[6]
``respin_period_54``        NOR2   ``period[5]``, ``period[4]``                        period[5] & period[4]
``respin_period_32``        NOR2   ``period[3]``, ``period[2]``                        period[3] & period[2]
``respin_period_0``         INV    ``period[0]``                                       period[0]
``respin_period_10``        NOR2   ``period[1]``, ``respin_period_0``                  period[1] & !period[0]
``respin_period_high_n``    NAND2  ``respin_period_76``, ``respin_period_54``          !(period[7:4] == 1111)
``respin_period_low_n``     NAND2  ``respin_period_32``, ``respin_period_10``          !(period[3:0] == 1110)
``respin_period_254``       NOR2   the two nets above                                  period == 254
``respin_past_armed``       NAND2  ``switch_state[1]``, ``switch_state[2]``            switch_state[1] |
                                                                                       switch_state[2]
``respin_notice_open``      AO22   A1 and A2 ``respin_period_254``,                    period == 254 | past ARMED
                                   B1 and B2 ``respin_past_armed``
``respin_notice_gate_n``    NAND2  the boundary, ``respin_notice_open``                complement of their AND
``respin_notice_boundary``  INV    ``respin_notice_gate_n``                            notice_boundary
==========================  =====  ==================================================  ===========================

The change uses twelve gates. Every AO21 spare at the top has the vias of A2
and B 54 nm apart on one M2 track, so none can take two different nets there
(see below). The AO22 spares have their A pins on one track and their B pins
on the next, so paired inputs make one an OR gate, which serves the
qualifier, settled a cycle ahead of the boundary. The boundary passes a NAND2
and an inverter, both measured from the boundary's driver and the state
machine's pins alone. On release 1.0.1's base top an AO22 used as the AND
gate stood 39 um from the state machine and left 1.8 ps of setup slack, and
the NAND2 and inverter, 11 and 12 um from it, left 57.6 ps. On the top of run
``fifth_pass`` they stand 12.6 and 13.5 um from their inputs' drivers
and leave 17.0 ps in the flow's timing and 27.3 ps in sign-off's.

The script finds the boundary by its function and does not rely on a net
name. It evaluates every net of the fan-in of the three ``switch_state``
registers from the cells' logic functions, on 400 samples of random register
values in which half hold ``started`` and ``cycle`` at the boundary, some of
them less one bit. Exactly one net (a buffered copy would be passed over)
must follow the boundary on every sample. Each input pin on that net whose
logic reaches a ``switch_state`` register moves to ``respin_notice_boundary``,
and that logic may reach no register but the state and ``page``. On the
trial layout these are three pins, the ones of the ``ARMED``/``FLIPPED``
term, the ``NOTICE`` term and the ``IDLE`` decode. The ``NOTICE`` term would
do with the plain boundary, but one rule for all pins is easier to check,
and the equivalence check below proves the result.

Each gate takes the nearest free spare of its type, as in the slice, and the
last one is measured from the state machine's pins too.

How M1 stays unchanged
~~~~~~~~~~~~~~~~~~~~~~

The frozen check of sign-off compares the V1 vias of the layout with those
of the start, because each one has an M1 landing. Edited copies of the
routed slice show what it counts on M1:

================================================================  ==========
Edit                                                              layer/M1
================================================================  ==========
A spare input moved from its tie net to a new net, with its via   pass
kept in place
A new via whose M1 landing lies wholly inside a spare output's    fail
M1 pin
A spare input's via moved 36 nm along its pin, still inside it    fail
================================================================  ==========

So a via may change its net but never its place, and no pin can get a new
one, even where the merged M1 shapes (and so the XOR) stay the same. Every
pin that the change connects must therefore have its via in the base
layout. A spare input has one, from its tie net. A spare output has none
unless the base gives it one (see below).

The script keeps every pin's via where it is:

* A spare input that moves to a new net takes its via with it, and so do
  the flag flop's D pin in the slice (which the router reaches on its own M2
  shape) and the state machine's pins at the top. The net they leave keeps
  the vias of its other pins.
* A tie net that loses pins keeps only the vias of the pins that stay on it
  and is routed again between them. The flop's old tie net keeps its one via
  and a 36 nm M2 stub, so that the router does not drop the lone via.
* The router places a pin's via where it likes and took most of the kept
  vias away in a first try (25 vias moved in the slice, 40 at the top).
  Before detailed routing the script covers the M1 shapes of every pin of
  the touched nets with V1 blockages that leave a 54 nm opening at the pin's
  old via, and it removes them afterwards.
* The router also reroutes nets beside the change, and on the final base
  slice it moved 13 of their pin vias (11 removed, 13 added, among them two
  new vias on scan-enable pins that the base reaches on M2). The blockages
  therefore cover every signal and clock pin of every cell within 10 um of
  the span of the touched nets' cells too, with an opening at each via of
  the pin's net that lands on it, and none on a pin that its net reaches on
  M2 (``eco/hold_m1.tcl``). On the final slice that holds 43,831 pins with
  128,624 blockages, and the change's detailed route still takes a few
  seconds.
* Two vias of one tie net that stand less than 59 nm apart on one M2 track
  are joined by the tie net's wire. Once one of them moves to another net,
  their M2 landings face each other closer than the end-of-line space, and no
  route can mend that (seven violations in a second try). The script passes
  over a spare whose moved pins would leave such a pair.

At the end the script compares every V1 via with the start and fails when
one was added or removed, when the router leaves a violation, or when the
router's wiring check (a hook of ``tools/``) finds more faults than before.

What the base layout provides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare gate output (NAND2, NOR2, INV, AO21 and AO22) has a net of its
own, drawn by ``flow/spare_stubs.tcl`` in the base's route stage, named after the pin (``spare_g044_nor2_y``), with a V1 via and a short M2
stub, drawn before detailed routing and held by ``dont_touch``. The spare
flops need nothing, since their ``QN`` pins already drive the scan chains.

* The via's M1 landing (18 by 22 nm) lies wholly inside a vertical M1 shape of
  the pin, at the shape's centre in x and on the M2 track nearest the cell's
  middle row.
* The stub runs 36 nm along that track towards the cell's centre, which gives
  the M2 its minimum area.

The router routes the tie nets around the stubs. On the trial layout of the
slice, 944 stubs drawn into the global route's database left 929 with their
via after detailed routing; the route stage ended with no violation, and
setup and hold WNS moved from 4.6 and 11.6 ps to 4.8 and 11.0 ps. The route
stage counts the spares whose output still has its via
(``build/<level>/8_stubs.txt``), since the change can use no others. Each stub counts as two dead ends in the router's wiring check
(1,858 on the slice), while sign-off's routing check passes with them.

Results
~~~~~~~

On the base's final layouts of run ``fifth_pass`` (commit ``f67f296``, the
layouts of ``tsf_slice_route_15`` and ``tsf_top_route_22``), each change run
on 6 threads:

=======================================  ==================================  ==================================
Figure                                   Slice                               Top
=======================================  ==================================  ==================================
Gates (limit under 30)                   11 (6 NOR2, 2 NAND2, 3 INV)         12 (5 NOR2, 4 NAND2, 2 INV, 1 AO22)
Spares passed over for facing line ends  2                                   3
Nets rerouted                            63                                  27
Longest new wire                         ``respin_flag_hold``, 50.5 um       ``respin_notice_open``, 48.5 um
V1 vias added or removed                 0                                   0
Router violations, antenna nets          0, 0                                0, 0
Setup WNS, final stage and change        10.9 ps, 10.9 ps                    96.2 ps, 17.0 ps
Hold WNS, final stage and change         10.5 ps, 10.5 ps                    21.1 ps, 21.1 ps
Time of the change itself                8.8 s                               10.0 s
=======================================  ==================================  ==================================

Most of the slice's rerouted nets are neighbours that the router moved
above M1. The top's worst setup path runs from ``cycle[1]`` through the
boundary's gates into the state machine; sign-off reads 27.3 ps there. Both
XORs pass, with all 19 layers through M1 identical (``make eco-xor-tsf_slice``
and ``eco-xor-tsf_top``). On this layout the top's boundary gate is the
nearest MUX2 spare, wired as an AND gate, where release 1.0.1's layout gave
an AO22.

On release 1.0.1's layouts (commit ``fff3f48``, run ``eco_final_1``) the same
scripts took 11 and 12 gates, rerouted 92 and 27 nets, and left the slice
8.5 ps and 6.4 ps of setup before and after its change and the top 82.1 and
57.6 ps. The scripts did not change for the new layouts, so none is retired.

An earlier form on the same layouts, with two AO21 gates at the slice,
stopped as not clean: the nearest AO21 spares that could take two nets stood
66 and 100 um away, the router added 11 V1 vias and removed 10, and setup
fell to -12.1 ps. With the NAND2, NOR2 and INV form the router still moved
13 vias of neighbouring nets, which the wider hold of ``eco/hold_m1.tcl``
ended. At the top, an AO22 as the boundary's AND gate stood 39 um from the
state machine and left 1.8 ps of setup.

Equivalence
~~~~~~~~~~~

``tools/respin_equiv.mk`` proves each changed netlist against the patched
RTL in ``build/respin/``, with the scan enable held low and the scan outputs
taken off both sides. The top takes the slice and the fabric as black boxes
and is proved in one job without hints. The slice is proved in two legs. A
proof against the RTL needs the inner stages of the netlist's own synthesis,
and none fit the changed slice: the base's start from the base RTL, and a
synthesis of the patched RTL draws every gate anew. The first leg proves a
synthesis of the patched RTL against the patched RTL with its own stages.
The second proves that netlist against the changed slice, gates against
gates. Both netlists carry the same names for all 10,813 flops and 1,503
clock gates. Only the flag's flop differs (``spare_flop$_SDFF_PP0_`` after
the new synthesis, ``spare_flop$_DFF_P_`` in the changed slice).

=========================================  =========================================================
Proof                                      Result
=========================================  =========================================================
Changed top against the patched RTL        equivalent (exit 0), in 3 s
Base top against the patched RTL           not proved, as it must be: not equivalent (exit 1, first
(``respin-equiv-bad``)                     difference at ``u_slice0.tb_switch``), 37 s
Patched RTL against its synthesis          equivalent (exit 0), in 16 s
(31,227 cells)
That synthesis against the changed slice   equivalent (exit 0), in 11 s
That synthesis against the base's routed   not proved, as it must be: no answer (exit 2) twice in
slice (``respin-equiv-bad-tsf_slice``)     about 70 s, and once not equivalent (exit 1, first
                                           difference at ``ring_out_data[15]``)
=========================================  =========================================================

The bad inputs of the slice's proof end with exit 1 or 2 from one run to the
next, so either passes there, as for the top. A changed slice with one input
of the ``status_clear`` gate moved gave exit 2 in the second leg.

Sign-off
~~~~~~~~

``signoff/respin/tsf_slice.toml`` and ``signoff/respin/tsf_top.toml``
include the base's locked limits and name the design descriptions beside
them, which list the patched RTL and bench in ``build/respin/``. Their
``[frozen]`` table starts from the base's final DEF, keeps placement, base
layers, clock tree, pins, outline and ports, and compares V0 and M1. Goals
hold ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0. The variables ``base`` and ``respin`` name the base's
build folder and ``ECO_BUILD``, and layouts built elsewhere are checked by
setting them::

    signoff run signoff/respin/tsf_top.toml --only frozen,equiv,rtl,routing \
      --out build/respin/signoff/tsf_top -D base=build/trial -D respin=build/trial/respin

The netlist under ``files.synth`` is the change's own, so ``equiv`` only
shows that the DEF and that netlist agree, and ``rtl`` is the proof against
the patched RTL.

In the release run (``release_1``, ``runs/release_1.rst``) the changed
slice gave SIGNOFF PASS (29 checks) and the changed top SIGNOFF PASS (30 checks, its levels check reading the
slice's PASS). The
frozen check found 0 changes in placement, base layers, clock tree, pins,
outline, ports, V0 and M1 at both levels, ``rtl`` proved each changed
netlist against the patched RTL, and routing, DRC and LVS passed. In the
earlier runs ``signoff_respin_2`` (``runs/fourth_pass.rst``) the slice's
control draw had read 13 of 20 without ``reset_core`` in its bench.

Make targets
~~~~~~~~~~~~

``eco/eco.mk`` is read by the project's ``Makefile`` after ``flow/flow.mk``.
``ECO_START_<level>`` names the start database and ``ECO_BASE_GDS_<level>``
the GDS to compare with. Both default to the base's final layout, and the
results go to ``ECO_BUILD`` (``build/respin/<level>/``). The top reads the
partitions' views from ``ECO_VIEWS`` (the base's build folder), and its GDS
takes the changed slice's GDS and the fabric's from ``ECO_FABRIC_GDS``.

======================  ================================================================
Target                  What it does
======================  ================================================================
``eco-tsf_slice``       Runs the change and writes the database, DEF, netlist, SPEF,
                        ``eco_report.txt`` and ``eco.json``, to which it adds the
                        SHA-256 of every input of the session. It fails when the
                        change is not clean.
``eco-gds-tsf_slice``   Merges the changed DEF with the cell layouts, as the base's GDS
                        is made.
``eco-xor-tsf_slice``   XOR of the changed GDS against the base's with
                        ``scripts/gds_xor.py``, which fails when a layer through M1
                        differs.
``eco-xor-bad``         Runs the XOR on the made-up layouts of ``tests/cases/xor_bad/``:
                        an M1 shape moved by 36 nm must fail it, a missing file must stop
                        it, and an M2 wire moved must pass.
``eco-tsf_top``,        The same for the top. Its GDS holds the changed slice.
``eco-gds-tsf_top``,
``eco-xor-tsf_top``
``respin-equiv``        Proves both changed netlists against the patched RTL
                        (``respin-equiv-tsf_slice``, ``respin-equiv-tsf_top``). Only a
                        proof passes.
``respin-equiv-bad``    Runs the proof on the base's routed top, which must not prove
                        (exit 1 or 2).
``respin-equiv-bad-``   Runs the slice's second leg on the base's routed slice, which
``tsf_slice``           must not prove (exit 1 or 2).
``eco-gate-limit-bad``  Runs the slice's change with the gate limit lowered to 11, which
                        must stop it before any rewiring.
``respin-signoff``      Runs all of the above, then a whole sign-off of the changed slice
                        and top (the top reads the changed slice's views, written from
                        its changed layout as the base's are), and flat timing of the
                        respin (``check-flat-timing-respin``), and ends with the
                        four-state runs (``respin-four-state``). ``make signoff`` runs
                        it after the base's sign-off.
======================  ================================================================

The XOR reads the layer names from the kit's KLayout layer properties and
LEF/DEF map. Every layer that is not M2 to M9 or V1 to V9 counts as a layer
through M1 (front-end layers, implants, V0, M1 and the outline), and a layer
that neither names stops it.

Not done
~~~~~~~~

* The top's GDS holds a layer that the kit's layer map does not name
  (31/0): the five soft placement blockages of the channels, which the GDS
  merge takes from the DEF (Neepawa-TSF integration notes, section Hand-off
  views). The XOR passes over such a layer only where both
  files hold the same shapes on it, and stops otherwise. On the final layouts
  it is the same in both files, and all 19 layers through M1 are identical.
  The hand-off's copy of each GDS leaves the layer out.
* The release's ``eco.json`` files were written before the make rule added
  the SHA-256 of the change's inputs (the start database, the change and hold
  scripts, the flow's common script and settings, the constraints, the wiring
  check hook and, at the top, the partitions' views). The layout changes were
  not run again, so the new record was made only on copies of the release
  records. ``make handoff`` at commit ``5b94e04``, on the release run's
  layouts with those copies, packed both revisions (34 and 44 files, with
  105 and 120 input sums) and held each to its manifest and to the commit.
  No router session ran, because the input sums of the constraint files and
  the top's views were those of the release. ``make handoff-check-bad`` saw
  all seven bad inputs fail.
