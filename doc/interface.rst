.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, streams and registers of the NUC engine
.. ----------------------------------------------------------------------

===========================
NUC Engine Interface
===========================

1. Ports
========

The engine has the ports below. Directions are the engine's. Every stream
follows AXI4-Stream and the configuration port follows AXI4-Lite. Stream
outputs come straight from flops, gated only by the domain's synchronized
reset, and stream inputs go straight to flops.

.. table:: The table lists every port.

   ==================  ===  =====  ============  ===================================================
   Port                Dir  Width  Clock         Function
   ==================  ===  =====  ============  ===================================================
   ``core_clk``        in   1      --            pipeline clock, 943 ps
   ``cfg_clk``         in   1      --            configuration clock, ``core_clk`` / 2
   ``core_rst_n``      in   1      --            core domain reset, active low
   ``cfg_rst_n``       in   1      --            configuration domain reset, active low
   ``pix_tvalid``      in   1      ``core_clk``  pixel beat valid
   ``pix_tready``      out  1      ``core_clk``  pixel beat accepted
   ``pix_tdata``       in   64     ``core_clk``  four raw pixels
   ``pix_tlast``       in   1      ``core_clk``  last beat of a row
   ``pix_tuser``       in   1      ``core_clk``  first beat of a stripe
   ``ofs_in_tvalid``   in   1      ``core_clk``  offset load beat valid
   ``ofs_in_tready``   out  1      ``core_clk``  offset load beat accepted
   ``ofs_in_tdata``    in   32     ``core_clk``  one offset
   ``ofs_in_tlast``    in   1      ``core_clk``  last offset
   ``ofs_out_tvalid``  out  1      ``core_clk``  offset unload beat valid
   ``ofs_out_tready``  in   1      ``core_clk``  offset unload beat accepted
   ``ofs_out_tdata``   out  32     ``core_clk``  one offset
   ``ofs_out_tlast``   out  1      ``core_clk``  last offset
   ``base_tvalid``     out  1      ``core_clk``  base beat valid
   ``base_tready``     in   1      ``core_clk``  base beat accepted
   ``base_tdata``      out  64     ``core_clk``  four base values
   ``base_tlast``      out  1      ``core_clk``  last beat of an output row
   ``base_tuser``      out  1      ``core_clk``  first output beat of a stripe
   ``det_tvalid``      out  1      ``core_clk``  detail beat valid
   ``det_tready``      in   1      ``core_clk``  detail beat accepted
   ``det_tdata``       out  64     ``core_clk``  four detail values
   ``det_tlast``       out  1      ``core_clk``  last beat of an output row
   ``det_tuser``       out  1      ``core_clk``  first output beat of a stripe
   ``axil_aw*``        in   12+3   ``cfg_clk``   write address (``awvalid``, ``awaddr``, ``awprot``)
   ``axil_awready``    out  1      ``cfg_clk``   write address accepted
   ``axil_w*``         in   32+4   ``cfg_clk``   write data (``wvalid``, ``wdata``, ``wstrb``)
   ``axil_wready``     out  1      ``cfg_clk``   write data accepted
   ``axil_bvalid``     out  1      ``cfg_clk``   write response valid
   ``axil_bready``     in   1      ``cfg_clk``   write response accepted
   ``axil_bresp``      out  2      ``cfg_clk``   write response
   ``axil_ar*``        in   12+3   ``cfg_clk``   read address (``arvalid``, ``araddr``, ``arprot``)
   ``axil_arready``    out  1      ``cfg_clk``   read address accepted
   ``axil_rvalid``     out  1      ``cfg_clk``   read data valid
   ``axil_rready``     in   1      ``cfg_clk``   read data accepted
   ``axil_rdata``      out  32     ``cfg_clk``   read data
   ``axil_rresp``      out  2      ``cfg_clk``   read response
   ``irq``             out  1      ``cfg_clk``   interrupt, active high level
   ``scan_en``         in   1      --            scan shift enable
   ``test_mode``       in   1      --            test mode, bypasses the reset synchronizers
   ``scan_in``         in   16     ``core_clk``  scan chain inputs (chain 6 on ``cfg_clk``)
   ``scan_out``        out  16     ``core_clk``  scan chain outputs (chain 6 on ``cfg_clk``)
   ==================  ===  =====  ============  ===================================================

``axil_awprot`` and ``axil_arprot`` are ignored.

This document describes release 1.1, which adds the offset step limit to
release 1.0.1 (Change Request: Offset Step Limit). Release 1.1 keeps every
port. Text that release 1.1 adds or changes is marked with the release, and
a table row by "(release 1.1)" in its last column. Added in release 1.1.

