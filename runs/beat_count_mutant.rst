=====================================
Beat count reset mutant at tile ports
=====================================

One control mutant of the tile's draw sets the reset value of
``beat_count`` in ``rne_sequencer`` to 2. After every core reset the count
then reaches the start value on the 12th sample beat, so the tile starts
each round two cycles early (specification, Sample buffer and round start),
and the windows' margins of two cycles keep every read correct. It survives
the sign-off's draw of the tile and fails the schedule checks in the tile
unit bench (run records, tile sample buffer). This run asks whether any
legal sequence at the tile's own ports shows it.

It does. The round's result beats leave on ``res_out`` two cycles early in
every round whose return slot is free, and a core reset that falls while a
round's results leave can let the mutant send one beat more than the
original. No run of the locked testbench can show it, because the tile's
bench sees only the ports of ``rne_top``.

Legal sequences at the tile's ports
===================================

The interface specification covers the ports of ``rne_top`` only. The
tile's port rules are in the specification:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Ports
     - Rule
     - Section
   * - ``feed_in_*``, own beats
     - 18 sample beats with ``hops`` 0 in 18 consecutive cycles in the feed
       order, and 320 cycles or more from one burst's first beat to the next
       (exactly 320 back to back, any longer gap allowed)
     - Sample buffer and round start; Round scheduler
   * - ``feed_in_*``, other beats
     - the beats of the tiles further east, 18 at a time with 18 idle cycles
       between, while the other row is fed; weight beats, 30 in a row, only
       once every started round has written its results; zero-padded rounds
       after a drain, like any other round
     - Feed chain; Round scheduler; Weight loader; Stream end and drain
   * - ``res_in_*``
     - passing beats only in slots of even tile parity, which a tile counts
       from its reset's release
     - Return chain
   * - ``rst_n_in``
     - low for 32 cycles or more, at any point; no feed beat while it is low;
       beats already past the top may still reach the tile, and the top
       stops the feed in the cycle in which it sends the reset, so a cut
       burst is followed by the reset at once (south row) or one cycle later
       (north row)
     - Reset chain; Resets; Sample buffer and round start

So the spec allows gaps between rounds, resets at any point and weight
loads between rounds, but no gap inside a tile's 18-beat burst.

Method
======

``tests/beat_count/run.sh`` builds the tile from ``rtl/`` beside a copy of
its modules renamed with the suffix ``_mutant``, in which the one line
``beat_count <= 5'd0;`` of the reset reads ``5'd2``. The script checks that
the copy differs from the RTL in exactly that line. Both tiles take the same
inputs, and every output bit of both is compared at every falling edge
(``tests/beat_count/tb_beat_count.sv``). The schedule checks are bound into
the original tile, so that a stimulus that breaks the feed order, the start
rule or a beat's window fails the run. The RTL's own assertions are on in
both tiles. The script runs three stages:

* Random plans. Twelve seeds, each with the tile in a column from 0 to 7
  and passing return beats in 0 to 60% of the legal slots. Each seed gives
  24 events, drawn from rounds back to back, rounds after a gap of up to 700
  cycles, zero-padded rounds, weight loads, bursts cut after 1 to 17 beats
  (half of them after the 12th or the 13th) and followed by the reset, resets
  inside a round or while its results leave, and resets while idle followed
  by a burst in the first cycle after the release.
* Replay. The top's testbench is built with a recorder bound into every
  tile, and runs eleven times: the six runs of the top's bench description,
  a second traffic seed, and the resets, random, burst and sweep tests. Each
  tile's recorded inputs then drive both tiles. This traffic is legal by
  construction, and the original tile must give the recorded outputs in
  every cycle.
* Top. The same eleven runs of the locked testbench, with the mutant placed
  only in ``rne_tb.dut.g_row[0].g_column[0].u_tile``, the instance that the
  sign-off draws. The script fails if the mutant lands in any other number
  of tiles than one.

Run it from the project's root (about 7 minutes on the shared machine)::

    BUILD_DIR=/var/cache/rne/h1/final tests/beat_count/run.sh
    BUILD_DIR=/var/cache/rne/h1/final MUTANT=none EXPECT=equal tests/beat_count/run.sh

``MUTANT`` is ``beat_count`` or ``none`` (the unchanged copy), ``EXPECT`` is
``differ`` or ``equal``, and ``STAGES`` and ``SEEDS`` select the work.

Results
=======

Both commands ran on commit 4e8c82b, each with 188 checks passing and none
failing:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Mutant ``beat_count``, expect differ
     - Unchanged copy, expect equal
   * - Random plans, 12 seeds
     - 12 differ; 5,999 of 105,406 cycles differ, all on ``res_out``
     - 12 equal
   * - Replay, 11 runs x 16 tiles
     - 176 differ; 40,128 of 1,800,560 cycles, all on ``res_out``; the
       original gives the recording in every cycle of all 176
     - 176 equal
   * - Locked testbench, 11 runs
     - 11 pass with the mutant in the sign-off's tile
     - 11 pass

