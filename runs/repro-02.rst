.. ----------------------------------------------------------------------
.. repro-02.rst
.. One netlist in any folder, locale and Yosys install
.. ----------------------------------------------------------------------

=========================================================
repro-02: one netlist in any folder, locale and install
=========================================================

1. Cause
========

Synthesis gave the netlist 8fdb900b in three clean clones of pnr-21,
37ccbb28 in pnr-16 on an earlier machine, and 1ff4cce9 in a clean rebuild
on a third machine, each with 61,991 cells. At commit 0679c1e, which has
the synthesis inputs of pnr-21, the netlist also moved on this machine.
One ``make platform synth`` and twelve runs of the ORFS Yosys steps
(``1_2_yosys.v`` as the target) each varied one condition, and the
Yosys work folder of each run had a path of its own length. The
canonicalized RTLIL (``1_1_yosys_canonicalize.rtlil``) was bced6978 in
all thirteen.

Every netlist held 441,971 lines, and every statement but the
pass-through buffers was the same and in the same place. The 4,601
buffers that Yosys's ``insbuf`` adds (``_94595_`` to ``_99195_``) joined
the same pairs of nets, under other numbers. The content was the same,
and only the names and order of these buffers moved.

The netlist followed the length of the work folder's path and the
locale, and nothing else that was varied. Runs with paths of one length
agreed under a different CPU set, with address randomization off, with
``HOME`` empty, with ``TMPDIR`` moved and with a 300-character variable
added. Setting ``LC_ALL=C`` moved it.

The ORFS synthesis script was run with a design dump before each of its
top-level commands. Two runs with paths of different lengths had the
same design up to ABC and after it, and first differed after
``splitnets``. There, 73,394 lines of wire declarations and attributes
came in another order, and the sorted dumps were equal. ``splitnets``
keeps the wires to split in a ``std::map`` keyed by the wire's address
and creates the new wires in that order. Address randomization shifts
every address alike and keeps that order, but the heap layout changes
with the length of the strings that Yosys holds, such as paths and the
locale. ``opt_clean`` then rebuilds the connections in wire order, and
``insbuf`` numbers its buffers in the order of the connections.

The ABC script (``abc_speed.script``) has no time limit, since
``upsize`` and ``dnsize`` take none unless given ``-T``, and ``&dch``
picks no random choices by default. The OpenROAD step wrote the same
database (43b55d74) from two equal netlists.

One more difference comes from the install. Yosys's techmap writes 276
``src`` attributes that name its ``techmap.v`` by the folder Yosys is
installed in. Yosys copied to another folder wrote a netlist that
differed from the installed Yosys's only in the folder part of those
lines:

.. code-block:: text

   (* src = "<install folder>/bin/../share/yosys/techmap.v:287.21-287.22" *)

2. Fix
======

Yosys writes the pass-through connections as assign statements
(``SYNTH_INSBUF=0``). ``synth.sh`` deletes the ``src`` attributes and
fails if one is left. ``flow/synth/insert_buffers.py`` then turns the
assigns into the buffer cell that ORFS uses (``MIN_BUF_CELL_AND_PORTS``),
numbered on from the highest number in the netlist in the order of the
nets they drive, and ORFS writes the database from the new netlist. The
buffer step takes 1.4 s. ``tests/insert_buffers_fails.sh`` runs in CI. It gives
one netlist for two orders of the same assigns and fails on a constant,
unequal widths, an undeclared net, a net driven twice, an operator, two
modules and a missing file. With the sort taken out of the script, its
order case failed.

Against the netlists before the fix, the new netlist has every other
statement equal and in the same order, and the 4,601 buffers join the
same pairs of nets. The cell report is unchanged:

.. code-block:: text

   insert_buffers: 4601 buffers for 4558 assign statements
   standard cells                          61991
   buffers                                  9791
   flip-flops                               6795
   standard cell area (um2)               7348.8

3. Results
==========

The table gives the netlist of each run, as the first eight digits of
its SHA-256. "Path" is the length of the Yosys work folder's path
relative to the first run of its group.

.. table:: The table gives the netlists before and after the fix.

   ==========================================================================  =======  ========
   Run                                                                         Commit   Netlist
   ==========================================================================  =======  ========
   ``make platform synth`` in the clone, four CPUs                             0679c1e  c6af3590
   Yosys steps, path +0, two runs                                              0679c1e  9ccc5ebf
   Yosys steps, path +0, 300-character variable added                          0679c1e  9ccc5ebf
   Yosys steps, path +1, three runs (two with the database)                    0679c1e  7a31c724
   Yosys steps, path +1, ``LC_ALL=C``                                          0679c1e  94b3aac2
   Yosys steps, path +3, four CPUs                                             0679c1e  36fb1be5
   Yosys steps, path +3, one CPU                                               0679c1e  36fb1be5
   Yosys steps, path +3, ``setarch -R``                                        0679c1e  36fb1be5
   Yosys steps, path +3, ``HOME`` empty                                        0679c1e  36fb1be5
   Yosys steps, path +3, ``TMPDIR`` moved                                      0679c1e  36fb1be5
   ``make platform synth`` in the clone, 2 threads                             2bec3b3  38887c09
   Second clone, path +58, ``LC_ALL=C``, ``HOME`` empty, 2 threads             2bec3b3  38887c09
   Third clone, ``LANG``, ``TERM`` and ``TZ`` set, ``setarch -R``, 4 threads   dd9004a  38887c09
   ``make synth`` in the clone, 2 threads                                      0af4c11  6af88c18
   Fourth clone, path +58, Yosys from another folder, ``LC_ALL=C``, 2 threads  0af4c11  6af88c18
   ``make synth`` in the clone, 4 threads                                      038bb7f  6af88c18
   ==========================================================================  =======  ========

The last six runs wrote one database (22c8e256) and one cell report.
Commit 2bec3b3 brings the sorted buffers, 0af4c11 the deletion of the
``src`` attributes, and 038bb7f a tie-break of the sort that changes no
netlist here. The thread count of synthesis is that of OpenROAD,
since Yosys runs on one thread, and it did not change the netlist. One
run of the Yosys steps with ``YOSYS_MAX_THREADS=4``, followed by the
deletion and the buffer step of 0af4c11, also gave 6af88c18, so the
thread pool most likely moved the netlist of repro-01 through the same
buffer order. Yosys still runs on one thread, which keeps any other order that
follows addresses the same from run to run.

4. Not run and still open
=========================

The netlists of pnr-16, pnr-21 and the third machine are not at hand, so
it is not shown that they differed only in buffer names. Their equal
cell counts fit that. Between machines the netlist can still move with
another build of Yosys, ABC or OpenROAD, or of the C and math libraries
that they load, and no such machine was available. ``yosys -V`` is part
of the synthesis digest, but two builds with one version string are not
told apart.

The netlist of commit 0af4c11 is not pnr-21's, and no layout has been
built from it. ``make ci`` was not run. The new test ran on its own and
gave 10 passed, 0 failed. Release 1.0 stays the layout of commit 9b97084.
