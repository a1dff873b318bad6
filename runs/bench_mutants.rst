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

The sections from Survivors to Not checked are release 1.0's record and
stay as its history. The draw on the RTL of release 2.0 is recorded under
Release 2.0 at the end.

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

Release 2.0
===========

Release 2.0 carries the memory test mode in ``rtl/`` and ``tb/``, with the
two memory runs in the top's bench. The draw and the bench were run on
the RTL and testbench of commit b0d6360, which are unchanged up to commit
8510fac, where the runs were made. The draw is the same as that of the
memory test change's sign-off configuration in release 1.1 (run record
"Survivors of the memory test change's draw"), with the same 50 mutants,
verdicts and survivors, because the RTL is that change's patched RTL.

Draw and coverage
-----------------

``make mutants THREADS=4`` (out folder ``build/signoff-rne_top/mutants``)
took 16 min 12 s of wall time on the shared machine at a load average of 5
to 7:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 972 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 change, commit bd8ca32
     - Release 2.0, commit 8510fac
   * - Mutants caught, all
     - 27 of 30 (90.0 %)
     - 27 of 30 (90.0 %): 16 of 17 in the tile, 9 of 10 in the top, 2 of 3
       in the common cells
   * - Mutants caught, control
     - 19 of 20 (95 %)
     - 19 of 20 (95 %): 11 of 11 in the tile, 8 of 9 in the top
   * - Line coverage
     - 99.32 % (727 of 732)
     - 99.32 % (727 of 732)
   * - Branch coverage
     - 98.74 % (314 of 318)
     - 98.74 % (314 of 318)

Four of the caught mutants are in the memory test mode's logic. The
memory run catches a pad bit of a staging word (14) and the memory resets
run catches ``ACTIVE`` stuck at 1 (90), while ``test=hold``, the first run
to fail, catches ``!stop`` inverted (10) and ``stopped_q`` stuck at 1 (97).

Survivors
---------

The four survivors are release 1.0's top survivors 2, 19, 27 and 97 at the
same pins. No test was added, because no port sequence shows any of them,
for the reasons below, which rest on reading the RTL and the round schedule
and were worked out in detail in the two earlier records. No proof was
run.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Number
     - Change
     - Why no port sequence shows it
   * - 2
     - ``rne_clock_gate.sv:3``, the gate of weight word 22 in tile 1 on the
       inverted clock
     - The word loads half a cycle early with the same data, and weights
       load only while no round is in flight in any tile.
   * - 21
     - ``rne_result_reorder.sv:96``, ``read_begin`` stuck at 1 in the clear
       of ``complete_q``
     - The clear differs only during that parity's read, and the round
       schedule sets the flag again only after the read has ended.
   * - 29
     - ``rne_tile.sv:183``, ``result_valid`` stuck at 1 in the dense valid of
       tile 12
     - The result buffer takes the dense partial only two cycles after an
       output step, which loads the stage in either case.
   * - 99
     - ``rne_sample_staging.sv:201``, ``!started_q[1]`` stuck at 1 in
       ``startable[1]``
     - ``started_q[1]`` and ``holds_q[1]`` are both 1 only from a start of
       parity 1 until its feed ends, while the scheduler is feeding and
       reads no ``startable``.

The memory test mode does not change these reasons. It changes none of the
reorder flags or function writes, a weight load in the mode runs only while
``ACTIVE`` is 0, and no round starts while ``MEM_READY`` is 1.

Coverage misses
---------------

The five lines and four branches not reached are listed in
``coverage/uncovered.txt``. Two of them can be reached from the ports and
are not tested:

* ``rne_control_registers.sv:97`` and 98, ``WEIGHT_WAIT`` back to ``IDLE``
  when the request falls. A register reset while a ``WEIGHT`` or memory
  window access waits for a weight load reaches it.
* ``rne_register_bridge.sv:63``, a cycle in ``WAIT_REQ_LOW`` with
  ``reg_req`` still high. A host that holds ``reg_req`` for more than one
  ``reg_clk`` cycle after ``reg_ack`` reaches it. The bench's requester
  always lowers ``reg_req`` at the first falling edge after ``reg_ack``.

The others cannot be reached in a short run. ``rne_memory_test.sv:154``
and 155 keep ``DROP_COUNT`` saturated while the input is stopped, which
needs 2**32 - 1 drops. The ``default`` arm at ``rne_memory_test.sv:215``
needs a staging lane above 1, which no address decodes to.

Bench time
----------

``make design-top THREADS=4`` (lock, design and bench, out folder
``build/signoff-rne_top/design``) passed twice on commit 8510fac. The
workload measured 6.4 symbols a cycle over 6,472 cycles (2,595 to
5,439.8 ns), bit-exact, in both.

==================================  ===========  ===========
Run                                 First (s)    Second (s)
==================================  ===========  ===========
``test=workload``                   2.48         2.08
``test=traffic``                    6.49         4.95
``test=weights``                    3.23         3.33
``test=hold``                       1.00         0.93
``test=memory``                     9.84         7.53
``test=memory_resets``              5.00         3.99
All runs (``rtl_simulation_s``)     28.0         22.8
Load average                        5 to 7       8 to 10
==================================  ===========  ===========

Both are within the bar of 30 s, but the first leaves 2 s. The memory run
takes 31,163 cycles, as in release 1.1. The bench's time follows the load
of the shared machine more than its cycle count, so a bench that grows, or
a busier machine, can take it past 30 s.

Not checked
-----------

The tile's own configuration (``signoff/rne_tile.toml``) was not drawn
again here, because its RTL is unchanged. The two reachable coverage misses
above are not tested, and the survivors' reasons are not proved.
