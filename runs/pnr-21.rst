.. ----------------------------------------------------------------------
.. pnr-21.rst
.. Closure run from a clean clone: SIGNOFF PASS and every own check
.. ----------------------------------------------------------------------

===============================================================
pnr-21: closure run, SIGNOFF PASS with every own check, release
===============================================================

1. Run
======

``make SYNTH_THREADS=4 PNR_THREADS=8 ROUTE_THREADS=8 signoff`` ran in a
clean clone at commit 9b97084 with an empty ``build/``, from 14:22 to
15:58, beside the end of pnr-20 and a CI run. It ended "signed off":
the sign-off command gave SIGNOFF PASS and every own check passed. It
differs from pnr-20 only in the group step of the clock tree, which
keeps the first round's target and pads only groups more than 13 ps
early (pnr-20, section 3).

The netlist is that of pnr-19 and pnr-20, sha256
8fdb900b52b0c43c25c3d920361d6d2d51e68d07be6f03f8f874fa5fb1840d68: three
clean clones in three folders synthesized the same netlist, and their
placed databases are bit for bit the same. The sign-off command was
then run again on the same build with ``--record``, which wrote
``runs/signoff.csv``, and with ``--release`` (section 5).

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS with 29 checks passed; frozen,
antenna, rebuilt, levels and faults had nothing to judge.

.. table:: The table gives the worst slack of the flow and the sign-off, in ps.

   ======  ======  ======  ==========  ==========
   Mode    Corner  Check   Flow        Sign-off
   ======  ======  ======  ==========  ==========
   func    SS      setup   +17.8       +17.8
   func    SS      hold    +10.8       +10.8
   func    FF      setup   +230.7      +230.7
   func    FF      hold    +1.0        +1.0
   shift   SS      setup   +151.5      +151.4
   shift   SS      hold    +6.0        +10.8
   shift   FF      setup   +509.7      +509.7
   shift   FF      hold    +1.0        +1.0
   ======  ======  ======  ==========  ==========

The flow's figures come from ``make timing``, one session for each mode
and corner on the final SPEF. They equal the sign-off's within 0.1 ps
except hold in ``shift`` mode at SS, where the flow reads 4.8 ps less.
Both report the same path, ``scan_in[13]`` into
``u_box2.assembly[0][17]``, and the difference is the reference
register of the port budget, the register nearest the mean clock
arrival: the flow's session took ``u_stream_in.expect_last_q`` (304.6
ps at its clock pin), the sign-off ``u_coef.g_lane[0].u_lane.mean_carry_2[16]``
(309.3 ps). The flow's shift session holds ``scan_en`` at the clock
gates' other loads to pass the clock through the gates (pnr-12), which
moves the mean a little. The flow reads less slack, so it errs on the
safe side. The worst setup path runs from ``base_tready`` into
``u_stream_out.base_tdata[33]``, and the worst hold path at FF from
``u_box2.assembly[0][12]`` into ``wd_in[12]`` of
``u_box2.u_coef2.u_macro``, +1.0 ps (``runs/pnr-21_excerpts.txt``). The
hold ECO works on endpoints below 5 ps: this one had 6.6 ps on the
routed database before it, and the ECO's route took it to 1.0 ps.

.. table:: The table gives the main sign-off figures against pnr-16.

   ===============================  ===========  ===========
   Figure                           pnr-16       pnr-21
   ===============================  ===========  ===========
   Setup, func SS                   +23.6 ps     +17.8 ps
   Hold, FF                         +5.2 ps      +1.0 ps
   Port-register skew (47.15)       25.9 ps      28.6 ps
   Clock skew, sign-off's figure    --           45.9 ps
   Clock-pin slew at TT (60)        44.9 ps      46.7 ps
   Static drop (3%)                 2.86%        2.87%
   Power, bench workload            92.6 mW      92.6 mW
   Flops                            6,795        6,795
   Cells placed                     65,678       65,376
   Router markers, DRC              0, 0         0, 0
   ===============================  ===========  ===========

3. Clock tree
=============

``scripts/check_clocks.tcl`` passed on the final database with its SPEF
at SS: ``core_clk`` skew 50.7 ps with the SRAM clock pins (60), 50.5 ps
over the registers, insertion delay 390.4 ps (400), ``cfg_clk`` skew
5.5 ps (40) and its offset at the register file +1.5 ps (25).

.. table:: The table gives the core_clk figures at SS, in ps.

   ===========================  ============  ============  ============
   Figure                       Tree          After ECO     Final
                                estimate      route, SPEF   SPEF
   ===========================  ============  ============  ============
   Register arrivals            337.9-382.7   341.2-389.9   339.9-390.4
   SRAM arrivals                340.9-373.1   337.4-383.7   339.7-384.2
   Skew with the SRAM pins      44.8          52.5          50.7
   Largest insertion delay      382.7         389.9         390.4
   ===========================  ============  ============  ============

The group step padded one group, ``clkbuf_1_0__f_u_offset_apply.gated_clk``
(15.4 ps early, 12.7 ps late after its pad), against 16 in pnr-20. The
global-route estimate read 58.0 ps and 425.6 ps (pnr-20: 70.7 and 446.9
ps, routed 63.3 and 406.1 ps). Hold repair took 2,293 buffers after the
tree and 941 at global route, and the hold ECO 30 buffers on 28
endpoints at FF and none at SS.

4. Own checks
=============

Every own check passed: the outline (SLVT 15.98% of cells, 55.55% at
floorplan, aspect ratio 1.037), the clocks (section 3), the GDS layers
(no shape on M8, M9, V7 or V8), the grid's share of M6 and M7 (16.6% and
21.9%, 19.0% over the macros) and the hand-off views (``make
check-views``: every compared arc of the five models within 0.96 ps of
the database, tolerance 2 ps). The scan shift simulation passed all 16
chains (6,791 flops), the four-state run passed, and the latency check
gave 2,627 of 2,632 cycles.

The static drop map of VDD is ``pnr-21_drop_vdd.png`` (white no drop,
red 20.1 mV, grey no pin), and the layout is ``layout.png``.

5. Record and release
=====================

On the same build, ``signoff run signoff/nuc_engine.toml --record``
(``--out build/signoff/record``) gave SIGNOFF PASS with 28 checks, its
``record`` check not applicable while it wrote the 20 figures of
``runs/signoff.csv``. Then ``signoff run signoff/nuc_engine.toml
--release`` (``--out build/signoff/release``) gave SIGNOFF PASS with all
29 checks under the release bars, its ``record`` check comparing the
build with the file just written (22 of 22 items). The sign-off run of
``make signoff`` itself had compared the build with pnr-16's figures
and passed.

After the run, the reference script of ``make check-views`` was run on
the final database with the derates kept, against the ``func`` model at
SS: the model's arcs came 17.8 to 27.0 ps optimistic and its early
clock-to-output 38.5 to 44.2 ps late (16.7 to 20.8 ps without the
derates), which the integration notes give in section 10. Not checked:
any DRC window outside the 102 of 506 that the sign-off drew.
