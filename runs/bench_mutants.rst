======================================
Testbench survivors and bench time
======================================

The sign-off's mutants check draws from one testbench at both levels, the
top's, where the tile's draw sits in tile 0
(``dut.g_row[0].g_column[0].u_tile``). The sign-off runs of commit 6d6ce8e
left five survivors in each draw, and the project's Verilator script took
36 to 45 s for the bench's three runs on the loaded machine. Both were
worked on in the testbench alone. The RTL is unchanged, so both draws are
the same as before.

Survivors
=========

Each survivor was rebuilt on a copy of the RTL outside the work tree, with
the change made by hand in the copy, switched on by a plusarg and placed in
the same instance as in the draw, and run through
``tests/bench/run_verilator.sh``.

Two tile survivors change the LLRs under a legal port sequence. The
workload, which was the tile bench's only run, loads one random image, and
that image never put either change on a rounding boundary. A new run
(``+test=hold``) loads an image on which every unit holds n = 7 codes
from its first step on, with both LLRs of every symbol exactly on a
rounding tie, so that one code of change in any unit's state moves an LLR.
It was added to the runs of both levels. It fails on both survivors and
passes on the unchanged RTL. A check inside the run, that the reference
puts every LLR of an inner window at 2, failed when the image was broken on
purpose (``c[0]`` of 4 in place of 3).

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - Draw
     - Number
     - Change
     - Outcome
   * - tile
     - 0
     - ``rne_loop.sv:85``, the first step's hidden sum of n of unit 1 is 1 in place of 0
     - caught by ``test=hold``: LLR[0] reads 3 in place of 2 in the seven symbols at each end of tile 0's windows
   * - tile
     - 8
     - ``rne_weight_regs.sv:23``, image bit 762 (bit 2 of backward ``bh[3]``) stuck at 0
     - caught by ``test=hold``: LLR[1] reads 1 in place of 2 throughout tile 0's windows
   * - tile
     - 5
     - ``rne_result_buffer.sv:63``, entry 26 of slot 0 written without the valid bit
     - no port sequence shows it
   * - tile
     - 19
     - ``rne_sequencer.sv:146``, ``result_step[2]`` cleared as the last result leaves
     - no port sequence shows it
   * - tile
     - 96
     - ``rne_sequencer.sv:58``, ``filled[4]`` inverted in the count
     - no port sequence shows it
   * - top
     - 2
     - ``rne_clock_gate.sv:3``, gate of weight word 22 in tile 1 clocked on the inverted clock
     - no port sequence shows it
   * - top
     - 19
     - ``rne_result_reorder.sv:90``, ``read_begin`` stuck at 1 in the clear of ``complete_q``
     - no port sequence shows it
   * - top
     - 27
     - ``rne_tile.sv:183``, dense stage of tile 12 loaded on warm-up steps too
     - no port sequence shows it
   * - top
     - 29
     - ``rne_reorder_ram.sv:13``, reorder SRAM 1 written in every access
     - no port sequence shows it
   * - top
     - 97
     - ``rne_sample_staging.sv:188``, ``!started_q[p]`` stuck at 1
     - no port sequence shows it

The eight that no port sequence shows, each from the RTL and the round
schedule:

* Tile 5. The only tag without the valid bit that names slot 0 and position
  26 is the forward warm-up step 2 of slot 0. It comes at least 17 cycles
  after the previous round's last result, when the sender has already sent
  beat 3 of slot 0 (its second beat), because the tiles of a row finish 36
  cycles apart and no other tile's beats take its return slots then. The
  backward pass rewrites the entry at step 13, before any read of it.
* Tile 19. ``result_step`` changes only from 39 to 35 as the last result
  leaves, when ``result_active`` falls. Every use of ``result_step`` is
  qualified by ``result_active`` until ``result_start`` reloads it.
* Tile 96. The count runs 17, 2, 19, 4 and so on to 16, 1, 18, and so
  reaches 18 first at the 18th beat, as the design's count does. It differs
  only when a tile takes a 19th beat before its round starts, which the
  320-cycle round spacing never allows.
* Top 2. The inverted gate clock loads weight word 22 at the falling edge
  half a cycle before the rising edge, with the same data. A weight load
  runs only while no round is in flight in any tile.
* Top 19. The clear differs only while parity p is being read with
  ``complete_q[p]`` set. The flag is cleared when that read begins and set
  again only when the round after next has written all 256 words, which the
  round schedule places after the read has ended.
