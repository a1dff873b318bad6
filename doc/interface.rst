=====================
RNE block interface
=====================

This is what the RNE block shows at its ports and registers. You can verify
the block from it alone, together with the arithmetic of the RNE block
specification. Times are in ``clk`` cycles unless a unit is given.
This edition covers release 2.0. The memory test mode, added in release
1.1, is part of the design, and every part that it added or changed is
marked as added in 1.1. Release 2.0 changes nothing at the ports and
registers against release 1.1.

Ports of ``rne_top``
====================

All ports are on the west edge of the block.

==================  =====  =========  ===========  =============================================
Port                Width  Direction  Clock        Use
==================  =====  =========  ===========  =============================================
``clk``             1      in         \-           core clock, 889 ps
``rst_n``           1      in         async        core reset, active low
``smp_valid``       1      in         ``clk``      a sample beat is present
``smp_data``        48     in         ``clk``      sample ``i`` (INT6) in bits ``6i + 5`` to ``6i``; sample 0 is the earliest
``llr_valid``       1      out        ``clk``      an output beat is present
``llr_data``        96     out        ``clk``      symbol ``i`` in bits ``12i + 11`` to ``12i``; its first LLR in the low six bits
``reg_clk``         1      in         \-           register port clock, 4 ns, asynchronous to ``clk``
``reg_rst_n``       1      in         async        register port reset, active low
``reg_req``         1      in         ``reg_clk``  request, four-phase
``reg_we``          1      in         ``reg_clk``  1 write, 0 read; held with ``reg_req``
``reg_addr``        16     in         ``reg_clk``  byte address; held with ``reg_req``
``reg_wdata``       32     in         ``reg_clk``  write data; held with ``reg_req``
``reg_ack``         1      out        ``reg_clk``  acknowledge, four-phase
``reg_rdata``       32     out        ``reg_clk``  read data, valid while ``reg_ack`` is high
``scan_en``         1      in         \-           scan shift enable; 0 in function
``test_mode``       1      in         \-           bypasses the reset synchronizers; 0 in function
``scan_in``         21     in         ``clk``      scan chain inputs (chain 20 on ``reg_clk``)
``scan_out``        21     out        ``clk``      scan chain outputs (chain 20 on ``reg_clk``)
==================  =====  =========  ===========  =============================================

Sample input
============

A beat is taken at a rising edge of ``clk`` where ``smp_valid`` is high.
There is no ready signal. Beats can arrive in any cycle, in bursts of one beat
a cycle, but the sustained rate must stay at or below four beats in five cycles
(6.4 samples a cycle). A beat that finds no room is dropped (see
`Overflow`_). Input beats are ignored, and not counted as dropped, while the
core is in reset and in the first two cycles after ``rst_n`` rises. The first
beat that can be taken is the one at the third rising edge of ``clk`` after
``rst_n`` rises. Added in 1.1: beats are also dropped, and counted, while the
block is in the memory test mode (see `Memory test mode`_).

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

The figures are for 16 tiles. With ``N_TILES`` tiles a round has
``16 N_TILES`` beats, beat ``a`` of round ``R`` holds symbols
``128 N_TILES R + 8a`` onwards, the sustained rate is at most ``N_TILES``
beats in 20 cycles, and ``llr_valid`` is high in ``16 N_TILES`` cycles of
every 320.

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

Each access crosses into the core and back through two-stage synchronizers.
At the nominal clocks, and counting rising edges of ``reg_clk`` after the one
at which the requester raises ``reg_req``, ``reg_ack`` rises at the 4th edge
for a request raised while the port is idle, so a requester that samples on
rising edges sees it at the 5th. The port is idle again three edges after
``reg_ack`` falls, once the core's acknowledge has fallen back across the
synchronizers, and a request raised sooner waits for that: one raised at the
first edge after ``reg_ack`` has fallen gets ``reg_ack`` at the 6th edge. An
access that the core serves a ``clk`` cycle later, to ``WEIGHT[a]`` or to a
memory window, can take one edge more, and it also waits for a weight load
that is pending or running (at most 760 ``clk`` cycles, see `Entry`_).
``reg_ack`` falls at the first rising edge after the one at which
``reg_req`` falls.

A write returns read data 0.

Registers
---------

