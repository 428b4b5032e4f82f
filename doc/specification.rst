.. ----------------------------------------------------------------------
.. specification.rst
.. NUC engine specification
.. ----------------------------------------------------------------------

=========================
NUC Engine Specification
=========================

1. Design
=========

The NUC engine (``nuc_engine``) corrects raw 14-bit microbolometer pixels with
per-sensor column and row offsets, splits each corrected pixel into a base and
a detail value with a self-guided filter of radius 2, and gathers masked detail
statistics from which the offsets are updated at frame end. One engine serves
up to eight 1280 x 1024 sensors at 60 Hz. Each frame arrives from DRAM as two
overlapping stripes of at most 1,024 columns.

The block is one flat level on the seven-layer ASAP7 stack (M1 to M7), with
14 SRAM macros, clocked by ``core_clk`` at 943 ps and configured over a 32-bit
AXI4-Lite port on ``cfg_clk``, which is ``core_clk`` divided by two. The pixel
rate within a stripe is ``LANES`` pixels per cycle (``LANES`` = 1, a parameter
of ``nuc_pkg``, which also builds at 2). Ports and registers are specified in the interface
specification (NUC Engine Interface).

This specification describes release 1.1, which adds the offset step limit
to release 1.0.1 (Change Request: Offset Step Limit). Text that release 1.1
adds or changes is marked with the release. Release 1.1 is made as a
functional ECO on the signed-off database of release 1.0.1. Its changes to
the RTL, the reference model and the tests are a patch (``eco/step_limit/``)
that the build applies to a copy, and the frozen RTL and section 7 describe
the database of release 1.0.1. Added in release 1.1.

2. Operation
============

2.1 Frame sequence
------------------

A frame runs through the following steps in order:

1. Frame start. The engine is idle, enabled and holds a committed settings
   set. A pending set, if any, becomes the active set (section 2.3).
2. Offset load. The sensor's 2,304 offsets (1,280 column offsets, then 1,024
   row offsets) arrive on the offset load stream.
3. Stripe 0, then stripe 1. Each stripe arrives row by row on the pixel
   stream. Its base and detail rows leave on the two output streams four
   rows later. After the stripe's last input row the engine runs four flush
   rows without input, then 32 drain word cycles that empty the pipeline.
   With the output streams ready, the first beat of stripe 1 can be taken
   4 x ``IN_WIDTH`` + 159 cycles after the last input beat of stripe 0
   (``IN_WIDTH`` of stripe 0, ``LANES`` = 1).
4. Recursion. Every offset owned by a stripe moves by the programmed gain
   times its mean detail, at most by the step limit (sections 3.6 and 3.7).
   Changed in release 1.1.
5. Offset unload. The 2,304 updated offsets leave on the offset unload stream
   in the load order. The frame-done event is raised when the last beat is
   accepted.

Every stream is back-pressured outside its own step: ``ofs_in_tready`` is low
except during the offset load, ``pix_tready`` is low except while a stripe's
input rows are taken, and ``ofs_out_tvalid`` is low except during the unload.
A source that presents data early waits.

2.2 Stripes and windows
-----------------------

Each stripe has an input window (``IN_START``, ``IN_WIDTH``) and an output
window (``OUT_START``, ``OUT_WIDTH``) in frame columns. All four values are
multiples of 4. A stripe's pixel stream carries ``HEIGHT`` rows of
``IN_WIDTH / 4`` beats. Only owned columns, those inside the output window,
are sent on the output streams and counted in the statistics.

The filter replicates the edge pixel at every edge of the input window, and
at the first and last rows. At a frame edge this is the required edge
replication. At an inner stripe edge the columns within four of the edge are
not correct, so the output window must keep four columns away from an inner
input edge. The plan's frame uses input windows 0 to 643 and 636 to 1279 and
output windows 0 to 639 and 640 to 1279.

2.3 Settings sets
-----------------

Software writes the live settings (height, eps, threshold, gain, step limit
and the two stripe windows) and then writes the commit register. The commit
copies the complete live set into a pending set and marks it pending. At the
next frame start the pending set becomes the active set and
``STATUS.ACTIVE_SET`` toggles. Writes after a commit go to the live set
only, so a frame never runs with a mix of two sets, and a set that was not
committed is never used. A second commit before the frame start replaces
the pending set. Changed in release 1.1.

A commit is refused with SLVERR, and changes nothing, when the live set breaks
one of these rules:

* 8 <= ``HEIGHT`` <= 1024
* for each stripe, 8 <= ``IN_WIDTH`` <= 1024 and ``IN_START + IN_WIDTH`` <= 1280
* for each stripe, ``OUT_WIDTH`` >= 4, ``OUT_START`` >= ``IN_START`` and
  ``OUT_START + OUT_WIDTH`` <= ``IN_START + IN_WIDTH``
