.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their cover
.. ----------------------------------------------------------------------

========================
NUC Engine Design Review
========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Each finding below keeps its failing case, its severity, the fix taken
into the specification and the test or run that covers it. Bench runs are
named by their ``+test`` plusarg (NUC Engine Testbench, section 3), model
self-tests by their function in ``model/test_model.py``, and CI is the test
command ``make ci``. A figure with a run name comes from that run's record
or sign-off. The floorplan check was run on the placed database of pnr-09
for this table, and the pnr-09 record does not list it. Where part of a fix
has no cover, the cover says so. The release run, pnr-23, ran every
sign-off check and project check named below again on the released layout
and passed them all; the figures of the table stay those of the runs that
they name, and pnr-23's are in its record.

.. table:: The table lists the findings of the first review.

   ====  ========  ============================================  ============================================  ==============================================================
   ID    Severity  Failing case                                  Fix                                           Cover
   ====  ========  ============================================  ============================================  ==============================================================
   R1    serious   Macro columns split the core into M1 to M4    Columns flush north, at most 168 um tall,     Floorplan check (``scripts/check_floorplan.tcl``, CI), passed
                   islands, and the clock entry fell under a     leaving a 44 um corridor along the south      on the placed database of pnr-09: columns flush north, a
                   macro                                         edge                                          corridor of at least 40 um, the ``core_clk`` entry within 10
                                                                                                               um of 100/205 of the core width. The columns came out 169.44
                                                                                                               um tall with the 0.48 um stack gaps, which leaves a 48.72 um
                                                                                                               corridor. Global-route overflow 0 (pnr-09)
   R2    serious   Flop-to-flop budget of 870 ps left out        750 ps of logic per stage, 590 ps for the     Sign-off setup at SS on every path, loops included: +11.8 ps
                   clock-to-output and setup, so every stage     read-modify-write loops                       (pnr-09). The loops were last reported on their own in pnr-04,
                   missed by ~100 ps                                                                           and no later run reports them apart
   R3    serious   A 50 um feed array with offset VSS could not  40 um array of VDD and VSS feed pairs on M7,  Sign-off ir with the 36 feed pairs as ``power.sources``: 2.87%
                   hold the drop within 3%                       logic budget of 50 mW                         on VDD, 2.85% on VSS, estimates (pnr-09). Sign-off power of
                                                                                                               the logic 20.0 mW, an estimate (pnr-09). Grid share
                                                                                                               (``scripts/grid_share.tcl``): M6 16.6%, M7 21.9% (pnr-09)
   R4    serious   Clock gates shut at power-up kept registers   Every gate enable is ORed with its domain's   ``reset_core`` and ``reset_cfg`` (resets of one domain,
                   out of the synchronous reset, so phantom      reset and the minimum reset covers one latch  minimum-length ones among them), ``reset_both`` (both resets
                   beats left                                    phase                                         at the minimum length from 16 random states). Sign-off
                                                                                                               gatesim: all 12 runs on the synthesized and the final netlist
                                                                                                               from three random starts and from all ones (pnr-09).
                                                                                                               Four-state check after a minimum-length reset
                                                                                                               (``scripts/xcheck.sh``, pnr-09)
   R5    serious   Ports took a transfer at the first edge of a  Ready and valid outputs gated by the          Handshake-in-reset check at every clock edge of every run (NUC
                   reset and core-register writes during a core  synchronized reset, CTRL, COMMIT and STATUS   Engine Testbench, section 2). ``reset_core`` expects SLVERR
                   reset were lost with OKAY                     give SLVERR during a core reset               from CTRL, COMMIT and STATUS inside a core reset
   R6    minor     The column table did not close (overlap and   Columns recomputed from the LEF widths,       Floorplan check (CI) on the placed database of pnr-09: no
                   gaps of 1.67 and 0.28 um)                     back-to-back columns abut                     overlap, every gap between facing macros 0, 0.48 um (stack) or
                                                                                                               at least 14 um
   R7    minor     Buses crossing macros on M6 were not          Crossing buses counted with the grid's M6     Grid share (``scripts/grid_share.tcl``) with the routed
                   budgeted                                      share                                         signals over the macros: 19.3% of the M6 tracks over the
                                                                                                               macros (pnr-09). The check judges the total, and two macros
                                                                                                               reach 25.7% (``u_box1.u_raw1``) and 25.5%
                                                                                                               (``u_stats.u_rowstat``). Global-route overflow 0 (pnr-09)
   R8    minor     A frame could run with eps new and gain old,  Separate window registers for each stripe,    ``narrow`` (two sets, every setting changed, writes during
                   and one window could not serve two stripes    commit register, active-set status bit        each frame), ``axil`` (commits at eight distances from a frame
                                                                                                               start, ``STATUS.ACTIVE_SET`` after each start)
   R9    minor     ``a`` = 1.0 wrapped to 0 in 16 bits, so base  ``a`` saturates at 0xFFFF before ``b`` is     ``edges`` frame 0 (EPS 0, ``a`` saturates, ``D`` = 0) and
                   fell to 0 along strong edges                  formed                                        frame 1 (strong edges). Model self-test
                                                                                                               ``test_coefficient_saturates``
   R10   minor     Reset synchronizer flops cannot be scan       The four synchronizer flops stay out of the   Scan swap (``flow/pnr/scan_swap.tcl``) stops unless it keeps
                   flops                                         chains                                        out exactly four synchronizer flops. Floorplan check (CI) on
                                                                                                               pnr-09: no synchronizer in a chain. Scan shift simulation
                                                                                                               (``scripts/scan_shift_sim.py``): 16 chains, 6,941 flops
                                                                                                               (pnr-09)
   R11   minor     Three buses must reach all five rotating raw  Buses named, their stages counted in the      Latency bound checked on every output beat of every steady
                   banks                                         latency budget                                frame, in every run but ``backpressure``, whose sources pause.
                                                                                                               Worst 2,627 of 2,632 cycles in ``workload``
                                                                                                               (``scripts/latency_check.py``, pnr-09). Sign-off setup at SS
                                                                                                               +11.8 ps (pnr-09)
   R12   minor     The row statistics bank faced no channel      Bank placed in statistics column A facing     Floorplan check (CI) on pnr-09: ``u_stats.u_rowstat`` in the
                   with its users                                the statistics channel, 128-bit register at   column that faces the statistics channel. Every run compares
                                                                 its pins                                      the offset unload, which carries the row statistics, with the
                                                                                                               vectors. Sign-off setup at SS +11.8 ps (pnr-09)
   ====  ========  ============================================  ============================================  ==============================================================