==========  ====================  ======  ===========================================================
Address     Name                  Access  Contents
==========  ====================  ======  ===========================================================
0x0000      ``ID``                R       0x524E_0001. Bits 7 to 0 are the mask revision (0x01 in
                                          release 3.1), which a metal-only change of the block raises.
0x0004      ``CTRL``              W       bit 0 ``LOAD``: 1 makes a weight load pending.
                                          bit 1 ``DRAIN``: 1 ends the stream. Both read as 0.
0x0008      ``STATUS``            R/W1C   bit 0 ``LOAD_BUSY`` (R): a load is pending or running.
                                          bit 1 ``ACTIVE`` (R): beats are staged or a round is started
                                          but not yet fully sent on ``llr_*``.
                                          bit 2 ``LOADED`` (R): a load has completed since the core
                                          reset. bit 3 ``MEM_READY`` (R, added in 1.1): the register
                                          port holds the staging and reorder SRAMs.
                                          bit 8 ``OVERFLOW`` (R/W1C): an input beat was dropped.
                                          bit 9 ``MEM_REFUSED`` (R/W1C, added in 1.1): a memory window
                                          access was refused.
                                          Other bits read as 0.
0x000C      ``ROUND_COUNT``       R       rounds fully sent on ``llr_*`` since the core reset,
                                          wrapping at 2**32
0x0010      ``DROP_COUNT``        R       input beats dropped since the core reset, saturating
                                          at 2**32 - 1
0x0014      ``MEM_TEST``          R/W     Added in 1.1. bit 0 ``ENABLE``: 1 enters the memory test
                                          mode and 0 leaves it. Other bits read as 0. Cleared by
                                          the core reset.
0x0100 to   ``WEIGHT[a]``         R/W     word ``a`` (0 to 63) of the weight SRAM in bits 27 to 0,
0x01FC                                    at address 0x0100 + 4a; bits 31 to 28 read as 0
0x1000 to   ``STAGE[s][w][l]``    R/W     Added in 1.1. Lane ``l`` of word ``w`` of staging SRAM ``s``
0x1FFF                                    (see `Memory windows`_)
0x2000 to   ``REORDER[s][w][l]``  R/W     Added in 1.1. Lane ``l`` of word ``w`` of reorder SRAM ``s``
0x3FFF                                    (see `Memory windows`_)
==========  ====================  ======  ===========================================================

A read of any other address returns 0, and a write there has no effect. In
release 1.0 this held for 0x0014 and 0x1000 to 0x3FFF as well. Writes to
read-only registers and bits, and to bits that the table does not name, have
no effect. The weight SRAM is not reset, so its words are unknown until
written. Words 30 to 63 are not loaded into the tiles and are free for the
host.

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
``20 / N_TILES`` cycles (1.25 with 16 tiles) for each padding beat after the
drain, which is 320 cycles at most. Input that arrives sooner is taken while
staging has room and dropped after that, as in `Overflow`_.

Overflow
--------

An input beat is dropped when the staging SRAM that it needs still holds a
round whose feed to the tiles has not finished. A dropped beat is not part of
the stream: the next accepted beat takes its place. Each drop sets
``STATUS.OVERFLOW`` and increments ``DROP_COUNT``. At the sustained rate a round
starts about when the next round's first beat arrives, and its feed to the
tiles ends ``18 N_TILES`` cycles later (288 with 16 tiles), so its staging
SRAM is free ``320 - 18 N_TILES`` cycles (32 with 16 tiles) before the first
beat of the round after next arrives. With 16 tiles, overflow can therefore
first occur when the input runs about 24 beats ahead of four beats in five
cycles, for example during a long burst at eight samples a cycle or while a
weight load holds the rounds back.

Added in 1.1: while the block is in the memory test mode, every beat offered is
dropped and counted in the same way (see `Entry`_).

Memory test mode
================

Added in 1.1. The memory test mode hands the two staging SRAMs and the two
reorder SRAMs, which function alone uses otherwise, to the register port, so
that a chip's memory test can write and read every bit of every word. While
the register port holds them, the block takes no input and starts no round.
The weight SRAM stays in ``WEIGHT[a]`` in either mode.

Memory windows
--------------

Each SRAM word is reached as 32-bit lanes, one register address each.

====================  ===============================  ======  ========  ======
Window                Address                          SRAM    Word      Lane
====================  ===============================  ======  ========  ======
``STAGE[s][w][l]``    0x1000 + 0x800 s + 8 w + 4 l     0, 1    0 to 255  0, 1
``REORDER[s][w][l]``  0x2000 + 0x1000 s + 16 w + 4 l   0, 1    0 to 255  0 to 3
====================  ===============================  ======  ========  ======