* ``OUT_WIDTH`` of stripe 0 plus ``OUT_WIDTH`` of stripe 1 <= 1280

The last rule keeps a row's statistics count within its 11 bits.

The step limit belongs to the live, pending and active sets with the other
settings. Every 13-bit value of it is valid, so it adds no commit rule.
Added in release 1.1.

2.4 Throughput and latency
--------------------------

Within a stripe the engine takes one 4-pixel beat every word cycle of
4 / ``LANES`` core cycles. Each row costs one extra word cycle, in which the
row offset of the next row is read, so a stripe row lasts
``T_row = (IN_WIDTH / 4 + 1) x 4 / LANES`` cycles. At ``LANES`` = 1 and an
input width of 644 columns this is 648 cycles for 644 pixels, 994 pixels per
1,000 cycles (0.6% overhead). The overhead stays within 1% of a row for input
widths of 400 columns or more.

With the source and both sinks always ready, output beat (y, c) leaves within
``4 x T_row + 40`` cycles of input beat (y, c). A pause of the pixel stream
pauses the pipeline with it, so the bound holds only for a steady source.

Eight sensors at 60 Hz need two stripes of 1,024 rows of 648 cycles, eight
flush rows, the drains and the frame end, at most 1,360,000 cycles a frame
(1,353,316 for the plan's frame, from its first load beat to its last
unload beat with every stream ready). At 480 frames a second this is at
most 653 million cycles a second, 62% of the core clock. At ``LANES`` = 2
the stripe rows halve to 324 cycles while the load, drains, recursion and
unload (about 21,000 cycles) stay, so a frame takes about 687,000 cycles
and this falls to about 31%.

``LANES`` = 1 was chosen at the first synthesis because its size is nearer
the planned 50,000 instances (run record synth_lanes).

3. Arithmetic
=============

All arithmetic is in integers. ``>>`` is an arithmetic shift right (floor).
Rounding adds half of the dropped weight before the shift, so ties round up.
Ties need the dropped bits to equal exactly one half, which happens for at
most 2^-16 of the pixels. The divisions by 25 use constants within 3 x 10^-8
of 1/25, so at a level of 16,383 counts the mean and base are biased by less
than 10^-3 count. Any bias in detail is integrated by the offset recursion,
so these constants must not be coarsened. The reference model (``model/nuc_model.py``) is the
executable form of this section. In release 1.1 that form is the model as
the patch of the ECO changes it. Changed in release 1.1.

3.1 Offset apply
----------------

For the pixel of frame column ``c`` in row ``r``, with raw value ``raw``
(bits 13 to 0 of its stream slot) and the 19-bit signed offsets ``col[c]``
and ``row[r]`` (4 fraction bits)::

    total = col[c] + row[r]                         (20-bit signed)
    shift = (total + 8) >> 4                        (17-bit signed)
    x     = clamp(raw - shift, 0, 16383)

3.2 First box stage
-------------------

For each pixel the 5 x 5 window around it, with rows and columns clamped to
the stripe's rows 0 to ``HEIGHT - 1`` and input columns, gives::

    S1 = sum of x                                   (19 bits)
    S2 = sum of x * x                               (33 bits)

3.3 Coefficients
----------------

The variance and ``eps`` are scaled by 625 so that no division is needed::

    N = 25 * S2 - S1 * S1                           (625 x variance, 38 bits, never negative)
    D = N + 625 * EPS                               (38 bits)

``a`` is ``N / D`` as a 16-bit fraction, from a 256-entry reciprocal table
indexed by the eight bits below the leading one of ``D``::

    if D == 0:  a = 0
    s   = leading zeros of D in 38 bits
    Dn  = D << s                                    (bit 37 set)
    Nn  = N << s
    i   = Dn[36:29]
    R   = round(2^25 / (512 + 2 i + 1))             (table, 32,800 to 65,408)
    Nt  = Nn[37:21]                                 (17 bits)
    a   = min((Nt * R + 2^15) >> 16, 65535)

``b`` is the window mean times ``1 - a``, with two fraction bits::

    mean = (S1 * 21474836 + 2^20) >> 21             (mean with 8 fraction bits, 22 bits)
    b    = (mean * (65536 - a) + 2^21) >> 22        (16 bits, at most 65,534)

``a`` saturates at 65,535 before ``b`` is formed. The table's error is up to
about 128 units of ``a``, so with ``EPS`` of 0 or along strong edges ``a``
lies between 65,408 and 65,535, and the product would otherwise wrap.

3.4 Second box stage
--------------------

