==========================================
Survivors of the memory test change's draw
==========================================

The sign-off's mutants check on the patched top (``signoff/rne_top_eco.toml``)
caught 26 of 30 in its draw and 19 of 20 in the control draw, in the last
clean CI run before this work. It left five survivors. One of them, a pad
bit of staging SRAM 0, is new with release 1.1 and now has a test. The other
four are release 1.0's survivors top 2, 19, 27 and 97 (see the run record
"Testbench survivors and bench time"), at the same pins, and no port
sequence shows them. Only the testbench patch changed. The RTL, and so the
draw, is the same as before.

Survivors
=========

Each survivor was made by hand in a copy of ``build/eco/src/rtl`` outside
the work tree (``/var/cache/rne/mut-s4/mtree``), in the same instance as in
the draw, and switched on by a plusarg (``+survivor=N``). The instance was
read from the draw's own mutated netlist where the draw's text does not name
it (the parity of 21 and 99). Each run printed the instance that it changed.
All six runs of the patched bench were run on each one with
``tests/bench/run_verilator.sh``'s build and verdict rules.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Number
     - Change
     - 1.0 draw
     - Outcome
   * - 14
     - ``rne_staging_ram.sv:22``, bit 57 of the function write data of
       staging SRAM 0 written as 1 (a pad bit above the beat)
     - new in 1.1
     - caught by ``test=memory``: ``STAGE[0][3][1]`` reads ``02009adc``,
       expected ``00009adc``, and two more words alike; the other five runs
       pass
   * - 2
     - ``rne_clock_gate.sv:3``, the gate of weight word 22 in tile 1
       (``g_row[1].g_column[0]``) on the inverted clock
     - top 2
     - passes all six runs; no port sequence shows it
   * - 21
     - ``rne_result_reorder.sv:96``, ``read_begin`` stuck at 1 in the clear
       of ``complete_q[0]``
     - top 19 (line 90)
     - passes all six runs; no port sequence shows it
   * - 29
     - ``rne_tile.sv:183``, ``result_valid`` stuck at 1 in the dense valid of
       tile 12 (``g_row[0].g_column[6]``)
     - top 27
     - passes all six runs; no port sequence shows it
   * - 99
     - ``rne_sample_staging.sv:201``, ``!started_q[1]`` stuck at 1 in
       ``startable[1]``
     - top 97 (line 188)
     - passes all six runs; no port sequence shows it

The four repeated survivors were compared with release 1.0's draw by their
text in both draws' ``mutants.csv`` and by reading both versions of each
line. The patch adds port lines above two of them, so their line numbers
moved, and leaves ``rne_tile.sv`` and ``rne_clock_gate.sv`` unchanged.

New test
========

Function writes a staging word as its 48-bit beat with 16 zero bits above
it, and a reorder word as its 96-bit output beat with a zero lane 3. The
memory test mode is the only way to see those bits, and the memory run
wrote every word that it read before reading it, so the pad bits were never
read. The memory run now keeps the beats that it sent before the entry,
and once ``MEM_READY`` is 1 it reads both lanes of words 3, 130 and 254 of
staging SRAM 0 (round 0), words 6, 65 and 85 of staging SRAM 1 (round 1,
below the beats sent before the ``ENABLE`` write), and all four lanes of
words 9 and 250 of the reorder SRAM of the last round sent, against the
output beats that the bench has already checked bit-exact. The check fails
if the stream did not leave those words in the SRAMs. It adds 725 cycles
and 20 reads to the run.

