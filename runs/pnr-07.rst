.. ----------------------------------------------------------------------
.. pnr-07.rst
.. Buffered ports and the recorded sign-off run
.. ----------------------------------------------------------------------

=================================================
pnr-07: buffered ports, the recorded sign-off run
=================================================

1. Run
======

The netlist and placement are those of pnr-06 (RTL of commit 2699f72).
From the clock tree on, the stages ran again with eight threads after
commit ddebfcd: every port buffered before the tree (154 inputs and 214
outputs), repair at global route with a 20% slew and 10% capacitance
margin, and an RVT buffer before each of the nine endpoints still below
4 ps of hold at FF after that repair. Global and detailed route took
24.2 minutes together, and detailed route ended with no marker.

.. table:: The table gives the flow's own figures of each stage.

   ====================  ==========  ==========  ========  ===================
   Stage                 Setup SS    Hold FF     Overflow  Parasitics
   ====================  ==========  ==========  ========  ===================
   Clock tree            +13.0 ps    +6.1 ps     --        placement
   Global route          +13.1 ps    +1.9 ps     0         global route
   Detailed route, fill  +42.5 ps    -1.4 ps     --        extracted
   ====================  ==========  ==========  ========  ===================

Hold repair took 4,377 buffers at the clock tree.

2. ECO
======

No clock pin was above 60 ps at SS, and no cell of a missing hold path
had a slower threshold voltage left. The ECO's routed round changed ten
cells; its route stopped with DRT-1231 for the third time, on a scan pin
of a cell it had not touched, and the route from the kept guides ended
with 121 markers. That database was set aside, and the ECO stage now
keeps the filled database unchanged as ``final.odb`` in that case
(commit of this record). The run below judged that database.

3. Sign-off
===========

``signoff run signoff/nuc_engine.toml --record`` took 11 minutes and
ended SIGNOFF FAIL. Every check that judges the layout or the netlist
passed, among them routing (no marker), DRC (no marker outside the rules
that stock blocks break), LVS, grid, placement, macros, IR drop, power,
clocks, corners, parasitics, constraints, exceptions, SDC, gatesim,
equivalence, structure and crossings; they failed only on pending rows
that had nothing under them, which are now removed. Open, and listed in
``signoff/pending``:

* slack: hold -2.9 ps at SS (one endpoint, ``scan_in[11]`` into
  ``u_stats.word_value[43]/SI``) and -1.4 ps at FF (four endpoints, worst
  ``u_stream_in.phase[1]`` into ``u_box1.u_sum_square.sum_delay[0][6]/SI``;
  also ``u_regfile.event_seen[1]`` and ``u_box1.role_word[92]``), the same
  in both modes;
* electrical: 39 to 61 pins of the offset store's fetch select net over
  the 320 ps Liberty slew limit, worst 353.3 ps at SS and 369.6 ps at FF.
  The port-buffer item of pnr-06 passes;
* rtl: 419 register next states, 3 outputs and 5 macro inputs not proved.

.. table:: The table gives the main figures of the sign-off run.

   ==============================  ==========================
   Figure                          Value
   ==============================  ==========================
   Setup slack, func, SS           +46.9 ps
   Setup slack, shift, SS          +172.2 ps
   Hold slack, SS and FF           -2.9 ps, -1.4 ps
   Clock latency, skew             338.3 ps, 67.8 ps
   Port skew                       31.1 ps
   Worst clock-pin slew            43.2 ps
   Wire length, vias               382,140 um, 590,609
   Power (workload)                92.9 mW, 73.0 mW in the SRAMs
   Static IR drop                  2.87% (20.1 mV), limit 3%
   Cell area, utilization          8,263.1 um2, 57.9%
   Placed cells                    66,569
   ==============================  ==========================

The worst path of each timing report, the overflow, the router's markers
and the drop are in ``pnr-07_excerpts.txt``; the drop map of VDD is
``pnr-07_drop_vdd.png`` (white no drop, red 20.1 mV, grey no pin), and
the layout is ``layout.png``.

4. Own checks
=============

On the same database: outline PASS (aspect 1.037, SLVT 18.87%,
floorplan utilization 55.80%); clocks FAIL (``core_clk`` skew 87.2 ps
against 60, largest insertion delay 435.1 ps against 400, with
placement parasitics; ``cfg_clk`` skew 4.4 ps, +9.3 ps from its
``core_clk`` side); GDS layers PASS; grid share PASS (M6 16.6%, M7 21.9%,
M6 over the macros 19.8% with the crossing signals); scan shift PASS
(16 chains, 6,832 flops); four-state PASS; latency PASS (2,627 cycles
against 2,632).

5. Next
=======

The hold misses are a few ps on scan inputs and the slew miss is one
net: both need a repair before detailed route (a hold margin on scan
paths at global route, a buffer tree on the select net), since the
ECO's route cannot run on this database. The clock skew and insertion
targets need the far leaves of the tree shortened.