The 5 x 5 windows of ``a`` and ``b``, with the same clamping of rows and
columns, give::

    SA     = sum of a                               (21 bits)
    SB     = sum of b                               (21 bits)
    mean_a = (SA * 10737418 + 2^27) >> 28           (16-bit fraction)
    mean_b = (SB * 10737418 + 2^27) >> 28           (2 fraction bits)
    base   = min((mean_a * x + mean_b * 2^14 + 2^15) >> 16, 16383)
    detail = x - base                               (16-bit signed)

3.5 Statistics
--------------

A pixel is counted when its column is owned and ``|detail| <= THRESHOLD``
(9 bits, at most 511). Each owned column keeps a 21-bit signed sum and an
11-bit count of the counted details of its stripe. Each row keeps a 21-bit
signed sum and an 11-bit count over both stripes. With the window rules of
section 2.3 no sum or count can overflow.

3.6 Offset recursion
--------------------

At frame end each offset with sum ``S`` and count ``n`` is updated with the
8-bit ``GAIN`` (gain / 256) and the 13-bit ``STEP_LIMIT``::

    if n == 0:  unchanged
    q    = (|S| * GAIN + 8 n) / (16 n)              (integer division, 13 bits)
    qlim = min(q, STEP_LIMIT)
    step = qlim if S >= 0 else -qlim
    new  = clamp(offset + step, -262144, 262143)

The ``qlim`` line was added in release 1.1.

The quotient rounds half away from zero, which treats positive and negative
means alike, so a scene with zero mean detail leaves the offsets where they
are. An offset whose count is zero, for example a column whose every pixel
was masked, is left unchanged. Its sum is then zero too, so the rule only
keeps the divider from dividing by zero.

``STEP_LIMIT`` is in units of the offset's least significant bit (1/16
count), and a value of 0 leaves every offset unchanged. A step is limited
when ``q`` is above ``STEP_LIMIT``. The comparison takes all 14 bits of the
divider's quotient. An offset whose count is 0 is unchanged and never
limited, whatever the divider gives for it (16,383 for a count of 0).
Added in release 1.1.

For a count of at least 1, every counted detail is at most ``THRESHOLD``
in magnitude, and so at most 511, which makes ``|S|`` at most 511 ``n``.
With ``GAIN`` at most 255, ``q`` is at most (130,305 ``n`` + 8 ``n``) /
(16 ``n``), which the integer division takes to 8,144. The reset value of
``STEP_LIMIT``, 0x1FFF (8,191), therefore never binds, and at reset values
the recursion gives the offsets of release 1.0.1.
Added in release 1.1.

The masking threshold must be set against ``EPS``. Detail is at most about
``sqrt(6 x EPS)`` counts away from a strong edge, so a threshold above that
masks nothing.

3.7 Which offsets move
----------------------

Column offsets move for every owned column of stripe 0, then of stripe 1, in
rising column order. A column owned by both stripes moves twice. Row offsets
move for rows 0 to ``HEIGHT - 1``. All other offsets are unloaded as loaded.

Each of the two steps of a column owned by both stripes is limited on its
own, so such a column can move by up to twice ``STEP_LIMIT`` in one frame.
Added in release 1.1.

Only offsets that move, those above with a count of at least 1, can raise
``STATUS.LIMITED``. The recursion gathers the result of every comparison and
raises one ``LIMITED`` event when it ends, before the offset unload, so a
frame gives at most one event. The event crosses from ``core_clk`` to
``cfg_clk`` as the other sticky events do (section 6.1). Added in release
1.1.

4. Memories
===========

4.1 Macros
----------

Each memory is one fakeram macro behind a wrapper. Except for the offsets,
every bank is read in phase 0 and written in phase 1 of a word cycle.

.. table:: The table lists the memories.

   ==========================================  ====================  =============================  =====================================================
   Wrapper instance                            Macro                 Count                          Contents
   ==========================================  ====================  =============================  =====================================================
   ``u_box1.u_raw0..4``                        ``fakeram_256x64``    5                              raw line banks, row ``r`` in bank ``r mod 5``
   ``u_box1.u_colsq``                          ``fakeram_256x128``   1                              running column sums of ``x * x`` over five rows
   ``u_box2.u_coef0..3``                       ``fakeram_256x128``   4                              coefficient line banks, row ``r`` in bank ``r mod 4``
   ``u_stats.u_colstat0``                      ``fakeram_256x128``   1                              column statistics of stripe 0
   ``u_stats.u_colstat1``                      ``fakeram_256x128``   1                              column statistics of stripe 1
   ``u_stats.u_rowstat``                       ``fakeram_256x128``   1                              row statistics, both stripes added
   ``u_offset_store``                          ``fakeram7_2048x39``  1                              offsets, two per word, with parity
   ==========================================  ====================  =============================  =====================================================

