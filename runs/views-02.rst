.. ----------------------------------------------------------------------
.. views-02.rst
.. Timing models with the output wire, on pnr-23's database
.. ----------------------------------------------------------------------

=============================================================
views-02: timing models with the output wire, pnr-23 database
=============================================================

1. Run
======

The model writer now reads the SPEF again after it sets each output load
(``load_outputs`` in ``flow/pnr/model_setup.tcl``), the fix that views-01
tried in a copy. ``make views`` wrote the views of pnr-23's routed
database again with it, in 12 minutes at 8 threads, and ``make
check-views`` read them back in 13 minutes. The database, its SPEF and
its GDS are pnr-23's and were not built again.

2. Result
=========

Every step of ``make check-views`` passed: the SDC read-back of both
modes, the arc check of the five model pairs, whose reference moves with
the writer because it sources the same procedure, and the port slack
check of views-01.

.. code-block:: text

   PASS  check_view_model nuc_engine_func_SS.lib (max) and nuc_engine_func_SS_early.lib (min): no arc optimistic by more than 0.5 ps, none pessimistic by more than 5.0 ps
   PASS  check_view_slack func SS compare, ideal drivers: no port slack of the models better than the flat view's by more than 0.5 ps, 0 worse by more
   PASS  check_views: 2 SDC and 5 timing model pairs read back, port slacks of every model within tolerance of the flat view (logs in build/checks/views)

In each of the five modes and corners the largest difference between a
model's port slack and the flat view's was below 0.005 ps, at the inputs
and at the outputs, setup and hold. The reset pins, retimed against the
clocks, agreed as closely.

3. Not checked
==============

The comparison with the SDC's driving cells is still shown without a
verdict (views-01, section 4). The models' 40 fF table points and their
transition tables are not compared with the flat view.
