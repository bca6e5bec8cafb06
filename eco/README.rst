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
                                     ``model/respin_vectors.py`` (new)          model, and the respin's vector generator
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
======================  =====================================================================

Cases
-----

The respin's cases are ``tests/cases/respin/respin_*.toml``, in a folder that
the base's generator does not read. They give their times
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
``respin_flag``        148,598    5.5    ``errors``            399,355    12.8
``respin_reset``       271,061    10.6   ``ring``              266,909    5.4
``respin_switchover``  397,988    14.3   ``reset_core``        136,812    6.4
``traffic``            267,905    10.1   ``reset_ring``        265,640    10.4
``switchover``         403,968    16.3   ``idle``              5,667      0.1
``switch_faults``      396,953    14.2   ``workload``          286,108    10.2
``jitter``             266,898    9.7    ``hold_off``          266,792    8.3
``placement``          268,408    10.4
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

Open items
----------

* A spare gate's output pin has no via in the base layout, so connecting it
  needs a new via from M1 to M2. The frozen check of sign-off counts such a
  via as a change on M1: on a copy of the top's routed layout with one M1 via
  moved by 36 nm it reported ``fail layer/M1``. The layout change needs either
  output stubs on the spares of the base or a ruling on via landings inside
  an M1 pin.
* Sign-off keeps all runs of a bench under 40 s together. Every switchover
  of the respin waits up to a frame, so the respin's three cases already take
  about 30 s, and its sign-off bench can hold only those.
* The patched testbench was not run in the four-state simulator.
* The layout change itself, its equivalence with the patched RTL and the
  respin's sign-off runs are still to come.