4.2 Word layouts
----------------

The word layouts are given below. Slot ``k`` (0 to 3) holds stripe column
``4 w + k`` of word ``w``, or row ``4 w + k`` in the row statistics bank.

.. table:: The table gives the bit fields of each word.

   =================  ===============================================  ===========================
   Memory             Slot k                                           Other bits
   =================  ===============================================  ===========================
   Raw line bank      ``x`` in [16k+13:16k]                            [16k+15:16k+14] zero
   Column square sum  running sum in [32k+30:32k]                      [32k+31] zero
   Coefficient bank   ``a`` in [32k+15:32k], ``b`` in [32k+31:32k+16]
   Column statistics  sum in [32k+20:32k], count in [32k+31:32k+21]
   Row statistics     sum in [32k+20:32k], count in [32k+31:32k+21]
   Offsets (word w)   offset 2w in [18:0], offset 2w+1 in [37:19]      parity [38] = XOR of [37:0]
   =================  ===============================================  ===========================

Column ``c`` of the frame has its offset at index ``c`` (word ``c / 2``). Row
``r`` has its offset at index ``1280 + r`` (word ``640 + r / 2``). Words 1,152
to 2,047 are not used.

4.3 Parity
----------

Every write of an offset word stores even parity in bit 38, inverted while
``CTRL.PARITY_INJECT`` is set and the word comes from the offset load stream.
Every read checks it. A mismatch raises the parity-error event and the word is
used as read.

5. Microarchitecture
====================

5.1 Word cycles and the pipeline step
-------------------------------------

The pixel pipeline moves in word cycles of ``PHASES = 4 / LANES`` core
cycles. Phase ``p`` of a word cycle carries stripe columns
``4 w + LANES p`` to ``4 w + LANES p + LANES - 1``. A word cycle starts only
when the stream input holds a word (an input beat, a flush word, a row gap
bubble or a drain bubble) and the output streams have room for the beat that
it can produce. The row gap bubble follows every row but the last flush row,
and stands in the word cycle in which the next row's offset is read, so the
pipeline keeps moving through it.
Once started it runs all its phases. The signal ``step`` is high in every
cycle of a running word cycle, and every pipeline register loads only then.
Each pipeline unit clocks its registers through its own clock gate, enabled
by ``step`` or reset. Because a word cycle is never split, each bank's read in
phase 0 and write in phase 1 always fall in consecutive cycles.

5.2 Step tag
------------

Every pipeline bus carries a tag (``nuc_pkg::tag_t``): ``valid`` (0 for a
bubble), ``stripe``, ``flush``, ``row`` and ``col``. A row gap bubble carries
the next row and column 0. ``row`` is the step
row ``y`` of the stream input: 0 to ``HEIGHT - 1`` for input rows and
``HEIGHT`` to ``HEIGHT + 3`` for the flush rows. ``col`` is the stripe column
of lane 0. Each unit delays the tag with its data.

.. table:: The table gives the row that each bus carries at step row y.

   ==================  =========  ============================
   Bus                 Data row   Data valid when
   ==================  =========  ============================
   stream input x      ``y``      ``y < HEIGHT`` (flush: none)
   first box S1, S2    ``y - 2``  ``2 <= y <= HEIGHT + 1``
   first box centre x  ``y - 4``  ``4 <= y <= HEIGHT + 3``
   coefficients a, b   ``y - 2``  ``2 <= y <= HEIGHT + 1``
   base, detail        ``y - 4``  ``4 <= y <= HEIGHT + 3``
   ==================  =========  ============================

5.3 Line banks
--------------

The first box stage at step row ``y`` needs rows ``clamp(y - k)`` for ``k`` =
0 to 4 for ``S1``, and updates the running column sum of squares::

    CS(0) = 5 x(0)^2
    CS(y) = CS(y - 1) + x(clamp(y))^2 - x(clamp(y - 5))^2      for y >= 1

where ``clamp`` limits a row to 0 to ``HEIGHT - 1``. Row ``y`` is written to
raw bank ``y mod 5`` in phase 1 for ``y < HEIGHT``, after phase 0 has read the
outgoing row from the same word. In flush rows nothing is written, and the
new row is the last row, read from its bank. The outgoing row is row 0 (bank
0) for ``y <= 5``. The centre row for the second box stage is
``clamp(y - 4)``, which is one of the rows read.

The second box stage at step row ``y`` uses coefficient rows
``clamp(y - 6)`` to ``clamp(y - 3)`` from its banks and the fresh row
``y - 2`` from the coefficient unit, or, in the last two flush rows, the
stored last row. The fresh row ``y - 2`` is written to bank ``(y - 2) mod 4``
for ``2 <= y <= HEIGHT + 1``, in phase 1, after phase 0 has read row ``y - 6``
from the same word.

