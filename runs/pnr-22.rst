.. ----------------------------------------------------------------------
.. pnr-22.rst
.. New netlist and shift constraints from a clean clone
.. ----------------------------------------------------------------------

==============================================================
pnr-22: new netlist and shift constraints from a clean clone
==============================================================

1. Run
======

``make SYNTH_THREADS=4 PNR_THREADS=6 ROUTE_THREADS=6 signoff`` ran in a
clean clone at commit bd6a8a1 with an empty ``build/``, from 21:33 to
23:35, beside the work on the timing models and the hold ECO. It tried
the release candidate's netlist and constraints before the release run:
synthesis with its pass-through buffers in net order (repro-02), the
``shift`` mode defined once in the constraints, and cell mirroring in a
session of its own after the placement and tree stages. The hold ECO
was still one pass, and the timing models were still the writer's.

The netlist had sha256 6af88c18, the same as the helper runs of repro-02
in four other folders. The placed database and the tree stage's
database came out byte for byte equal to those of pnr-23, which ran at
8 threads in another folder (section 4).

2. Sign-off
===========

The sign-off command gave SIGNOFF FAIL: 28 checks passed, and
``mutants`` stopped on a fault of the command itself, not of the design:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 113 s
           error run: the bench did not start: prlimit: failed to execute
           .../mutants/bench0/test=narrow.sh: Text file busy

The script was still open for writing when the command started it.
``signoff run signoff/nuc_engine.toml --only mutants`` on the same
build, with its own ``--out``, then passed (2 of 2 items, the four
control survivors listed in the README). Every own check passed, and so
did the scan shift simulation (16 chains, 6,791 flops), the four-state
run and the latency check (2,627 of 2,632 cycles).

.. table:: The table gives the worst slack of the flow and the sign-off, in ps.

   ======  ======  ======  ==========  ==========
   Mode    Corner  Check   Flow        Sign-off
   ======  ======  ======  ==========  ==========
   func    SS      setup   +20.9       +20.9
   func    SS      hold    +17.3       +17.3
   func    FF      setup   +211.0      +211.0
   func    FF      hold    +3.6        +3.6
   shift   SS      setup   +180.7      +180.7
   shift   SS      hold    +17.3       +17.3
   shift   FF      setup   +541.4      +541.4
   shift   FF      hold    +3.6        +3.6
   ======  ======  ======  ==========  ==========

The flow now reads every figure as the sign-off does. In pnr-21 the
flow's shift session held ``scan_en`` on its own terms and read hold at
SS 4.8 ps below the sign-off. With one definition of the mode in the
constraints, both take the same reference register for the port
budgets.

The single hold ECO pass buffered ``u_box1.u_raw4.u_macro/ce_in`` at FF
(0.5 ps to 13.4 ps), and its route then took
``u_box1.u_colsq.u_macro/addr_in[6]``, which it had not touched, to
3.6 ps. That is the fault that the hold ECO passes of pnr-23 repair.

3. Clock tree and layout
========================

``scripts/check_clocks.tcl`` passed: ``core_clk`` skew 46.5 ps (60),
insertion delay 361.8 ps (400), ``cfg_clk`` skew 4.1 ps and offset
-6.2 ps (25). The sign-off gave a port-register skew of 23.7 ps
(47.15) and a clock-pin slew of 45.6 ps at TT (60). The static drop was
2.87% (20.1 mV), the power 92.6 mW on the bench workload, and 65,436
cells were placed. The grid took 16.6% of M6 and 21.9% of M7, 19.3% over
the macros with the signals.

4. Repeatability
================

pnr-22 and pnr-23 ran in two folders, at 6 and at 8 threads for the
placement and routing stages. Their netlists, synthesis databases,
placed databases and tree databases were equal byte for byte:

.. code-block:: text

   build/synth/nuc_engine.v    6af88c18  both runs
   build/synth/nuc_engine.odb  22c8e256  both runs
   build/pnr/3_place.odb       identical
   build/pnr/5_cts.odb         identical

Before this run, two reruns of the tree stage on pnr-21's placed
database at 4 threads each turned two cells (``hold9662``, ``_79096_``)
another way, because ``optimize_mirroring`` visits nets in the order of
their memory addresses and keeps flips that leave the wire length
unchanged. With mirroring in a fresh session, three reruns wrote
byte-identical databases, DEFs and reports, and two reruns of the
placement repair from one stitched database wrote identical databases.
