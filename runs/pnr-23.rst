.. ----------------------------------------------------------------------
.. pnr-23.rst
.. Release 1.0.1 from a clean clone
.. ----------------------------------------------------------------------

===================================================================
pnr-23: release 1.0.1, SIGNOFF PASS with every own check, hand-off
===================================================================

1. Run
======

``make signoff`` at the Makefile's default thread counts (synthesis 4,
placement 8, routing 8) ran in a clean clone at commit 4274062 with an
empty ``build/``, from 22:35 to 00:52, beside the end of pnr-22 and a CI
run. It ended "signed off": the sign-off command gave SIGNOFF PASS and
every own check passed. Against pnr-22 it adds the hold ECO passes and
the late and early timing models with their one-sided check (design
review, H1 and H3).

The stages took 21 minutes to the placed database, 6 to the tree, 29 to
the detailed route, 21 for the fill and the first ECO, 26 for the hold
ECO passes, 9 for the GDS and the views, 13 for the sign-off command and
10 for the own checks and the simulations.

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS with 29 checks passed; frozen,
antenna, rebuilt, levels and faults had nothing to judge.

.. table:: The table gives the worst slack of the flow and the sign-off, in ps.

   ======  ======  ======  ==========  ==========
   Mode    Corner  Check   Flow        Sign-off
   ======  ======  ======  ==========  ==========
   func    SS      setup   +21.3       +21.3
   func    SS      hold    +16.6       +16.6
   func    FF      setup   +211.3      +211.3
   func    FF      hold    +5.1        +5.1
   shift   SS      setup   +180.7      +180.7
   shift   SS      hold    +16.6       +16.6
   shift   FF      setup   +541.4      +541.4
   shift   FF      hold    +5.1        +5.1
   ======  ======  ======  ==========  ==========

The flow's figures come from ``make timing`` and equal the sign-off's
in every mode and corner, ``shift`` hold at SS included, which pnr-21
read 4.8 ps apart. The worst setup path runs from
``u_stats.row_slot[0]`` into ``u_stats.row_word[108]`` at SS, and the
worst hold path at FF ends at ``addr_in[0]`` of
``u_offset_store.u_offsets.u_macro`` (``runs/pnr-23_excerpts.txt``).

.. table:: The table gives the main sign-off figures against pnr-21.

   ===============================  ===========  ===========
   Figure                           pnr-21       pnr-23
   ===============================  ===========  ===========
   Setup, func SS                   +17.8 ps     +21.3 ps
   Hold, FF                         +1.0 ps      +5.1 ps
   Hold, SS                         +10.8 ps     +16.6 ps
   Setup, shift SS                  +151.4 ps    +180.7 ps
   Port-register skew (47.15)       28.6 ps      23.4 ps
   Clock-pin slew at TT (60)        46.7 ps      45.6 ps
   Static drop (3%)                 2.87%        2.87%
   Power, bench workload            92.6 mW      92.6 mW
   Cells placed                     65,376       65,439
   Router markers, DRC              0, 0         0, 0
   ===============================  ===========  ===========

3. Hold ECO passes
==================

The hold ECO now re-times after its own route and goes on while an
endpoint is below its 5 ps target. The first pass was the single pass of
pnr-22, and its route took ``u_box1.u_colsq.u_macro/addr_in[6]``, which
it had not touched, to 3.6 ps at FF. The second pass buffered it and
``u_box1.role_word[25]``, and the third found nothing to do.

.. code-block:: text

   Pass  Corner   Below  Buffers  Left  Worst before  Worst after
   1     FF           1        1     0        0.5 ps       3.6 ps
   1     SS           0        0     0       16.8 ps      17.3 ps
   2     FF           2        3     0        3.6 ps       5.1 ps
   2     SS           0        0     0       17.3 ps      16.6 ps
   3     FF           0        0     0        5.1 ps       5.1 ps
   3     SS           0        0     0       16.6 ps      16.6 ps

   Stopped after pass 3: no endpoint below the target.

The ECO sessions time the flow mode of the constraints, with ``scan_en``
and ``test_mode`` free. The hold floor after the last pass is +5.1 ps at
FF and +16.6 ps at SS in both ``func`` and ``shift`` mode (section 2),
and +10.7 ps at TT (sign-off).

4. Clock tree and own checks
============================

``scripts/check_clocks.tcl`` passed on the final database with its SPEF
at SS: ``core_clk`` skew 46.9 ps with the SRAM clock pins (60),
insertion delay 362.0 ps (400), ``cfg_clk`` skew 4.1 ps (40) and its
offset at the register file -6.0 ps (25). The group step padded two
leaf groups. Hold repair took 2,292 buffers after the tree and 304 at
global route, and the hold ECO 4 buffers.