2. Second review
================

A second reading of the plan against the requirements found four more cases.

.. table:: The table lists the findings of the second review.

   ====  ========  ============================================  ============================================  ==============================================================
   ID    Severity  Failing case                                  Fix                                           Cover
   ====  ========  ============================================  ============================================  ==============================================================
   S1    serious   A set copied at frame start mixed a           The commit captures the whole live set into   ``axil`` (a commit replaces a pending set, commits at eight
                   committed set A with a half-written set B     a pending set, which frame start takes        distances from a frame start, the set used judged by
                                                                                                               ``STATUS.PENDING``). ``narrow`` (live writes after a commit
                                                                                                               and before the frame start)
   S2    serious   An asynchronously asserted reset changed      Resets assert and release on clock edges      Handshake-in-reset check at every clock edge of every run,
                   handshake outputs between clock edges into a  through flops without asynchronous clear,     with ``reset_core`` and ``reset_both`` moving the pins between
                   running neighbour                             and every port gate uses that registered      edges. The ``irq`` check fails a change between ``cfg_clk``
                                                                 reset                                         edges. Sign-off crossings finds each reset pin entering only
                                                                                                               its synchronizer in ``func`` mode (pnr-09). No run samples the
                                                                                                               stream handshake outputs between edges while a reset asserts
   S3    serious   Truncated base rounding biased detail by      Round to nearest wherever b, the means and    Model self-tests ``test_drift_uniform_scene`` (200 frames of a
                   +0.5 and drifted every offset without limit   base are narrowed, the offset step rounds     noisy flat scene, mean offsets within 1/4 count) and
                                                                 half away from zero                           ``test_drift_truncating_base`` (the truncating variant drifts
                                                                                                               past that), run by ``make model-test`` and CI. Every bench run
                                                                                                               compares the RTL with the model's vectors bit for bit
   S4    serious   A column or row with every pixel masked gave  An offset whose count is zero is unchanged    ``edges`` frame 1 (column 10 and row 2 with a count of 0 keep
                   0/0 in the divider and moved its offset by a                                                their offsets). Model self-test
                   false mean                                                                                  ``test_zero_count_keeps_offset``
   ====  ========  ============================================  ============================================  ==============================================================

