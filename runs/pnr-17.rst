.. ----------------------------------------------------------------------
.. pnr-17.rst
.. Branch registers, BUFx12f SRAM taps and feeds that follow their net
.. ----------------------------------------------------------------------

=====================================================================
pnr-17: branch registers to leaves, stronger SRAM taps, stopped early
=====================================================================

1. Run
======

pnr-17 reran the stages from the clock tree on in a copy of pnr-16's
``build/``, on pnr-16's netlist, with the first three changes of the
tree stage that commit 9996df0 later holds, in a working tree at commit
2e9cfd4 (uncommitted, 7 threads):

* registers on branch nets move to the nearest leaf below;
* the SRAM taps are ``BUFx12f`` instead of ``BUFx8``;
* a feed buffer moves beside the driver of the higher net when its
  input moves up.

The run was stopped after fill, before the ECO: the clock figures below
decided the next change. No sign-off run was made on it.

2. Clock tree
=============

The branch-register step moved three registers
(``u_stats.threshold[8]``, ``u_frame_ctrl.take``,
``u_box2.phase_hot[0]``). Global route read setup -10.2 ps at SS and
hold +6.1 ps at FF with its own estimates.

On the routed database after fill, with its extracted SPEF at SS, the
``core_clk`` registers arrived at 305.5 to 364.8 ps (59.2 ps of skew)
and the skew with the SRAM clock pins was 94.6 ps. The tree stage's
estimate of each SRAM's arrival came within about 15 ps of the routed
figure. Three causes stood out:

* ``u_stats.u_colstat0`` arrived at 282.1 ps, on the root net of
  ``core_clk_regs``, and ``u_stats.u_colstat1`` at 376.8 ps, one level
  lower. The tap-move step compared the distances to the target, so a
  move that went from 47 ps late to 43 ps early was undone.
* The tap of ``u_stats.u_rowstat`` moved up with its buffer at the pin
  and hung 110 um of wire on the level-2 net above 23 leaves, which came
  15 to 40 ps after the other leaves.
* The 20 leaves at the east edge arrived at 306 to 313 ps, the west
  leaves at 317 to 328 ps, against a register mean of 329 ps; the late
  end was the subtree of ``clkbuf_3_7`` (337 to 365 ps).

pnr-18 changed the undo rule and added delay pads for early SRAMs;
commit d53d8cf added the feed-only moves and the early leaf groups.
