.. ----------------------------------------------------------------------
.. pnr-18.rst
.. SRAM tap undo rule and delay pads, stopped by a machine shutdown
.. ----------------------------------------------------------------------

===================================================================
pnr-18: SRAM taps undone only when no better, and padded when early
===================================================================

1. Run
======

pnr-18 reran the stages from the clock tree on in a copy of pnr-16's
``build/``, on pnr-16's netlist, with the tree stage of commit 9996df0
(uncommitted on top of commit 2e9cfd4 at the time, 7 threads). Beyond
pnr-17 it

* undoes a tap move only when the SRAM's error is no smaller than
  before, whatever its sign;
* puts ``BUFx4`` delay pads in front of the feed or tap of an SRAM that
  stays more than 15 ps before its registers.

The run reached fill and its extraction; the machine was shut down in
the ECO stage, so no ECO, final database or sign-off run exists.

2. Clock tree
=============

Global route read setup -10.3 ps at SS and hold +6.2 ps at FF with its
own estimates. On the routed database after fill, with its extracted
SPEF at SS (``scripts/check_clocks.tcl``):

.. table:: The table gives the core_clk figures after fill, at SS, in ps.

   ===========================  ===========  ===========  ===========
   Figure                       pnr-16       pnr-17       pnr-18
   ===========================  ===========  ===========  ===========
   Register arrivals            --           305.5-364.8  306.0-361.5
   SRAM arrivals                --           282.1-376.8  309.3-356.6
   Skew with the SRAM pins      101.0 (1)    94.6         55.6
   Largest insertion delay      396.2 (1)    376.8        361.5
   ===========================  ===========  ===========  ===========

(1) On pnr-16's final database, after the ECO; the other columns are
taken before it.

The tree stage's estimate of ``u_stats.u_colstat1`` was 322.3 ps against
356.6 ps routed: the tap-move loop read each SRAM's arrival after
another SRAM's tap had been edited in the same round, when the edited
net had no parasitics yet, and one reading came out 44 ps off. Commit
d53d8cf reads every SRAM's arrival at the start of a round.
