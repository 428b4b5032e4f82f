.. ----------------------------------------------------------------------
.. pnr-06.rst
.. First clean detailed route and first full sign-off run
.. ----------------------------------------------------------------------

=========================================================
pnr-06: clean detailed route and the first full sign-off
=========================================================

1. Run
======

The netlist is that of pnr-05 (RTL of commit 2699f72). The floorplan
stacks the column macros 0.48 um apart (commit 1f3b019), and the stages
after it ran with eight threads: placement 19.5 minutes, clock tree
5.3 minutes, global route 5.8 minutes and detailed route 18.6 minutes,
which ended with no marker.

.. table:: The table gives the flow's own figures of each stage.

   ====================  ==========  =========  ========  ===================
   Stage                 Setup SS    Hold FF    Overflow  Parasitics
   ====================  ==========  =========  ========  ===================
   Placement             +53.2 ps    --         --        placement, ideal
   Clock tree            +20.4 ps    +6.1 ps    --        placement
   Global route          +5.3 ps     -1.9 ps    0         global route
   Detailed route, fill  +63.3 ps    -2.3 ps    --        extracted
   ====================  ==========  =========  ========  ===================

Hold repair took 4,571 buffers at the clock tree and 105 at global
route. The SRAMs' clock pins came within -10.5 to +40.6 ps of the mean
register arrival of their clocks, the six clock gates within -5 to
+28 ps of the free branch, and no clock pin was above 60 ps at SS after
extraction.

2. ECO
======

The ECO stage found 15 hold endpoints below its 5 ps margin and changed
11 cells. Its detailed route stopped with DRT-1231 on the scan input of
``u_stream_in.accept_beat_q[4]``, a cell it had not touched, and its
fallback route from the kept guides with every signal wire removed ended
after 64 iterations with 104 markers (53 metal spacing, 12 end-of-line
keep-out, 9 corner spacing, 8 shorts and others). That database was not
used. The sign-off run below judged the filled database
(``8_fill.odb``) in the place of ``final.odb``, with its DEF and GDS.

3. Sign-off
===========

``signoff run signoff/nuc_engine.toml --record`` took 12 minutes and
ended SIGNOFF FAIL. Every check that judges the layout passed: routing
(no marker), DRC (no marker outside the 15 rules that stock blocks
break), LVS, grid, placement, macros, IR drop, power, clocks, corners,
parasitics, constraints, exceptions and SDC, and on the netlist gatesim,
equivalence, structure and crossings. They failed only on pending rows
that no longer had anything under them. Open:

* slack: hold at FF -2.3 ps in both modes, two endpoints: the
  ``core_clk`` to ``cfg_clk`` path from ``u_pix_framing_hold.hold`` into
  ``u_regfile.event_seen[1]``, and a scan input;
* electrical: 20 to 26 pins of one select net in the offset store at up
  to 352.7 ps slew against the 320 ps Liberty limit, and 22 ports that
  meet logic with no buffer between;
* rtl: 419 register next states, 3 outputs and 5 macro inputs not proved
  (section 4 of the README).

.. table:: The table gives the main figures of the sign-off run.

   ==============================  ==========================
   Figure                          Value
   ==============================  ==========================
   Setup slack, func, SS           +67.4 ps
   Hold slack, func, FF            -2.3 ps
   Setup slack, shift, SS          +185.2 ps
   Clock latency, skew             340.3 ps, 68.1 ps
   Port skew                       31.0 ps
   Worst clock-pin slew            43.2 ps
   Wire length, vias               381,726 um, 590,076
   Power (workload)                92.8 mW, 73.0 mW of it in the SRAMs
   Static IR drop                  2.87% (20.1 mV), limit 3%
   Cell area, utilization          8,248.1 um2, 57.9%
   ==============================  ==========================

The project's own checks on the same database: outline PASS (aspect
1.037, SLVT 18.93%, floorplan utilization 55.80%), clocks FAIL
(``core_clk`` skew 87.2 ps against 60, largest insertion delay 435.1 ps
against 400; ``cfg_clk`` skew 4.4 ps and +9.3 ps from its ``core_clk``
side), GDS layers PASS, grid share PASS (M6 16.6%, M7 21.9%, M6 over
macros 19.8% with the crossing signals), scan shift PASS (16 chains,
6,832 flops).

4. Next
=======

pnr-07 buffers every port before the clock tree, repairs slew at global
route with a 20% margin, and gives each hold endpoint that repair leaves
below 4 ps at FF a buffer before its pin, so that the ECO has nothing to
route.