5.4 Read-modify-write loops
---------------------------

The column square sum and the column statistics banks are read in phase 0
and written in phase 1 of the same word cycle, from the macro's output pins
through one operand select and one adder to the same macro's input pins. The
adder is a Kogge-Stone adder whose levels synthesis must keep, because it
sees the macro's output as arriving at time zero and would otherwise build a
ripple chain. Row 0 of the column square sum selects four times the squared
difference in place of the read word, which gives 5 x(0)^2.
The row statistics bank is updated once a row through a 128-bit register at
its pins. Row 0 of a stripe writes fresh column statistics, and stripe 0
writes fresh row statistics, so no bank needs clearing.

5.5 Latency budget
------------------

The pipeline latency of 40 cycles beyond the four stripe rows is shared as
follows at ``LANES`` = 1, where it is tightest. The three stages with line
banks add up to a multiple of ``PHASES`` steps, so the banks' phases stay
aligned. With the source and both sinks ready, each output beat leaves
``4 x T_row + 35`` cycles after its input beat, 5 cycles inside the bound
of section 2.4.

.. table:: The table gives each unit's share of the latency budget.

   ========================================  =======
   Unit                                      Cycles
   ========================================  =======
   Stream input and offset apply             6 to 9
   First box stage (with the 2-column lag)   9 steps
   Coefficient unit                          8 steps
   Second box stage (with the 2-column lag)  7 steps
   Output streams                            3
   ========================================  =======

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

``core_clk`` runs at 943 ps. ``cfg_clk`` is divided by two from ``core_clk``
in the SoC and enters on its own port with its rising edges aligned to every
other ``core_clk`` rising edge. The two are one timing domain and every path
between them is timed. A signal sent from ``core_clk`` to ``cfg_clk`` logic is
held for two ``core_clk`` cycles, and the register file acts once on its
rising level, so an event is neither lost nor taken twice. A signal sent
from ``cfg_clk`` to ``core_clk`` logic is a level or a toggle.

6.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each enters a two-flop
synchronizer of its own domain built from flops without an asynchronous
clear, so it both asserts and releases on a clock edge of that domain. Every
other flop uses the synchronized reset synchronously. Every port gate, clock
gate enable and cross-domain status comes from the synchronized reset, so no
output changes between clock edges. In ``test_mode`` the synchronizer is
bypassed by the reset pin.

Every clock gate is held open while its domain's reset is asserted. Every
ready and valid output is low while its domain's synchronized reset is
asserted, so no handshake completes while the logic behind it is in reset.
A domain is in reset from the clock edge at which its synchronizer output
asserts until the edge at which it releases. A handshake in the two edges
between the fall of the pin and that edge is taken by logic that is still
running, and its data is then cleared with the rest of the domain.

The minimum reset length covers the two synchronizer flops, one clock-gate
latch phase, one flop update and the two-cycle hold of cross-domain signals.

.. table:: The table gives the minimum length of each reset.

   ==============  ============================================
   Reset           Minimum low time
   ==============  ============================================
   ``core_rst_n``  8 ``core_clk`` cycles (4 ``cfg_clk`` cycles)
   ``cfg_rst_n``   4 ``cfg_clk`` cycles
   ==============  ============================================

A reset of one domain alone has the following effects.

* ``core_rst_n`` alone: the frame in progress is abandoned, the pipeline,
  offset memory contents in flight, active set and core events are cleared,
  and every core stream is idle. The register file keeps the live and pending
  sets, so the next frame starts with the last committed set. While the core
  is in reset, AXI4-Lite accesses to ``CTRL``, ``COMMIT`` and ``STATUS``
  complete with SLVERR and have no effect. Other registers stay accessible.
* ``cfg_rst_n`` alone: the register file returns to its reset values, the
  pending set is dropped and the sticky status bits clear. The core finishes
  the frame in progress with its active set, then waits in idle because
  ``CTRL.ENABLE`` is 0.

The step limit follows the other fields of each set. ``cfg_rst_n`` returns
the live ``STEP_LIMIT`` to 0x1FFF and clears ``STATUS.LIMITED`` and its
enable (``IRQ_ENABLE`` bit 12). ``core_rst_n`` clears the active step limit
with the rest of the active set, and the next frame takes the last
committed set, step limit included. A frame that a core reset abandons
before its recursion ends raises no ``LIMITED`` event. A ``LIMITED`` event
meets each reset as the other sticky events do. Added in release 1.1.

