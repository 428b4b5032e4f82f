.. ----------------------------------------------------------------------
.. views-01.rst
.. Port slacks of the timing models against the flat view
.. ----------------------------------------------------------------------

================================================================
views-01: port slacks of the timing models against the flat view
================================================================

1. Run
======

``make check-views`` ran with the scripts of commit 8806e22 on pnr-23's
release build, whose views, final database and SPEF were copied into the
clone's ``build/`` and used as they are. The commit adds the port slack
check (integration notes, section 10.3), which times the late and early
model of each mode and corner in a one-cell top under the hand-off SDC
and sets every port's slack against the flat view's. The check took 9
minutes, 3 of them for the port slack check, with
``tests/check_views_fails.sh`` running beside it.

The SDC read-back and the arc check passed as in pnr-23. The port slack
check failed in every mode and corner, and with it ``make check-views``:

.. code-block:: text

   setup    det_tdata[32]            359.83     363.02     3.19
   MISS  setup det_tdata[32]: model slack better by 3.19 ps (tolerance 0.5 ps)
   FAIL  check_view_slack func SS compare, ideal drivers: 214 misses
   FAIL  check_views: slack_func_SS_ideal slack_func_TT_ideal slack_func_FF_ideal slack_shift_SS_ideal slack_shift_FF_ideal (logs in build/checks/views)

2. Results
==========

Every input of the five pairs agreed with the flat view within 0.002 ps,
setup and hold, the reset pins included. Every output missed: both models
give it an earlier arrival than the flat view, which makes its setup
slack optimistic and its hold slack pessimistic. The table gives the
model slack less the flat view's, with ideal drivers.

.. table:: The table gives the port slack check of run views-01.

   ================  ===============  =================  =================  ======
   Mode and corner   Inputs           Output setup       Output hold        Misses
   ================  ===============  =================  =================  ======
   ``func`` SS       within 0.001 ps  +1.01 to +3.19 ps  -0.77 to -2.36 ps  214
   ``func`` TT       within 0.001 ps  +0.83 to +2.41 ps  -0.66 to -1.90 ps  214
   ``func`` FF       within 0.001 ps  +0.71 to +2.07 ps  -0.61 to -1.66 ps  214
   ``shift`` SS      within 0.002 ps  +1.00 to +3.19 ps  -0.77 to -2.36 ps  224
   ``shift`` FF      within 0.002 ps  +0.71 to +2.07 ps  -0.61 to -1.66 ps  224
   ================  ===============  =================  =================  ======

Each pessimistic output hold is listed in the compare log of its mode
and corner. None passes the 5 ps limit, so none fails on its own.

3. Cause
========

The model writer takes the clock-to-output figures with 10 fF and then
40 fF set on the outputs after the database has been timed
(``flow/pnr/model_setup.tcl``, ``output_figures``). OpenSTA then times
each output net without its SPEF. Two OpenSTA sessions on the flat view
at SS, run by hand, showed it at ``det_tdata[32]``, both with the SDC
read without its driving cells. The first read the SDC's 10 fF with it,
and the second read no load and set 10 fF and then 40 fF after the first
timing update, as the writer does.

.. table:: The table gives the late arrival at ``det_tdata[32]``, func SS.

   ==========================================  ==========  =========  ==========
   Load at the port                            Net load    Port wire  Arrival
   ==========================================  ==========  =========  ==========
   10 fF read with the SDC, first session      10.814 fF   2.20 ps    457.53 ps
   none, second session                        0.814 fF    0.11 ps    428.38 ps
   10 fF set after the first update            10.000 fF   0.00 ps    454.34 ps
   40 fF set after that                        40.000 fF   0.00 ps    534.45 ps
   ==========================================  ==========  =========  ==========

The third row is the model's figure to 0.01 ps. The arc check takes
its reference figures with the same procedure, so both sides missed the
wire, and it agreed within 0.005 ps.

Reading the SPEF again after the load is set restores the wire: the
same session gave 457.53 ps at 10 fF and 540.02 ps at 40 fF (40.814 fF,
8.48 ps of wire). A copy of the writer in the build folder, with the SPEF
read again after each ``set_load`` of ``output_figures`` and
``through_figures``, wrote the ``func`` SS pair in 2 minutes on 4
threads. The port slack check passed on it, every port within 0.005 ps
of the flat view.

.. code-block:: text

   PASS  check_view_slack func SS compare, ideal drivers: no port slack of the models better than the flat view's by more than 0.5 ps, 0 worse by more

The arc check, whose reference still came from the unchanged
procedure, failed the corrected pair with 875 misses (early delays up to
5.43 ps optimistic against it). The flow is not changed here. The fix
belongs in ``flow/pnr/model_setup.tcl``, which the arc check's reference
script also sources, so that the reference moves with the models.

4. Driving cells
================

The second comparison of each mode and corner keeps the SDC's
``BUFx2_ASAP7_75t_L`` on every input, the clock pins included, and is
shown without a verdict. Its worst differences were large (model slack
less flat slack).

.. table:: The table gives the worst differences of run views-01 with the SDC's driving cells.

   ================  ===========  ===========  ============  ============
   Mode and corner   Input setup  Input hold   Output setup  Output hold
   ================  ===========  ===========  ============  ============
   ``func`` SS       +5.51 ps     +6.34 ps     +21.75 ps     -18.58 ps
   ``func`` TT       +2.58 ps     +3.45 ps     +13.30 ps     -11.85 ps
   ``func`` FF       +2.00 ps     +2.54 ps     +9.05 ps      -7.86 ps
   ``shift`` SS      +5.51 ps     +6.34 ps     +21.75 ps     -18.58 ps
   ``shift`` FF      +2.00 ps     +2.54 ps     +9.05 ps      -7.86 ps
   ================  ===========  ===========  ============  ============

The models' check and clock tree path arcs have no slew index, so the
slow edge of a BUFx2 into 10 fF changes nothing in a model but delays the
first stages of the flat view. Two further sessions at func SS, not part
of the check, put the driving cells on the clock pins only and then on
the data inputs only. Each alone moved input slacks by up to 21 ps, the
two in opposite directions, and the clock pins alone gave the output
setup its full 21.75 ps.

5. Not checked
==============

The port slack check judges each port's worst slack at the SDC's load of
10 fF only, so the 40 fF point of the delay tables, the transition tables
and any arc behind a port's worst path are not judged. The bounded figures
of the reset pins are shown only. The check ran through ``make
check-views`` on the copied build, not inside a full ``make signoff``.