3. Netlist review
=================

Synthesis keeps every register of the RTL under its own name, so that the
netlist can be proved against the RTL register by register. A review of
that netlist found one more case.

.. table:: The table lists the finding of the netlist review.

   ====  ========  =====================================================  ==================================================  ==========================================
   ID    Severity  Failing case                                           Fix                                                 Cover
   ====  ========  =====================================================  ==================================================  ==========================================
   N1    minor     Registers that hold a constant or the value of         Such registers are removed in the RTL and become    Yosys constant and merge analysis of the
                   another register were kept with no function: the       constants, wires or one register shared by its      RTL, induction proofs of the bench's
                   equal identification bits of the read data, the zero   users. Each box stage keeps its own phase           candidates and property proofs of the
                   bits of the carry-save pairs, the low bits of the      register, because each pipeline unit clocks its     window bounds leave no such register but
                   window fields and copies of the frame geometry         registers through its own clock gate                the phase copy. The bench, coverage,
                                                                                                                              mutants and the rtl proof pass on the new
                                                                                                                              netlist
   ====  ========  =====================================================  ==================================================  ==========================================

4. Hand-off review
==================

The release review of release 1.0 found five more cases in its
hand-off views and its rebuild. Release 1.0.1 fixes them, and pnr-23 is
its run. A port slack check added after the release found a sixth case
(H6) in pnr-23's release build. The writer is fixed, and the views that
it writes for pnr-23's database pass the check (views-02).

.. table:: The table lists the findings of the hand-off review.

   ====  ========  ============================================  ============================================  ==============================================================
   ID    Severity  Failing case                                  Fix                                           Cover
   ====  ========  ============================================  ============================================  ==============================================================
   H1    serious   One timing model per mode and corner,         A late and an early model for each mode and   ``make check-views`` compares every port of both models, early
                   without the derates, whose one                corner, their values the derated routed       and late, with the derated database and fails an arc
                   clock-to-output arc is the latest arrival:    database's figures (integration notes,        optimistic by more than 0.5 ps (pnr-23).
                   the SoC's hold check at the outputs read it   section 10)                                   ``tests/check_views_fails.sh`` rejects a late, an early and a
                   up to 295 ps late                                                                           hold arc each 3 ps optimistic
   H2    serious   The shift SDC held ``scan_en`` at 1 on its    ``scan_en`` held at every load but the six    ``make check-views`` requires every register clocked with the
                   port, and OpenSTA then clocked 2,161 of       gates' ``SE`` pins, in the constraints        view netlist and the hand-off SDC (6,809 of 6,809 in pnr-23),
                   6,809 registers with the view netlist         themselves, which the flow, the sign-off and  and rejects a shift SDC with ``scan_en`` held at its port
                                                                 the hand-off read
   H3    minor     The hold ECO's route took an endpoint that    The hold ECO repeats on its own extracted     The pass table of the hold ECO and the sign-off's hold at FF
                   it had not touched from 6.6 to 1.0 ps at FF   route, up to three passes                     (pnr-23)
   H4    minor     The tree stage turned other cells on a rerun  Cell mirroring in a fresh session after the   Three reruns of the tree stage from one placed database wrote
                   from one placed database                      placement and tree stages, tree leaves in     byte-identical databases (pnr-22, section 4)
                                                                 name order
   H5    minor     The netlist moved with the length of the      Pass-through buffers inserted in net order,   Synthesis in six folders and settings gave one netlist
                   checkout path, the locale and Yosys's         Yosys's own source attributes deleted         (repro-02), and pnr-22 and pnr-23 the same one
                   install folder
   H6    serious   The arc check took its reference figures      The writer reads the SPEF again after it      ``make check-views`` times each model as a block against the
                   with the model writer's own procedures, and   sets each output load                         flat view (views-01). The views of pnr-23's database written
                   passed clock-to-output arcs timed without                                                   after the fix pass it, every port within 0.005 ps in every
                   the output nets' SPEF, 0.7 to 3.2 ps early                                                  mode and corner (views-02). ``tests/check_views_fails.sh``
                                                                                                               rejects a setup and a hold slack each 3 ps optimistic and a
                                                                                                               missing clock-to-output
   ====  ========  ============================================  ============================================  ==============================================================

