=====================
RNE block interface
=====================

This is what the RNE block shows at its ports and registers. You can verify
the block from it alone, together with the arithmetic of the RNE block
specification. Times are in ``clk`` cycles unless a unit is given.

Ports of ``rne_top``
====================

All ports are on the west edge of the block.

==================  =====  =========  =========  =============================================
Port                Width  Direction  Clock      Use
==================  =====  =========  =========  =============================================
``clk``             1      in         \-         core clock, 889 ps
``rst_n``           1      in         async      core reset, active low
``smp_valid``       1      in         ``clk``    a sample beat is present
``smp_data``        48     in         ``clk``    sample ``i`` (INT6) in bits ``6i + 5`` to ``6i``; sample 0 is the earliest
``llr_valid``       1      out        ``clk``    an output beat is present
``llr_data``        96     out        ``clk``    symbol ``i`` in bits ``12i + 11`` to ``12i``; its first LLR in the low six bits
``reg_clk``         1      in         \-         register port clock, 4 ns, asynchronous to ``clk``
``reg_rst_n``       1      in         async      register port reset, active low
``reg_req``         1      in         ``reg_clk`` request, four-phase
``reg_we``          1      in         ``reg_clk`` 1 write, 0 read; held with ``reg_req``
``reg_addr``        16     in         ``reg_clk`` byte address; held with ``reg_req``
``reg_wdata``       32     in         ``reg_clk`` write data; held with ``reg_req``
``reg_ack``         1      out        ``reg_clk`` acknowledge, four-phase
``reg_rdata``       32     out        ``reg_clk`` read data, valid while ``reg_ack`` is high
``scan_en``         1      in         \-         scan shift enable; 0 in function
``test_mode``       1      in         \-         bypasses the reset synchronizers; 0 in function
``scan_in``         21     in         ``clk``    scan chain inputs (chain 20 on ``reg_clk``)
``scan_out``        21     out        ``clk``    scan chain outputs (chain 20 on ``reg_clk``)
==================  =====  =========  =========  =============================================

Sample input
============

A beat is taken at a rising edge of ``clk`` where ``smp_valid`` is high.
There is no ready signal. Beats can arrive in any cycle, in bursts of one beat
a cycle, but the sustained rate must stay at or below four beats in five cycles
(6.4 samples a cycle). A beat that finds no room is dropped (see
`Overflow`_). Input beats are ignored, and not counted as dropped, while the
core is in reset and in the first two cycles after ``rst_n`` rises. The first
beat that can be taken is the one at the third rising edge of ``clk`` after
``rst_n`` rises.

Soft output
===========

The block sends the results of a round as 256 beats in stream order, one beat
a cycle with ``llr_valid`` high, once every beat of the round has returned from
the tiles. Beat ``a`` of round ``R`` holds symbols ``2048R + 8a`` to
``2048R + 8a + 7`` of the current stream. ``llr_data`` is only meaningful while
``llr_valid`` is high. At the sustained input rate a round starts every 320
cycles, so ``llr_valid`` is high in 256 cycles of every 320 and the block
delivers 6.4 symbols a cycle. The delay from a round's last input beat to its
first output beat is not specified beyond the bounds of the RNE block
specification (section Result reorder).

Register port
=============

Handshake
---------

A transfer is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until it sees ``reg_ack`` high. The block raises ``reg_ack`` when the access
is done, with the read data on ``reg_rdata``, and holds both until ``reg_req``
falls. The block then lowers ``reg_ack``, and the next request can be raised
once ``reg_ack`` is low. A request raised before ``reg_ack`` has fallen is not
served until it has. Address bits 1 and 0 are ignored.

Each access crosses into the core and back through two-stage synchronizers, so
a transfer takes a few ``reg_clk`` cycles.

Registers
---------

==========  ===============  ======  ===========================================================
Address     Name             Access  Contents
==========  ===============  ======  ===========================================================
0x0000      ``ID``           R       0x524E_0001
0x0004      ``CTRL``         W       bit 0 ``LOAD``: 1 makes a weight load pending.
                                     bit 1 ``DRAIN``: 1 ends the stream. Both read as 0.
0x0008      ``STATUS``       R/W1C   bit 0 ``LOAD_BUSY`` (R): a load is pending or running.
                                     bit 1 ``ACTIVE`` (R): beats are staged or a round is started
                                     but not yet fully sent on ``llr_*``.
                                     bit 2 ``LOADED`` (R): a load has completed since the core
                                     reset. bit 8 ``OVERFLOW`` (R/W1C): an input beat was dropped.
                                     Other bits read as 0.
0x000C      ``ROUND_COUNT``  R       rounds fully sent on ``llr_*`` since the core reset,
                                     wrapping at 2**32
0x0010      ``DROP_COUNT``   R       input beats dropped since the core reset, saturating
                                     at 2**32 - 1
0x0100 to   ``WEIGHT[a]``    R/W     word ``a`` (0 to 63) of the weight SRAM in bits 27 to 0,
0x01FC                               at address 0x0100 + 4a; bits 31 to 28 read as 0
==========  ===============  ======  ===========================================================

A read of any other address returns 0, and a write there has no effect. The
weight SRAM is not reset, so its words are unknown until written. Words 30 to
63 are not loaded into the tiles and are free for the host.

Weight load
-----------