In the replays every one of the 19,456 own result beats leaves the mutant
two cycles before the original, with the same parity, slot, beat and data.
In the workload, tile 0 (row 0, column 0) shows it first in round 0::

    compare: cycle 1941 differs
    compare:   original rst_n_out 1, feed 0 kind 0 hops 6 index 13, res 0 parity 0 slot 0 beat 0 count 0 data 000000000000000000000000
    compare:   mutant   rst_n_out 1, feed 0 kind 0 hops 6 index 13, res 1 parity 0 slot 0 beat 0 count 0 data 3ba2bb17bd7bf7fc7b03d4ba
    own beats: original 208, mutant 208, 208 of 208 in order with the same parity, slot, beat and data
    own beats: 208 sent 2 cycles earlier by the mutant
    starts inside: first in cycle 1603 in the original and 1601 in the mutant
    replay: the original tile gives the recorded outputs in every cycle

The random plans made 194 full bursts, 24 cut bursts, 109 resets and 43
weight loads. Where passing beats fill the return slot that the mutant's
beat is ready for, both tiles send it in the same later slot, so 677 of the
2,764 own beats of the original left in the same cycle as the mutant's. Six
core resets fell while a round's results were leaving, and the mutant had
sent one beat more than the original when the reset reached it::

    plan: core reset ending in cycle 8915, own beats since the reset before: original 16, mutant 17

Sixteen bursts were cut after the 12th or the 13th beat. The mutant starts
a round there that the original does not, and the reset clears it long
before any of its results. The ports show nothing of these starts.

Why the tile's bench cannot see it
----------------------------------

The sign-off's tile bench is the locked testbench with the tile as
``dut.g_row[0].g_column[0].u_tile``, and it judges the stream on
``llr_data`` and the register port. The reorder sends a round only when
all 256 of its beats are written. Tile 0 starts first in every round and
the tiles of a row finish 36 cycles apart, so its early beats are never the
last of a round, and the top's outputs keep their cycles. A round cut by a
core reset is lost at the top in either case. Every latency bound that the
testbench checks has far more than two cycles of room. The eleven runs above
all pass with the mutant, so no further run of the locked testbench was
added to the tile's bench description, which therefore still leaves this
mutant a survivor of the draw.

A bench on the tile's own ports catches it. The comparison here does, and
so would a self-checking tile bench that holds the first result beat to a
fixed cycle after the 14th own beat when the return slot is free. The
specification gives the start cycle (``S = w14 + 2``) but no such result
latency, and the tile's sign-off configuration would have to list that bench
as an extra bench. Neither is done in this run.

Checks on bad inputs
====================

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Input
     - Outcome
   * - Unchanged copy with ``EXPECT=differ``, seeds 1 to 3
     - FAIL, 3 of 3: ``outputs equal, expected to differ``, exit 1
   * - Mutant with ``EXPECT=equal``, seeds 1 to 3
     - FAIL, 3 of 3: ``outputs differ, expected to equal``, exit 1
   * - First top stage, whose instance test compared against a path that
       Verilator prints with the initial block's own scope
     - FAIL, 11 of 11: ``the mutant was not placed in
       rne_tb.dut.g_row[0].g_column[0].u_tile alone``; the locked testbench
       had passed every run with no mutant in it
   * - First random plan, which let the reset follow a cut burst by up to 7
       cycles
     - FAIL, seed 7: the schedule checks stopped the run when a round
       started on a burst cut after 14 or more beats read beat 13 before its
       write; the top sends the reset with the last beat, so the plan now
       allows a lag of 0 or 1 cycle

Not checked
===========

The plans drive passing return beats at random in legal slots, not as the
east tiles' own rounds would send them. The replays cover that traffic as
the top makes it. No formal comparison was run. Gate-level netlists were
not compared, and the sign-off's draw was not run again, because no bench
description changed.

Tile port bench
===============

The specification now gives the timing of a tile's own result beats at its
ports (Dense and result buffer, result timing; Return chain). The round's
last result is written in cycle ``S + 335``, and its 16 beats leave on
``res_out`` in the first 16 free return slots from ``S + 338`` on, where
``S = f14 + 3`` for the 14th own beat on ``feed_in`` in cycle ``f14``. The
return slots are the cycles an even number of cycles after the first cycle
in which ``rst_n_in`` is high, passing beats take theirs first, and a reset
with ``rst_n_in`` low in cycle ``p`` lets no own beat leave after ``p + 1``.
The rule was derived from the issue timing and the stages that the
specification names, and the bench below found the RTL to follow it in every
beat of every run.

