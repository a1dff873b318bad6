=============
Design review
=============

The plan of the RNE block was reviewed before design work by reviewers who
had no part in it and were given only the requirements and the plan. Each
fault below was shown with a failing case. A second review of the plan added
the cases marked R2. The last column names the test or run that covers each
case. Every test named there for the DR and R2 cases is in the bench or the
checks and passes, and the figures come from the runs recorded in ``runs/``.

The change plan of release 1.1, the memory test mode made as an ECO on the
routed release 1.0 top, was reviewed in the same way, from the requirements,
the change plan and the release 1.0 interface and specification alone. Its
cases are marked MT, and each one changed the plan. Their tests and runs
belong to the ECO. MT-4 gives the figures of the ECO's layout run 27, and
the others name their tests.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - One reorder SRAM per row takes 128 writes a round while the reader
       needs 256 reads in 320 cycles. Reads fall to 0.6 a cycle and round
       R+2 overwrites unread words of round R.
     - Reorder SRAMs ping-pong by round parity, and the rows write on
       alternate cycles. The fixed latencies keep a round's reorder SRAM free
       until it has been read out (specification, Result reorder).
     - Bench run ``workload`` (6.4 symbols a cycle, ``llr_valid`` duty 0.8).
       RTL assertions that no reorder word is written before it is read, that
       the two return chains never deliver in one cycle, and on the first and
       last result latency bounds.
   * - DR-2
     - high
     - Feeding both chains at once needs two reads a cycle from a
       single-port staging SRAM.
     - One staging read a cycle, tiles fed in tile order, alternating chains,
       288 of 320 cycles.
     - Bench runs ``workload`` and ``burst``, bit-exact.
   * - DR-3
     - medium
     - One overlap register for each edge is overwritten while still needed,
       so window 64(R+1) warms up on the wrong samples.
     - The first beat of a round is kept for each round parity, and the last
       beat is captured from the feed's own read, so a round held back by a
       weight load keeps its copy.
     - Bit-exact check of every window, the first and last of each round
       included, in every bench run.
   * - DR-4
     - low
     - L2 rounded the hidden sums of n, which are not a rounding point.
     - L2 rounds the z and r inputs only, and ``m`` reaches L4 exact.
     - Bench run ``weights``, which sends the model's ``extreme_n`` case
       (hidden sums at -8160 and +8160), and the datapath unit test.
   * - DR-5
     - high
     - The five SRAMs draw 21 mW over the strip. One source point a bump at
       50 um gives 2.9 to 3.9% drop.
     - 16 um pads on a 40 um pitch over the array and the strip's pattern of
       R2-1, analysis fed over each pad's footprint, the strip reported on its
       own, and the 3% split as 0.5% tile and 2.5% top.
     - Sign-off ``ir`` at both levels: tile 0.31% (VDD) and 0.36% (VSS), top
       1.77% and 1.43%.
   * - DR-6
     - medium
     - The register port can acknowledge while the core is in reset, with
       cleared read data.
     - Superseded by R2-2. The register side learns of the core reset through
       two ``reg_clk`` stages, and the read data register is not cleared by
       the core reset.
     - Bench run ``resets``, core reset in each phase of a register transfer.
   * - DR-7
     - medium
     - Top-to-tile hops fail hold at FF, because the array branch's wire
       delay does not shrink at FF.
     - The top's chain-end flip-flops are clocked from an array-tree leaf
       beside column 0.
     - Flat timing check, hold at SS and FF on every top-to-tile hop (worst
       +49 ps at FF).
   * - DR-8
     - medium
     - A balanced tree does not bound neighbour skew to 40 ps.
     - Every leaf within 40 ps of every other at every corner, and the tile's
       input hold padding sized for 40 ps.
     - Flat timing check: leaf skew 27.6 ps at SS with derates, hold on every
       hop at FF.
   * - DR-9
     - medium
     - Tile utilization was measured before the scan swap, so 62% becomes 69%.
     - Utilization counts every flip-flop at its scan version's area.
     - Floorplan target check in CI (tile 62.03%).
   * - DR-10
     - medium
     - The sizing rule can choose 12 tiles on cell count alone.
     - The rule stands. A large tile is first checked for cells that do not
       serve the function.
     - Synthesis record: 16 tiles come nearer the planned size.
   * - DR-11
     - low
     - The tile's ``test_mode`` pin would drive nothing.
     - ``test_mode`` stays at the top.
     - Sign-off ``structure`` at the tile.
   * - R2-1
     - high
     - Over the SRAM column, 16 um VDD and VSS pads on a 20 um pitch a rail,
       offset by half a pitch, overlap by 6 by 6 um.
     - Over the SRAM column, 8 um pads on a 20 um pitch a rail, offset by
       half a pitch on both axes, which leaves 2 um between pads.
     - The top's sign-off ``ir`` fed at those pad footprints, and the strip's
       own drop from its node voltages.
   * - R2-2
     - medium
     - The core reset cleared the register side's synchronizer
       asynchronously, inside the setup window of the ``reg_clk`` logic that
       reads it.
     - Both edges of the core reset pass through two ``reg_clk`` stages, and
       the register side is cleared and held synchronously from the result.
     - Bench run ``resets`` (core reset in each phase of a transfer), and the
       sign-off's ``crossings`` check.
   * - MT-1
     - high
     - A march over the four SRAMs' 3,072 lanes, written with 0 and 1 and
       read back, is 12,288 register transfers of about 36 core cycles,
       about 440,000 cycles (over a million for March C-) and 150 to 200 s
       of simulation, against 30 s for all bench runs together, repeated
       for every mutant.
     - The full-block bench tests the access path on chosen words and data.
       A unit bench of the strip's memory path runs the march over every bit
       of every word, outside the mutant draw.
     - The full-block bench's memory test run, within the 30 s bar for all
       runs together, and the unit bench's march.
   * - MT-2
     - medium
     - The input has no ready, so a host drain followed by a beat one cycle
       later starts a new stream. ``ACTIVE`` never falls, ``MEM_READY``
       never rises and every access is refused, and clearing ``ENABLE``
       then resumes a round with beats missing.
     - Writing ``ENABLE`` ends the stream itself, as a drain after the last
       accepted beat, and drops and counts every later beat. ``MEM_READY``
       follows within the interface's bound (1,700 cycles, plus up to 760
       for each weight load).
     - A bench run with full-rate input through entry, test and exit, both
       streams bit-exact and every beat either sent or counted as dropped,
       and a run that clears ``ENABLE`` before ``MEM_READY`` rises.
   * - MT-3
     - medium
     - Resynthesis cannot isolate the change on the routed top. It holds
       about 1,500 cells that no synthesized netlist has (trees, hold and
       repair buffers, lockup latches, scan flip-flops), and the patch
       touches cones that synthesis would map again whole, without their
       hold and repair cells.
     - The new logic is one module, synthesized alone and placed as a
       group. The 1.0 logic is changed only by scripted edits at the SRAM
       pins and a few named nets (specification, Release 1.1 ECO), and the
       routed ECO netlist is proved equivalent to the patched RTL.
     - The ECO's equivalence check, and its cells moved and cells added
       figures against the ECO's targets.
   * - MT-4
     - medium
     - About 100 new flip-flops and their clock gates on existing leaves
       of the strip's tree move the clock at every 1.0 flip-flop there, and
       a few ps fail hold at FF, where the top alone has 3.9 ps, on paths
       that the ECO never touched.
     - The new flip-flops hang from a new branch off the chain-end leaf,
       with delay buffers of their own. Its root is placed beside the
       leaf's driver, and the scan bands' lockup latches are clocked from
       that root, so no 1.0 leaf gains a sink. The balance stage is run
       again on extracted wires. It brings the strip's and the chain ends'
       branches back to release 1.0's arrivals by the threshold flavour of
       their trim buffers, against the load of the change's new wires beside
       the tree. Timing is repaired and judged over the whole top at SS and
       FF in both modes, with the flat check.
     - Layout run 27 (run records "Memory test change, ECO routes" and "Own
       checks of the memory test change"): the sign-off timing passes, hold
       +7.9 ps at FF and +23.5 ps at SS. The own check of the clock arrival
       shift at a 1.0 sink passes its 5 ps target, 4.76 ps at SS and
       3.63 ps at FF, and the flat check passes every class, hold +6.5 ps
       at FF and setup +16.5 ps at SS. Neither level loses more than 2.2 ps
       of hold in assembly. The release run on commit feaac20 rebuilt the
       same layout and gave the same sign-off timing, and its own checks
       passed.
   * - MT-5
     - low
     - A refused access lets a memory test pass without touching an SRAM.
       The host starts without polling ``MEM_READY``, or a core reset
       clears the mode in mid-test, and every read returns 0, so a pass
       that reads 0 reports success.
     - The test procedure ends by reading ``STATUS``, and a test passes
       only with ``MEM_READY`` = 1 and ``MEM_REFUSED`` = 0 (interface,
       Memory test mode).
     - The bench case in which a core reset in mid-test makes the final
       ``STATUS`` check fail the test.
