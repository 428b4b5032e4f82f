.. ----------------------------------------------------------------------
.. pnr-19.rst
.. Tree stage of commit 9996df0 from a clean clone, stopped in the ECO
.. ----------------------------------------------------------------------

=============================================================
pnr-19: SRAM taps of pnr-18 from a clean clone, stopped early
=============================================================

1. Run
======

``make SYNTH_THREADS=4 PNR_THREADS=7 ROUTE_THREADS=7 signoff`` ran in a
clean clone at commit 9996df0 with an empty ``build/``, beside pnr-20
(commit d53d8cf) in another clean clone, on a machine that had been
replaced since pnr-16. Both clones synthesized the same netlist, sha256
8fdb900b52b0c43c25c3d920361d6d2d51e68d07be6f03f8f874fa5fb1840d68, with
61,991 cells and 6,795 flops as in pnr-16. The synthesis inputs are
those of pnr-16 (commit 72a0ff3), whose netlist had sha256 37ccbb28, so
the netlist is shown to repeat across folders on one machine but not
across the two machines. The run was stopped in the ECO route, once its
routed clock figures were read, to give its cores to pnr-21.

2. Clock tree
=============

.. table:: The table gives the core_clk figures at SS, in ps.

   ===========================  ================  ================
   Figure                       Tree, estimate    After fill, SPEF
   ===========================  ================  ================
   Register arrivals            332.1-382.7       337.6-394.0
   SRAM arrivals                342.6-394.9       338.1-408.8
   Skew, registers              50.6              56.3
   Skew with the SRAM pins      62.8              71.1
   Largest insertion delay      394.9             408.8
   ===========================  ================  ================

The latest pins were the SRAMs ``u_box1.u_raw1`` and ``u_box1.u_raw4``,
which the tree stage had given a delay pad each and then estimated at
393.8 and 395.8 ps against a register mean of 354.1 ps. The tap and pad
loops of this commit read each SRAM's arrival after other taps had been
edited in the same round, when the edited nets had no parasitics yet,
which put one reading 44 ps off in pnr-18. pnr-20 reads every arrival
at the start of a round and gave these two SRAMs no pad (375.9 and
387.4 ps against 369.9 ps at its tree stage).