``tests/bench/rne_tile_port_tb.sv`` (module ``rne_tile_port_tb``) holds
``rne_tile`` as ``dut`` and models its ports from the specification alone.
Its plan draws each event from rounds back to back (passing beats in 0 to
50% of the return slots, one in ten rounds zero-padded), rounds after a gap
of up to 500 cycles, weight loads, bursts cut after 1 to 17 beats (half of
them after the 12th to 14th) and followed by a reset, resets 0 to 400 cycles
after a round's last beat (half of them in the sending window), resets while
idle followed by a burst in the first cycle after the release, and rounds
whose return slots are all taken for 40 cycles around the first slot. Beats
for other tiles fill a fifth of the idle cycles. Every cycle it checks that
each own beat leaves in the slot that the rule gives, with count 0, the
round's parity, a slot and beat not yet sent and the data of the reference
arithmetic (``tb/rne_ref_pkg.sv``), that passing and feed beats are
forwarded two cycles later, that ``rst_n_out`` follows ``rst_n_in`` by two
cycles, and that nothing else is valid. A watchdog ends a run after
``4000 + 900 x events`` cycles. The plan uses a generator of its own, so a
seed gives the same run in any simulator; the sign-off's repeated runs from
random starts gave the same lines.

It stands in ``signoff/rne_tile.toml`` as an ``[[extra_bench]]`` with three
runs (``+seed=1``, ``2`` and ``3``, each with ``+events=40``). Built
directly with Verilator (``--binary --timing``, with the bench's cell models
of ``tb/rne_cells.sv``), each run takes under 0.1 s and the build 12 s:

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 18 16 24

   * - Seed
     - Cycles
     - Rounds sent
     - Lost to resets
     - Own beats
     - Own slots taken by passing beats
   * - 1
     - 12,068
     - 21
     - 9 (14 resets)
     - 356
     - 214
   * - 2
     - 10,830
     - 15
     - 10 (20 resets)
     - 270
     - 205
   * - 3
     - 12,791
     - 17
     - 13 (16 resets)
     - 320
     - 111

With every slot free, the first beat left ``S + 338`` or ``S + 339`` after
the start and the 16th 30 cycles later, as the rule gives::

    cycle   4502: round 9 sent, start 4133, first beat 339 and last beat 369 cycles after the start

The mutant
----------

A copy of ``rtl/`` in the scratch folder, whose ``rne_sequencer.sv`` differs
from the RTL in the one line ``beat_count <= 5'd2;``, fails every run of
seeds 1 to 8 (40 events each) at the first round that reaches its return
slots, on its first beat, two cycles before the first slot, while the RTL
passes all eight::

    FAIL cycle 905: res_out_valid with no beat due (slot 0 beat 0 count 0)
    FAIL cycle 989: round 1: own beat 15 due (start 569, first slot 907) but res_out_valid is 0
    BENCH FAIL

Sign-off
--------

On the files of commit 4409afb::

    signoff validate signoff/rne_tile.toml
    The keys, types and limits are valid. No check was run.

    signoff run signoff/rne_tile.toml --only lock,design,bench -j 4
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        6 of 6 items passed, 149 s

    signoff run signoff/rne_tile.toml --only mutants,coverage -j 4
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 368 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 2 (all): rtl/tile/rne_sequencer.sv:147: u_sequencer.result_step[2] stuck at 0 ...
            note: survivor 5 (all): rtl/tile/rne_result_buffer.sv:63: u_results.tag[9] stuck at 1 ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The beat count's reset mutant is control mutant 90 of the draw, and the port
bench's second run caught it::

    90,control,caught,"rne_tile_port_tb.seed=2,events=40","rtl/tile/rne_sequencer.sv:49: bit 1 of a constant inverted in 'beat_count <= 5'd0;' ..."
    FAIL cycle 602: res_out_valid with no beat due (slot 0 beat 0 count 0)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw of the tile
     - Locked testbench alone
     - With the port bench
   * - All mutants
     - 28 of 30
     - 28 of 30
   * - Control mutants
     - 19 of 20
     - 20 of 20
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%

The two survivors of the whole draw are the result step and the result
buffer's tag, which the specification lists as invisible at the ports
(Verification). All three port bench runs passed with no mutant on, each
twice with the same result.

Failed or not checked
---------------------

The bench's first version failed seed 1 on the RTL, because a beat for
another tile went out in the last idle cycles and was still in the tile when
the bench checked that every beat had been forwarded. The final idle cycles
now carry no such beats.

The sign-off's bench check runs only the design's own bench, so the port
bench runs in the mutant draw (with no mutant, twice) and in coverage. Under
the release bars only the locked testbench counts, and the control draw
there stays at 19 of 20, with this mutant a survivor. Passing return beats
are drawn at random in legal slots, not as the east tiles' rounds would send
them. Gate-level netlists were not run with the port bench.
