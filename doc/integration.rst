.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for the NUC engine
.. ----------------------------------------------------------------------

============================
NUC Engine Integration Notes
============================

1. Block
========

The NUC engine is a hard block of 214.596 x 222.480 um on the seven-layer
ASAP7 stack (M1 to M7). Its abstract obstructs M1 to M7 over the whole
outline, and its GDS holds no shape on V7, M8, V8 or M9. The SoC can
route over the block on M8 and M9 only. The 14 SRAMs are fakeram macros,
which have no layout in the PDK. They stream into the GDS as empty cells
and must be replaced by real memories, with their own views, before
tape-out.

Every measured figure in these notes comes from run pnr-23, the layout
of release 1.0.1, unless it names another run. Its sign-off and every one
of the project's own checks pass (README, section 1).

Release 1.1 adds the offset step limit (Change Request: Offset Step
Limit), a register and a status bit that software uses as section 11
describes. Text that release 1.1 adds or changes is marked with the
release. Added in release 1.1.

Release 1.1 is delivered as a functional ECO on the signed-off database of
release 1.0.1. The RTL, constraints and scripts of release 1.0.1 stay
frozen, and ``make signoff`` still builds and signs off that database. The
changes to the RTL, the reference model and the tests are a patch under
``eco/step_limit/``, which make applies to a copy under ``build/``. The ECO
adds the changed logic to the routed database of release 1.0.1 by register
name, places the new cells in free sites near their logic with every cell
of release 1.0.1 locked, and routes, fills and extracts the result. Its
targets leave the ports, the pin shapes and order and the outline as they
are, and change the clock trees only by the clock pins of the new
registers. The ECO database has a sign-off configuration of its own with
the limits of release 1.0.1, and one ``make signoff`` from a clean
checkout signs off both databases. Added in release 1.1.

2. Pins
=======

Every signal pin lies on the die edge, on the side of the neighbour that it
serves. The table gives the pins of pnr-23 from its abstract. Positions are
pin centre lines in um from the lower left corner of the die, measured
along the edge (y on the west and east edges, x on the south and north
edges). The pins of two interfaces on one edge are interleaved where their
ranges overlap, and the abstract gives each pin's exact place.

.. table:: The table gives the pins of each interface.

   ===================  ===============================================  =====  =====  =====  =====================
   Interface            Pins                                             Count  Side   Layer  Position (um)
   ===================  ===============================================  =====  =====  =====  =====================
   Pixel input          ``pix_tvalid``, ``pix_tready``,                  68     west   M4     y 38.844 to 218.172
                        ``pix_tdata[63:0]``, ``pix_tlast``,
                        ``pix_tuser``
   Offset load          ``ofs_in_tvalid``, ``ofs_in_tready``,            35     west   M4     y 100.284 to 219.420
                        ``ofs_in_tdata[31:0]``, ``ofs_in_tlast``
   Offset unload        ``ofs_out_tvalid``, ``ofs_out_tready``,          35     west   M4     y 72.924 to 92.028
                        ``ofs_out_tdata[31:0]``, ``ofs_out_tlast``
   Base output          ``base_tvalid``, ``base_tready``,                68     east   M4     y 17.148 to 49.692
                        ``base_tdata[63:0]``, ``base_tlast``,
                        ``base_tuser``
   Detail output        ``det_tvalid``, ``det_tready``,                  68     east   M4     y 37.020 to 49.788
                        ``det_tdata[63:0]``, ``det_tlast``,
                        ``det_tuser``
   AXI4-Lite and        ``axil_aw*`` (17), ``axil_w*`` (38),             113    south  M5     x 19.068 to 100.668
   interrupt            ``axil_b*`` (4), ``axil_ar*`` (17),
                        ``axil_r*`` (36), ``irq``
   Clocks and resets    ``core_rst_n``, ``core_clk``, ``cfg_clk``,       4      south  M5     x 102.828 to 108.588
                        ``cfg_rst_n``, in this order at 1.92 um steps
   Scan                 ``scan_en``, ``test_mode``, ``scan_in[15:0]``,   34     north  M5     x 23.868 to 194.652
                        ``scan_out[15:0]``
   ===================  ===============================================  =====  =====  =====  =====================