2. Streams
==========

2.1 Pixel input
---------------

A stripe is ``HEIGHT`` rows of ``IN_WIDTH / 4`` beats. Slot ``k`` of a beat
(``pix_tdata[16k+15:16k]``) holds input column ``IN_START + 4 b + k`` of beat
``b`` of the row. Bits 13 to 0 are the raw pixel and bits 15 and 14 are
ignored. ``pix_tuser`` must be 1 on the first beat of the stripe and 0
elsewhere. ``pix_tlast`` must be 1 on the last beat of each row and 0
elsewhere.

The engine counts beats from the active window and height and never
resynchronizes on ``pix_tlast`` or ``pix_tuser``. A beat whose ``pix_tlast``
or ``pix_tuser`` differs from the expected value raises the pixel framing
event and is processed as if it were correct.

2.2 Offset load and unload
--------------------------

Both offset streams carry 2,304 beats, one offset each: column offsets 0 to
1279, then row offsets 0 to 1023. The offset is in bits 18 to 0 of the data,
19-bit two's complement with 4 fraction bits. On load, bits 31 to 19 are
ignored. On unload they are copies of bit 18. ``tlast`` is 1 on beat 2,303
only. A load beat whose ``ofs_in_tlast`` differs from the expected value
raises the offset framing event and the load goes on counting.

2.3 Base and detail output
--------------------------

A stripe gives ``HEIGHT`` output rows of ``OUT_WIDTH / 4`` beats on each
output stream. Slot ``k`` holds output column ``OUT_START + 4 b + k``. The
base slot is the unsigned base value (0 to 16383, bits 15 and 14 zero). The
detail slot is the 16-bit two's complement detail. ``tuser`` is 1 on the
first beat of the stripe's output and ``tlast`` on the last beat of each
output row.

The two streams carry the same beats in the same order, each with its own
handshake. Each stream has a three-beat buffer of its own. A word cycle
starts only while both buffers have two free entries, so back-pressure on
one stream stalls both once its buffer fills. A stall never loses or repeats
a beat.

3. Registers
============

3.1 Register map
----------------

Addresses are byte addresses on the 12-bit AXI4-Lite bus. Every register is
32 bits wide. Unlisted bits read as 0 and ignore writes.

.. table:: The table gives the register map and reset values.

   ======  ================  ======  ==========  ===========================================================
   Offset  Name              Access  Reset       Fields
   ======  ================  ======  ==========  ===========================================================
   0x000   ``ID``            RO      0x4E554301  block identifier
   0x004   ``CTRL``          RW      0x00000000  [0] ``ENABLE``, [1] ``PARITY_INJECT``
   0x008   ``COMMIT``        RW      0x00000000  write [0] = 1 commits the live set; read [0] = pending
   0x00C   ``STATUS``        RO/W1C  0x00000000  see section 3.2
   0x010   ``IRQ_ENABLE``    RW      0x00000000  [12:8] enable of the sticky events (bit 12 in release 1.1)
   0x020   ``HEIGHT``        RW      0x00000400  [10:0] rows of each stripe
   0x024   ``EPS``           RW      0x00000064  [23:0] filter regularization, in squared counts
   0x028   ``THRESHOLD``     RW      0x00000040  [8:0] largest detail magnitude that is counted
   0x02C   ``GAIN``          RW      0x00000020  [7:0] recursion gain, in 1/256
   0x030   ``STEP_LIMIT``    RW      0x00001FFF  [12:0] largest step of one offset in one recursion
                                                 (release 1.1)
   0x040   ``S0_IN_START``   RW      0x00000000  [10:2] stripe 0 first input column
   0x044   ``S0_IN_WIDTH``   RW      0x00000284  [10:2] stripe 0 input columns
   0x048   ``S0_OUT_START``  RW      0x00000000  [10:2] stripe 0 first output column
   0x04C   ``S0_OUT_WIDTH``  RW      0x00000280  [10:2] stripe 0 output columns
   0x050   ``S1_IN_START``   RW      0x0000027C  [10:2] stripe 1 first input column
   0x054   ``S1_IN_WIDTH``   RW      0x00000284  [10:2] stripe 1 input columns
   0x058   ``S1_OUT_START``  RW      0x00000280  [10:2] stripe 1 first output column
   0x05C   ``S1_OUT_WIDTH``  RW      0x00000280  [10:2] stripe 1 output columns
   ======  ================  ======  ==========  ===========================================================

