.. ----------------------------------------------------------------------
.. eco-02.rst
.. Step limit ECO with setup repair: design rules missed
.. ----------------------------------------------------------------------

=============================================================
eco-02: step limit ECO with setup repair, design rules missed
=============================================================

1. Run
======

``make eco-layout`` ran on pnr-23's database (release 1.0.1) with the
flow of commit f441eb9 and eco-01's fix, uncommitted then: rare and
inverted matches, and setup repair of the new cells with every frozen
cell don't-touch. Commit 08deb34 holds that fix together with the first
part of this run's own (section 4). The sign-off command then ran on the ECO database
(``signoff/nuc_engine_step_limit.toml``, build/signoff/eco_dev).

.. code-block:: text

   eco_diff: 61991 cells frozen, 62845 changed (+854); 45 new registers, 683 copied cells, 46 rewired sinks, 8168 pairs proved equal
   ECO: setup at SS before repair -252.7 ps
   ECO: setup at SS after repair -11.2 ps (placement estimate)

The proof took 19 rounds. Repair sized 189 new cells (145 of them to
another threshold voltage) and added 47 buffers. The ECO route ended
with no violation in its first try, and the hold passes found no
endpoint below 5 ps at FF or SS, so they added nothing.

2. Sign-off
===========

28 checks passed, among them frozen (every frozen cell in place, ports,
pins, pin order, outline, the clock tree but for the 45 new clock pins,
217 removed gates listed), equiv against the copy's netlist, rtl, bench,
coverage, mutants, gatesim, slack in every mode and corner, drc, lvs and
ir. Two failed.

.. code-block:: text

   FAIL  electrical   3 of 13 items passed, 246 s
           fail slew/func/SS: 78 pins over; worst eco_625/B 0.4624 ns (at most 0.32), eco_383/A 0.4624 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _58001_/Y 30.6 fF (at most 23.04)
           fail slew/func/TT: 1 pins over; worst u_offset_store.memory_address_q[0]$_DFF_P_/D 0.3202 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nuc_engine-step_limit: run once with --record, and commit it

.. table:: The table compares the sign-off figures of the ECO database with pnr-23's.

   ===========================  ===========  ===========
   Figure                       pnr-23       eco-02
   ===========================  ===========  ===========
   Setup, func SS               +21.3 ps     +20.6 ps
   Setup, func TT               +152.5 ps    +148.5 ps
   Setup, func FF               +211.3 ps    +205.2 ps
   Setup, shift SS              +180.7 ps    +72.2 ps
   Setup, shift FF              +541.4 ps    +522.0 ps
   Hold, func and shift SS      +16.6 ps     +17.2 ps
   Hold, func TT                +10.7 ps     +11.3 ps
   Hold, func and shift FF      +5.1 ps      +5.1 ps
   Clock skew                   41.8 ps      41.9 ps
   Port skew                    23.4 ps      22.9 ps
   Drop                         2.87%        2.87%
   Power                        92.58 mW     92.68 mW
   Placed cells                 65,439       65,997
   Cells added, removed         --           775, 217
   Cells resized, moved         --           0, 0
   Nets rerouted                --           1,611
   ===========================  ===========  ===========

3. Diagnosis
============

The 78 slew misses and the capacitance miss are one net. ``_58001_``, a
frozen AOI21x1, gives the reset term of the register file's write
enables, and the copied cones of the new live and pending registers put
40 loads on it. Repair left it as it was, because its driver was
don't-touch. The miss at ``memory_address_q[0]`` is a frozen net that
the ECO touched in no way: its long wire from ``place2878`` read 313 ps
at SS in pnr-23 against the 320 ps limit, and the ECO route moved it.

4. Fix
======

The logic stage now gives every frozen net with three new loads or more
a buffer that drives the new loads (83 nets), sets the frozen nets
don't-touch as well as the frozen cells, and runs ``repair_design``
before the setup repair, which then acts on new nets only. A second
trial of that stage alone (``signoff --only electrical``) cleared the 78
misses and the capacitance miss, and left ``memory_address_q[0]/D`` at
0.3291 ns at SS. So every frozen load above 85% of the slew limit at SS
in the frozen database, read with its own SPEF before the ECO, now gets
a buffer halfway along its net: four loads of ``memory_address_q``, at
283.0 to 313.3 ps. The ``record`` check needs a row of the ECO
configuration in ``runs/signoff.csv``, which ``signoff run --record``
writes. Run eco-03 has the fix.