5. Change review
================

The change request for release 1.1 (Change Request: Offset Step Limit)
was reviewed before any work on it. Its six findings (S1 to S6 of this
section, not those of section 2) are fixed in the change request itself,
and each is covered as the table gives.

.. table:: The table lists the findings of the change review.

   ====  ========  ============================================  ============================================  ==============================================================
   ID    Severity  Failing case                                  Fix                                           Cover
   ====  ========  ============================================  ============================================  ==============================================================
   S1    serious   A configuration reset at a frame start gave   The pending ``STEP_LIMIT`` has no reset, as   ``reset_cfg`` asserts and releases ``cfg_rst_n`` at each core
                   that frame the reset limit with the rest of   the other pending fields                      edge around a frame start with a committed limit of 0 and
                   the committed set                                                                           checks that the frame runs with one whole set
   S2    serious   The patched copy could be synthesized only    The copy is synthesized by the frozen script  ``make signoff`` builds and signs off both configurations; the
                   over the frozen netlist, and a sign-off of    in a folder of its own, and the ECO's         frozen netlist keeps its checksum (6af88c18, eco-04)
                   the copy read the frozen RTL and cases        description names the copy's RTL, bench and
                                                                 cases
   S3    serious   Repairing only the changed logic left the     The whole design is timed at SS and FF in     The hold passes of the ECO run (two endpoints buffered at FF in
                   frozen hold margin unprotected against the    both modes after the ECO route, and the hold  eco-03, both frozen) and the ECO configuration's slack check
                   ECO route and the new leaf sinks              passes buffer every endpoint below target
   S4    serious   "The nearest chain" put new ``core_clk``      Each new flop goes on the nearest chain of    Scan shift simulation and the sign-off on the ECO database,
                   flops on the ``cfg_clk`` chain                its own clock, beside a flop of its leaf,     with the ECO's own chain list: 16 chains, 6,836 flops (eco-03)
                                                                 with a chain list of the ECO's own
   S5    serious   Copying whole fan-in cones added 500 to 700   Copies cut at nets proved equal in the        The ``[frozen]`` figures against the ECO configuration's goal
                   cells, above the budget                       frozen netlist; the budget is three times     of 2,562 cells added: 840 (eco-03)
                                                                 the synthesized difference, buffers
                                                                 included
   S6    minor     A column with every pixel masked raised       Only offsets with a count of at least 1 are   ``edges`` runs masked columns and rows at reset values and
                   ``LIMITED`` at reset values, from the         compared, on every bit of the quotient        checks that ``LIMITED`` stays 0
                   divider's quotient of 0 by 0
   ====  ========  ============================================  ============================================  ==============================================================
