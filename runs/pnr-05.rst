.. ----------------------------------------------------------------------
.. pnr-05.rst
.. First clock tree and detailed route
.. ----------------------------------------------------------------------

===============================================
pnr-05: first clock tree and detailed route
===============================================

1. Run
======

The netlist is the RTL of commit 2699f72 (the output word flags reset),
synthesized by ``make synth`` with eight threads in 3 minutes: 63,034
instances, 6,836 flip-flops, 7,463.2 um2 of standard cells. The layout
stages ran with eight threads: placement 19.7 minutes, clock tree
5.7 minutes, global route 5.7 minutes and detailed route 28.5 minutes. The
run was stopped after the ECO stage because detailed route ended with
seven markers that only a floorplan change removes (section 4).

.. table:: The table gives the figures of each stage at SS (setup) and FF
   (hold), with 28 ps setup and 8 ps hold uncertainty and the 5% derates.

   ====================  ==========  =========  ========  ==================
   Stage                 Setup SS    Hold FF    Overflow  Parasitics
   ====================  ==========  =========  ========  ==================
   Placement             +60.7 ps    --         --        placement, ideal
   Clock tree            +7.3 ps     +8.7 ps    --        placement
   Global route          +6.9 ps     -1.2 ps    0         global route
   Detailed route, fill  +53.8 ps    -3.8 ps    --        extracted
   ====================  ==========  =========  ========  ==================

Hold at SS after fill was -7.6 ps. The detailed route has 379,498 um of
wire (M2 87,760, M3 171,811, M4 47,401, M5 56,300, M6 12,105 and M7
4,119 um) and 591,125 vias; global route estimated 472,300 um.

2. Clock tree
=============

The first version of the SRAM taps moved each tap up its tree while the
SRAM was late, against register arrivals measured once before the loop.
The four coefficient banks of the second box stage ended on the clock
gate's own output, 130 to 151 ps after their registers, with a 580 ps slew
at the far tap, and hold repair took 6,298 buffers. The taps now move
only while a move brings the SRAM nearer its registers, against arrivals
measured again after each round, and never onto a gate's output. The
banks then came within -3 to +24 ps of their registers, except the row
statistics bank at +62 ps, and hold repair took 5,146 buffers.

.. table:: The table gives the tree at SS with placement parasitics
   (``scripts/check_clocks.tcl`` on ``5_cts.odb``).

   ===========================================  ==========================
   Figure                                       Value
   ===========================================  ==========================
   ``core_clk`` buffers and inverters           484
   ``core_clk`` sinks                           6,484 registers, 14 SRAMs
   ``core_clk`` insertion delay                 349.9 to 449.5 ps, mean 387.2
   ``core_clk`` skew, registers and SRAMs       99.6 ps (target 60)
   ``cfg_clk`` sinks and skew                   352 registers, 6.5 ps
   ``cfg_clk`` against its ``core_clk`` side    +1.1 ps (target 25)
   Clock gates against the free branch          -10 to +18 ps, no delay
   ===========================================  ==========================

The insertion and skew targets were missed. The far end of the skew is a
few registers and the row statistics bank on long leaf wires.

3. Clock-pin slew
=================

With extracted parasitics the slowest clock pins at TT were the clock
gate of the offset apply stage (68.9 ps) and two phase registers of the
second box stage (65.4 and 56.8 ps), against the 60 ps limit of the
sign-off command for ASAP7. The tree builder hangs them on upper nets
with wires of up to 150 um. The same pins read 72.7, 72.2 and 64.2 ps at
SS. The ECO stage now gives each clock pin above 60 ps at SS a ``BUFx8``
of its own beside it.

4. Detailed route markers
=========================

Detailed route ended with seven M4 spacing markers that stayed through
iterations 5 to 64, one at each joint of two stacked macros: the wire
into the top signal pin (``rdata[0]``) of the lower macro came within
spacing of the upper macro's obstruction. The floorplan now leaves
0.48 um between stacked macros (inside the row halo, so no rows appear
there), and the macro check expects that gap. The next run starts again
from the floorplan.

5. Fill and ECO
===============

Filler placement stopped with DPL-0050 (no filler for the RVT implant),
since only LVT fillers were listed; the fill stage now places the fillers
of all three threshold voltages, and no decap cells, whose M1
obstructions could meet routed pins.

The ECO found three clock pins above 60 ps at SS and 41 hold endpoints
(-3.8 ps at FF), and inserted three clock buffers and 48 hold buffers.
Its detailed route then stopped with DRT-1231 on the scan enable pin of
``u_box2.role_word[0][263]``, a cell that the ECO did not touch and that
had no new cell within 1 um. The error came back after the nets of every
cell within 2 um of a new cell had lost their wires, with new cells kept
a site apart, and without decaps. ``pin_access`` alone on the routed and
on the filled database found an access point for every pin. The ECO
stage now removes the wires around a pin named by DRT-1231 and routes
again, and if the same pin is named again, removes every signal wire and
routes again from the kept guides. The run was stopped during that full
route, since pnr-06 had by then been routed without markers.
