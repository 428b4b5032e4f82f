.. ----------------------------------------------------------------------
.. eco-04.rst
.. Release 1.1 from a clean clone
.. ----------------------------------------------------------------------

=============================================================
eco-04: release 1.1, both databases signed off from one clone
=============================================================

1. Run
======

``make signoff`` at the Makefile's default thread counts (synthesis 4,
placement 8, routing 8) ran in a clean clone at commit 3755d42 with an
empty ``build/``, from 05:52 to 09:13 (201 minutes), beside the working build's own
checks of eco-03 and one CI run. It built release 1.0.1 from the
checkout and the step limit ECO on it, and signed off both: it ended
"signed off". Commits after 3755d42 change documents, run records and
the picture script ``flow/eco/eco_image.tcl`` only.

The frozen stages took 18 minutes to the placed database, 5 to the
tree, 23 to the detailed route, 13 for the fill, the ECO and its route,
22 for three hold ECO passes and 13 for the GDS and the views. From
07:30 ``scripts/signoff.sh`` ran the frozen database's sign-off and own
checks beside the ECO's layout stages, then the ECO database's sign-off
and own checks.

2. Release 1.0.1 rebuilt
========================

The netlist had sha256 6af88c18, and the placed (``3_place.odb``) and
tree (``5_cts.odb``) databases were byte for byte those of pnr-23. The
flow's timing equalled pnr-23's in every mode and corner (setup +21.3
ps func SS, hold +5.1 ps FF). The sign-off command gave SIGNOFF PASS
with 29 checks, ``record`` among them against pnr-23's figures, and
every own check passed, the port slack check of the views included.

.. code-block:: text

   SIGNOFF PASS nuc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 16 chains, 6791 flops
   LATENCY PASS: worst latency 2627 cycles, bound 2632 cycles (4 x 648 + 40), 5 to spare

3. The ECO
==========

The copy's netlist, the plan and the final DEF were those of eco-03
byte for byte, and the hold passes buffered the same two frozen
endpoints. The sign-off command gave SIGNOFF PASS with 30 checks,
``record`` against eco-03's figures among them, and every own check
passed on the ECO database.

.. code-block:: text

   SIGNOFF PASS nuc_engine-step_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  check_clocks: core_clk skew 43.3 ps, insertion 362.2 ps; cfg_clk skew 7.8 ps, offset -2.3 ps
   PASS  check_views: 2 SDC and 5 timing model pairs read back, port slacks of every model within tolerance of the flat view
   SCAN SHIFT PASS: 16 chains, 6836 flops

.. table:: The table gives the sign-off figures of both databases of eco-04.

   ===========================  ===========  ===========
   Figure                       1.0.1        1.1 (ECO)
   ===========================  ===========  ===========
   Setup, func SS               +21.3 ps     +19.8 ps
   Setup, shift SS              +180.7 ps    +145.1 ps
   Hold, func and shift SS      +16.6 ps     +17.2 ps
   Hold, func and shift FF      +5.1 ps      +5.7 ps
   Port skew                    23.4 ps      23.3 ps
   Drop                         2.87%        2.87%
   Power                        92.58 mW     92.68 mW
   Placed cells                 65,439       66,062
   Cells added, removed         --           840, 217
   Cells resized, moved         --           0, 0
   Nets rerouted                --           1,689
   ===========================  ===========  ===========

``runs/eco-04_excerpts.txt`` holds the ECO's sign-off summary, its worst
setup path, its route, drop and hold pass table; ``runs/eco-03_layout.png``
is its picture, the same as eco-03's, with the ECO's cells marked.

4. Record and release
=====================

On the same build, ``signoff run --record`` and then ``signoff run
--release`` ran on both configurations, the frozen one's beside the end
of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS nuc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nuc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nuc_engine-step_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nuc_engine-step_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both records wrote the figures that ``runs/signoff.csv`` already held
(pnr-23's and eco-03's), so the file did not change.

5. Not checked
==============

DRC drew 102 of the die's 506 windows in each sign-off run; no other
draw ran on the ECO database. The netlist checksum was not taken on a
second machine.