Staging SRAM ``s`` (256 x 64 bits) holds the input beats of the rounds of
parity ``s``, and reorder SRAM ``s`` (256 x 128 bits) their output beats.
Lane ``l`` is bits ``32l + 31`` to ``32l`` of the SRAM word. Every bit can be
written and read, the bits that function leaves unused included.

=======  ====  ==========  ==========================================================
SRAM     Lane  Word bits   Use in function
=======  ====  ==========  ==========================================================
staging  0     31 to 0     beat bits 31 to 0
staging  1     63 to 32    beat bits 47 to 32 in lane bits 15 to 0, lane bits 31 to 16
                           unused
reorder  0     31 to 0     beat bits 31 to 0
reorder  1     63 to 32    beat bits 63 to 32
reorder  2     95 to 64    beat bits 95 to 64
reorder  3     127 to 96   unused
=======  ====  ==========  ==========================================================

The SRAMs are not reset, so their words are unknown until written.

Test procedure
--------------

1. Write ``STATUS`` with bit 9 set, to clear a refusal left from earlier
   accesses.
2. Write ``MEM_TEST`` with ``ENABLE`` = 1.
3. Read ``STATUS`` until ``MEM_READY`` is 1.
4. Write and read the memory windows.
5. Read ``STATUS``. The test passes only if this read shows ``MEM_READY`` = 1
   and ``MEM_REFUSED`` = 0.
6. Write ``MEM_TEST`` with ``ENABLE`` = 0.

The check in step 5 is needed because a refused access reads 0 and a core
reset in mid-test leaves the mode. Without it, a test that reads back zeros
could pass without reaching an SRAM.

Entry
-----

Writing 1 to ``ENABLE`` ends the stream after the last beat accepted, exactly
as a ``CTRL.DRAIN`` write does, and from then on the block accepts no input
beat. You do not need to stop the input. Every beat offered while the mode
is on is dropped and counted as in `Overflow`_, so it sets ``OVERFLOW`` and
increments ``DROP_COUNT``. The block pads the last round and sends it,
completes the rounds already staged and a weight load that is pending or
running, as usual, and then raises ``MEM_READY``. A ``MEM_TEST`` write never
makes a weight load.

The write takes effect at one rising edge of ``clk`` between the rise of
``reg_req`` and the rise of ``reg_ack``, called the entry edge below.
``MEM_TEST`` reads 1 from then on. A beat taken before the entry edge belongs
to the stream that ends, unless it is dropped as in `Overflow`_, and every
beat from the entry edge on is dropped. The register port does not show at
which edge the write took effect, but every beat offered is either part of a
stream or counted in ``DROP_COUNT``, never both.

``MEM_READY`` is set at a rising edge of ``clk`` that ends a cycle in which
``ENABLE`` is 1, ``ACTIVE`` is 0 and ``LOAD_BUSY`` is 0, so it rises one edge
after the entry edge at the earliest. If no weight load is pending or running
at the entry edge and none is requested before ``MEM_READY`` rises,
``MEM_READY`` rises within 1,700 cycles of the entry edge. Each weight load
that is pending or running at the entry edge, or requested before
``MEM_READY`` rises, can delay it by up to 760 cycles more. The RNE block
specification (section Memory test unit) derives both figures. Once set,
``MEM_READY`` stays 1 until ``ENABLE`` is cleared or the core is reset, and a
weight load does not clear it. From the edge at which ``MEM_READY`` rises,
the register port alone drives the four SRAMs.

Memory access
-------------

An access to a memory window while ``MEM_READY`` is 1 is served in the core
like a ``WEIGHT`` access. It takes one ``clk`` cycle more than a register
access, and while a weight load is pending or running it waits until the load
has ended and then completes. It never changes the load or the weight SRAM.

* A read of lane ``l`` reads the SRAM word and returns lane ``l``.
* A write to a lane below the word's last lane (staging lane 0, reorder lanes
  0 to 2) is kept in the write buffer's entry for that lane. No SRAM is
  written.
* A write to the last lane (staging lane 1, reorder lane 3) writes the whole
  word in one SRAM write. The written data goes into the last lane, and the
  write buffer's entries into the lanes below it (entry 0 for a staging
  word, entries 0 to 2 for a reorder word).