Every own check passed: the outline (SLVT 15.95% of cells, 55.55% at
floorplan, aspect ratio 1.037), the clocks, the GDS layers (no shape on
M8, M9, V7 or V8), the grid's share of M6 and M7 (16.6% and 21.9%, 19.3%
over the macros) and the hand-off views. The scan shift simulation
passed all 16 chains (6,791 flops), the four-state run passed, and the
latency check gave 2,627 of 2,632 cycles.

``make check-views`` read both SDC back with the view netlist in a
plain OpenSTA session. With the view SPEF at SS it gave the sign-off's
worst slack in both modes:

.. table:: The table gives the hand-off SDC read back in OpenSTA at SS.

   ======  ===================  ============  ===========  ===========
   Mode    Registers clocked    Gate ``SE``   Setup        Hold
   ======  ===================  ============  ===========  ===========
   func    6,809 of 6,809       0             +21.3 ps     +16.6 ps
   shift   6,809 of 6,809       free          +180.7 ps    +16.6 ps
   ======  ===================  ============  ===========  ===========

The same sessions with the FF Liberty, run by hand, gave +541.4 ps and
+5.1 ps in ``shift`` mode and +211.6 ps and +5.1 ps in ``func`` mode,
the sign-off's figures but for ``func`` setup (+211.3 ps), whose worst
path at FF ends at ``ofs_out_tvalid``: the hand-off SDC hangs the port
budgets on the reference registers that its session at SS picked, and
the sign-off picks them again at FF.

It then compared every port of the five model pairs with the routed
database under the constraints' derates. No arc was optimistic and none
pessimistic beyond 0.005 ps, against limits of 0.5 ps and 5 ps.

.. table:: The table gives the figures compared in each model pair of pnr-23.

   ================  =====  =====  =====  =====
   Pair              Setup  Hold   Late   Early
   ================  =====  =====  =====  =====
   ``func`` SS       316    312    856    856
   ``func`` TT       316    312    856    856
   ``func`` FF       316    312    856    856
   ``shift`` SS      320    314    896    896
   ``shift`` FF      320    314    896    896
   ================  =====  =====  =====  =====

The static drop map of VDD is ``pnr-23_drop_vdd.png`` (white no drop,
red 20.1 mV, grey no pin), and the layout is ``layout.png``.

5. Repeatability
================

pnr-22 and pnr-23 ran in two folders, at 6 and 8 threads for the
placement and routing stages, and agree up to the hold ECO, where
pnr-23's flow differs:

.. code-block:: text

   build/synth/nuc_engine.v      6af88c18 in both
   build/pnr/3_place.odb         identical
   build/pnr/5_cts.odb           identical
   build/pnr/6_grt.odb           DEF identical
   build/pnr/9_route.spef        identical but for its *DATE line

The netlist is the one that the helper runs of repro-02 gave in four
other folders. Both runs were on this machine; the spread between
machines was not measured.

6. Record and release
=====================

On the same build, ``signoff run signoff/nuc_engine.toml --record``
(``--out build/signoff/record``) gave SIGNOFF PASS with 28 checks, its
``record`` check not applicable while it wrote the 20 figures of
``runs/signoff.csv``. Then ``signoff run signoff/nuc_engine.toml
--release`` (``--out build/signoff/release``) gave SIGNOFF PASS with all
29 checks under the release bars, its ``record`` check comparing the
build with the file just written (22 of 22 items). ``make
own-checks-tests`` passed every damaged-input test of the own checks on
this build (27 cases).

The DRC check draws 102 of the die's 506 windows of 10 um. Six more
draws ran on the same build, each with its own ``--out``
(``signoff run signoff/nuc_engine.toml --only drc --seed N`` for N = 1
to 6). Every draw passed with no judged marker. The seven draws covered
264 distinct windows (52% of the die), counted by the position of the
small shapes in each window's GDS. The markers that the check does not
judge, in rules that stock blocks also break, came to 25,993 to 27,256 a
draw in 14 rules (spacing of M1, M4 and M5, gate to active, local
interconnect, and the via rules V0, V1, V2, V4 and V5). The other 242
windows were not checked.

.. table:: The table gives the DRC draws of pnr-23.

   ==========  =======  ===============  ==============
   Draw        Windows  Judged markers   Stock markers
   ==========  =======  ===============  ==============
   default     102      0                26,287
   seed 1      102      0                26,857
   seed 2      102      0                27,084
   seed 3      102      0                26,474
   seed 4      102      0                27,256
   seed 5      102      0                25,993
   seed 6      102      0                26,546
   ==========  =======  ===============  ==============

7. Not run
==========

The layout was built on one machine only, so the spread of the netlist
and of the figures between machines is not measured. The hand-off SDC
was read in OpenSTA at SS by ``make check-views`` and at FF by hand, not
at TT. The models' transition tables and clock tree path arcs are the
writer's and carry no derate (integration notes, section 10.1). LVS
traced metal and vias to the cell pins without device extraction, and
antennas were not checked, since the PDK has no rules for them.
