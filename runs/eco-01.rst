.. ----------------------------------------------------------------------
.. eco-01.rst
.. First step limit ECO: cone copies at synthesis sizes
.. ----------------------------------------------------------------------

============================================================
eco-01: first step limit ECO, cone copies at synthesis sizes
============================================================

1. Target
=========

The patched copy of the sources (``eco/step_limit``, commit 7bdc9de) was
synthesized by the frozen synthesis script into ``build/step_limit``.
The synthesis script's own count gives 61,991 standard cells for the
frozen netlist and 62,845 for the copy's, a difference of 854. The
change request allows three times that difference, repair and hold
buffers included, so the target of the change is at most **2,562 cells
added**. It was derived from the two netlists before any ECO stage ran,
and it is the ``cells_added`` goal of ``signoff/nuc_engine_step_limit.toml``.

The difference is far above the logic that the change adds (45 flops and
a few hundred gates), because the timing-driven mapping of a flat block
places its gates anew wherever an input changes.

2. Plan
=======

``flow/eco/eco_diff.py`` compares the two netlists by value. Every net
of both is simulated on 8,192 random states of the registers, ports and
SRAM outputs, a sink (register ``D``, clock gate enable, SRAM input,
output port) is unchanged when its net has the frozen sink's value, and
the cone of a changed sink is copied from the new netlist until it meets
a net that the frozen netlist also drives, directly or inverted.

The first version trusted the simulation. A trial with a register behind
a 12-bit address decode showed why it cannot: the read data register of
the new address took its new value in one pattern of 4,096, the
simulation saw no change, and the sink was left as it was. Every pair
that the plan takes as equal, sink or cut, is now proved by ABC's
combinational equivalence check on the two netlists, with the register
outputs as free inputs. Each counterexample becomes a simulated pattern
with 64 variants around it, and the plan is derived again, until ABC
proves every pair. On the real netlists the first round saw 29 changed
sinks and the proof found 17 more (the read data, the error responses
and ``irq``).

.. code-block:: text

   eco_diff: round 1, 0 counterexamples: 45 new registers, 514 copied cells, 29 rewired sinks, 8042 pairs to prove
   eco_diff: 61991 cells frozen, 62845 changed (+854); 45 new registers, 765 copied cells, 46 rewired sinks, 8164 pairs proved equal

This run's plan matched nets by value only when the rarer value took 32
patterns or more, and had no inverted match.

3. Logic stage and route
========================

``flow/eco/eco_logic.tcl`` added the 765 cells and 45 registers to
pnr-23's ``final.odb``, rewired 46 frozen sinks (the 30 step registers of
the recursion, 13 read data bits, the two error responses and ``irq``)
and removed the 242 frozen gates that were left without a load. The new
cells were placed with every frozen cell locked, at most 19.2 um from
their first locations, and 470 nets lost their wires. The frozen flow's
ECO route routed them with no violation in its first try.

4. Timing
=========

.. table:: The table gives the flow's worst slack after the ECO route, in ps.

   ======  ======  =======  ======
   Mode    Corner  Setup    Hold
   ======  ======  =======  ======
   func    SS      -241.6   +17.3
   func    FF      +170.1   +5.1
   shift   SS      +67.2    +17.3
   shift   FF      +493.6   +5.1
   ======  ======  =======  ======

All 228 setup misses at SS end on the recursion's step registers. The
worst starts at the divider's quotient and takes 14 copied gates, most
of them ``x1`` RVT cells, to ``step_high_q[6]``:

.. code-block:: text

   102.0  447.4 ^ u_offset_store.u_recursion.u_divider.quotient[0]$_SDFF_PN1_/QN (SDFHx1_ASAP7_75t_L)
   112.6  617.6 v _44182_/Y (INVx1_ASAP7_75t_R)
   118.1  735.7 ^ eco_16/Y (OAI21x1_ASAP7_75t_R)
   ...
   102.8 1409.3 ^ eco_139/Y (AOI21x1_ASAP7_75t_R)
          -241.6   slack (VIOLATED)

The copies keep the sizes that synthesis chose with ideal wires, and the
frozen inverter after the quotient now drives 14.4 fF with a 166 ps
slew. The run was stopped here, before its hold passes.

5. Fix
======

The logic stage repairs setup after it places the new cells: the frozen
cells are set don't-touch, so that repair sizes and buffers only new
cells and the nets that they drive or load, and ``repair_timing`` runs
with a 20 ps margin on the placement estimate. Its default move list
stopped with RSZ-3006 ("Failed to insert buffer before loads") on a net
whose loads were don't-touch, so the stage gives it the moves ``sizeup``
and ``buffer`` only, which rewire no frozen cell. The plan now also
matches nets whose rarer value took 2 patterns or more, since the proof
rejects a wrong match, and takes an inverter where the frozen netlist
drives the complement. Run eco-02 has both.
