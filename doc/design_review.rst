=============
Design review
=============

The plan of the RNE block was reviewed before design work by reviewers who
had no part in it and were given only the requirements and the plan. Each
fault below was shown with a failing case. A second review of the plan added
DR-12 and DR-13. The last column names the test or run that covers each
case. Every test named there for the DR cases is in the bench or the checks
and passes, and the figures come from the runs recorded in ``runs/``.

The change plan of release 1.1, the memory test mode made as an ECO on the
routed release 1.0 top, was reviewed in the same way, from the requirements,
the change plan and the release 1.0 interface and specification alone. Its
cases are marked MT, and each one changed the plan. MT-1, MT-2 and MT-5 are
covered by tests that release 2.0 keeps. MT-3 and MT-4 concern the ECO
method, and their runs are those of release 1.1.

The plan of release 2.0 was reviewed in the same way, from the requirements,
a first draft of the plan (the memory test mode in the RTL, a tile 10%
smaller, and the top planned again around it) and the release 1.0
specification, flow settings and run figures. Its cases are marked R2. The
first three took the area recovery out of release 2.0, whose plan now
carries the memory test mode in the RTL and lays the top out again at the
specified utilizations.

The plan of the tile area work after release 2.0 was reviewed in the same
way, and its cases are marked TA. The specification's change for it (one
sample buffer, a start on the 14th beat and a fixed feed order) was then
reviewed by one reviewer with no part in it, given the requirements and the
changed specification, who worked the stream at eight samples a cycle,
rounds back to back, the drain, weight loads and each reset at every phase
of a round, by script and in simulation. Those cases are marked RV.

