.. ----------------------------------------------------------------------
.. pnr-20.rst
.. Leaf groups padded against a moving mean, from a clean clone
.. ----------------------------------------------------------------------

====================================================================
pnr-20: early leaf groups padded, SIGNOFF PASS, clock targets missed
====================================================================

1. Run
======

``make SYNTH_THREADS=4 PNR_THREADS=7 ROUTE_THREADS=7 signoff`` ran in a
clean clone at commit d53d8cf with an empty ``build/``, beside pnr-19,
and went through every stage to the sign-off and the own checks. Its
netlist is that of pnr-19 (sha256 8fdb900b), and its placement is bit
for bit that of pnr-19 and of pnr-21. Beyond pnr-19 its tree stage
reads the SRAM arrivals at the start of each round, moves only feed
buffers up the tree, and pads leaf groups that come early against the
mean of every ``core_clk`` register.

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS with 29 checks. Setup +6.2 ps at
SS (``base_tready`` into ``u_stream_out.base_tdata[41]``) and hold
+5.0 ps at FF; the flow's last timing report equals the sign-off's
worst setup and hold in both modes at SS and FF within 0.05 ps. Port
skew 31.3 ps (47.15 ps), clock-pin slew 44.5 ps at TT, static drop
20.1 mV (2.87%), power 92.6 mW. Hold repair took 2,317 buffers after the
tree and 72 at global route. The scan shift simulation (16 chains,
6,791 flops), the four-state run and the latency check passed, and
``make check-views`` passed: the models written from an SDC without
port loads (commit fd68d9c) agree with the routed database.

3. Clock tree
=============

``check_clocks.tcl`` failed: ``core_clk`` skew 63.3 ps (60) and
insertion delay 406.1 ps (400) on the final database at SS.

.. table:: The table gives the core_clk figures at SS, in ps.

   ===========================  ============  ============  ============
   Figure                       Tree          After fill    Final
   ===========================  ============  ============  ============
   Register arrivals            346.4-389.2   342.9-404.9   342.8-406.1
   SRAM arrivals                361.1-386.6   364.7-401.7   364.5-402.8
   Skew with the SRAM pins      42.7          62.0          63.3
   Largest insertion delay      389.2         404.9         406.1
   ===========================  ============  ============  ============

The group step padded 16 groups in three rounds. It took its target, the
mean of every ``core_clk`` register, again in each round, with an 8 ps
limit, while a ``BUFx4`` in front of a group's driver added 21 to 27 ps:
each round raised the mean (352.9, 356.6 and 360.4 ps), and the next
round padded groups that had been on target. The group under
``clkbuf_3_5_0_u_box1.gated_clk``, on target in the first round, came
16 ps early in the third, 9 ps earlier itself once pads on its siblings
had taken load off their common driver and against a target 7.5 ps
higher, got a pad, and set the latest leaves of the routed
tree at 403 to 405 ps, with the SRAMs ``u_box1.u_raw0`` and ``u_raw4``
on its net at 401 to 402 ps. The group of ``clkbuf_3_1__f_core_clk_regs``,
padded in the third round at 9 ps, gave the next latest leaf (400.4
ps). The earliest leaves, those of ``core_clk_regs`` at the west edge,
routed 8 ps before their estimate (344 to 348 ps), and the north leaves
of ``u_box1`` 16 ps after it. Commit 9b97084 keeps the first round's
target and pads only groups more than 13 ps early (pnr-21).