* Top 27. The result buffer takes the dense partial only two cycles after
  an output step, which loads both dense stages in either version, so the
  extra loads on warm-up steps are overwritten before they are used.
* Top 29. The SRAM model returns the old word on a write, and every round
  writes all 256 words of its reorder SRAM before they are read, so the
  words overwritten during a read are rewritten before their next read.
* Top 97. ``started_q[p]`` is set only by a start of parity p. The
  scheduler's next parity is then the other one, and that can start only
  after the feed of parity p has ended and cleared ``holds_q[p]``, so
  ``startable[p]`` is never used while ``started_q[p]`` is set.

Bench time
==========

The wall time went into evaluating the design. The bench's reference work
is a small part of it (the five model cases in the weights run take 0.14
s), and each run prints a few dozen lines. Every phase of every run cost
about the same per simulated cycle (1.1 to 1.3 ms on the loaded machine),
whether the stream, the register port or nothing was active, so the time
followed the cycle count, most of which is the block's own latency (rounds,
weight loads and register handshakes). The script
modelled the two kit cells in the RTL (``ICGx1_ASAP7_75t_R`` and
``AO21x1_ASAP7_75t_R``) with the kit's Verilog models, which made each
cycle about 2.4 times as costly as functional models do. The sign-off builds
its own functional cell models, and its bench check reported about 10.6 s
for the same three runs.

The script now builds with the bench's own functional models of those two
cells (``tb/rne_cells.sv``), which only the script compiles, and takes its
runs from the bench section of ``designs/rne_top.json``, so that it runs
what the sign-off runs. Its Verilator options are unchanged. The runs give
the same cycle counts and checked beats as before. The new run adds about
1 s. The limit (``seconds``) was lowered from 40 to 30 at both levels.

Results
=======

Before is the last whole sign-off of each level (commit 6d6ce8e) for the
mutants and coverage, and runs of the unchanged bench for the times. After
is the work tree with the new run. The 15-core machine was loaded by other
work throughout. The first row of script times was run before against after
in one go, and the second comes from two separate runs, the one before at
a load average of 14 and the one after at 7 to 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, top, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - Mutants caught, tile, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Line and branch coverage, top
     - 99.70 % (669 of 671) and 99.26 % (269 of 271)
     - 99.70 % (669 of 671) and 99.26 % (269 of 271)
   * - Line and branch coverage, tile
     - 100 % (288) and 100 % (90)
     - 100 % (288) and 100 % (90)
   * - Sign-off bench, top: workload, traffic, weights, hold
     - 2.57, 4.83, 3.32 s, 10.7 s in all
     - 2.85, 4.02, 4.50, 1.00 s, 12.3 s in all
   * - Sign-off bench, tile: workload, hold
     - 2.37 s
     - 2.08, 1.32 s, 3.4 s in all
   * - Script, one after the other at a load average of 5
     - 7.26, 15.67, 12.85 s, 35.8 s in all
     - 2.69, 6.33, 4.72, 1.16 s, 14.9 s in all
   * - Script, at a load average of 7 to 14
     - 7.75, 20.62, 16.68 s, 45.0 s in all
     - 2.77, 6.14, 5.08, 1.07 s, 15.1 s in all

Runs
====

* ``signoff run signoff/rne_top.toml --only bench,mutants,coverage -j 3``
  and the same for ``signoff/rne_tile.toml``, both at once, out folders
  ``/var/cache/rne/bench-dev/top`` and ``/var/cache/rne/bench-dev/tile``.
* ``signoff run signoff/rne_top.toml --only bench`` on a copy of the
  unchanged work tree, out folder ``/var/cache/rne/bench-dev/base-signoff-top``.
* ``tests/bench/run_verilator.sh`` on the unchanged copy (build
  ``/var/cache/rne/bench-dev/base-script``), on the work tree (build
  ``/var/cache/rne/bench-dev/final-script``), and on the copy with the
  survivors (build ``/var/cache/rne/bench-dev/mut-build``).

Not checked
===========

The reasons for the eight survivors rest on reading the RTL and the
schedule, and no proof was run. The copies of those eight were run through
the new run alone, which they pass, and the sign-off's mutants check ran
them through every run. The gate-level runs (``gatesim``) were not made
with the new run, which the tile's netlists now also take. The tile's
mutants check now lists three mutants as hung in the new run (1, 21 and
95, all caught before by the workload), which count as caught but wait for
the check's time-out.
