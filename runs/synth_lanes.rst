.. ----------------------------------------------------------------------
.. synth_lanes.rst
.. First synthesis at one and two lanes
.. ----------------------------------------------------------------------

=====================================
Run synth_lanes: choice of ``LANES``
=====================================

1. Runs
=======

The full RTL of the first landing (every unit at full size, before the
timing fixes) was synthesized twice with the project's flow settings
(``make synth``: ORFS synthesis at SS with LVT first, SLVT allowed,
``SYNTH_ARGS = -noabc``, an empty adder map), once with ``LANES`` = 2 and
once with ``LANES`` = 1. The flow's own cell report gave the figures below.

.. table:: The table compares the two syntheses.

   ==================================  ============  ============
   Figure                              LANES = 2     LANES = 1
   ==================================  ============  ============
   Instances                           67,689        56,027
   Standard cells without buffers      61,623        50,546
   Flip-flops                          7,552         8,083
   Standard-cell area (um2)            8,464         7,141
   Macro area (um2)                    18,134        18,134
   SLVT share of cells                 14.6%         14.0%
   ==================================  ============  ============

2. Decision
===========

``LANES`` = 1 is nearer the planned 50,000 instances (6,027 over, against
17,689 over at two lanes), so it is the engine's setting. The pixel rate
halves to one pixel a cycle, and eight sensors then use about 62% of the
core clock instead of about 31%.

At one lane the pipeline first missed the latency bound of four stripe rows
plus 40 cycles by 7 to 15 cycles, because every word-aligned stage doubled
in cycles and the row gap stopped the pipeline. The row gap became a bubble
word, and the box stages read their banks one word ahead, after which every
bench run passed with 5 cycles of margin.

The flip-flop count rises at one lane because the word assembly registers
of the box stages stay while the lanes' arithmetic halves.