Registers 0x020 to 0x05C form the live set. Their reads return the live
values. Bits 1 and 0 of the window registers always read 0.

``STEP_LIMIT`` is a live setting like the others. A commit copies it into
the pending set, and a frame's recursion uses the value of its active set
(NUC Engine Specification, sections 2.3 and 3.6). Every value is valid, so
it never causes a commit to be refused. Added in release 1.1.

At its reset value, 0x1FFF, ``STEP_LIMIT`` never binds, because no offset
with a count of at least 1 takes a step above 8,144 (NUC Engine
Specification, section 3.6). ``STATUS.LIMITED`` then stays 0, and every
offset, output beat and status event is that of release 1.0.1. The only
differences that the ports show are register 0x030 and bit 12 of
``STATUS`` and ``IRQ_ENABLE``. Added in release 1.1.

3.2 Status
----------

The status register has the fields below. Sticky bits are set by their event
and cleared by writing 1. Section 4.2 gives the outcome when both meet.

.. table:: The table gives the status fields.

   ===  ===============  ======  =====================================================
   Bit  Name             Kind    Meaning
   ===  ===============  ======  =====================================================
   0    ``ACTIVE_SET``   level   toggles each time a pending set becomes active
   1    ``BUSY``         level   1 while a frame is in progress, from the
                                 frame-start edge to the second ``core_clk``
                                 edge after the last unload handshake
   2    ``PENDING``      level   a committed set waits for the next frame start
   8    ``FRAME_DONE``   sticky  the last offset of a frame was unloaded
   9    ``PIX_FRAMING``  sticky  a pixel beat had an unexpected ``tlast`` or ``tuser``
   10   ``OFS_FRAMING``  sticky  an offset load beat had an unexpected ``tlast``
   11   ``PARITY``       sticky  an offset word failed its parity check
   12   ``LIMITED``      sticky  a recursion limited at least one step (release 1.1)
   ===  ===============  ======  =====================================================

An event sets its sticky bit at the first ``cfg_clk`` edge at least three
``core_clk`` cycles after the handshake that raises it. That handshake is
the last unload beat for ``FRAME_DONE`` and the offending beat for
``PIX_FRAMING`` and ``OFS_FRAMING``.

``irq`` is high while any sticky bit is set whose ``IRQ_ENABLE`` bit is set.
It changes on ``cfg_clk`` edges only.

A step is limited when its quotient ``q`` is above ``STEP_LIMIT``, and only
offsets with a count of at least 1 can be limited (NUC Engine
Specification, sections 3.6 and 3.7). The recursion raises one ``LIMITED``
event when it ends, before the offset unload, so a frame sets ``LIMITED``
at most once, and before its own ``FRAME_DONE``. ``LIMITED`` sets before
``ofs_out_tvalid`` rises for the unload. Added in release 1.1.

3.3 Responses
-------------

A write with ``axil_wstrb`` other than 0xF, a write or read of an unlisted
address, a refused commit (NUC Engine Specification, section 2.3) and an
access to ``CTRL``, ``COMMIT`` or ``STATUS`` while the core domain is in
reset complete with SLVERR (``resp`` = 2) and have no effect. Writes to
``ID`` complete with OKAY and have no effect. Every other access completes
with OKAY. A read that completes with SLVERR returns 0.

``STEP_LIMIT`` (0x030) is a listed address and follows the rules above,
so its accesses complete with OKAY, also while the core domain is in
reset. In release 1.0.1, 0x030 is an unlisted address and its accesses
complete with SLVERR. Added in release 1.1.

4. Requests that meet
=====================

4.1 Edges of an access
----------------------

A write takes effect at the ``cfg_clk`` edge at which ``axil_bvalid``
rises, one edge after the later of its address and data handshakes. A read
returns the register values as they stand just before the edge at which
``axil_rvalid`` rises, one edge after its address handshake. Values that
come from ``core_clk`` flops (``STATUS.ACTIVE_SET``, ``STATUS.BUSY`` and
the core reset) are taken at the same ``cfg_clk`` edge. The outcomes below
follow from these edges.

``axil_awready``, ``axil_wready`` and ``axil_arready`` are high while their
channel holds no request and the configuration domain is out of reset, so
a request is taken at the first ``cfg_clk`` edge at which it is presented.

4.2 Outcomes
------------

The table gives the outcome wherever two requests meet on one register or
resource.