The block has 425 signal pins. M4 pins are 0.024 um wide and reach
0.084 um into the block. M5 pins are 0.024 um wide and 0.084 um deep,
except the clock and reset pins, which are 0.480 um deep. The supply pins
are the M7 straps of section 6.1.

3. Clocks
=========

``core_clk`` runs at 943 ps (1.06 GHz). ``cfg_clk`` is ``core_clk`` divided
by two in the SoC, with a 50% duty cycle, and enters on its own pin. Each
rising edge of ``cfg_clk`` must reach its pin within 20 ps of a rising edge
of ``core_clk`` at the ``core_clk`` pin. Either of the two phases can be
used, because every signal from ``core_clk`` logic to ``cfg_clk`` logic is
held for two ``core_clk`` cycles and every signal the other way is a level.
The block delays ``cfg_clk`` inside to match the ``core_clk`` registers that
exchange data with the register file, and the SoC adds no compensation of
its own.

The constraints add the 20 ps allowance to the setup and hold uncertainty
of every path between the two clocks (48 ps for setup and 28 ps for hold,
against 28 ps and 8 ps within one clock). A larger misalignment is not
covered by the sign-off. It comes straight off the slack of those paths,
which carry the settings, enable and commit from the register file to the
core and the events, status and core reset from the core to the register
file. A failure there can lose an event or copy a wrong setting. In
pnr-23 the paths from ``core_clk`` to ``cfg_clk`` have at worst +70.3 ps
of setup slack at SS and +21.9 ps of hold slack at FF, and the paths the
other way +167.8 ps and +22.9 ps (one session for each corner on the
final SPEF, loaded as the flow's last timing report loads it). A
``cfg_clk`` edge late against ``core_clk`` takes from the hold slack of
the first and the setup slack of the second, and an early edge does the reverse.

In scan shift both pins carry the same 100 MHz scan clock, undivided and
aligned within the same 20 ps.

The port budgets of section 5 count from the mean clock arrival at the
block's registers. The table gives that arrival in pnr-23, after the
``core_clk`` or ``cfg_clk`` pin.

.. table:: The table gives the mean clock arrival at the registers.

   ============  ========  ========  ========
   Clock         SS        TT        FF
   ============  ========  ========  ========
   ``core_clk``  335.3 ps  251.7 ps  204.8 ps
   ``cfg_clk``   334.9 ps  243.2 ps  189.6 ps
   ============  ========  ========  ========

The ``core_clk`` registers behind the ports arrive within the
specification's limit of 47.15 ps (5% of the period) of that mean. In
pnr-23 the largest offset is 23.4 ps (sign-off).

4. Resets
=========

Both reset pins are active low and asynchronous to the clocks. Each enters
a two-flop synchronizer of its own domain, built from flops without an
asynchronous clear, and every other flop resets synchronously. Both clocks
must therefore run while a reset pin is low. A reset asserts and releases
inside the block two clock edges after its pin moves. The path from each
pin into the block is bounded to 943 ps, and the SoC owes no timing
against either clock.

.. table:: The table gives the minimum length of each reset.

   ==============  ==========================================
   Pin             Minimum low time
   ==============  ==========================================
   ``core_rst_n``  8 ``core_clk`` cycles (4 ``cfg_clk`` cycles)
   ``cfg_rst_n``   4 ``cfg_clk`` cycles
   ==============  ==========================================

After power-up both pins are held low together for at least these times.
A reset of one domain alone has the following effects.

* ``core_rst_n`` alone abandons the frame in progress and clears the
  pipeline, the active set and the core events. Every stream port is idle
  until the next frame. The register file keeps the live and pending sets,
  and the next frame starts with the last committed set. During the reset,
  AXI4-Lite accesses to ``CTRL``, ``COMMIT`` and ``STATUS`` complete with
  SLVERR and have no effect, and every other register stays accessible.
* ``cfg_rst_n`` alone returns the register file to its reset values, drops
  the pending set and clears the sticky status bits. An AXI4-Lite transfer
  in progress is dropped without a response. The core finishes the frame
  in progress with its active set and then stays idle, because
  ``CTRL.ENABLE`` is 0.

A core reset alone keeps the live and pending step limit and
``STATUS.LIMITED``, and the next frame takes the last committed limit. A
configuration reset alone returns ``STEP_LIMIT`` to 0x1FFF and clears
``STATUS.LIMITED`` and its enable, so software must write the step limit
again before its next commit if it wants a bound. Added in release 1.1.

In ``test_mode`` each reset pin bypasses its synchronizer and drives its
domain directly.

5. Port timing
==============

The budget of a port is the delay outside the block that the constraints
allow, counted from the mean clock arrival of section 3 at each corner.
For an input it covers the SoC's clock-to-output and wire, for an output
the SoC's wire and setup. Every port also has a minimum delay of 0 ps.
The block was closed with every input driven by ``BUFx2_ASAP7_75t_L`` and
every output driving 10 fF.

.. table:: The table gives the budget of each port group in each mode.

   ======================================  =====  ============  ==========  ==========
   Ports                                   Side   Clock         ``func``    ``shift``
   ======================================  =====  ============  ==========  ==========
   ``pix_*``, ``ofs_in_*``, ``ofs_out_*``  west   ``core_clk``  470 ps      5,000 ps
   ``base_*``, ``det_*``                   east   ``core_clk``  380 ps      5,000 ps
   ``axil_*``, ``irq``                     south  ``cfg_clk``   940 ps      5,000 ps
   ``scan_*``, ``test_mode``               north  ``core_clk``  471.5 ps    5,000 ps
   ======================================  =====  ============  ==========  ==========

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0 on their
ports, and every test port has half the ``core_clk`` period. In ``shift``
mode ``test_mode`` is held at 1 on its port and ``scan_en`` at 1 on every
load past its buffers except the test enables of the six clock gates, so
that the clock passes the gates in every timer (section 10). Both clocks
have the 10 ns scan period and every port has half of it. The reset pins
have no budget (section 4).

6. Power
========

6.1 Supply feeds
----------------

The block's grid ends in vertical M7 straps, which are its supply pins:
52 VDD and 51 VSS straps, 0.288 um wide, from y 2.151 to 220.329 um. They
stand in groups of VDD, VSS, VDD, VSS at 1.984 um steps, and the group
repeats every 8.0 um from the first VDD strap at x 7.312 um. The SoC feeds
them from an array of VDD and VSS pairs at a 40 um pitch in both
directions, centred on the die, with each pair on neighbouring straps of
the two rails. The outermost feeds lie within 20 um of every edge. The
table gives the array of pnr-23, 6 x 6 pairs.

.. table:: The table gives the feed positions.

   ====  ==============================  ===============================
   Rail  x (um)                          y (um)
   ====  ==============================  ===============================
   VDD   7.312 + 40 i, for i = 0 to 5    11.240 + 40 j, for j = 0 to 5
   VSS   9.296 + 40 i, for i = 0 to 5    11.240 + 40 j, for j = 0 to 5
   ====  ==============================  ===============================

``make feed-points`` prints the array of a grid database in the form that
the sign-off configuration takes as ``power.sources``, and the sign-off
of pnr-23 took the sources on these centre lines.

6.2 Drop inside the block
-------------------------

The sign-off of pnr-23 measured the static drop from ideal supplies at the
36 feed pairs, in ``func`` mode at TT (0.70 V) with the bench workload.
This drop is the share of the SoC's own drop budget that the block uses,
and the SoC adds the drop of its grid up to the feed points. The figures
rest on the SRAM power estimates of section 6.3 and are estimates too.

.. table:: The table gives the static drop of each rail.

   ====  ======================  ===============================================
   Rail  Drop (estimate)         Worst point
   ====  ======================  ===============================================
   VDD   20.1 mV (2.87%)         ``u_stats.u_colstat0`` at (113.2, 178.2) um
   VSS   19.9 mV (2.84%)         ``u_stats.u_colstat0`` at (113.2, 178.2) um
   ====  ======================  ===============================================

The specification's limit is 3% per rail (21 mV).

6.3 Power budget
----------------

The fakeram models are not real memories, and their power figures are
estimates of the specification. The sign-off adds the figures below to the power
that the fakeram Liberty views state. The logic budget is the most that
the standard cells may draw on the bench workload.

.. table:: The table gives the power budget.

   ========================  =====  ==================  ==================
   Item                      Count  Each                Total
   ========================  =====  ==================  ==================
   ``fakeram_256x64``        5      2.0 mW (estimate)   10.0 mW (estimate)
   ``fakeram_256x128``       8      3.5 mW (estimate)   28.0 mW (estimate)
   ``fakeram7_2048x39``      1      3.0 mW (estimate)   3.0 mW (estimate)
   Logic, at most                                       50.0 mW
   ========================  =====  ==================  ==================

On the bench workload at TT the sign-off of pnr-23 gives 92.6 mW (an
estimate), of which 73.0 mW is in the SRAMs (32.0 mW from their Liberty
views and 41.0 mW from the figures above) and 19.6 mW in the logic.

7. SRAM timing
==============

The fakeram Liberty views exist at the typical corner only. The
constraints derate their cell delays by 10% at every corner (0.90 early,
1.10 late), and the SS and FF figures of every path through an SRAM, in
the sign-off and in the block's timing models, are estimates. The real
memories must be timed again at each corner when they replace the
fakerams.

8. Output latency
=================

With the pixel source and both output sinks always ready, output beat
(y, c) leaves within ``4 x T_row + 40`` ``core_clk`` cycles of input beat
(y, c), where ``T_row = (IN_WIDTH / 4 + 1) x 4 / LANES`` is the length of
an input row in cycles (NUC Engine Specification, section 2.4). The tone
mapper must allow this latency for the widest stripe that software
programs. The table gives the bound at ``LANES`` = 1.

.. table:: The table gives the latency bound for three input widths.

   ==============  =====  ============  =========
   ``IN_WIDTH``    T_row  Bound         At 943 ps
   ==============  =====  ============  =========
   8 columns       12     88 cycles     0.08 us
   644 columns     648    2,632 cycles  2.48 us
   1,024 columns   1,028  4,152 cycles  3.92 us
   ==============  =====  ============  =========

``scripts/latency_check.py`` runs the workload of 644-column stripes on
the RTL and fails when the worst latency exceeds its bound. In pnr-23 the
worst was 2,627 of 2,632 cycles. The last four output rows of a stripe
leave during the flush rows, after the stripe's last input beat.

The two output streams carry the same beats with a handshake each. Each
has a three-beat buffer, and once either buffer fills, both streams and
then the pixel input stop. A stall of the tone mapper adds its own length
to the latency and loses no beat.

9. Test
=======

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clock pins
carry the 100 MHz scan clock. There are 16 chains, chain ``i`` running
from ``scan_in[i]`` to ``scan_out[i]``. Chain 6 holds the ``cfg_clk``
flops and the others the ``core_clk`` flops, and the four reset
synchronizer flops are in no chain. Every scan flop shifts out its
inverted output, and a chain of odd length therefore delivers each bit
inverted. The
table gives the chains of pnr-23 with their pins on the north edge
(``scan_en`` at x 137.244 um, ``test_mode`` at x 122.652 um).

.. table:: The table gives the scan chains.

   =====  ============  =====  ====================  =====================  ========
   Chain  Clock         Flops  ``scan_in`` x (um)    ``scan_out`` x (um)    Output
   =====  ============  =====  ====================  =====================  ========
   0      ``core_clk``  430    24.156                24.252                 true
   1      ``core_clk``  429    24.060                24.540                 inverted
   2      ``core_clk``  429    23.964                24.348                 inverted
   3      ``core_clk``  429    23.868                24.444                 inverted
   4      ``core_clk``  429    86.652                86.748                 inverted
   5      ``core_clk``  429    86.556                87.036                 inverted
   6      ``cfg_clk``   350    86.460                86.844                 true
   7      ``core_clk``  430    86.364                86.940                 true
   8      ``core_clk``  430    136.956               122.556                true
   9      ``core_clk``  430    136.860               137.436                true
   10     ``core_clk``  429    137.148               122.748                inverted
   11     ``core_clk``  429    137.052               137.340                inverted
   12     ``core_clk``  430    194.460               173.052                true
   13     ``core_clk``  429    194.364               194.556                inverted
   14     ``core_clk``  430    194.268               194.652                true
   15     ``core_clk``  429    194.172               172.956                inverted
   =====  ============  =====  ====================  =====================  ========

The chains hold 6,791 flops, and a full load takes 430 shift cycles
(4.3 us). The scan shift simulation of pnr-23 passed every bit of every
chain on the final netlist. The SRAM enables are held off while
``scan_en`` is 1, and the SRAMs are in no chain. Only the ``func`` and
``shift`` modes are constrained. Capture, with ``scan_en`` at 0 and
``test_mode`` at 1, is not timed by the views.

The ECO of release 1.1 makes each new register a scan flop on the nearest
chain of its own clock, beside a flop of the same clock leaf, and writes
its own chain list. The chains of release 1.1 therefore hold the flops of
the table and the new flops, and a full load can take more shift cycles.
Added in release 1.1.

10. Views
=========

``make views`` writes the hand-off views of the signed-off database under
``build/views``. Each pair of timing models comes from a session that
holds one corner and one mode only. The views of release 1.1 are those
of the ECO database, which ``make signoff`` writes under
``build/step_limit/views`` with the same files and the same sessions;
``build/views`` then holds those of release 1.0.1. Added in release 1.1.

.. table:: The table lists the hand-off views.

   ==================================  =========================================================
   File                                Contents
   ==================================  =========================================================
   ``nuc_engine.gds``                  layout, with the 14 SRAMs as empty cells
   ``nuc_engine.lef``                  abstract: pins, M7 supply straps, obstruction of M1 to M7
   ``nuc_engine.v``                    final netlist, scan chains stitched
   ``nuc_engine.spef``                 extracted parasitics of the final layout
   ``nuc_engine_func.sdc``             constraints of ``func`` mode, budgets on reference pins
   ``nuc_engine_shift.sdc``            constraints of ``shift`` mode, budgets on reference pins
   ``nuc_engine_func_SS.lib``          late timing model, ``func`` mode, SS
   ``nuc_engine_func_SS_early.lib``    early timing model, ``func`` mode, SS
   ``nuc_engine_func_TT.lib``          late timing model, ``func`` mode, TT
   ``nuc_engine_func_TT_early.lib``    early timing model, ``func`` mode, TT
   ``nuc_engine_func_FF.lib``          late timing model, ``func`` mode, FF
   ``nuc_engine_func_FF_early.lib``    early timing model, ``func`` mode, FF
   ``nuc_engine_shift_SS.lib``         late timing model, ``shift`` mode, SS
   ``nuc_engine_shift_SS_early.lib``   early timing model, ``shift`` mode, SS
   ``nuc_engine_shift_FF.lib``         late timing model, ``shift`` mode, FF
   ``nuc_engine_shift_FF_early.lib``   early timing model, ``shift`` mode, FF
   ==================================  =========================================================

10.1 Timing models
------------------

The SoC reads the two models of a mode and corner as one pair, the late
model as its max library and the early model as its min library (in
OpenSTA, ``read_liberty -max nuc_engine_func_SS.lib`` and ``read_liberty
-min nuc_engine_func_SS_early.lib``). Both hold the cell ``nuc_engine``
with the same arcs, in the libraries ``nuc_engine_MODE_CORNER`` and
``nuc_engine_MODE_CORNER_early``. Every value is the figure of the routed
database in the same mode and corner as the sign-off times it: with the
derates of the constraints (5% on cells and nets, 10% on the SRAMs),
propagated clocks and the final SPEF. The models need no further derate.

.. table:: The table gives the arcs of each pair.

   ==========================  ==============================  ==============================
   Arc                         Late model                      Early model
   ==========================  ==============================  ==============================
   Setup, input to clock       latest data, earliest capture   same as the late model
   Hold, input to clock        earliest data, latest capture   same as the late model
   Clock-to-output             latest arrival                  earliest arrival
   Input-to-output             latest arrival                  earliest arrival
   ==========================  ==============================  ==============================

Input-to-output arcs exist in ``shift`` mode only, from the reset pins
through their test-mode bypass. Because both files carry the same setup
and hold, either file read alone is safe for the checks at the block's
inputs. One arc cannot give both
clock-to-output figures. In the pnr-21 database at SS without derates,
the latest clock-to-output of ``base_tdata[0]`` is 423.7 ps and the
earliest 398.9 ps, from the same register. The pin capacitances of the
ASAP7 cells are given as ranges, and the min analysis takes their low
ends, so the same path is faster in the hold check than in the setup
check.

The delay tables give the figure of the database at 10 fF (the port load
of the constraints) and at 40 fF of external load. OpenSTA adds the
pin's own capacitance in the model, which stands for the block's wire to
the port. The transition tables and the clock tree path arcs are those
of ``write_timing_model``, without derates, so the models hold for
propagated clocks at the top. The input arcs assume an ideal driver at
the pin, and the SoC times its own driver of each input. The check arcs
and the clock tree path arcs are scalars without a slew index, so a slow
edge at a pin delays the block's first stages in the flat view but not in
the model (section 10.3). The PDK has one set of extraction rules, and
the one SPEF serves every corner.

The reset pins carry recovery arcs against the clock at the registers.
The bound of 943 ps that the constraints set on them without clock
latency is not in the models.

10.2 Model check
----------------

``make check-views`` reads each SDC back with the view netlist and
compares every port of every model with the routed database in the same
mode and corner under the derates of the constraints: setup and hold of
each input against each capture clock, and the late and early
clock-to-output and input-to-output delays of each output at 10 fF and
40 fF, each for a rising and a falling pin. Each pair is read as max and
min libraries, then each file on its own. An arc fails when it is
optimistic by more than 0.5 ps, which covers the five decimals of the
values and the interpolation of the tables. An arc that is pessimistic by
more than 5 ps also fails, so that a model far from the block cannot
pass. A failure of the check fails ``make signoff``.

In pnr-23 every arc of the five pairs matched the database within
0.005 ps. The figures compared in each pair are given below, counted
for both pin edges and, for the delays, both loads. In ``shift`` mode
``scan_en`` adds setup and hold arcs into the six clock gates.

.. table:: The table gives the check of the models of pnr-23.

   ================  =====  =====  =====  =====  ==============  ===============
   Pair              Setup  Hold   Late   Early  Worst optimism  Worst pessimism
   ================  =====  =====  =====  =====  ==============  ===============
   ``func`` SS       316    312    856    856    0.00 ps         0.00 ps
   ``func`` TT       316    312    856    856    0.00 ps         0.00 ps
   ``func`` FF       316    312    856    856    0.00 ps         0.00 ps
   ``shift`` SS      320    314    896    896    0.00 ps         0.00 ps
   ``shift`` FF      320    314    896    896    0.00 ps         0.00 ps
   ================  =====  =====  =====  =====  ==============  ===============

Before the pairs, each mode and corner had one model from
``write_timing_model``, and the models of the pnr-21 database were
written again both ways for the comparison below. Each pair took 1.4 to
1.8 minutes to write on 4 threads.

Against the database's figures, the single model that
``write_timing_model`` gives for each mode and corner was optimistic by
the amounts below. Its clock-to-output, read as the early one, is late
by up to 295 ps at ``base_tvalid``, whose latest and earliest paths start
at different registers.

.. table:: The table gives the worst optimism of the writer's models of the pnr-21 database.

   ================  =======  =======  ===============  ================
   Model             Setup    Hold     Clock-to-output  Early, same arc
   ================  =======  =======  ===============  ================
   ``func`` SS       31.7 ps  22.9 ps  37.9 ps          295.2 ps
   ``func`` TT       23.3 ps  17.2 ps  28.1 ps          222.5 ps
   ``func`` FF       18.6 ps  14.3 ps  22.6 ps          180.1 ps
   ``shift`` SS      48.4 ps  22.9 ps  33.5 ps          78.1 ps
   ``shift`` FF      26.6 ps  14.3 ps  18.6 ps          39.8 ps
   ================  =======  =======  ===============  ================

10.3 Port slack check
---------------------

``make check-views`` also times each model as the SoC does, with no
script in common with the model writer, so that a wrong definition of a
model figure cannot pass. For each mode and corner, a plain OpenSTA
session reads the view netlist with the kit's Liberty of the corner and
the SRAM Liberty, the view SPEF and the mode's hand-off SDC, with its
derates and propagated clocks. The late model and then the early model
are each read in a session of their own, placed once in a one-cell top
under the same SDC. The flat view and the late model give the worst
setup slack of every port, and the flat view and the early model its
worst hold slack. An input's slack is the worst over the paths that end
inside the block, and an output's the worst over every path into it.

The top reads the SDC as written, with three exceptions:

* A port delay on a reference pin moves onto its clock, with the flat
  view's late or early clock arrival at that pin added to an input delay
  or taken from an output delay (842 port delays in each mode).
* A case value on a pin inside the block is left out, because the model
  was written in its mode (6,799 pins in ``shift`` mode).
* The derates stay, but the model cell is not derated again, because its
  values hold them.

The judged comparison leaves the SDC's driving cells out in both views,
because every arc of the models assumes an ideal driver (section 10.1).
A second comparison with ``BUFx2_ASAP7_75t_L`` on every input, as the
SDC sets it, is shown and not judged.

The reset pins' bound of 943 ps without clock latency ends at registers
in the flat view, but at setup arcs that include the clock latency in
the models. In ``shift`` mode the bounds from the reset pins to ten
outputs also leave out the arrival at the reference pin in the flat view
only. These figures are shown and not judged. The reset pins are then
timed with an input delay of 0 ps against each clock and without the
bounds, and every port that had a bounded figure is judged again.

A port fails when its model slack is better than the flat view's by more
than 0.5 ps, the tolerance of the arc check, or worse by more than 5 ps.
A port with a figure on one side only, a figure file with a line that
cannot be read or with no figure, and a session that stops all fail, and
a failure fails ``make signoff``. ``tests/check_views_fails.sh`` shows
the check naming a setup and a hold arc each made 3 ps optimistic and a
clock-to-output arc removed.

On pnr-23's release build (run views-01) the check fails in every mode
and corner. Every input agrees within 0.002 ps, the reset pins included.
Every output is faster in both models than in the flat view, so its
setup slack is optimistic and its hold slack pessimistic by the amounts
below (model slack less flat slack, ideal drivers).

.. table:: The table gives the port slack check on pnr-23's release build.

   ================  ===============  =================  =================  ======
   Mode and corner   Inputs           Output setup       Output hold        Misses
   ================  ===============  =================  =================  ======
   ``func`` SS       within 0.001 ps  +1.01 to +3.19 ps  -0.77 to -2.36 ps  214
   ``func`` TT       within 0.001 ps  +0.83 to +2.41 ps  -0.66 to -1.90 ps  214
   ``func`` FF       within 0.001 ps  +0.71 to +2.07 ps  -0.61 to -1.66 ps  214
   ``shift`` SS      within 0.002 ps  +1.00 to +3.19 ps  -0.77 to -2.36 ps  224
   ``shift`` FF      within 0.002 ps  +0.71 to +2.07 ps  -0.61 to -1.66 ps  224
   ================  ===============  =================  =================  ======

The largest figures are at ``det_tdata[32]`` at SS and ``det_tdata[50]``
at TT and FF. The ten extra misses in ``shift`` mode are the outputs
judged again after the reset bounds, within the same range. The cause is
in the model writer. It sets 10 fF and then 40 fF on the outputs after
the database has been timed, and OpenSTA then times each output net
without its SPEF. At SS the output buffer of ``det_tdata[32]`` drives
exactly 10 fF with no wire delay to the pin, against 10.814 fF and 2.20
ps of wire in the flat view, where the SDC's load is set before the
first timing update. The arc check (section 10.2) takes its figures the
same way, which is why it agreed within 0.005 ps. A copy of the writer
that reads the SPEF again after each load wrote ``func`` SS models
within 0.005 ps of the flat view at every port, and the check passed on
them. Until the models are written again, the late models'
clock-to-output is up to 3.19 ps early at SS, and the SoC must add that
to its setup budget at the outputs.

With the SDC's driving cells the models differ far more, as the table
below shows. A ``BUFx2_ASAP7_75t_L`` driving 10 fF gives a slow edge at
the clock and data pins, which delays the first stages of the flat view
but changes no scalar arc of a model. At the inputs the clock and the
data are delayed alike and the effect mostly cancels, while at the
outputs only the clock's delay remains. The models are therefore exact
for a sharp edge at every pin only.

.. table:: The table gives the worst differences on pnr-23's release build with the SDC's driving cells, model slack less flat slack.

   ================  ===========  ===========  ============  ============
   Mode and corner   Input setup  Input hold   Output setup  Output hold
   ================  ===========  ===========  ============  ============
   ``func`` SS       +5.51 ps     +6.34 ps     +21.75 ps     -18.58 ps
   ``func`` TT       +2.58 ps     +3.45 ps     +13.30 ps     -11.85 ps
   ``func`` FF       +2.00 ps     +2.54 ps     +9.05 ps      -7.86 ps
   ``shift`` SS      +5.51 ps     +6.34 ps     +21.75 ps     -18.58 ps
   ``shift`` FF      +2.00 ps     +2.54 ps     +9.05 ps      -7.86 ps
   ================  ===========  ===========  ============  ============

The port slack check took 3 minutes of ``make check-views`` in run
views-01, four chains of OpenSTA sessions at two threads each.

10.4 Shift constraints
----------------------

A constant 1 on the test enable (``SE``) of an ASAP7 clock gate removes
its rising clock arc in OpenSTA, so a shift SDC that held ``scan_en`` at
1 on its port would leave every register behind the six gates without a
clock. The constraints of ``shift`` mode therefore hold ``test_mode`` at
1 on its port and ``scan_en`` at 1 on every load past its buffers except
the six gates' ``SE`` pins, which stay free. ``nuc_engine_shift.sdc``
lists those pins, so any timer reads the mode as the flow and the
sign-off do. ``make check-views`` reads each SDC with the view netlist in
a plain OpenSTA session and fails unless every scan flop's ``SE`` has the
level of the mode, the gates' ``SE`` pins are free in ``shift`` mode, and
every register sees a rising clock edge. With the SPEF of the view it
also gives the worst setup and hold at SS, which the run record sets
against the sign-off's. In pnr-23 they were equal in both modes.

Both SDC hang the port budgets on the reference registers that the
session at SS picked, the registers nearest the mean clock arrival. The
sign-off picks them again at each corner, so a timer that reads the
hand-off SDC at FF can differ from it on port paths: in pnr-23 the worst
``func`` setup at FF read 0.3 ps more (``ofs_out_tvalid``), and every
other worst slack at FF was equal.

10.5 Limits of the checks
-------------------------

The checks behind the views have limits of their own. The sign-off runs
the DRC deck on 102 of the 506 windows of the die. In pnr-23, the
default draw and six more covered 264 windows with no judged marker,
and the check did not judge 25,993 to 27,256 markers a draw in 14 rules
that stock blocks also break. The PDK has
no LVS deck and no antenna rules. LVS traced the metal and vias to the cell
pins without extracting devices, and antennas were not checked.

11. Step limit
==============

After a fast pan, strong scene edges leave residual detail that the
masking threshold does not remove, and the recursion then moves column
offsets by its full step in one frame, which leaves a column ghost that
fades over several frames. ``STEP_LIMIT`` bounds the step of each offset in
one recursion, in units of 1/16 count (NUC Engine Specification, section
3.6), and ``STATUS.LIMITED`` reports that a recursion reached the bound.
Added in release 1.1.

``STEP_LIMIT`` is a live setting, so a new value takes effect at the first
frame start after its commit, and the frame in progress keeps its own. To
stop the recursion while the camera moves, software writes 0 to
``STEP_LIMIT`` and commits, before the start of the first frame that must
not move the offsets (NUC Engine Interface, section 4.3). Every offset is
then unloaded as it was loaded. Once the camera has settled, software
writes the limit it uses in normal operation and commits again. The reset
value, 0x1FFF, never binds and leaves the recursion as it is in release
1.0.1. Added in release 1.1.

``LIMITED`` is set when a recursion ends, before the offset unload, so a
handler of ``FRAME_DONE`` that reads ``STATUS`` already sees the
``LIMITED`` of the same frame. It is sticky and is cleared by writing 1 to
``STATUS`` bit 12. ``IRQ_ENABLE`` bit 12 puts it onto ``irq``. With a limit
of 0 every frame in which any offset would move sets ``LIMITED``, so
software that stops the recursion this way can clear ``IRQ_ENABLE`` bit 12
for that time. Added in release 1.1.

A column that lies in both output windows moves twice in a frame, and each
step is limited on its own, so it can move by up to twice the limit. The
output windows of the plan's frame do not overlap. Added in release 1.1.

The ``ID`` register is the same in both releases. Software can tell
release 1.1 by a read of 0x030, which completes with OKAY, while release
1.0.1 answers SLVERR. Added in release 1.1.