The pending step limit, like every pending field, has no reset. A
configuration reset drops the pending set by clearing its committed and
pending flags. A reset of the field itself would let a frame that starts
at the ``core_clk`` edge at which the reset takes effect copy the reset
value together with the committed values of the other fields, and run with
a mixed set. Added in release 1.1.

6.3 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clock ports carry the 100 MHz scan clock in phase. Full scan
covers every flop except the four reset synchronizer flops. There are 16
chains and no chain mixes the two clocks. Clock gates take ``scan_en`` on
their test enable. The SRAM enables are held off while ``scan_en`` is 1.

7. Physical design
==================

7.1 Outline
-----------

The outline is fixed at RTL freeze from the frozen netlist, and the
floorplan script holds it as constants. A netlist whose standard-cell area
strays more than 2% from the frozen figure stops the floorplan.

.. table:: The table gives the derivation of the outline.

   ==========================================  =================================
   Item                                        Value
   ==========================================  =================================
   Standard-cell area of the frozen netlist    7,463.2 um2
   Macro area (14 SRAMs)                       18,134.0 um2
   Target core area at 56% utilization         45,709.3 um2
   Core width                                  210.276 um
   Core height                                 218.160 um
   Core area                                   45,873.8 um2
   Utilization of the core                     55.8%
   Core margin on each side                    2.16 um (eight 270 nm rows)
   Die width                                   214.596 um
   Die height                                  222.480 um
   Die area                                    47,743.3 um2
   Aspect ratio (height over width)            1.037
   ==========================================  =================================

The core width is the sum of the macro column widths and of the four
channels, scaled together from the width that the target area gives at the
planned aspect ratio of 212 to 205 (210.238 um), and rounded up to the 54
nm site. The core height is the target area over that width (217.377 um),
but at least the width and the tallest column plus a 40 um corridor,
rounded up to a block of eight 270 nm rows. The rounding takes the area
0.4% above the target.

Runs pnr-15 to pnr-23 used this outline. Their netlist keeps every RTL
register (section 7.6), and the RTL has no register that holds a
constant or copies another. It has 6,795 flops and 7,348.8 um2 of
standard cells, 1.5% under the frozen figure, which with the macros fill
55.6% of the core at floorplan.

7.2 Floorplan
-------------

The macros stand in seven columns flush with the north edge of the core,
with four channels between them, in the order and orientation of the
architecture plan. The channels keep their planned widths (22, 24, 16 and
22.35 um for a 205 um core), all scaled by the factor that makes the
columns (120.650 um) and channels fill the unrounded core width of section
7.1. That factor is 1.062. Column edges are rounded to the 54 nm site and
the last column stands flush with the east edge of the core. The channels
therefore differ from the scaled plan by up to 0.03 um. Macros stacked in
one column stand 0.48 um apart. The table gives the zones of pnr-09 from
west to east, with x measured from the die's west edge.


.. table:: The table gives the zones of the floorplan.

   ==========  =======  ===============================================  ========  ==========
   Zone        Kind     Macros (orientation)                             x (um)    Width (um)
   ==========  =======  ===============================================  ========  ==========
   interface   channel                                                   2.160     23.382
   offset      column   ``u_offset_store.u_offsets`` (R0)                25.542    20.330
   raw_a       column   ``u_box1.u_raw0`` to ``u_raw3`` (MY)             45.872    16.720
   first_box   channel                                                   62.592    25.482
   raw_b       column   ``u_box1.u_raw4``, ``u_box1.u_colsq`` (R0)        88.074    16.720
   stat_a      column   ``u_stats.u_colstat0``, ``u_stats.u_rowstat``    104.794   16.720
                        (MY)
   statistics  channel                                                   121.514   16.996
   stat_b      column   ``u_stats.u_colstat1`` (R0)                      138.510   16.720
   coef_a      column   ``u_box2.u_coef0``, ``u_box2.u_coef1`` (MY)      155.230   16.720
   second_box  channel                                                   171.950   23.766
   coef_b      column   ``u_box2.u_coef2``, ``u_box2.u_coef3`` (R0)      195.716   16.720
   ==========  =======  ===============================================  ========  ==========

The tallest column is raw_a, four 42.0 um macros with three 0.48 um gaps,
169.44 um in all. The corridor along the south edge of the core is
therefore 218.16 - 169.44 = 48.72 um high, and the lowest macro edge
stands 50.88 um above the die's south edge. The floorplan check requires
at least 40 um. The 2048x39 macro is 166.6 um tall, not a whole number of
M4 pitches, and its top stays 8 nm below the core edge to keep its pins on
the M4 tracks.