The block has one write buffer of three 32-bit entries, indexed by lane number
alone and not by SRAM or word. A word write takes whatever each entry last
received, for any SRAM or word, and 0 from an entry that has not been written
since the core reset. It leaves the buffer as it was. Write the lanes of one
word in order (the lower lanes in any order, the last lane last) with no
other memory window write between them. Reads can come between them. For
example, after a write of ``A`` to ``STAGE[0][5][0]``, a write of ``B`` to
``REORDER[1][9][3]`` writes word 9 of reorder SRAM 1 with ``B`` in lane 3,
``A`` in lane 0, and in lanes 1 and 2 the data last written to lane 1 and
to lane 2 of any reorder word.

Refused access
--------------

An access to a memory window while ``MEM_READY`` is 0 is refused. It completes
at once, like an access to an unused address, reads 0, writes neither an SRAM
nor the write buffer, and sets ``STATUS.MEM_REFUSED``. It never waits, so the
register port cannot hang. ``MEM_REFUSED`` stays set until you write
``STATUS`` with bit 9 set or the core is reset.

Exit
----

Writing 0 to ``ENABLE`` leaves the mode. ``ENABLE`` and ``MEM_READY`` fall at
the rising edge of ``clk`` at which the write takes effect, the exit edge, and
the SRAMs return to function. Beats are dropped up to and including the exit
edge, and the next beat accepted after it starts a new stream, as after a
drain. What the test left in the SRAMs never reaches ``llr_data``, so the new
stream is bit-exact. The mode changes neither the tiles' weights nor the
weight SRAM.

If you write 0 before ``MEM_READY`` has risen, the block leaves the mode in the
same way and never hands over the SRAMs. The rounds of the stream that the
entry ended are completed and sent as usual.

Where requests meet
===================

==========================================  ==================================================  =====
Case                                        Outcome                                             Since
==========================================  ==================================================  =====
Register access to ``WEIGHT[a]`` while a    The access waits until the load has read the SRAM,  1.0
load is pending or running                  then completes. A write never changes a load in
                                            progress.
``CTRL.LOAD`` while rounds are running      The load waits for every started round to write     1.0
                                            all its results, and no round starts meanwhile.
``CTRL.LOAD`` while a load is pending or    No further effect; one load is made.                1.0
running
``CTRL.DRAIN`` with no beat accepted since  No effect.                                          1.0
the core reset or the previous drain
``CTRL.LOAD`` and ``CTRL.DRAIN`` together   Both take effect. The load waits for the rounds     1.0
                                            already started; rounds that start after it use
                                            the new weights.
Input above 6.4 samples a cycle             Beats are dropped once staging is full (see         1.0
                                            `Overflow`_); the accepted beats form the stream.
Reorder write to the SRAM being read        Cannot happen; the round schedule keeps a round's   1.0
                                            reorder SRAM free until it is read out.
Both return chains in one cycle             Cannot happen; the south row delivers in even       1.0
                                            cycles and the north row in odd ones.
``W1C`` of ``OVERFLOW`` in the cycle of a   The bit stays set.                                  1.0
new drop
Memory window access while ``MEM_READY``    Refused at once. It reads 0, writes nothing and     1.1
is 0                                        sets ``MEM_REFUSED`` (see `Refused access`_). An
                                            access raised while ``MEM_READY`` is rising can be
                                            served or refused, so poll ``MEM_READY`` first.
Memory window access while ``MEM_READY``    The access waits until the load has ended, then     1.1
is 1 and a weight load is pending or        completes.
running
``CTRL.LOAD`` while ``MEM_READY`` is 1      The load runs, and ``MEM_READY`` stays 1.           1.1
``CTRL.LOAD`` while ``ENABLE`` is 1 and     The load runs under the 1.0 rules, and              1.1
``MEM_READY`` is 0                          ``MEM_READY`` rises after it (see `Entry`_).
``CTRL.DRAIN`` while ``ENABLE`` is 1        No effect, because no beat has been accepted since  1.1
                                            the entry.
A second write of ``ENABLE`` = 1            No effect. The write ends the stream again, but no  1.1
                                            beat has been accepted since the entry.
A write of ``ENABLE`` = 0 outside the mode  No effect.                                          1.1
``ENABLE`` cleared before ``MEM_READY``     The mode is left at the exit edge. Beats are        1.1
rose                                        accepted again after it as after a drain (see
                                            `Stream end and drain`_). The rounds of the stream
                                            that the entry ended are completed and sent.
