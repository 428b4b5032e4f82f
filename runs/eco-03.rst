.. ----------------------------------------------------------------------
.. eco-03.rst
.. Step limit ECO, SIGNOFF PASS on the working build
.. ----------------------------------------------------------------------

=================================================
eco-03: step limit ECO, SIGNOFF PASS on the build
=================================================

1. Run
======

``make eco-layout`` ran at the flow of commit 3755d42 on pnr-23's
database (release 1.0.1) in the working build, beside CI and the views
of views-02, from the plan of eco-02. The ECO database then gave
**SIGNOFF PASS** with 29 checks (``signoff run
signoff/nuc_engine_step_limit.toml --record``), which wrote its 20
figures to ``runs/signoff.csv``.

2. Stages
=========

The plan of eco-02 stood: 683 copied cells and 45 new registers, 46
frozen sinks rewired, 8,168 pairs proved equal after 18 counterexamples.
The logic stage then:

* gave four frozen loads of ``u_offset_store.memory_address_q`` (283.0
  to 313.3 ps at SS in pnr-23, against 320 ps) a buffer halfway along
  their nets;
* removed 217 frozen gates left without a load;
* hung the 16 new ``core_clk`` flops on leaves with room, and the 29 new
  ``cfg_clk`` flops on the 18 ``cfg_clk`` leaves, which had 7 free places
  (section 4);
* gave 83 frozen nets a buffer for their new loads, and repaired design
  rules (3 buffers) and setup (20 buffers, 166 new cells sized, 131 of
  them to another threshold voltage), from -237.8 ps to -11.2 ps on the
  placement estimate;
* placed every new cell with the frozen cells locked, at most 19.4 um
  from its first location, and took the wires off 456 nets.

The ECO route ended with no violation in its first try. The first hold
pass buffered two endpoints at FF, ``step_low_q[7]/SI`` (4.8 to 7.8 ps)
and ``u_offsets.u_macro/addr_in[0]`` (5.0 to 16.2 ps); the second found
none below 5 ps.

3. Sign-off
===========

Every check passed. ``frozen`` found every frozen cell in place and the
ports, pins, pin order, outline and clock tree unchanged but for the
listed 45 new clock pins and 217 removed gates; ``equiv`` proved the
database against the copy's netlist and ``rtl`` against the patched RTL;
the bench, coverage and mutants ran on the copy; ``drc`` drew 102 of 506
windows and judged no marker.

.. table:: The table compares the sign-off figures of the ECO database with pnr-23's.

   ===========================  ===========  ===========
   Figure                       pnr-23       eco-03
   ===========================  ===========  ===========
   Setup, func SS               +21.3 ps     +19.8 ps
   Setup, func TT               +152.5 ps    +136.1 ps
   Setup, func FF               +211.3 ps    +197.5 ps
   Setup, shift SS              +180.7 ps    +145.1 ps
   Setup, shift FF              +541.4 ps    +525.2 ps
   Hold, func and shift SS      +16.6 ps     +17.2 ps
   Hold, func TT                +10.7 ps     +11.3 ps
   Hold, func and shift FF      +5.1 ps      +5.7 ps
   Clock skew                   41.8 ps      41.2 ps
   Port skew                    23.4 ps      23.3 ps
   Drop                         2.87%        2.87%
   Power                        92.58 mW     92.68 mW
   Placed cells                 65,439       66,062
   Cell area                    8,145.4 um2  8,218.7 um2
   Cells added, removed         --           840, 217
   Cells resized, moved         --           0, 0
   Nets rerouted                --           1,689
   ===========================  ===========  ===========

The 840 cells added are 683 copies, 45 registers, 4 slew buffers, 83
buffers for new loads, 23 repair buffers and 2 hold buffers, against
the target of 2,562 (eco-01). The worst setup endpoint at SS is a frozen
one, ``u_box1.u_raw4.u_macro/ce_in``, at +19.8 ps against +21.4 ps in
pnr-23, which the ECO route's moved wires explain; the step registers
read +56.7 ps or more (the flow's final timing report).

The project's own checks passed on the same build, with the ECO's
database, SPEF, GDS, views and chain list:

.. code-block:: text

   PASS  check_outline: aspect ratio 1.037, SLVT 16.17 %, floorplan utilization 55.55 %
   PASS  check_clocks: core_clk skew 43.3 ps, insertion 362.2 ps; cfg_clk skew 7.8 ps, offset -2.3 ps
   PASS  check_gds_layers: no shape on M8 M9 V7 V8
   PASS  grid_share: grid takes 16.6 % of M6 and 21.9 % of M7; M6 over macros 19.4 % with signals
   PASS  check_views: 2 SDC and 5 timing model pairs read back, port slacks of every model within tolerance of the flat view
   SCAN SHIFT PASS: 16 chains, 6836 flops
   XCHECK PASS every control output known for 400 core_clk cycles after a reset of 8
   LATENCY PASS: worst latency 2627 cycles, bound 2632 cycles (4 x 648 + 40), 5 to spare

4. Open
========

The ``cfg_clk`` tree of pnr-23 has 18 leaves with 20 sinks each but one
with 13, so 7 of the 29 new ``cfg_clk`` flops fit within the planned
leaf size. Three ways were weighed: every new flop within 20 sinks,
which leaves 22 without a leaf; a new leaf buffer, which changes the
frozen clock tree, against the change's clock tree target; and the
excess spread over the leaves, least loaded first and nearest first.
The stage takes the third, which gives 14 leaves 21 sinks and 4 leaves
22. The ``clocks`` check of the sign-off and the own clock check judge
the result; the item stays in ``signoff/pending`` as
``step_limit_leaf_sinks``.

Repair reported six pin swaps although its move list had none; the
equivalence check proves the result, and no frozen cell was resized.