The west stream ports lie on the west edge, the output streams on the
east edge below the last column, the AXI4-Lite ports, clocks and resets on
the south edge, and the scan ports at the north ends of the channels. The
clocks and resets enter at 100/205 of the core width (``core_clk`` at
x 104.748 um). Rows are cut 1.08 um around every macro, and strips
narrower than 14 um get no rows.

7.3 Clock trees
---------------

Both trees are built at SS from the middle of the south edge and routed
on M4 to M7. The flow builds them from a ``BUFx16f`` root with ``BUFx4``,
``BUFx8`` and ``BUFx12f`` buffers, at most 20 sinks in a cluster of 40 um
and a buffer at least every 60 um. Clock wires are estimated at the
resistance of M5 and 0.120 fF/um, 70% of M5's capacitance. With M5's own
figures the estimate read the register clock arrivals of pnr-09 46.9 ps
later than the extracted route on average. With 0.120 fF/um it read them
1.0 ps later, with a standard deviation of 5.2 ps, so the steps below
work on delays that the route keeps.

* A ``BUFx16f`` at the ``core_clk`` pin drives the wire to the roots.
  Without it the port's driver (a ``BUFx2`` in the constraints) drove
  that wire, 82.3 ps at SS in pnr-09.
* A branch buffer (neither the root nor a leaf) whose loads have their
  centroid more than 40 um away, outside every macro, moves to that
  centroid, the deepest level first. The tree builder legalises a branch
  buffer that falls on a macro into the next channel, and that channel's
  leaves would otherwise hang on long wires.
* A register that the tree builder hangs on a branch net, beside the
  tree buffers of the level below, moves to the nearest leaf below that
  net. Three such registers arrived 22 to 24 ps before the earliest leaf
  in pnr-16.
* Each clock gate's registers are compared with the free registers of
  ``core_clk``, and a gate whose registers arrive more than 12 ps early
  gets delay buffers on its output.
* The leaves of ``core_clk`` are grouped by the buffer that drives their
  inputs, and a group whose mean arrival is more than 13 ps before the
  mean of all ``core_clk`` registers, taken before any pad, gets a
  ``BUFx4`` delay buffer (21 to 27 ps at SS) in front of that driver, for
  up to three rounds. Late groups are left as they are.
* Each SRAM clock pin is taken off the tree builder and gets a
  ``BUFx12f`` tap of its own beside the pin. The tap starts one level
  above the nearest register leaf of its clock. An SRAM more than 40 um
  from that leaf gets a second ``BUFx12f``, the feed, beside the driver
  one level higher, which drives the long wire to the tap. A feed moves
  up the tree, to the driver of the higher net, while that brings the
  SRAM nearer the mean arrival of its clock's registers, never onto a
  clock gate's output; a move is undone when the SRAM's error is no
  smaller. An SRAM that stays more than 15 ps before its registers gets
  ``BUFx4`` delay buffers in front of its feed or tap.
* ``cfg_clk`` is delayed at its root until its mean arrival meets the mean
  ``core_clk`` arrival at the ``core_clk`` registers that exchange data
  with the register file (frame control and the four event holds).
* The scan chains keep their flops and ports, and each chain's flops are
  regrouped by clock leaf, in the order in which the placed chain first
  meets each leaf. This leaves few scan links between leaves, where skew
  would call for hold buffers.

The steps take the leaf nets in name order. After the repair that
follows the tree, the stage writes its database, and
``optimize_mirroring`` runs on it in a fresh session (the placement stage
does the same). At the end of the tree stage's own session the mirroring
visited nets in an order that moved from run to run, and two reruns on
one placed database turned two cells another way; run from the written
database, the stage repeats byte for byte (pnr-22).

.. table:: The table gives the clock tree targets, at SS with the
   extracted parasitics of the routed database.

   =============================================================  ========
   Target                                                         Limit
   =============================================================  ========
   ``core_clk`` skew over register and SRAM clock pins            60 ps
   ``core_clk`` insertion delay, largest                          400 ps
   ``cfg_clk`` skew over its registers                            40 ps
   ``cfg_clk`` mean arrival against ``core_clk`` at its partners  25 ps
   =============================================================  ========

``scripts/check_clocks.tcl`` measures them on ``build/pnr/final.odb``
and its SPEF (``make own-checks``), with the limits of
``signoff/clock_targets.toml``. The constraints set no
clock-path slew limit, and the project runs no clock-pin slew check of its
own. The sign-off command judges clock-pin slew.

7.4 Power grid
--------------

