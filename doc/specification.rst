=====================================
RNE block specification
=====================================

The RNE block is a bidirectional recurrent neural equalizer for one quarter of
a 26.5625 GBd PAM4 receiver lane. It takes eight INT6 samples a cycle, runs a
gated recurrent unit (GRU) of hidden width 4 over overlapping windows of the
symbol stream in both directions, and returns two INT6 log-likelihood ratios
(LLRs) for every symbol to the FEC decoder. The block runs at 1.125 GHz (889 ps)
in ASAP7 at the SS corner (0.63 V, 100 C), with hold also met at FF.

The work is spread over ``N_TILES`` identical tiles (16). Each tile steps one
GRU context a cycle. A window of 32 output symbols takes 40 steps in each
direction, so a tile delivers 32 / 80 = 0.4 symbols a cycle and 16 tiles
deliver 6.4. At 1.125 GHz that is 7.2 Gsymbol/s, against the 6.64 Gsymbol/s that
a quarter of a lane needs.

Two levels are hardened: the tile ``rne_tile``, one macro placed ``N_TILES``
times from one netlist, and the top ``rne_top``, which holds the stream
interfaces, the register port, the five SRAMs, the chain ends and the clock
distribution. The ports and registers are specified in the interface
specification (RNE block interface).

This edition describes the design on its way to release 3.1. Release 3.0 is
the signed-off release. The memory test mode, added in release 1.1, is
part of the design, and the sections that it added are marked as added in
1.1. Since release 2.0 the tile holds one sample buffer in place of two, and
the scheduler sends each tile's beats in a fixed order (see `Sample buffer
and round start`_ and `Changes after RTL freeze`_). Release 3.1 adds spare
cells to both levels and makes the low byte of ``ID`` a mask revision (see
`Spare cells`_), on release 3.0's outlines and pins.

Number formats
==============

Every quantity is a two's complement integer code with a fixed binary point.
Arithmetic is exact between the rounding points listed below.

=====================  ==========  ==========  ==================================
Quantity               Bits        Fraction    Range of the code
=====================  ==========  ==========  ==================================
Sample ``x``           6 signed    3           -32 to 31
Weight ``U``, ``w``,   4 signed    2           -8 to 7
``D``
Bias ``bz``, ``br``,   8 signed    4           -128 to 127
``bn``, ``bh``, ``c``
Hidden state ``h``     8 signed    7           -128 to 127
Gate ``z``, ``r``      8 unsigned  7           0 to 128
Candidate ``n``        8 signed    7           -128 to 127
Sigmoid input          8 signed    4           -128 to 127
Tanh input             8 signed    5           -128 to 127
Dense partial ``P``    14 signed   9           -4064 to 4096
LLR                    6 signed    2           -32 to 31
=====================  ==========  ==========  ==================================

Rounding
--------

``rhe(v, k)`` divides ``v`` by ``2**k`` and rounds half to even: with
``q = floor(v / 2**k)`` and ``f = v - q * 2**k``, the result is ``q + 1`` when
``f > 2**(k-1)``, or when ``f == 2**(k-1)`` and ``q`` is odd, and ``q``
otherwise. ``sat(v, lo, hi)`` clamps ``v`` to ``[lo, hi]``. ``sat8`` is
``sat(v, -128, 127)`` and ``sat6`` is ``sat(v, -32, 31)``. Every rounding point
is ``sat(rhe(v, k), ...)``.

GRU step
========

A step of one context takes the sample ``x`` and the hidden state
``h[0..3]`` and gives ``h'[0..3]``. The gates are z (update), r (reset) and n
(candidate), and the reset gate acts after the hidden product. For each unit
``i`` (0 to 3), with ``U`` and ``w`` the weights of the context's direction:

.. code-block:: text

   Iz[i] = (wz[i] * x) * 16 + bz[i] * 32                       9 fraction bits
   Ir[i] = (wr[i] * x) * 16 + br[i] * 32
   In[i] = (wn[i] * x) * 16 + bn[i] * 32

   az[i] = sum_j Uz[i][j] * h[j] + Iz[i]                       9 fraction bits
   ar[i] = sum_j Ur[i][j] * h[j] + Ir[i]
   m[i]  = sum_j Un[i][j] * h[j] + bh[i] * 32                   exact, 9 bits

   z[i]  = SIG(sat8(rhe(az[i], 5)))                             rounding point
   r[i]  = SIG(sat8(rhe(ar[i], 5)))                             rounding point
   an[i] = r[i] * m[i] + In[i] * 128                            16 fraction bits
   n[i]  = TANH(sat8(rhe(an[i], 11)))                           rounding point
   v[i]  = n[i] * 128 + z[i] * (h[i] - n[i])                    14 fraction bits
   h'[i] = sat8(rhe(v[i], 7))                                   rounding point

The input terms ``Iz``, ``Ir`` and ``In`` do not depend on ``h``. Each
recurrent pre-activation is a five-term sum of four products and one input
term. ``m`` (the hidden sum of n) is not rounded.

Activations
-----------

Both activations are linear interpolation over 16 equal segments between 17
knots. For an input code ``a`` (-128 to 127), the segment is
``s = (a + 128) >> 4`` and the position in it is ``t = (a + 128) & 15``. With
the knot table ``K``:

.. code-block:: text

   y = sat(rhe(16 * K[s] + (K[s+1] - K[s]) * t, 8), lo, hi)

The knots are ``round(2048 * f(x))`` of the real function at the segment
starts, with 11 fraction bits:

========  ======================================================================
SIG       knots at x = -8, -7, ... 8; lo = 0, hi = 128
          1, 2, 5, 14, 37, 97, 244, 551, 1024, 1497, 1804, 1951, 2011, 2034,
          2043, 2046, 2047
TANH      knots at x = -4, -3.5, ... 4; lo = -128, hi = 127
          -2047, -2044, -2038, -2021, -1974, -1854, -1560, -946, 0, 946, 1560,
          1854, 1974, 2021, 2038, 2044, 2047
========  ======================================================================

These tables are the specification. A model or circuit must reproduce them
from the integers above, never from floating-point functions.

Some clamps can never act, and a circuit may leave them out: the sigmoid's
(the interpolation stays within 0 to 128), the low clamp of the tanh, and the
clamp of ``h'`` (``v`` lies between ``128 * n`` and ``128 * h``).

Dense layer
-----------

Each direction contributes two partial sums for every output symbol from the
hidden state that it produced for that symbol:

.. code-block:: text

   P[o] = sum_i D[o][i] * h[i]                         o = 0, 1; 9 fraction bits
   LLR[o] = sat6(rhe(Pf[o] + Pb[o] + c[o] * 32, 7))    2 fraction bits

``Pf`` comes from the forward pass and ``Pb`` from the backward pass. The
partials are exact 14-bit values. ``LLR[0]`` is the first LLR of a symbol.

Weight image
------------

The weight set is an image of 816 bits, stored in the weight SRAM as 30 words
of 28 bits. Word ``a`` (0 to 29) holds image bits ``28a + 27`` down to ``28a``,
and image bits 816 to 839 are ignored. Each field is stored least significant bit
first at the offset below, where ``base`` is 0 for the forward direction and 400
for the backward direction.

=============================  ==========================================  ======
Field                          Offset of the field's bit 0                 Bits
=============================  ==========================================  ======
``Uz[i][j]``, ``Ur``, ``Un``   ``base + 4 * (16g + 4i + j)``, g = 0 z,      4
                               1 r, 2 n
``wz[i]``, ``wr``, ``wn``      ``base + 192 + 4 * (4g + i)``                4
``bz[i]``, ``br``, ``bn``,     ``base + 240 + 8 * (4q + i)``, q = 0 z,      8
``bh``                         1 r, 2 n, 3 h
``D[o][i]``                    ``base + 368 + 4 * (4o + i)``                4
``c[o]``                       ``800 + 8 * o``                              8
=============================  ==========================================  ======

Windows and rounds
==================

Samples are numbered from 0 at the start of a stream, and symbol ``t`` belongs
to sample ``t``. Before sample 0 every sample is zero.

Window ``w`` covers output symbols ``32w`` to ``32w + 31`` and reads samples
``32w - 8`` to ``32w + 39``. Both passes of a window start from ``h = 0``.

* The forward pass takes sample ``32w - 8 + s`` at step ``s`` (0 to 39).
  Steps 0 to 7 are warm-up; step ``s >= 8`` gives the forward hidden state of
  symbol ``32w + s - 8``.
* The backward pass takes sample ``32w + 39 - s`` at step ``s``. Steps 0 to 7
  are warm-up; step ``s >= 8`` gives the backward hidden state of symbol
  ``32w + 39 - s``.

The LLRs of a symbol come from the dense layer on the forward and backward
states of that symbol.

Work is issued in rounds of ``4 N_TILES`` windows, ``128 N_TILES`` symbols
and ``16 N_TILES`` input beats (with 16 tiles 64 windows, 2048 symbols and
256 beats; with 12 tiles 48 windows, 1536 symbols and 192 beats). In round
``R``, tile ``k`` takes windows ``4 N_TILES R + 4k + j`` in its window slots
``j`` = 0 to 3. Their samples are one run of 144 samples (18 beats), from
sample ``128 N_TILES R + 128k - 8`` on, which is stream beat
``16 N_TILES R + 16k - 1``. Tile ``k`` sits in row ``k mod 2`` (0 is the
south row) at column ``k / 2``.

A stream ends with a drain command (see `Stream end and drain`_). The last
round is padded with zero samples.

Tile
====

Contexts
--------

A tile runs eight contexts. Context ``c`` serves window slot ``j = c >> 1`` in
direction ``d = c & 1`` (0 forward, 1 backward). In a tile's round buffer,
slot ``j`` reads buffer samples ``32j`` to ``32j + 47``: the forward context
takes buffer sample ``32j + s`` at step ``s`` and the backward context takes
``32j + 47 - s``.

A round starts in the tile in the cycle after the 14th of its 18 sample beats
has been written (see `Sample buffer and round start`_; up to release 2.0 the
round waited for the 18th beat). The previous round has then issued its last
step, because rounds start at least 320 cycles apart. From that cycle ``S`` on, context ``c`` issues step ``s`` in cycle ``S + 8s + c``, so each
context steps once in eight cycles and the round issues its last step in cycle
``S + 319``. This is the interleaving of independent threads through a
fixed-depth pipeline that the reference on thread processing describes
(Thread processing on data-driven processors): each context's result is
forwarded to its own next step, and the eight contexts fill the pipeline.

Sample buffer and round start
-----------------------------

Changed after release 2.0 for the tile's area. The tile holds one round
buffer of 18 beats (144 samples); up to release 2.0 it held two, one for the
round running and one for the next round arriving. Each beat of the next
round is now written over the same beat of the current round, so it must be
written after the current round's last read of that beat and before the next
round's first read of it.

Window slot ``j`` reads beats ``4j`` to ``4j + 5``: the forward context reads
beat ``4j + s / 8`` at step ``s`` and the backward context beat
``4j + 5 - s / 8``. Beats 4, 5, 8, 9, 12 and 13 belong to two slots: one slot
reads them at step 39 and the other at step 0 of the next round. Beats 1 and
16 are read at step 39 and again at step 8. Under a start after the 18th beat
a single buffer would stretch the round to at least 321 cycles, under the
required rate (design review, TA-1), so the scheduler sends the beats in a
fixed order and the tile starts on a partial fill.

Timing. Cycles are counted from the cycle ``S`` in which the next round issues
its first step. Context ``c`` issues step ``s`` of the current round in cycle
``S - 320 + 8s + c`` and of the next round in cycle ``S + 8s + c``. The buffer
is read at the end of the cycle after the issue. A beat that the feed stage
presents to the buffer in cycle ``w`` (its write cycle) is in the buffer from
cycle ``w + 1`` on. The write keeps both reads when ``L + 1 <= w <= F``, where
``L`` is the issue cycle of the current round's last read of the beat and
``F`` that of the next round's first read; with ``w = L + 1`` the last read
still takes the old beat.

Order and start. The scheduler sends each tile its 18 beats in 18
consecutive cycles, in this order of beat index::

    0, 2, 3, 6, 7, 10, 11, 14, 15, 17, 4, 1, 8, 5, 12, 9, 16, 13

The first ten are last read at step 31 or earlier. The last eight are the
beats read at step 39, in the order of those reads. The tile counts its
sample beats, modulo 18 from the core reset; weight beats are not counted.
The round starts in cycle ``S = w14 + 2``, two cycles after the write cycle
``w14`` of the 14th beat (index 5). The previous round must have started in
cycle ``S - 320`` or earlier, so that it issued its last step by ``S - 1``.
The table is the case of rounds back to back, with the previous start at
``S - 320``. The 18 beats are then written in cycles ``S - 15`` to ``S + 2``,
each at least two cycles inside its window, and an earlier previous start
only widens the windows:

======  ==========================  ========================  ====================  =========  ======
Beat    Last read, current round    First read, next round    Window of the write   Written    Margin
======  ==========================  ========================  ====================  =========  ======
0       S-264 (c0, s7)              S+0 (c0, s0)              S-263 to S+0          S-15       15
1       S-7 (c1, s39)               S+64 (c0, s8)             S-6 to S+64           S-4        2
2       S-71 (c1, s31)              S+128 (c0, s16)           S-70 to S+128         S-14       56
3       S-72 (c0, s31)              S+129 (c1, s16)           S-71 to S+129         S-13       58
4       S-8 (c0, s39)               S+2 (c2, s0)              S-7 to S+2            S-5        2
5       S-5 (c3, s39)               S+1 (c1, s0)              S-4 to S+1            S-2        2
6       S-69 (c3, s31)              S+130 (c2, s16)           S-68 to S+130         S-12       56
7       S-70 (c2, s31)              S+131 (c3, s16)           S-69 to S+131         S-11       58
8       S-6 (c2, s39)               S+4 (c4, s0)              S-5 to S+4            S-3        2
9       S-3 (c5, s39)               S+3 (c3, s0)              S-2 to S+3            S+0        2
10      S-67 (c5, s31)              S+132 (c4, s16)           S-66 to S+132         S-10       56
11      S-68 (c4, s31)              S+133 (c5, s16)           S-67 to S+133         S-9        58
12      S-4 (c4, s39)               S+6 (c6, s0)              S-3 to S+6            S-1        2
13      S-1 (c7, s39)               S+5 (c5, s0)              S+0 to S+5            S+2        2
14      S-65 (c7, s31)              S+134 (c6, s16)           S-64 to S+134         S-8        56
15      S-66 (c6, s31)              S+135 (c7, s16)           S-65 to S+135         S-7        58
16      S-2 (c6, s39)               S+71 (c7, s8)             S-1 to S+71           S+1        2
17      S-257 (c7, s7)              S+7 (c7, s0)              S-256 to S+7          S-6        13
======  ==========================  ========================  ====================  =========  ======

"c" is the context and "s" the step of the read. Margin is the distance in
cycles from the write cycle to the nearer end of its window.

Back to back. The scheduler starts rounds at least 320 cycles apart (see
`Round scheduler`_), and a tile's 14th beat follows the scheduler's start by
a fixed number of cycles, so each round starts at least 320 cycles after the
tile's previous one. Tile ``k`` starts ``20 + 18k + 2 * (k / 2)`` cycles after
the scheduler's start (release 2.0: 24 + ...). With the feed at full rate the
rounds run back to back, 320 cycles apart, and the block keeps 6.4 symbols a
cycle. Nothing in the tile can make up for a round that starts less than 320
cycles after the one before: the eight beats read at step 39 (1, 4, 5, 8, 9,
12, 13 and 16) would land before their windows open, four of them before the
14th beat, so holding the start back would not help. The scheduler's spacing
and the fixed offsets rule it out, and the tile asserts that a start is never
held back by a round still issuing.

A core reset clears the count and the round in flight, and keeps the sample
buffer's contents, as it keeps the result buffer's. Beats already past the
top when the reset arrives may still be written into a tile's buffer before
the reset reaches it, and the start that they trigger is cleared with the
count. This is safe because in every round, the first after a reset included,
each beat is written at least three cycles before the round's first read of
it, so no round reads data left from before the reset.

Against the scheduler's start, a tile's round now starts four cycles earlier
than in release 2.0, because it waits for the 14th beat and not the 18th.
Every later event of the round moves with it.

Loop pipeline
-------------

The loop from ``h`` back to ``h'`` has exactly eight register stages, so a
context's new state is in place when the context issues again. The state does
not sit in a register file; it travels with its context through the stages.
The input terms are computed in stages ahead of the loop. The stage table is a
starting balance, which may be rebalanced from placed timing, but the loop is
never deeper than eight.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
L1     48 products of a weight and ``h``, each group of four summed with its input
       term (the hidden sums of n without ``bh``); zero state at step 0
L2     round and clamp of the 8 pre-activations of z and r; ``bh`` added to the
       4 hidden sums ``m``, which pass on exact
L3     sigmoid of z and r
L4     product of r and ``m``
L5     add of ``In * 128``, round and clamp
L6     tanh
L7     product of z and ``h - n``
L8     add of ``n * 128`` and round to the new state
=====  ==========================================================================

The recurrent weights for L1 are selected one cycle ahead, by the direction of
the context in L8, because that context enters L1 next. A step therefore
enters L1 in the cycle in which the same context's previous step leaves L8,
and the weights never change while a round is in flight.

Weights are registers in the tile, one set for each direction, selected by the
direction bit that each stage carries. A weight beat overwrites one 28-bit word
of the image in every tile. Weight registers are not reset.

Dense and result buffer
-----------------------

When a context produces ``h'`` at an output step, the tile computes its two
partials. Each window slot has a result buffer of 32 entries of 28 bits, one
entry for each output symbol of the window (position ``p`` = 0 to 31). The
first direction to reach a position stores its two partials there (positions
0 to 15 are reached first by the forward pass, 16 to 31 by the backward pass).
When the second direction arrives, the tile adds both partials and ``c``,
rounds and saturates to two LLRs, and writes the 12-bit result into the same
entry. The forward pass writes position ``s - 8`` at step ``s`` and the
backward pass writes position ``39 - s``.

A result beat is eight consecutive positions (beat ``b`` holds positions
``8b`` to ``8b + 7``). Beats 1 and 2 are complete after step 31 and beats 0 and
3 after step 39. The tile sends all 16 beats of a round on the return chain
after the round's last result is written, and every beat is sent before any of
its entries is written by the next round.

Result timing. The round's last result (context 7, step 39, issued in cycle
``S + 319``) is written into the result buffer in cycle ``S + 335``, after the
sample read, the input terms, the eight loop stages and the dense stages. The
sender then loads each beat into a register of its own for one cycle and
offers it to the return stage, whose output flip-flop drives ``res_out``. The
round's 16 beats therefore leave on ``res_out`` in the first 16 free return
slots (see `Return chain`_) from cycle ``S + 338`` on, one beat in each. A
slot is free when no passing beat leaves in it. Passing beats always go first,
so each one that takes a slot in the sending window delays the rest of the
round by one slot. With every slot free, the first beat leaves in ``S + 338``
or ``S + 339``, whichever is a return slot, and the 16th leaves 30 cycles after
it. The order of the beats within the round is free. Every own beat has
``count`` 0 and the parity of its round.

At the tile's ports, ``S = f14 + 3``, where ``f14`` is the cycle in which the
14th own sample beat since the core reset (modulo 18) is on ``feed_in``: it is
written one cycle later, and the start follows the write by two cycles. A core
reset stops the sending. With ``rst_n_in`` low in cycle ``p``, no own beat
leaves after cycle ``p + 1``, and the beats of a round not sent by then are
lost.

Chains
======

Each row of tiles has a feed chain and a return chain. Every hop, from one
tile's output flip-flop to its neighbour's input flip-flop, takes one cycle,
and every tile adds one cycle between its input and output flip-flops.

Feed chain
----------

The feed chain runs from the top eastward. A feed beat has these fields:

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
valid       1      the beat is present
kind        1      0 sample beat, 1 weight beat
hops        4      tiles still to pass; each tile decrements it
index       5      sample beat: 0 to 17 within the tile's run; weight beat: the
                   word 0 to 29
data        48     sample beat: eight samples, sample ``i`` in bits
                   ``6i + 5`` to ``6i``; weight beat: the word in bits 27 to 0
==========  =====  ============================================================

A tile takes a sample beat whose ``hops`` is 0 and forwards nothing in its
place; otherwise it forwards the beat with ``hops`` less one. Every tile takes
every weight beat and forwards it unchanged. Sample beat ``i`` fills buffer
samples ``8i`` to ``8i + 7`` of the tile's round buffer. The tile has one
round buffer of 144 samples, and each beat of the next round is written over
the same beat of the current round inside the window that `Sample buffer and
round start`_ gives it (up to release 2.0 the tile had two round buffers, used
alternately).

Return chain
------------

The return chain runs westward to the top. A return beat has these fields:

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
valid       1      the beat is present
parity      1      round parity (rounds are counted from 0 after reset)
slot        2      window slot ``j``
beat        2      beat ``b`` of the window
count       4      tiles passed; each tile that forwards it increments it
data        96     symbol ``i`` in bits ``12i + 11`` to ``12i``, first LLR in
                   the low six bits
==========  =====  ============================================================

The count at the top is the column of the tile that sent the beat. A tile
puts a beat on the chain only in a cycle of even tile parity, and only in place
of an empty slot. The tile parity is a bit that toggles every cycle from the
release of the tile's reset. Because each tile and its hop add two cycles, the
slots of one parity stay aligned along a row. The top releases the north row's
reset one cycle after the south row's, so the south row delivers in even top
cycles and the north row in odd ones, and the two return chains never deliver
in the same cycle.

At the tile's ports, the return slots are the cycles at ``res_out`` an even
number of cycles after ``r``, the first cycle in which ``rst_n_in`` is high
after a core reset. A passing beat on ``res_in`` in cycle ``t`` leaves on
``res_out`` in cycle ``t + 2`` with its count one higher, so passing beats
arrive only in cycles an even number of cycles after ``r``. A beat on
``res_in`` or ``feed_in`` in a cycle in which ``rst_n_in`` is low is not
forwarded.

Reset chain
-----------

``rst_n_in`` travels with the feed chain, one cycle through each tile and one
cycle each hop. A tile's logic is reset synchronously while its registered
``rst_n_in`` is low. A feed beat leaves the top only after the reset of its
row has been released, so no beat reaches a tile in reset.

Top
===

The sections of the top, and the section Memory test unit, give their
figures for 16 tiles, a round of 256 beats. With ``N_TILES`` tiles a round
has ``16 N_TILES`` beats in place of 256, the feed takes ``18 N_TILES``
cycles in place of 288, and the stream beats and symbols of a round scale
alike (see `Windows and rounds`_).

Sample staging
--------------

Input beats are numbered from 0 at the start of a stream. Beat ``n`` belongs to
round ``n / 256`` at position ``n mod 256`` and is written to the staging SRAM
of its round's parity at that position. The first beat of each round
(position 0) is also kept in an overlap register for each round parity,
because round ``R`` needs it while round ``R + 1`` is being gathered. The last
beat of a round (position 255) is captured from the feed's own read of that
address and kept for the next round's tile 0. It cannot be captured as it
arrives, because a weight load can hold round ``R - 1`` back while round ``R``
is gathered completely, and the copy of round ``R`` would overwrite the copy
that round ``R - 1`` still needs.

An input beat is dropped when the staging SRAM of its round still holds a
round whose feed has not finished. A dropped beat is not counted in the stream,
sets the sticky status bit ``OVERFLOW`` and increments ``DROP_COUNT``. The input
has no ready signal, so a sustained rate above 6.4 samples a cycle overflows.

Round scheduler
---------------

The scheduler starts round ``R`` when all these hold:

* its 256 beats are staged, and the first beat of round ``R + 1`` too, or the
  stream has ended in round ``R``;
* at least 320 cycles have passed since round ``R - 1`` started;
* no weight load is pending or running.

It then reads one beat a cycle from the staging SRAM and sends 18 beats to
each tile in tile order, so the feed alternates between the two chains every
18 beats and takes 288 of the 320 cycles. A tile's 18 beats go out in 18
consecutive cycles in the order that `Sample buffer and round start`_ gives
(changed after release 2.0, which sent them in index order). Tile ``k`` gets stream beats
``256R + 16k - 1`` to ``256R + 16k + 16``, with ``hops = k / 2`` on the chain of
row ``k mod 2``. Beat ``256R - 1`` comes from the overlap register, or is zero
in the first round of a stream. Beat ``256R + 256`` comes from the overlap
register, or is zero where the stream ended in round ``R``.

Result reorder
--------------

Each return beat is written into the reorder SRAM of its round parity at
address ``16k + 4j + b``, where ``k = 2 * count + row``. That is stream order.
When all 256 beats of a round are written, the reader sends the round on
``llr_data`` in address order, one beat a cycle with ``llr_valid`` high. The
SRAM being read takes no writes: a round's reorder SRAM is read out before the
round after next writes its first result.

This follows from the fixed latencies and needs no check at run time. A
round's first result reaches the top no earlier than ``W_FIRST`` = 340 cycles
after it starts and its last result no later than ``W_LAST`` = 720 cycles after
it starts. Round ``R + 2`` starts at least 640 cycles after round ``R``, so its
first write comes at least 640 + 340 = 980 cycles after round ``R`` started,
and round ``R`` has been read out by 720 + 2 + 255 = 977 (the reader starts
two cycles after the last write). The testbench asserts
both latency bounds and that no reorder word is written before it is read.
The single sample buffer moves every result four cycles earlier against the
round's start. A probe on the top testbench's workload, traffic and weights
runs measured the first result at 359 cycles at the earliest and the last at
688 cycles at the latest (release 2.0: 363 and 692), inside both bounds (run
records, tile sample buffer).

Weight loader
-------------

A write of 1 to ``CTRL.LOAD`` makes a load pending. The scheduler starts no
further round, and the loader waits until every started round has written all
its results. It then reads words 0 to 29 of the weight SRAM and sends them, one
a cycle, as weight beats down both feed chains at once. The load is complete
when the last weight beat has left the top; ``STATUS.LOAD_BUSY`` is high from
the write until then. Later feed beats follow the weight beats on the same
chains and cannot overtake them.

Stream end and drain
--------------------

A write of 1 to ``CTRL.DRAIN`` ends the stream after the last accepted beat.
The round that holds that beat is completed with zero samples, and its overlap
beat from the next round is zero. It starts under the usual rules and its
results are sent like any other round, padding included. The next accepted beat
is beat 0 of a new stream, in the next round, with zero samples before it. A
drain has no effect when no beat has been accepted since the core reset or the
previous drain.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
Requests cross into the core through two-stage synchronizers with held data,
and the acknowledge returns the same way. Control, status and the weight SRAM
window are in the core domain, and so (added in 1.1) are the memory test
mode's register and windows (see `Memory test unit`_). The port's behaviour,
including its behaviour around either reset, is specified in the interface
specification.

The ``ID`` register reads 0x524E_0001. Its low byte is the mask revision,
which a change of the routing metals alone can alter.

==========  =============  ==================================================
Bits        Field          Contents
==========  =============  ==================================================
31:8        Block code     0x524E00, unchanged from earlier releases
7:0         Revision       mask revision, 0x01 in release 3.1, driven by tie
                           cells
==========  =============  ==================================================

Each revision bit has a TIEHI and a TIELO cell side by side in one row,
behind the project's revision wrapper. One of the two drives the bit and the
other's output is open. Both output pins are on M1 and are reached by V1 and
M2, so a metal-only change can move a bit's net from one cell to the other.
Every metal-only change raises the revision by one. Synthesis, every repair
and the fill keep both cells of each pair.

Memories
========

Every SRAM is at the top, behind a wrapper.

==================  =====================  ============  ==========================
Instance            Macro                  Words x bits  Use
==================  =====================  ============  ==========================
staging 0 and 1     ``fakeram_256x64``     256 x 64      one round of input each;
                                                         a beat in bits 47 to 0
reorder 0 and 1     ``fakeram_256x128``    256 x 128     one round of results each;
                                                         a beat in bits 95 to 0
weights             ``fakeram7_64x28``     64 x 28       the weight image, words
                                                         0 to 29
==================  =====================  ============  ==========================

Each macro has one read-write port and reads synchronously. The project's
simulation models replace the word on a write. Added in 1.1: in the memory
test mode the register port drives the staging and reorder SRAMs in place of
function (see `Memory test unit`_).

Memory test unit
================

Added in 1.1. The memory test unit ``rne_memory_test`` (instance
``u_memory_test`` in ``rne_top``) gives the register port the two staging
SRAMs and the two reorder SRAMs in the memory test mode of the interface
specification (RNE block interface, section Memory test mode). It sits in the
core domain beside the control registers, and it serves its accesses through
the register logic, which sees them under other addresses. It holds the
registers in the table below, the decode of ``MEM_TEST``, ``STATUS`` and the
memory windows, and the test side of the four SRAMs' pins (one 8-bit
address, one 128-bit write data and one write shared by the four, and an
enable for each). It also holds the lane select, which picks one of the 12
lanes of 32 bits in the four SRAMs' 384 read data bits.

=============  ======  =====================================================
Register       Bits    Contents
=============  ======  =====================================================
``enable_q``   1       ``ENABLE``
``ready_q``    1       ``MEM_READY`` and the select of the SRAM pins
``refused_q``  1       ``MEM_REFUSED``
``stopped_q``  1       a beat was offered while the input was stopped
``select_q``   1       copy of ``ready_q`` that drives the SRAM selects
write buffer   3 x 32  entries for lanes 0, 1 and 2, behind clock gates
=============  ======  =====================================================

Every register is reset synchronously by the core reset, like the other core
registers, so the write buffer's entries read as 0 until written. The unit
reads only flip-flop outputs of the other top units, ports and the SRAMs'
read pins:

* ``u_registers``: ``state_q``, the output of ``u_request_sync``,
  ``unsent_q`` and ``drop_count_q``
* ``u_bridge``: ``held_write``, ``held_address`` and ``held_write_data``
* ``u_loader``: ``pending_q``, ``running_q`` and ``tail_q``, from which it
  forms ``LOAD_BUSY``
* ``u_staging``: ``holds_q``, from which with ``unsent_q`` it forms
  ``ACTIVE``
* ``core_rst_n``, ``smp_valid``, ``scan_en``, ``clk`` and the full read words
  of the four SRAMs.

These units give the unit their flip-flops through output ports, and their
logic is otherwise that of release 1.0. The unit was written this way for
release 1.1, which added it to the routed release 1.0 top (release notes,
Version 1.1), and release 2.0 takes its RTL unchanged.

Aliasing of the held fields
---------------------------

The unit reads the bridge's held fields directly and gives the control
registers the fields below in their place, which the weight loader then sees
too. The register logic serves each access of the mode as an access that it
already knows.

========================================  ===================================================
Access                                    Presented to ``u_registers`` as
========================================  ===================================================
``MEM_TEST`` (0x0014)                     ``CTRL`` (0x0004) with ``DRAIN`` equal to the written
                                          bit 0 and ``LOAD`` = 0
memory window while ``ready_q`` is 1      a ``WEIGHT`` read: address bits 15 to 8 forced to
                                          0x01 and the write bit forced to 0
memory window while ``ready_q`` is 0      unchanged, an unused address
every other access                        unchanged
========================================  ===================================================

A write of ``ENABLE`` = 1 thus makes the drain pulse in the cycle in which
the write is served, and the drain logic ends the stream. A memory access
takes the weight path of the core's state machine, so it waits while a load is
pending or running exactly as a ``WEIGHT`` access does. It also reads the
weight SRAM at the word in address bits 7 to 2, and that data is discarded.
A refused access is served as a register access to an unused address, and the
unit sets ``refused_q`` in the cycle in which it is served.

The unit also passes on the next value of ``u_registers.core_read_data``. In
the ``WEIGHT_DATA`` cycle of a memory access it is the selected lane (0 for a
write). For a ``STATUS`` read it has bits 3 and 9 added, and for a
``MEM_TEST`` read bit 0 is ``ENABLE``. Every other value passes unchanged, and
the register's load does not change.

Input in the mode
-----------------

Let cycle T be the core cycle in which the state machine serves a write of
``ENABLE`` = 1. The drain pulse is in cycle T. The unit stops the input with

.. code-block:: text

   stop = enable_q | (MEM_TEST write with bit 0 = 1 served this cycle)

which gates the next value of ``u_staging.in_valid_q``, so ``in_valid_q`` is
0 from cycle T + 1 and ``enable_q`` is 1 from then on. A beat offered while
``stop`` is 1 sets ``stopped_q`` instead. While ``stopped_q`` is 1, the next
values of ``u_registers.overflow_q`` and ``drop_count_q`` count one drop,
exactly as for a beat that finds no room (saturating, and out of reset
only). ``stopped_q`` and ``in_valid_q`` are never 1 together, so no beat
counts twice. For the exit write, served in cycle
T', ``enable_q`` and ``ready_q`` are 0 from cycle T' + 1, ``stop`` is still 1 in
cycle T', and the beat offered in cycle T' + 1 is the first that can be
accepted.

Ready
-----

``ready_q`` is set at the end of a cycle in which ``enable_q`` is 1, ``ACTIVE``
(``holds_q != 0`` or ``unsent_q != 0``) is 0 and ``LOAD_BUSY`` (``pending_q``,
``running_q`` or ``tail_q != 0``) is 0, so it is 1 from cycle T + 2 at the
earliest. It stays set until ``enable_q`` falls or the core is reset.

The wait comes from the stream that the entry ended. Without a weight load,
the longest comes when cycle T finds one round staged and waiting for the
320-cycle spacing (see `Round scheduler`_) and the next one partly gathered.
The round before the waiting one started before T, because the partial round
already uses its staging SRAM, so the waiting round starts within 320 cycles
and the drained round 320 cycles after it. The drained round writes its last
result within ``W_LAST`` = 720 cycles of its start (see `Result reorder`_),
which is later than the end of the read-out of the round before it, and its
256 beats are then read out. That is 320 + 320 + 720 + 256 = 1,616
cycles, and the reorder reader, ``ACTIVE`` and ``ready_q`` add a few register
stages, so the interface gives a bound of 1,700 cycles. A weight load holds every round start until
the rounds started before it have written all their results, within 720
cycles, and then takes 34 cycles (the cycle that begins it, its 30 weight
beats and three cycles until the last beat has left the top). Each load can
therefore delay the next round start, and ``ready_q``, by at most
720 + 34 = 754 cycles, for which the interface gives 760. These bounds are
derived from the fixed latencies and have not been measured.

SRAM select
-----------

Every input pin of the four SRAMs (``ce_in``, ``we_in``, ``addr_in`` and
``wd_in``) passes a two-way select in the SRAM wrappers (``rne_staging_ram``
and ``rne_reorder_ram``). The select is ``ready_q``, and it picks the unit's
test value while it is 1 and the function value while it is 0. That is
2 x (1 + 1 + 8 + 64) + 2 x (1 + 1 + 8 + 128) = 424 selects. The wrappers
also give the full read word to the lane select, the bits that function
leaves unused included. The weight SRAM's path does not change.

``ready_q`` changes only while no access to these SRAMs is in flight. It rises
once ``ACTIVE`` and ``LOAD_BUSY`` are 0, when no beat is staged, no round is
fed or read out and no beat is accepted, and it falls at the edge where the
exit write is served (the edge that ends cycle T'), which is a register
access and reaches no SRAM. The first beat accepted after the exit is written
to a staging SRAM in cycle T' + 2 at the earliest, a cycle after the select
has changed. The select is therefore static for each SRAM access. It is
timed as an ordinary path, without an exception.

Read and write path
-------------------

A memory access uses the SRAM in the cycle in which the core's state machine
would access the weight SRAM (``weight_access``). In that cycle the unit
drives the addressed SRAM's enable, the shared write, the word address
(address bits 10 to 3 for a staging SRAM and 11 to 4 for a reorder SRAM) and
the write data through the selects, and the SRAM takes them at the end of the
cycle. The word address and the written lane come from the held fields,
which stay stable from before the request reaches the core until after the
acknowledge, and the lower lanes of a word write come from the write buffer.
Only a write to the last lane reaches an SRAM. A write to a lower lane loads
its buffer entry instead, through that entry's clock gate.

In the next cycle (``WEIGHT_DATA``) the read word of the addressed SRAM is on
its read pins, the lane select picks the lane given by the held address, and
the read data register takes it at the end of that cycle. The acknowledge
follows as for a ``WEIGHT`` access, two core cycles after the core sees the
request. Both are single-cycle paths of 889 ps in ``clk``: from the core's
state and request flip-flops through the decode and the selects to the SRAM
pins, and from the SRAM read pins through the lane select and the read data
register's input select. The held fields reach the SRAM pins under the
existing bound of one ``clk`` period on the register port's crossing.

Clocking and scan
-----------------

The unit is in the ``clk`` domain and uses the register port's existing
crossing, the held fields into ``clk`` and the held read data back to
``reg_clk``, so the mode adds no crossing. Its 101 flip-flops (the write
buffer's 96, ``enable_q``, ``ready_q``, ``refused_q``, ``stopped_q`` and
``select_q``) are swapped for scan flip-flops and stitched into the top's
``clk`` chains 16 to 19 by the scan flow, together with the strip's other
flip-flops. The register bridge's flip-flops for ``held_write_data[31:28]``
are on chain 20 with the other ``reg_clk`` flip-flops. Only the memory
windows read those four bits, so synthesis removed them in release 1.0. The
write buffer's clock gates are ``rne_clock_gate`` instances with
``scan_en`` as their test enable.

The unit's flip-flops are sinks of the strip's clock tree like every other
flip-flop of the strip, and the tree is built and balanced as a whole (see
`Clock`_).

SRAM contents after the mode
----------------------------

Nothing that a test leaves in the staging or reorder SRAMs reaches
``llr_data`` after the exit, because function reads no word of either kind
before it has written it in the same round.

* Staging. Function reads a staging SRAM only in a round's feed, at positions
  0 to 255 (see `Round scheduler`_). A round's beats are written from
  position 0 upward, and its SRAM takes no beat of another round until its
  feed has ended (see `Sample staging`_), so every position below the round's
  fill (the number of its beats written) holds a beat written earlier in the
  same round. A position at or beyond the fill is read, but the scheduler replaces its data with zeros
  (its zero beat). The overlap beats come from registers that function
  loads, and the first round after the exit starts a new stream, whose beat
  before position 0 is zero.
* Reorder. A round is read out only after all 256 of its results have been
  written, and their addresses ``16k + 4j + b`` cover each of the 256 words
  once (see `Result reorder`_). The reorder check's assertion that every word
  read was written since it was last read holds this at run time.

The testbench checks this with a bit-exact stream after a test session that
left the SRAMs with random contents.

Clocks, resets, modes and scan
==============================

Clocks
------

``clk`` (889 ps) runs the core and the tiles. ``reg_clk`` (4 ns) runs the
register port and is asynchronous to ``clk``. Either clock can run at its
nominal period or slower, in any ratio to the other; when a clock may stop
in function is given in the interface specification (section Resets).
Every crossing is a two-stage synchronizer or held data qualified by one,
with a maximum delay of one ``clk`` period (889 ps).

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low. Each is
asserted asynchronously and released through a two-stage synchronizer of its
own clock. Behind it the logic is reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. ``test_mode`` bypasses both synchronizers
so that the resets come straight from their pins in test.

==============  ===========================================  ====================
Reset           Minimum low time                             Clocks while low
==============  ===========================================  ====================
``rst_n``       32 ``clk`` cycles and 4 ``reg_clk`` cycles    both running
``reg_rst_n``   4 ``reg_clk`` cycles and 4 ``clk`` cycles     both running
==============  ===========================================  ====================

The core reset's length covers its synchronizer, the reset's trip down the
chains to column 7 (16 cycles), the eight-stage loop, and the two
``reg_clk`` stages through which the register side learns of it.

The core reset alone clears every core register but the weight registers of
the tiles and the SRAMs' contents: rounds in flight, staged beats, the stream
position and the status bits are lost, and the tiles' weights are kept. The
register reset alone clears only the register side of the port. What each does
to a register transfer is specified in the interface specification.

Modes
-----

=========  ======================================================================
Mode       Setting
=========  ======================================================================
``func``   ``scan_en`` = 0, ``test_mode`` = 0; ``clk`` 889 ps, ``reg_clk`` 4 ns
``shift``  ``scan_en`` = 1, ``test_mode`` = 1; every clock at 10 ns
=========  ======================================================================

Clock gating
------------

The pipeline stages are gated by their valid bits, the weight registers by the
load, and the sample and result buffers by their write enables. Every gate is
an integrated clock gate whose test enable is ``scan_en``, behind the project's
clock gate wrapper.

Scan
----

Every flip-flop but those of the reset synchronizers is on a scan chain in
``shift`` mode. A tile has eight eastward segments (``scan_in_e[i]`` on its
west edge to ``scan_out_e[i]`` on its east edge) and eight westward segments
(``scan_in_w[i]`` on its east edge to ``scan_out_w[i]`` on its west edge). At
the top, eastward segment ``i`` of a row runs through all the row's tiles,
turns at the east end into westward segment ``i`` and comes back, so each row
gives eight chains. The top's own flip-flops form four chains on ``clk`` and
one on ``reg_clk``. Top chains 0 to 7 are the south row's, 8 to 15 the north
row's, 16 to 19 the top's ``clk`` chains and 20 the ``reg_clk`` chain.
Scan flip-flops are swapped in after the floorplan and stitched by location
after the first global placement; the RTL has the scan ports with the tile's
outputs tied low. The memory test unit's flip-flops (added in 1.1) are on
chains 16 to 19 and four flip-flops of the register bridge on chain 20 (see
`Clocking and scan`_).

Floorplan
=========

The die is the top's own strip on the west and two rows of tiles east of it.
The south row holds the even tiles in R0 and the north row the odd tiles in
MX, so both rows' clock pins face the channel between them.

==========================  ========  ==================================================
Region                      Width     Contents
==========================  ========  ==================================================
Top strip                   45 um     the SRAM column on the west edge with its pins
                                      turned east, then the staging, scheduler, reorder
                                      and register logic, then the chain ends within
                                      10 um of its east edge
Strip-to-array channel      5 um      top-to-tile hop wires only
Channels between columns    5 um      hop wires only, no cells
Channel between rows        10 um     rows for the clock and ``scan_en`` trees of the
                                      array
East margin                 5 um      rows for the ties of the last tiles' ``res_in_*``
                                      pins
==========================  ========  ==================================================

The selects in front of the SRAM inputs and the memory test unit are placed
by the flow, since the unit is part of the RTL from 2.0 on. After the
timing-driven placement, every SRAM input whose driver has that pin as its
only load gets the driver moved beside the pin, at the SRAM's halo, and held
there while the rest of the strip is improved. Synthesis merges the
identical selects of the two staging wrappers and of the two reorder
wrappers, so most selects serve the same pin of both SRAMs of a pair, and
the placer puts them on the path between the two. The memory test unit's
flip-flops are kept to a band 3.24 um wide just east of the moved drivers,
between the SRAM pins and the register logic, and the unit's logic follows
them. ``make top-sram-inputs`` reports how far each SRAM input's driver
stands from its pin in the final layout.

Size
----

The block's size is counted in placed standard cells, without fill, decap
and tap cells. The plan estimated 30,000 cells for each tile and 14,000 for
the top, about 494,000 in all. The tile came close to its estimate. The top's
own units (staging, scheduler, reorder, weight loader, register port, chain
ends and the strip's clock tree) need about 4,400 cells, because their
storage is in the five SRAMs and the tiles do all of the arithmetic, so its
planned size is corrected to 4,400 cells, and the block's to about 465,000.

==========  ============  ===============  ==============================
Level       Synthesized   Placed           Placed, block total
==========  ============  ===============  ==============================
Tile        23,869        28,806           16 x 28,806 = 460,896
Top, 1.0    2,874         4,390            4,390
Top, 2.0    3,581         5,251            5,251
Block, 2.0  385,485       \-               466,147
Tile, main  22,445        26,680           16 x 26,680 = 426,880
==========  ============  ===============  ==============================

The placed count includes the clock tree, the hold and repair buffers and the
scan flip-flops; synthesis counts neither the tree nor the repairs. The top's
counts leave out its 16 tiles and five SRAMs. The figures are the sign-off
command's ``synth_cells`` and ``placed_cells`` of the final layouts, from the
release 1.0 run on commit 9460481 and the release 2.0 run on commit c749122.
The memory test unit adds 707 synthesized and 861 placed cells to the top.
The tile of main, with one sample buffer, is that of the sign-off run on
commit 34bd4a0; the top has not been laid out with it.

Tile outline
------------

The tile is a rectangle twice as tall as it is wide, at 62% utilization with
every flip-flop counted at the area of its scan version. For a cell area
``A`` the core is ``A / 0.62`` and its width is ``sqrt(A / 1.24)``. The plan's
estimate of about 8,400 flip-flops and 30,000 cells gives about
5,860 um2 and an outline of about 69 by 137 um. The layout's floorplan script
computes the outline from the synthesized netlist, and the runs record the
measured figure.

=====================  ======================  ======================
Figure                 Release 2.0             One sample buffer
=====================  ======================  ======================
Flip-flops             8,383                   7,517
Area at scan area      4,895.3 um2             4,506.2 um2
Utilization            62.03%                  61.96%
Outline                63.666 x 127.170 um     61.074 x 122.310 um
Outline area           8,096.4 um2             7,470.0 um2 (-7.7%)
=====================  ======================  ======================

The figures are the floorplan script's, from the release 2.0 run on commit
c749122 and from commit 4306109 (run records, tile sample buffer).

The feed, return, reset and scan pins are on the west and east edges, and each
east pin is on the same track as its west partner, so channel wires run
straight. ``clk`` and ``scan_en`` are at the middle of the north edge. Tiles
route M1 to M6. The top routes M1 to M7, and its stream, register and test pins
are on its west edge. The staging SRAMs sit at the middle of the strip beside
the input pins, and reorder SRAM 0 and 1 beside the south and north rows'
return-chain ends.

With 16 tiles the die is about 45 + 5 + 8 x 69 + 7 x 5 + 5 = 642 um wide and
2 x 137 + 10 = 284 um tall plus the core margins.

Die outline
-----------

The floorplan script makes the die as tall as the two tile rows, the 10 um
channel between them and the core margins. It sizes the strip so that the
top's cells, every flip-flop at its scan version's area, and the five SRAMs
fill 56% of it, and it places the array's west edge on the 0.432 um macro
grid. The five SRAMs stand in one column on the strip's west edge, 258 um
of SRAM in all. Each gap between two of them, and between the column and the
die's south and north edges, is at least 0.072 um, the technology's spacing
for M4 and M5 shapes of its width, because each SRAM's obstructions cover M1
to M4 over its whole area and its M4 supply stripes reach its bottom edge.
The script gives each of the six gaps an even share of the height left over,
each origin on a row and then on the step that puts the pins on the M4
tracks. The SRAM grid's south and north halo shrinks to the smallest gap, so
that every SRAM keeps all its M4 to M5 vias. The script stops, and names the
smallest tile that fits, when the column does not fit: with the row and
track steps that floor is a tile 121.77 um high (451 rows). Up to release
2.0 the column kept 2 um gaps, which a tile under 125.3 um would not have
left room for (design review, R2-2 and TA-2).

In the release 1.0 run the die is 586.656 x 270.000 um (158,397 um2).
In the release 2.0 run it is 587.520 x 270.000 um (158,630 um2), with the
strip 32.616 um wide at 56.00% against 31.968 um at 55.99% in 1.0. Release
2.0 keeps the tile, so the die stays 270 um tall and the strip
grows by the memory test unit alone. The unit's cells take at most
302.6 um2 (every cell that the release 1.1 layout placed for it), which
needs 540.4 um2 of strip at 56%, or 2.0 um of width over 270 um. The macro
grid can add one more step of 0.432 um, or 116.6 um2. The die-area goal of
the top is therefore at most 159,100 um2 (158,397 + 540.4 + 116.6 =
159,054 um2, rounded up). The tile's goal stays at most 8,100 um2.

Release 3.0 takes the one-buffer tile, 61.074 x 122.310 um, and the column
at its minimum gaps. The die is then 568.080 x 260.280 um (147,860 um2), with
the strip 33.912 um wide at 55.97% and the SRAM gaps 0.216 to 0.528 um. The
tile's die-area goal is at most 7,480 um2, its outline rounded up, and the
top's at most 147,980 um2, the die plus one 0.432 um step of the macro grid
over its height (147,860 + 112.4 = 147,972 um2, rounded up).

Hop budget
----------

A hop runs from a tile's output flip-flop, through its own wiring to the east
pin, across a 5 um channel, and through the neighbour's wiring to its input
flip-flop, within one cycle of 889 ps. Each tile spends at most 35% of the
period (311 ps) between a port flip-flop and its pin, so the tile's
constraints give each chain port an external delay of 65% of the period
(578 ps). That leaves the channel wire, clock-to-output, setup, the 27 ps
setup uncertainty and the skew between the two tiles' clock leaves within the
remaining 267 ps.

Hold margins
------------

Each level's flow repairs hold to a margin of 5 ps at SS and FF, so that
the level alone closes with at least 5 ps at each corner. Assembled, a
tile's registers see the top's tree instead of the ideal clock at its pin,
and the top's registers see the tiles' real loads. The flat timing check
times the assembled block and reports the hold that each level loses, as
its own hold alone less the same paths' hold flat. The margin of each
level's flow must cover that loss. If a layout change makes the loss larger
than the margin, the level's margin is raised to the measured loss plus
2 ps and the level is closed again; a negative flat slack is a violation in
any case. In the own checks of the release 1.0 run (commit 9460481) the
tile lost nothing at FF (+6.0 ps alone, +6.5 ps flat) and the top at most
1.4 ps (at SS).

Clock
-----

The array clock is a balanced buffer tree in the channel between the rows,
from one trunk out of the strip to a leaf buffer at each column that drives
the north and the south tile. The top's chain-end flip-flops are clocked from a
leaf of this tree next to column 0, so the top-to-tile hops see the same skew
as the tile-to-tile hops. Every leaf, the chain-end leaf included, lies within
40 ps of every other at every corner with derates, and skew across the array
is at most 100 ps. The tile's input hold padding covers the 40 ps at FF.

The strip's own tree is balanced against the array branch plus the tile's
internal insertion delay, which the tile's timing view gives. The plan drew
that tree from the clock port. Since release 1.0 it hangs from the
chain-end leaf instead, with delay buffers of its own, because a separate
root left the 5% derates on about 600 ps of unshared path between the strip
and the chain ends, and hold repair ran out of cells. Sharing the array's
trunk keeps the derates off most of that path. The memory test unit's
flip-flops (added in 1.1) are sinks of the strip's tree and are balanced
with the rest of it.

Power
-----

Static IR drop must stay within 3% of the supply on each rail. The drops of
the two levels add, so the limit is shared out as 0.5% in the tile and 2.5% at
the top. The tile's grid has rails on M1 and M2 and straps on M5 and M6, with
its supply pins on M6. The top adds M7 straps over the whole die, reaching the
tiles' M6 pins and a macro grid over the SRAMs' M4 pins, and an M8 and M9 mesh.
For IR analysis each 256x128 SRAM draws 6 mW, each 256x64 4 mW and the 64x28
1 mW.

Power enters through bumps. Over the array each rail has 16 um pads on a 40 um
pitch, with VDD and VSS offset by half a pitch on both axes, which leaves 4 um
between pads. Over the SRAM column each rail has 8 um pads on a 20 um pitch,
offset the same way, which leaves 2 um between pads; 16 um pads at that pitch
would overlap. The top's IR analysis is fed over each pad's footprint, and the
strip is reported as a case of its own.

Spare cells
===========

A block on a mask set gets its late fixes as metal-only changes, in which
the base layers and the cells' own M1 keep their masks and only the routing
metals and their vias are drawn again. From release 3.1 on, the tile and the
top hold spare cells that such a change can wire into the logic, and the
revision byte of ``ID`` (`Register port`_) tells the mask sets apart.

The spares are combinational cells that the kit has at x1 drive or larger
and that the flow does not bar. Cells with xp or x1p in the name are barred.
NOR4 exists only at xp drive, so the detector of one 6-bit LLR code with the
set of its bit 0 takes four cells: NOR2x1, NOR2x1, AND3x1 and OR2x2. There
is no spare flip-flop. One off the scan chains would break full scan, one on
a chain would change the scan description, and the planned changes need no
state.

Islands
-------

The spares stand in islands. Each island holds its own TIEHI and TIELO cell.
Every spare input is tied, the inputs of NAND2, AND2 and AND3 to the TIEHI
and all other inputs to the TIELO, and every spare output is open.

=====================  =======  ==============================  ==================================================
Level                  Count    Placed                          Logic cells of each island
=====================  =======  ==============================  ==================================================
Tile                   15       on a 3 x 5 grid over the core   NAND2x1 x3, NOR2x1 x3, AND2x2, OR2x2, AND3x1,
                                                                XOR2x1 x2, AOI22x1 x2, OAI22x1 x2, INVx2 x2, BUFx2
Top, strip             9        along the strip                 NAND2x1 x2, NOR2x1 x2, AND2x2, OR2x2, AND3x1,
                                                                XOR2x1, AOI22x1, OAI22x1, INVx2, BUFx2
Top, ``llr_data``      16       beside the output registers     NOR2x1 x4, AND3x1 x2, OR2x2 x2
                                of ``llr_data``, one for each
                                LLR
=====================  =======  ==============================  ==================================================

The tile holds 270 logic spares and 30 tie cells, about 1% of its placed
cells. The grid's pitch is about 20 x 24 um, so no point of the core is
further than about 20 um from an island. Each ``llr_data`` island holds two
sets of NOR2x1, NOR2x1, AND3x1 and OR2x2, and the 128 cells are twice what
one detector for each LLR of a beat needs. Four TIEHI and four TIELO cells
beside the register block are spare tie cells.

The islands are placed after detailed placement, into free sites, by a
script that finds the free sites and the output registers by query. The
spares are fixed and are kept through clock tree synthesis, repair, routing
and fill. None of them is on a scan chain.

Pin access
----------

Every cell pin is on M1 and is reached by a V1 via and M2, so another net's
M2 over an open pin would leave a later change without access to it. The
layout puts a small M2 routing blockage over each open spare output and each
open tie output, so that no wire covers its access. A metal-only change
removes the blockages of the pins that it uses before it routes.

Use in a metal-only change
--------------------------

A change cuts a spare input from its tie net and connects the input and the
spare's output to the nets of the fix. It routes the changed nets only, and
where a pin has no access otherwise, the unchanged signal nets within a small
distance that the change states. Clock nets keep their routing rules and are
not routed again. No instance is added, removed, moved or resized, so the
base layers stay. The change draws V1 and the layers above it. The layers
below V1, the cells' own M1 and the base layers, keep their masks, because
every pin is reached from M2 through V1.

Utilization
-----------

The starting utilization of 62% (tile) and 56% (strip) counts the design's
own synthesized cells at the floorplan, as in release 3.0 (`Tile outline`_
and `Die outline`_). The spares go into free sites after placement and are
not counted in it. The final utilization with and without the spares is
recorded in the run record of release 3.1.

Changes after RTL freeze
========================

The RTL was frozen for release 1.0 at commit 78687b7. It has been changed
once since, for release 2.0, and the reason is the memory test change
request of release 1.1: a chip's memory test must write and read every bit
of every word of the staging and reorder SRAMs, which release 1.0 reaches
through function alone. Release 1.1 made the change on the routed release
1.0 top and was not signed off (release notes, Version 1.1). Release 2.0
applies the RTL change of release 1.1 as it stands, with the testbench runs
that verified it, and lays the top out again from the RTL. No other RTL
change is made. A later change needs a
reason from a report, a review or a failing test, named in its commit.

After release 2.0 the RTL changes for the tile's area. The tile is drawn 16
times in the block and 256 times on the DSP die, and the 16 tiles take 82% of
the release 2.0 die. The breakdown of the tile's area (run records, tile
area breakdown) shows its storage to be about half of the area that sizes the
outline, and the second sample buffer, which only covers the next round's
arrival, to be the largest part of it that a schedule can remove. The tile
keeps one sample buffer and starts on its 14th beat, and the scheduler sends
the beats in a fixed order (`Sample buffer and round start`_). The
reference model, the ports, the register map and the rate are unchanged.

For release 3.1 the top's RTL changes by the revision byte of ``ID`` alone
(`Register port`_), whose value stays 0x524E_0001. The tile's RTL is
unchanged.

Verification
============

The top-level testbench runs the workload, traffic with register accesses
at two ``reg_clk`` phases, weight changes, and a run on an image that holds
every GRU unit on a rounding tie (``+test=hold``), so that one code of change
in any unit's state moves an LLR. The sign-off's mutants check draws from
that testbench at both levels. In the draws of the release 1.0 run, these
mutants change nothing that a legal sequence at the ports can show:

* Tile, result buffer tag valid stuck at 1 for slot 0, position 26: the only
  invalid tag there is the forward warm-up step 2, after the sender has sent
  that entry, and the backward pass rewrites it before any read.
* Tile, ``result_step[2]`` cleared as the last result leaves: every use of
  ``result_step`` is qualified by ``result_active`` until the next round
  reloads it.
* Tile, ``filled[4]`` inverted in the fill count: the count differs only on
  a 19th beat before the round starts, which the 320-cycle round spacing
  never allows.
* Top, a weight word's clock gate on the inverted clock: the word loads half
  a cycle early with the same data, and weights load only while no round is
  in flight.
* Top, ``read_begin`` stuck at 1 in the clear of a reorder parity's complete
  flag: the clear differs only during that parity's read, and the round
  schedule sets the flag again only after the read has ended.
* Top, a tile's dense stage loaded on warm-up steps too: the result buffer
  takes the dense partial two cycles after an output step, which loads the
  stage in either case.
* Top, a reorder SRAM written in every access: the SRAM returns the old word
  on a write, and every round rewrites all 256 words before they are read.
* Top, a round's start allowed again while it has started: the other parity
  can start only after this one's feed has ended, so the flag is never used
  while set.

The draw on the release 2.0 RTL left four survivors of 30, all among those
above: the weight word's clock gate, ``read_begin``, the dense stage and the
round start. The reorder SRAM mutant was not drawn there. The list above is
that of releases 1.0 and 2.0; the fill count it names was replaced by the
beat count of `Sample buffer and round start`_.

The single sample buffer's schedule has checks of its own, because a wrong
beat order or start beat can keep every read correct and so pass a
bit-exact testbench. They are bound into the design, which the sign-off's
testbench may not do, so they run in the tile unit bench and in a build of
the top-level testbench with its six runs, both in CI. They fail when:

* a tile's 18 beats do not arrive in 18 consecutive cycles in the specified
  order, or the scheduler does not send them tile by tile in that order;
* a round does not start exactly two cycles after the write of its 14th
  beat, or a start is held back by a round still issuing;
* a context does not issue step ``s`` in cycle ``S + 8s + c``, or a read
  takes another beat or lane than the read rule gives, or a beat written
  for another round;
* a write falls outside its window, off cycles ``S - 15`` to ``S + 2``, or,
  in rounds back to back, with a margin under two cycles;
* rounds start less than 320 cycles apart at the scheduler, or rounds back
  to back in the workload are not exactly 320 cycles apart in every tile.

The RTL itself asserts that a start is never held back. The mutants that
the sign-off's draws leave in the new beat count are listed in the run
records (tile sample buffer) with the check that catches each.

The tile's sign-off also runs a bench on the tile's own ports, as an extra
bench beside the locked testbench. It drives random legal sequences: rounds
back to back and after gaps, bursts cut by a core reset, resets inside a
round, while its results leave and while idle, weight loads, beats for other
tiles, and passing return beats, at times in every slot for 40 cycles. It
checks the cycle of every own result beat against the result timing of
`Dense and result buffer`_, each beat's count, parity and data against the
reference arithmetic, and every forwarded beat. The sign-off counts it in the
mutant draw and in coverage, but not under the release bars.

The memory test mode (added in 1.1) is verified in two benches. The
top-level testbench's runs ``+test=memory`` and ``+test=memory_resets``
test the access path: for each of the four SRAMs, words 0, 255 and every
power of two with all-0, all-1 and address-tagged data in every lane, lanes
written out of order and interleaved words, refused accesses, entry in
mid-stream with input at the full rate through entry, test and exit, an exit
before ``MEM_READY``, a weight load and a drain in the mode, each reset and
both in mid-access, a bit-exact stream after a session that left random
contents, and a core reset in mid-test that makes the final ``STATUS`` check
fail. All the testbench's runs together must stay within the 30 s of
simulation that the bench check allows, because they are repeated for every
mutant. A march over every bit of every word takes about 12,288 register
transfers of about 36 cycles for the shortest form and over a million
cycles for March C-, so it runs in a unit bench of the strip's memory path
(the bridge, the control registers, the memory test unit and the four SRAM
wrappers with their models, without tiles), which ``make unit`` runs in CI,
outside the mutant draw.