.. table:: The table gives the outcome of each meeting of requests.

   ========================  ============================================  ================================================================
   Register or port          Requests                                      Outcome
   ========================  ============================================  ================================================================
   Any register              read and write in progress together           the read returns the old value when ``axil_rvalid`` rises no
                                                                           later than ``axil_bvalid``, and the new value otherwise
   Any two registers         a read and a write                            independent, in either order
   Write channel             address and data in different cycles          each half is held until the other arrives, in either order
   Write channel             a new write while one is in progress          ``awready`` and ``wready`` stay low from the handshake until the
                                                                           response is accepted
   Read channel              a new read while one is in progress           ``arready`` stays low from the handshake until the data is
                                                                           accepted
   Live set                  a write after a commit, before the frame      the live set changes, the pending set is kept
                             start
   Live set                  a write during a frame                        the live set changes, the frame keeps its active set
   Live set                  a read during a frame                         the live value is returned, not the active one
   ``STEP_LIMIT``            a write after a commit, before the frame      the live value changes, the pending value is kept, and the frame
                             start                                         uses the pending value (release 1.1)
   ``STEP_LIMIT``            a write during a frame, its recursion         the live value changes, and the recursion uses the active value
                             included                                      (release 1.1)
   ``COMMIT``                a commit while a set is pending               the new set replaces the pending one
   ``COMMIT``                a refused commit while a set is pending       SLVERR, the pending set is kept
   ``COMMIT``                a commit and live writes                      writes complete one at a time, and a commit copies the live set
                                                                           as every earlier write left it
   ``COMMIT``                a commit and a ``STEP_LIMIT`` write           the writes complete one at a time, and the commit copies
                                                                           ``STEP_LIMIT`` as every earlier write left it (release 1.1)
   ``COMMIT``                a commit near a frame start                   section 4.3
   ``CTRL.ENABLE``           cleared during a frame                        the frame finishes and no new frame starts
   ``CTRL.ENABLE``           cleared at the ``core_clk`` edge of a frame   the frame starts and runs to its end
                             start
   ``CTRL.PARITY_INJECT``    changed during an offset load                 applies from the next offset word written, two offsets a word
   ``STATUS`` sticky bit     an event and a W1C of the same bit at one     the bit stays set
                             edge
   ``STATUS.LIMITED``        a ``LIMITED`` event and a W1C of bit 12 at    the bit stays set, as every sticky bit does (release 1.1)
                             one edge
   ``STATUS`` sticky bit     a W1C while events of the same kind follow    the bit clears, and an event less than four ``core_clk`` cycles
                             each other closely                            after the previous one of its kind may not set it again
   ``STATUS`` sticky bit     a read at the edge at which an event sets     the read returns the bit clear, the next read returns it set
                             its bit
   ``STATUS``                a read at a frame start that takes a set      one read may return ``ACTIVE_SET`` toggled and ``PENDING`` still
                                                                           1, and the next read returns ``PENDING`` at 0 unless a newer set
                                                                           waits
   ``STATUS``                a W1C during a core reset                     SLVERR, every bit is kept
   ``IRQ_ENABLE``            a write and an event at one edge              ``irq`` changes at that edge, from the new enable and the new
                                                                           sticky bits
   ``ofs_in_*``              beats outside the offset load                 not accepted (``ofs_in_tready`` low) until the next load
   ``pix_*``                 beats before the offset load has ended        not accepted until the stripe starts
   ``base_*``, ``det_*``     one stream accepted ahead of the other        each stream has its own handshake, and the order is free within
                                                                           the three-beat buffers
   ``base_*``, ``det_*``     back-pressure, also during flush or drain     the pipeline stops once a buffer fills, and resumes with no loss
   ``pix_*``                 a beat with an unexpected ``tlast`` or        ``STATUS.PIX_FRAMING`` set, the beat processed as expected
                             ``tuser``
   ``ofs_in_*``              a beat with an unexpected ``tlast``           ``STATUS.OFS_FRAMING`` set, the load counts on
   Offset memory             a word read with a parity error               ``STATUS.PARITY`` set, the word used as read
   ========================  ============================================  ================================================================

Events of one kind less than four ``core_clk`` cycles apart can reach the
register file as one event. Offset framing errors on neighbouring load
beats and parity errors on neighbouring words can come this close, and
pixel framing errors at ``LANES`` = 1 cannot. ``LIMITED`` events are at
least one frame apart and never come this close. Changed in release 1.1.

A stripe reads the words of its input columns and rows, and the parity
event of such a word can set at any time during the stripe. The recursion
rewrites every word that holds an owned column offset or a row offset
below ``HEIGHT``, whatever its count. The offset unload reads every word,
and a word with a parity error that the recursion did not rewrite raises
the parity event during the unload.

4.3 Commit and frame start
--------------------------