Input beats while ``ENABLE`` is 1           Dropped and counted, as in `Overflow`_, up to and   1.1
                                            including the exit edge.
Lane write followed by a write to another   The later word write takes the write buffer's       1.1
word or SRAM                                entries as last written, for whatever word or SRAM
                                            (see `Memory access`_).
Word write whose lower lanes were not       Those lanes are written as 0.                       1.1
written since the core reset
Function and the register port on one SRAM  Cannot happen. The SRAMs pass to the register port  1.1
                                            only when no beat is staged and no round is in
                                            flight or being sent, and no beat is accepted
                                            until they have returned to function.
``W1C`` of ``MEM_REFUSED`` in the cycle of  Cannot happen. The port serves one access at a      1.1
a new refusal                               time, and the ``STATUS`` write is itself that
                                            access.
Core reset in mid-test                      The mode is cleared. A memory window transfer held  1.1
                                            over the reset is refused after it, so the final
                                            ``STATUS`` check fails (see `Resets in the memory
                                            test mode`_).
Register reset in mid-test                  The mode is kept. The access in progress may have   1.1
                                            taken effect in the core.
==========================================  ==================================================  =====

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. Both clocks must run while either reset is
low.

Either clock can run at its nominal period (``clk`` 889 ps, ``reg_clk``
4 ns) or slower, in any ratio to the other. In function, ``reg_clk`` can stop
between transfers, and ``clk`` can stop while ``STATUS.ACTIVE`` and
``STATUS.LOAD_BUSY`` are 0 and no beat is offered. A register request raised
while ``clk`` is stopped is served once ``clk`` runs again.

==============  =========================================  ============================================
Reset           Minimum low time                           Effect of this reset alone
==============  =========================================  ============================================
``rst_n``       32 ``clk`` cycles and 4 ``reg_clk``        Clears the core: staged beats, rounds in
                cycles                                     flight, the stream position, ``STATUS``,
                                                           ``ROUND_COUNT`` and ``DROP_COUNT``, and
                                                           (added in 1.1) ``MEM_TEST`` and the write
                                                           buffer. The tiles' weights and the SRAM
                                                           contents are kept. ``llr_valid`` is 0 from
                                                           the second rising ``clk`` edge after
                                                           ``rst_n`` falls.
``reg_rst_n``   4 ``reg_clk`` cycles and 4 ``clk``         Clears the register side of the port only.
                cycles                                     ``reg_ack`` and ``reg_rdata`` are 0 from
                                                           the second rising ``reg_clk`` edge after
                                                           ``reg_rst_n`` falls until a new transfer.
==============  =========================================  ============================================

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

Resets in the memory test mode
------------------------------

Added in 1.1. The core reset alone clears ``ENABLE``, ``MEM_READY``,
``MEM_REFUSED`` and the write buffer, so the block leaves the mode, and it
keeps the SRAM contents. After the reset the block takes input as after any
core reset. A transfer held over the reset is made again after it (see
`Register transfers around a core reset`_), and if it is a memory window
access it is then refused. It reads 0 and sets ``MEM_REFUSED``, so a test that
a core reset interrupts fails its final ``STATUS`` check. A lane write made
before the reset is lost with the write buffer.

The register reset alone leaves ``ENABLE``, ``MEM_READY``, ``MEM_REFUSED`` and
the write buffer as they are. A memory window access that had already reached
the core may still take effect there, as a lane write into the write buffer
or a word write into the SRAM.

Both resets together have the effects of both. The block leaves the mode as
after a core reset, and the transfer in progress is abandoned as after a
register reset.

Test signals
============

In function, tie ``scan_en`` and ``test_mode`` to 0. In scan shift, set
``scan_en`` and ``test_mode`` to 1 and run every clock at 10 ns. Chains 0 to 7
run through the south row of tiles, 8 to 15 through the north row, 16 to 19
through the top's ``clk`` flip-flops and 20 through its ``reg_clk``
flip-flops. Every chain is inverting or not as the layout gives it, which the
scan chain report states. The flip-flops of the memory test mode (added in
1.1) are on chains 16 to 19, and four register-side flip-flops that only
the memory windows read are on chain 20, so chains 16 to 20 are longer than
in release 1.0. The scan chain report of each release gives their lengths.