The grid has followpin rails on M1 and M2, vertical straps on M5 every
5.376 um, horizontal straps on M6 every 5.376 um and vertical straps on M7
in groups of VDD, VSS, VDD and VSS at 1.984 um steps, repeated every 8.0
um. Straps on M6 and M7 are 0.288 um wide. The M7 period divides the 40 um
feed pitch, and every feed column lands on a VDD strap with a VSS strap
beside it. Supply enters at the array of feed pairs on the M7 straps (NUC
Engine Integration Notes, section 6.1). The grid takes at most a quarter
of the M6 and of the M7 tracks, counted with the signal buses that cross
the macros on M6 (``scripts/grid_share.tcl``).

7.5 Routing
-----------

Signals route on M2 to M7 and clocks on M4 to M7. Nothing is drawn on M8,
M9, V7 or V8 (``scripts/check_gds_layers.py``). Global route must end with
no overflow before detailed route starts, and the last timing misses are
repaired by an ECO stage on the routed database.

Repair splits every signal net above 24 loads, from placement on. After
the repair at global route, each endpoint still within 6 ps of a hold
miss at SS or FF gets a buffer before its pin, unless its setup slack at
SS is under 30 ps.

The ECO stage works on the extracted parasitics of both corners. Each
clock pin whose slew at SS exceeds 60 ps gets a ``BUFx8`` of its own
beside it. A cell on a path that misses hold first takes the next slower
threshold voltage, which keeps its outline and route, and the swap stands
only where every path through the cell keeps 20 ps of setup at SS. Repair
then mends slew, setup and hold, and each endpoint still within 5 ps of a
hold miss gets a buffer before its pin, unless its setup slack is under 20
ps. Only new and resized cells are legalised, and their nets are routed
again. Where the router stops on a pin without an access point, the nets
of that pin's cell are routed again in a new try, up to six tries.

The routed ECO is extracted again and timed as the sign-off times it, in
one session for each mode and corner with that corner's Liberty and SPEF
alone. The first ECO judges the nets that it adds without parasitics,
and in pnr-09 one of its hold buffers left ``u_regfile.event_seen[1]``
2.4 ps short at FF. A hold ECO therefore follows on the extracted route,
in passes. Each pass runs these steps:

1. Hold ECO at FF alone, then at SS alone, on the latest routed database
   and its own SPEF. Each endpoint below the hold target gets RVT buffers
   before its pin, as its setup slack at SS in ``func`` and ``shift``
   mode allows, read from the timing of the same database.
2. Detailed route of the new nets, with the retries of the first ECO.
3. Extraction of the routed database for the next pass.

The route of a pass can take an endpoint that the pass did not touch
below the target. In pnr-21, whose flow ran one pass, it took ``wd_in[12]``
of ``u_box2.u_coef2.u_macro`` from 6.6 ps to 1.0 ps at FF. In pnr-23 the
first pass's route took ``u_box1.u_colsq.u_macro/addr_in[6]`` to 3.6 ps,
the second pass buffered it, and the third found no endpoint below the
target, which left hold at +5.1 ps at FF. The passes
stop at the first pass that adds no buffer, either because no endpoint
is below the target or because each one left lacks the setup slack for
a buffer, or at the pass limit, after which the last route is read once
more at both corners. The stage report (``eco_hold_passes.rpt``) gives
for each pass and corner the endpoints below the target, the buffers
added and the worst hold before and after, and it names every endpoint
left below the target. The last pass's database is the final database.

The ECO sessions read the SDC in the flow's own mode, with ``scan_en``
and ``test_mode`` free, so a single session covers the hold paths of
both ``func`` and ``shift``. The same timing sessions as above, on the
final database and its SPEF, give the flow's last timing report (``make
timing``).

.. table:: The table gives the settings of the hold ECO.

   ==========================  ========  =====================
   Setting                     Value     Variable
   ==========================  ========  =====================
   Hold target                 5 ps      ``hold_target``
   Setup slack at SS a buffer  30 ps     ``setup_per_cell``
   Buffers per endpoint        3         ``most_cells``
   Passes                      3         ``HOLD_PASSES``
   Route tries a pass          6         ``ECO_ROUTE_TRIES``
   ==========================  ========  =====================

7.6 Synthesis
-------------

Every register of the RTL remains a register of the same name in the
netlist: arrays are mapped to registers before synthesis, and registers
get the keep attribute and, for synthesis only, a zero initial value,
so that equal registers are not merged, unread ones not removed, and a
register whose data is constant under its enable is not replaced by a
constant
(``flow/synth/keep_registers.tcl``). The netlist can then be proved
register by register against the RTL.

Yosys leaves the pass-through connections as assign statements, and
``flow/synth/insert_buffers.py`` turns them into buffers in the order of
the nets they drive. Yosys's own buffer step numbered them in an order
that followed memory addresses, and so the length of paths and the
locale. Yosys's own source attributes, which name its install folder,
are deleted. One set of inputs then gives one netlist (repro-02).