A frame starts at a ``core_clk`` edge at which the core is idle,
``CTRL.ENABLE`` is 1 and a set has been committed since the last
configuration reset. If a set is pending, or the core holds no active set
(after a core reset), the frame takes the pending set one ``core_clk``
cycle later and ``STATUS.ACTIVE_SET`` toggles. Otherwise it runs with its
active set. After a core reset the frame takes the last committed set,
whether or not a frame took it before.

The core is idle from the third ``core_clk`` edge after the last unload
handshake of a frame. For this condition, a write of ``CTRL`` or ``COMMIT``
counts from the first ``core_clk`` edge after the ``cfg_clk`` edge at which
it takes effect. The first offset load beat can be taken at the second
``core_clk`` edge after the frame start, or at the third when the frame
takes a set.

A commit meets a frame start as follows.

* A commit that takes effect before the edge of the frame start goes into
  that frame.
* A commit that takes effect at that edge goes into that frame if the
  frame takes a set, and otherwise waits for the next frame start.
* A commit that takes effect after that edge waits for the next frame
  start.

A frame never runs with a mix of two sets, and a committed set is never
lost. ``STATUS.PENDING`` read after the start is 1 while the new set still
waits, and 0 once a frame has taken it.

4.4 Resets
----------

The outcome of each reset is given below.

.. table:: The table gives the outcome of each reset.

   ===============================================  ===============================================================
   Reset                                            Outcome
   ===============================================  ===============================================================
   ``core_rst_n`` alone                             the frame is abandoned and every core stream is idle, the live
                                                    and pending sets are kept, ``CTRL``, ``COMMIT`` and ``STATUS``
                                                    give SLVERR, and ``STATUS.PENDING`` is kept, so it reads 0
                                                    when a frame took the last committed set before the reset
   ``cfg_rst_n`` alone                              the registers take their reset values and the pending set is
                                                    dropped, the frame in progress finishes, then the core is idle
   Both resets together                             every flop is reset and the engine waits for a commit
   AXI4-Lite transfer as ``cfg_rst_n`` falls        dropped without a response once the synchronizer asserts
   AXI4-Lite access as ``cfg_rst_n`` rises          the handshake outputs stay low until the synchronizer releases,
                                                    two ``cfg_clk`` edges after the pin, then normal
   Core event while ``cfg_rst_n`` is low            lost, unless it is still held when the synchronizer
                                                    releases
   ===============================================  ===============================================================

The table gives what each reset alone does to the step limit, to
``STATUS.LIMITED`` and to its enable. Added in release 1.1.

.. table:: The table gives the outcome of each reset for the step limit.

   ========================  ==========================================  ==================================================
   Item                      ``core_rst_n`` alone                        ``cfg_rst_n`` alone
   ========================  ==========================================  ==================================================
   Live ``STEP_LIMIT``       kept, and readable and writable with OKAY   0x1FFF
                             during the reset
   Pending ``STEP_LIMIT``    kept                                        holds its value, and the pending set is dropped
   Active ``STEP_LIMIT``     cleared, and the next frame takes the       kept, and the frame in progress finishes with it
                             last committed value
   ``STATUS.LIMITED``        kept, and a frame abandoned before its      cleared
                             recursion ends raises no event
   ``IRQ_ENABLE`` bit 12     kept                                        cleared
   ========================  ==========================================  ==================================================

A ``LIMITED`` event meets each reset as the other core events do, so the
frame that a configuration reset lets finish sets ``LIMITED`` when its
recursion ends after the reset has released. A ``cfg_rst_n`` that takes
effect at any ``core_clk`` edge around a frame start either keeps the frame
from starting or leaves it with one whole committed set, its step limit
included, because the pending fields have no reset. Added in release 1.1.

A reset counts from the edge at which its synchronizer asserts to the edge
at which it releases, two edges of its clock after the pin moves. A
handshake in the two edges between the fall of the pin and the assertion
is taken by logic that is still running, and its data is then cleared with
the rest of the domain.

``STATUS.ACTIVE_SET`` is a core flop and returns to 0 with a core reset.
The sticky status bits are configuration flops and survive a core reset
alone. An access to ``CTRL``, ``COMMIT`` or ``STATUS`` that acts at the
``cfg_clk`` edge at which the core reset releases completes with SLVERR
and no effect, and one that acts at any later edge completes normally. The
release falls on a ``core_clk`` edge, which is a ``cfg_clk`` edge only
every other cycle, so an access in the ``cfg_clk`` cycle of the release
can see either outcome.

An address that is not a multiple of 4 is an unlisted address.