The plan of the spare cells and the metal-revisable ``ID`` (release 3.1)
and of a metal-only change on that layout (release 3.2) was reviewed in the
same way, from the requirements, the plan, the project at release 3.0 with
release 1.1's change, the kit's libraries and the sign-off command's help.
Its cases are marked ME, and each one changed the plan. The first half of
ME-1, ME-4 and ME-5 are covered in release 3.1. The other rows name the runs
of release 3.2 as planned, since that release is not yet made.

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
       DR-12, analysis fed over each pad's footprint, the strip reported on its
       own, and the 3% split as 0.5% tile and 2.5% top.
     - Sign-off ``ir`` at both levels: tile 0.31% (VDD) and 0.36% (VSS), top
       1.77% and 1.43%.
   * - DR-6
     - medium
     - The register port can acknowledge while the core is in reset, with
       cleared read data.
     - Superseded by DR-13. The register side learns of the core reset through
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
   * - DR-12
     - high
     - Over the SRAM column, 16 um VDD and VSS pads on a 20 um pitch a rail,
       offset by half a pitch, overlap by 6 by 6 um.
     - Over the SRAM column, 8 um pads on a 20 um pitch a rail, offset by
       half a pitch on both axes, which leaves 2 um between pads.
     - The top's sign-off ``ir`` fed at those pad footprints, and the strip's
       own drop from its node voltages.
   * - DR-13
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
     - The full-block bench's runs ``+test=memory`` and
       ``+test=memory_resets``, within the 30 s bar for all runs together,
       and the memory path march among the unit benches (``make unit``).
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
     - Release 1.1: the ECO's equivalence check, and its cells moved and
       cells added figures against the ECO's targets. In release 2.0 the
       top is synthesized and laid out whole from the RTL, so the case no
       longer arises.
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
       passed. In release 2.0 the unit's flip-flops are sinks of the
       strip's tree, which is balanced as a whole, and the top's timing and
       flat check are to be covered by the release 2.0 run.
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
   * - R2-1
     - high
     - The floorplan script sizes the tile from its synthesized cell area,
       every flip-flop at its scan area, at 62%. A 7,290 um2 tile (1,098
       sites by 443 rows, 7,092 um2 of core) allows about 4,397 um2 from
       synthesis against release 1.0's 4,895 um2, so synthesis alone would
       have to shed 10%. Removing hold or repair buffers moves nothing, the
       2,840 hold buffers are needed (without them the flat check gave
       -47.8 ps at FF on a port path), and a starting utilization of 69%
       departs from the specified 62%.
     - No area recovery in release 2.0. An area job keeps 62% and recovers
       synthesized area, with hold and repair judged as closure only.
     - The floorplan target check at 62% in CI. The tile's layout in the
       release 2.0 run (commit c749122) equals release 1.0's: ``final.def``
       SHA-256 61856090 in both, release 1.0's taken from a clone of commit
       9460481 laid out again.
   * - R2-2
     - high
     - The five SRAMs need 266 um in one column with their 2 um halos. A
       die built from a 120.7 um tile is about 257 um tall, so one SRAM must
       stand beside another, which takes 36.4 to 38.5 um of strip width
       before any logic, against about 35.7 um for the strip at 56%. The
       draft also counted release 1.0's top cells twice (962.5 um2 is the
       whole changed top of 1.1, of which the unit is at most 302.6 um2).
     - A tile under about 125.3 um tall (7,850 um2) needs an SRAM
       arrangement shown to fit the 56% strip before any outline goal is
       written. In release 2.0 the die stays 270 um tall and the strip grows
       by the unit alone.
     - The floorplan script's check that the SRAM column fits the die, which
       stops the top's floorplan otherwise, and the locked top goal of at
       most 159,100 um2 (release 1.0's die, the unit's upper bound at 56%
       and one macro-grid step; specification, Die outline). The release
       2.0 run measured 158,630 um2, and ``goals`` passed.
   * - R2-3
     - medium
     - The two outline goals were coupled. With the draft's strip, a tile
       1.2% over its goal (7,380 um2) widens the column pitch to 66.1 um and
       the die to about 148,300 um2, over the top's 147,300, so no attempt
       at the top can make up for a tile miss. A goal left open fails
       ``goals`` under the release bars, as the goal on rerouted nets of
       release 1.1 did.
     - A top goal is written from the tile's final outline, before the
       top's first run. A missed goal leaves the release not signed off,
       with the previous release named as the signed-off hand-off.
     - No run in release 2.0, whose outline goals follow the specified
       utilizations. Carried to the area job.
   * - R2-4
     - medium
     - The ``lock`` check requires each locked file to equal the project's
       copy. Commits 9460481 and feaac20 hold release 1.0's limits, so after
       any change of a locked file their sign-off fails ``lock`` wherever
       the changed lock is present.
     - An earlier release is rebuilt and signed off from its own commit, as
       a chip team does, with the limits that its commit holds, and the
       README says how. Release 2.0 changes one locked figure, the top's
       die-area goal.
     - The README's rebuild steps for releases 1.0 and 1.1 (Rebuilding
       earlier releases). A clone of commit 9460481 laid out both levels
       again with the DEFs of release 1.0 (tile 61856090, top 03cf7628) and
       the same slack at the top. Its whole sign-off and the rebuild of
       commit feaac20 have not been run since the lock changed.
   * - TA-1
     - high
     - With one sample bank, beats 4, 5, 8, 9, 12 and 13 are read at step 39
       of a round and at step 0 of the next. Under a start after the 18th
       beat the rounds stretch to 321 cycles, 6.38 symbols a cycle.
     - The tile starts on its 14th beat and the scheduler sends the beats in
       a fixed order that writes each inside its window, with two cycles of
       margin (specification, Sample buffer and round start).
     - The six top runs at 6.4 symbols a cycle, bit-exact. The RTL's
       assertion that a start is never held back. The schedule checks in the
       tile unit bench and the top's build with them (each beat inside its
       window, writes at S-15 to S+2, back-to-back rounds exactly 320 cycles
       apart in all 16 tiles), seen to fail on 23 faulty copies (run
       records, schedule checks).
   * - TA-2
     - medium
     - A 7,683 um2 tile gives a 263.52 um die, under the 266 um column with
       2 um halos; the weight SRAM beside the column needs a 36.4 um strip at
       51%; below a 262 um die the script put SRAMs under 2 um apart while
       its own check passed.
     - The five SRAMs stay in one column with gaps of at least 0.072 um, the
       technology's spacing of wide M4 and M5, placed and checked with the
       same six gaps; the SRAM grid's south and north halo follows the
       smallest gap, so every SRAM keeps its vias.
     - The floorplan target check of the SRAM column, seen to fail on three
       broken floorplans, and the top's trial through global route at the
       new tile: die 568.080 x 260.280 um, strip 33.912 um at 55.97%
       (run records, top SRAM column and top trial).
   * - TA-3
     - medium
     - The first tile change under 125.28 um stops the top's floorplan, and
       so CI, before the arrangement exists.
     - The arrangement lands with the first tile change under that height.
     - CI on the landing that carries both the one-sample-buffer tile
       (122.310 um) and the SRAM column.
   * - TA-4
     - medium
     - The locked testbench leaves no route for a survivor in rewritten RTL.
     - New checks go into a new bench file and new runs into the design
       descriptions.
     - The schedule checks and the traffic run added to the tile's bench.
       The sign-off's testbench may not bind into the design, so the checks
       cannot join its mutant draws. Of the two survivors of the first draw
       in the new beat count, the traffic run catches one in the final draw,
       and both fail the checks in the tile unit bench (run records, tile
       sample buffer).
   * - RV-1
     - medium
     - A start on the 16th beat, and beats 4 and 8 swapped in the order,
       both keep every read correct and pass the bit-exact testbench; 61 of
       153 single swaps and any start from the 12th to the 16th beat do.
     - The specification's Verification section names the schedule checks:
       the order, the start two cycles after the 14th beat's write, each
       write in its window with its margin, the tile's start offset and
       rounds exactly 320 cycles apart.
     - The schedule checks, which fail on a start on the 13th or 15th beat
       and on a changed order while the locked testbench passes (run
       records, schedule checks).
   * - RV-2
     - low
     - If the previous round started h cycles late, beats 1, 4, 5, 8, 9, 12,
       13 and 16 land before their windows open from h = 3 on, four of them
       before the 14th beat, so holding the start back cannot protect them.
       The text gave the wait as normal in one place and a precondition in
       another.
     - The specification states the rule as a previous start at ``S - 320``
       or earlier, names the eight beats, and gives the tile's offset from
       the scheduler's start.
     - The RTL's assertion and the schedule checks' held-back start and
       320-cycle checks.
   * - RV-3
     - low
     - A core reset can arrive after beats already past the top have been
       written into a tile, which then starts and is cleared; the buffer
       holds two rounds' beats. The text did not say the buffer keeps its
       data or why that is safe.
     - The specification says the buffer keeps its contents and that every
       beat is written at least three cycles before its first read in every
       round, the first after a reset included.
     - The runs ``traffic`` and ``memory_resets``, whose core resets cut a
       tile's burst; a reset at every phase of a round was run in the review
       (332 phases, bit-exact).
   * - RV-4
     - low
     - Two citations pointed to nothing in the project.
     - TA-1 to TA-4 and these cases are rows here, and the run record of the
       tile's change is named tile sample buffer.
     - Documents only.
   * - RV-5
     - low
     - The Verification section still explained a survivor by the old fill
       count.
     - That list is marked as that of releases 1.0 and 2.0.
     - The mutant draws on the changed RTL.
   * - RV-6
     - low
     - The reorder read-out ends at 977 cycles, not 976, at the bound. The
       conclusion holds, since round R+2 writes first at 980 or later.
     - The specification gives 720 + 2 + 255 = 977.
     - The testbench's reorder assertions.
   * - ME-1
     - high
     - Every pin is on M1 and is reached by a V1 via and M2, so the router
       can cover an open spare output with another net's M2. On this strip,
       release 1.1's change left 2 pins without access and 65 markers with
       every routed net held, and routed clean only after giving up 148 held
       nets. Holding the clock nets as well dropped their spacing rule and
       raised the clock shift to 30.6 ps at SS.
     - Release 3.1 keeps the access over open spare outputs and open tie
       outputs free with small M2 routing blockages, and reports the spare
       pins without free access (specification, Spare cells). Release 3.2
       may route again the unchanged signal nets within a stated distance of
       a changed pin, and clock nets keep their rules and are not routed
       again.
     - The spares' own check in release 3.1, whose free access figure
       counts the spare output pins with no free access point, against a
       bar of 0. Planned for release 3.2: the routed change, with the
       number of rerouted nets reported.
   * - ME-2
     - medium
     - The sign-off's frozen check already compares the placement and the
       base layers (the same cells in the same places, fill included) and
       has a key for the layers of wires, vias and fill. An own comparison
       of every instance, seen to fail on a moved cell, would copy the
       sign-off and test it.
     - The change is judged metal-only by the sign-off's frozen check, with
       no own copy, and the specification names the layers that the change
       keeps, with the reason (Spare cells, Use in a metal-only change).
     - Planned for release 3.2: the change's sign-off run, whose frozen
       check keeps ``base_layers``, ``placement``, ``pins``, ``pin_order``
       and ``outline``, with the cells' M1 and below as its layers and goals
       of 0 cells added, moved and resized.
   * - ME-3
     - medium
     - The testbench reads its cases from the committed case files and
       compares its reference with every case at the start of a run. The
       saturate and drain cases hold 22 and 464 low clamps at -32, so a
       reference that gives -31 stops the run on the mismatch. The only case
       driven through the block with extreme inputs has no low clamp, so the
       change would not be seen at the ports.
     - The patched model writes the cases again into the change's copy, and
       the committed cases stay as release 3.1's sign-off reads them. A case
       with low clamps is driven through the block, and the workload's count
       of -32 codes before the change is reported.
     - Planned for release 3.2: the bench runs on the patched copy, with the
       rewritten cases and the model's saturate case, which has low clamps,
       driven through the block.
   * - ME-4
     - medium
     - The kit has NOR4 only at xp drive, which the flow bars, and AND2, OR2
       and BUF start at x2. The cheapest legal detector of the code -32 with
       the set of bit 0 is NOR2x1, NOR2x1, AND3x1 and OR2x2 for each LLR, 64
       cells for a beat, so islands sized on three cells an LLR fall short.
     - Islands hold only cells that the kit has at x1 or larger and that the
       flow does not bar, and at least 128 of them stand beside the output
       registers of ``llr_data`` (specification, Spare cells).
     - The spares' own check in release 3.1, count and kinds: at least 64
       NOR2x1, 32 AND3x1 and 32 OR2x2 within 20 um of the ``llr_data``
       output flip-flops.
   * - ME-5
     - medium
     - 637 of the release 3.0 die's 1,539 DRC windows are not wholly inside
       a tile. A draw takes 308 windows in about 90 minutes, and the 135
       windows of the strip band needed 10 screened runs, so the 637 would
       need an estimated 25 to 35 runs for each layout.
     - DRC covers every window of the tile (91) and the top's strip band as
       in release 3.0. In release 3.2 every window that holds a changed wire
       is covered in full.
     - The DRC coverage record of release 3.1: every one of the tile's 91
       windows, by seeds of the sign-off's draw screened by their windows,
       and the top's strip band as in release 3.0. Planned for release 3.2:
       every window that holds a changed wire.