The interface gives staging lane bits 31 to 16 and reorder lane 3 as unused
by function, but states nowhere that function writes them as 0. The test
takes that from the wrappers' write data (``{16'd0, write_data}`` and
``{32'd0, write_data}``). The interface should state it, so that the check
rests on the specification.

Reasons
=======

Each reason rests on reading the patched RTL named below. No proof was run.

* 2. The inverted gate clock loads word 22 of tile 1 at the falling edge
  before the rising edge at which it loads otherwise, with the same enable
  and data, which come from rising-edge flip-flops. It differs only for a
  flip-flop that takes the weights at that rising edge. Every such
  flip-flop (input term, the loop's stages, the dense stage and the result
  buffer's write register) is behind a clock gate enabled by a valid of
  the round pipeline, and none is valid while a load passes, because the
  loader begins only when every started round has written all its results
  (``rne_weight_loader.sv``, ``outstanding_q``) and the next round's feed
  beats follow the weight beats. A load in the memory test mode runs only
  while ``ACTIVE`` is 0.
* 21. The clear differs only while ``complete_q[0]`` is 1 with parity 0
  being read, since with no read active ``read_begin`` is 1 whenever
  ``complete_q[0]`` is. ``read_begin`` clears the flag, so it would have to
  be set again by the round after next writing its 256th result during the
  read. That round writes its first result at least 980 cycles after the
  read round started, and the read has ended by 976 (specification, Result
  reorder), and ``rne_reorder_check`` asserts that no word is written
  before it is read. The memory test mode changes neither flag nor the
  function writes.
* 29. ``rne_result_buffer.sv`` uses the dense partial only in the cycle
  two after a step with ``result_valid`` (``tag[COMBINE_STAGE].valid``
  gates the write register, and the combine feeds nothing else). The
  partial in that cycle was loaded by ``operand_valid``, that is by the
  step's ``dense_valid``, from operands loaded at that step, which is the
  same in both versions. Loads on warm-up steps change the stages only in
  cycles whose partial is not used.
* 99. ``started_q[1]`` and ``holds_q[1]`` are both 1 only from a start of
  parity 1 until its feed ends: ``feed_done`` clears ``holds_q[1]``, and
  the write that sets ``holds_q[1]`` again clears ``started_q[1]`` and is
  refused while ``holds_q[1]`` is 1. Throughout that time ``feeding_q`` is 1
  and ``next_parity_q`` is 0, so ``start`` does not look at
  ``startable[1]``.

Bench time
==========

From ``signoff run signoff/rne_top_eco.toml --only lock,design,bench -j 4``
(out folder ``/var/cache/rne/mut-s4-bench``), on the work tree of commit
bd8ca32, beside the same check's earlier run on the bench before it (out
folder ``/var/cache/rne/eco-bench-final``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Memory run, cycles and CPU time
     - 30,438 cycles, 9.12 s
     - 31,163 cycles, 9.22 s
   * - All six runs (``rtl_simulation_s``, limit 30 s)
     - 24.1 s
     - 23.2 s
   * - Workload
     - 6.4 symbols a cycle, bit-exact
     - 6.4 symbols a cycle, bit-exact

The total fell because the other runs took less CPU time on a less loaded
machine. The memory run's own cost grew by about 0.1 s.

Draw
====

``signoff run signoff/rne_top_eco.toml --only mutants,coverage -j 4`` on
the work tree of commit bd8ca32 (out folder ``/var/cache/rne/mut-s4-draw``)
drew the same 50 mutants as before. Mutant 14 is now caught by
``test=memory``, and the other four survivors are as above.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 943 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all
     - 26 of 30 (86.7 %)
     - 27 of 30 (90.0 %)
   * - Mutants caught, control
     - 19 of 20 (95 %)
     - 19 of 20 (95 %)
   * - Line coverage
     - 99.32 % (727 of 732)
     - 99.32 % (727 of 732)
   * - Branch coverage
     - 98.74 % (314 of 318)
     - 98.74 % (314 of 318)

The coverage misses are the same five lines and four branches as before, in
``rne_control_registers.sv``, ``rne_memory_test.sv`` and
``rne_register_bridge.sv``. They were not worked on here.

Runs
====

* ``tests/bench/run_verilator.sh`` with the memory run on the unchanged
  patched RTL and the new bench (build ``/var/cache/rne/mut-s4/b-work``):
  pass, 31,163 cycles.
* The same script's build on the copy with the five survivors (build
  ``/var/cache/rne/mut-s4/b-mut``), every run with ``+survivor=0``, 2, 14,
  21, 29 and 99: all pass but ``test=memory`` with 14.
* ``signoff run signoff/rne_top_eco.toml --only lock,design,bench -j 4``:
  PASS, out folder ``/var/cache/rne/mut-s4-bench``.
* ``signoff run signoff/rne_top_eco.toml --only mutants,coverage -j 4``,
  out folder ``/var/cache/rne/mut-s4-draw``.

Not checked
===========

The reasons for the four survivors rest on reading the RTL and the round
schedule, and no proof was run. The copies were run through the bench's six
runs only. The pad bits are checked on eight words, not on every word that
function wrote, and the expected 0 rests on the RTL until the interface
states it. The gate-level runs were not made with the changed memory run.