Write the 30 words of a weight image to ``WEIGHT[0]`` to ``WEIGHT[29]``, then
write ``CTRL.LOAD``. To change weights between streams, drain the stream and
wait for ``STATUS.ACTIVE`` to fall before you write ``CTRL.LOAD``, because
rounds that have not started when the load is made use the new weights. The block waits until every started round has written all
its results, loads the image into every tile, and then resumes starting
rounds. Poll ``STATUS.LOAD_BUSY`` until it is 0 before you send input that
needs the new weights, or send the input at once and let the block hold it in
staging. The tiles' weights are unknown after power-up until the first load,
and are kept through a core reset.

Stream end and drain
--------------------

Write ``CTRL.DRAIN`` after the last beat of a stream. The block pads the last
round with zero samples, sends its 256 beats, and starts a new stream with the
next beat that it accepts. The host discards the output symbols beyond the end
of its stream. ``STATUS.ACTIVE`` falls once the last round has been sent.

The padded round takes a full round's time in the tiles, so the padding counts
against the input rate. To avoid drops, start the next stream no earlier than
1.25 cycles for each padding beat after the drain, which is 320 cycles at
most. Input that arrives sooner is taken while staging has room and dropped
after that, as in `Overflow`_.

Overflow
--------

An input beat is dropped when the staging SRAM that it needs still holds a
round whose feed to the tiles has not finished. A dropped beat is not part of
the stream: the next accepted beat takes its place. Each drop sets
``STATUS.OVERFLOW`` and increments ``DROP_COUNT``. Overflow first occurs when the
input runs about 32 beats ahead of the rounds, for example during a long burst
at eight samples a cycle or while a weight load holds the rounds back.

Where requests meet
===================

==========================================  ================================================
Case                                        Outcome
==========================================  ================================================
Register access to ``WEIGHT[a]`` while a    The access waits until the load has read the
load is pending or running                  SRAM, then completes. A write never changes a
                                            load in progress.
``CTRL.LOAD`` while rounds are running      The load waits for every started round to write
                                            all its results, and no round starts meanwhile.
``CTRL.LOAD`` while a load is pending or    No further effect; one load is made.
running
``CTRL.DRAIN`` with no beat accepted since   No effect.
the core reset or the previous drain
``CTRL.LOAD`` and ``CTRL.DRAIN`` together   Both take effect. The load waits for the rounds
                                            already started; rounds that start after it
                                            use the new weights.
Input above 6.4 samples a cycle             Beats are dropped once staging is full (see
                                            `Overflow`_); the accepted beats form the stream.
Reorder write to the SRAM being read        Cannot happen; the round schedule keeps a
                                            round's reorder SRAM free until it is read out.
Both return chains in one cycle             Cannot happen; the south row delivers in even
                                            cycles and the north row in odd ones.
``W1C`` of ``OVERFLOW`` in the cycle of a   The bit stays set.
new drop
==========================================  ================================================

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. Both clocks must run while either reset is
low.

==============  ========================================  ============================================
Reset           Minimum low time                          Effect of this reset alone
==============  ========================================  ============================================
``rst_n``       32 ``clk`` cycles and 4 ``reg_clk``        Clears the core: staged beats, rounds in
                cycles                                    flight, the stream position, ``STATUS``,
                                                          ``ROUND_COUNT`` and ``DROP_COUNT``. The
                                                          tiles' weights and the SRAM contents are
                                                          kept. ``llr_valid`` is 0 from the second
                                                          rising ``clk`` edge after ``rst_n`` falls.
``reg_rst_n``   4 ``reg_clk`` cycles and 4 ``clk``         Clears the register side of the port only.
                cycles                                    ``reg_ack`` and ``reg_rdata`` are 0 from
                                                          the second rising ``reg_clk`` edge after
                                                          ``reg_rst_n`` falls until a new transfer.
==============  ========================================  ============================================

Register transfers around a core reset
--------------------------------------

The register side learns of the core reset through two ``reg_clk`` stages, on
both edges of ``rst_n``. From the third rising ``reg_clk`` edge after
``rst_n`` falls until the core is out of reset, ``reg_ack`` does not rise. An
acknowledge can still rise at the first or second edge, for an access that the
core completed before its reset. A transfer in progress at that point is held: ``reg_req`` stays
high, and the access is made again in the core once the core has left reset,
and then acknowledged with that access's read data. A write can therefore take
effect twice, once before the reset and once after it. A transfer whose
acknowledge the register side had already seen completes normally, with the
read data of the access made before the reset, because the read data is held
in registers that the core reset does not clear.

Register transfers around a register reset
------------------------------------------

A register reset abandons a transfer in progress on the register side. An
access that had already reached the core may still take effect there. Requests
are not served while ``reg_rst_n`` is low. A request raised in the first
``reg_clk`` cycle after ``reg_rst_n`` rises is held until the synchronizer
releases the register side and is then served.

Test signals
============

In function, tie ``scan_en`` and ``test_mode`` to 0. In scan shift, set
``scan_en`` and ``test_mode`` to 1 and run every clock at 10 ns. Chains 0 to 7
run through the south row of tiles, 8 to 15 through the north row, 16 to 19
through the top's ``clk`` flip-flops and 20 through its ``reg_clk``
flip-flops. Every chain is inverting or not as the layout gives it, which the
scan chain report states.
