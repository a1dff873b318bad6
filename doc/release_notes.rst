========================
RNE block release notes
========================

Version 3.1
===========

Release 3.1 prepares the block for late fixes as metal-only changes. Both
levels hold islands of spare gates, and the low byte of ``ID`` is a mask
revision driven by tie cells that a metal change can swap. This is a
change of the base layers, so both levels were laid out and signed off
again, on release 3.0's outlines and pins. The release commit is
9dde6c0, and its release run (``make release`` from a fresh clone with
an empty ``build/``) gave SIGNOFF PASS for the tile and for the top under
the release bars. Its record is ``runs/release_3_1_run.rst``.

Reason for the change
---------------------

A block on a mask set takes its late fixes in the routing metals and their
vias alone, with the wells, diffusion, gates, local interconnect, contacts
and the cells' own M1 kept. That needs spare gates already in the layout,
reachable from M2, and a revision field that software reads to tell the
mask sets apart. Release 3.0 had neither. The next planned change, a
symmetric saturation of the soft output, needs a detector of the code -32
and a set of bit 0 in front of each LLR's output register, four spare cells
an LLR.

Changes
-------

* The specification gains the mask revision in ``ID`` (0x01, so ``ID``
  still reads 0x524E_0001) and a section Spare cells. The design review's
  rows ME-1 to ME-5 cover the plan.
* The top's RTL drives the revision byte from a TIEHI and TIELO pair a bit,
  behind the wrapper ``rne_revision``. Synthesis keeps both cells of each
  pair, and the layout places each pair side by side, fixed, with the open
  partner's output on no net. The tile's RTL is unchanged.
* A layout script places spare islands after detailed placement into free
  sites, fixed and kept through every later stage, each with its own TIEHI
  and TIELO on every input and every output open. The tile has 15 islands of
  18 gates on a 3 x 5 grid (270 gates, 30 tie cells, 1.01% of its own
  cells). The top has 9 islands of 12 gates up the strip, 16 islands of 8
  gates beside the output registers of ``llr_data`` (128 gates) and 8 spare
  tie cells beside the register block. Only cells at x1 drive or above that
  the flow does not bar are used, and no spare is a flip-flop.
* Each open spare output and open tie output has a one-track M2 routing
  blockage over its pin, so that no wire covers its access.
* The tile's flow pads a clock gate enable that is short of 10 ps of hold
  with a buffer, because the hold repair does not take gating checks. This
  took the tile's hold at FF from +2.1 ps on the first layout with spares to
  +5.1 ps (``runs/spares_3_1_layout.rst``).
* The top's floorplan holds the strip at 3.0's width of 33.912 um, so the
  die and the pins stay where 3.0 put them.
* Two own checks are new: the spares (kinds, ties, islands, spread, count
  beside ``llr_data``, free access) and the revision field (a tie cell on
  every bit, its partner beside it, the value against the RTL).

Compatibility
-------------

The function, ports, pin positions and order, register map (bar the meaning
of ``ID``'s low byte), memory test procedure, clocks, resets, constraints,
port budgets, scan architecture and both outlines do not change. Results are
bit-exact against the same reference model at 6.4 symbols a cycle, with the
same latency as 3.0. The GDS, timing views, netlists, parasitics, power
figures and scan description change, as the integration notes list
(Release 3.1).

Results
-------

From the release run on commit 9dde6c0, beside release 3.0's run on
commit be0eb9c. Figures through the SRAMs, power and IR drop are
estimates, because the SRAMs have typical views only.

=====================================  ======================  ======================
Figure                                 Release 3.0             Release 3.1
=====================================  ======================  ======================
Sign-off, tile and top                 PASS, PASS              PASS, PASS
Tile outline, die                      61.074 x 122.310 um,    same
                                       568.080 x 260.280 um
Tile area, die area (goals)            7,470.0, 147,860 um2    same
                                       (7,480, 147,980)
Spare cells (tile, top)                none                    300, 294
Tile cells placed, cell area           26,680, 4,995.6 um2     27,154, 5,045.7 um2
Top cells, synthesized and placed      3,659, 5,434            3,663, 5,618
Block cells placed (16 tiles + top)    432,314                 440,082
Setup at SS (tile, top)                +9.6 ps, +53.6 ps       +19.5 ps, +74.5 ps
Setup at FF (tile, top)                +136.8 ps, +227.4 ps    +148.9 ps, +245.2 ps
Hold at SS (tile, top)                 +14.8 ps, +28.1 ps      +17.4 ps, +30.2 ps
Hold at FF (tile, top)                 +4.8 ps, +10.1 ps       +5.1 ps, +9.6 ps
Flat setup, worst class (SS)           +11.8 ps (tile)         +12.9 ps (tile)
Flat hold, worst class (SS, FF)        +14.1 ps, +4.5 ps       +17.7 ps, +6.1 ps
                                       (inside a tile)         (inside a tile)
Hold lost flat at FF (tile, top)       0.3 ps, -0.1 ps         -1.1 ps, -1.5 ps
Skew across the array, between leaves  84.9 ps, 29.9 ps (SS)   86.7 ps, 30.6 ps (SS)
Hold buffers, share of cell area       3.41%, 2.87%            3.60%, 4.98%
SLVT cells (tile, top)                 8.39%, 4.84%            7.76%, 4.36%
Power at TT (sign-off)                 207.4 mW                208.1 mW
Static IR drop, tile (VDD, VSS)        0.24%, 0.20%            0.30%, 0.22%
Static IR drop, top (VDD, VSS)         1.62%, 1.38%            1.40%, 1.38%
Scan chains 0 to 15, 16 to 19, 20      7,512 to 7,520,         same
                                       258, 87
Mutants, tile (all, control)           28 of 30, 19 of 20      28 of 30, 19 of 20
Mutants, top (all, control)            27 of 30, 19 of 20      27 of 30, 19 of 20
Coverage, lines and branches (top)     99.32%, 98.77%          99.32%, 98.77%
Own checks                             66 of 66                78 of 78
Hand-off views' check                  10 of 10                10 of 10
=====================================  ======================  ======================

The hold buffer share of release 3.1 counts every buffer that a hold stage
inserts (the hold repair and the tile's clock gate enable padding) and
every delay cell, on the release layouts; release 3.0's counts the hold
repair's buffers alone.

Version 3.0
===========

Release 3.0 recovers tile area. The tile keeps one sample buffer in place of
two, which brings its outline from 8,096.4 to 7,470.0 um2 (-7.7%), and the
top is laid out again around it, with the die at 147,860 um2 (-6.8%). The
release commit is be0eb9c, and its release run (``make release`` from
a fresh clone with an empty ``build/``) gave SIGNOFF PASS for the tile and
for the top under the release bars. Its record is
``runs/release_3_0_run.rst``.

Reason for the change
---------------------

The tile is drawn 16 times in the block and 256 times on the DSP die, and in
release 2.0 the tiles took 82% of the die. The breakdown of the release 2.0
tile (``runs/tile_area_breakdown.rst``) put 45.6% of the area that sizes its
outline in storage. The result buffer is full at the middle of every round
and the weights are needed whole, so the second sample buffer, 864
flip-flops that only held the next round while it arrived, was what the
schedule could remove.

Changes
-------

* The specification gains the one-buffer schedule (Sample buffer and round
  start): the tile starts two cycles after its 14th beat's write, and the
  scheduler sends each tile's beats in 18 consecutive cycles in the order
  0, 2, 3, 6, 7, 10, 11, 14, 15, 17, 4, 1, 8, 5, 12, 9, 16, 13, so that every
  beat lands at least two cycles inside its window and rounds stay 320
  cycles apart. It also gives the result timing at the tile's ports. The
  design review's rows TA-1 to TA-4 and RV-1 to RV-6 cover the change.
* The tile's RTL has one sample buffer, and its sequencer counts beats
  modulo 18 and asserts that a start is never held back. The round
  scheduler sends the beats in the fixed order.
* The tile is laid out at 61.074 x 122.310 um with every input buffered.
* The five SRAMs stay in one column at the top's west edge with gaps of at
  least 0.072 um, the technology's spacing of wide M4 and M5, in place of
  2 um. The SRAM grid's halo follows the smallest gap, and the floorplan
  check holds the minimum.
* The top's placement keeps a dont-touch buffer on each reset port, and the
  balance stage repairs hold once more on the extracted wires, which took
  the top's FF hold from +3.2 ps in the trial to +10.1 ps
  (``runs/top_3_0_layout.rst``).
* Verification: the schedule checks bound into the top's testbench and the
  tile unit bench (``make bench-schedule``, ``make unit``), the tile port
  bench as an extra bench of the tile's sign-off and a unit bench, the
  register port unit bench, and the top's traffic run in the tile's bench.
* The Makefile names the equivalence results by neutral names.

Compatibility
-------------

The ports, their order on the west edge, the register map, the memory test
procedure, the clocks, the resets, the constraints and the port budgets do
not change. Results are bit-exact against the same reference model, at 6.4
symbols a cycle, and leave the block four cycles earlier: a round's first
result reaches the top 359 cycles after the round starts and its last 688
cycles after (363 and 692 in release 2.0, bounds 340 and 720). Both outlines, the bumps,
both abstracts, the timing views, the netlists, the parasitics, the GDS, the
clock figures and the scan description change, as the integration notes
list (Release 3.0).

Results
-------

From the release run on commit be0eb9c, beside release 2.0's run on
commit c749122. Figures through the SRAMs, power and IR drop are estimates,
because the SRAMs have typical views only.

=====================================  ======================  ======================
Figure                                 Release 2.0             Release 3.0
=====================================  ======================  ======================
Sign-off, tile and top                 PASS, PASS              PASS, PASS
Tile outline                           63.666 x 127.170 um     61.074 x 122.310 um
Tile area (goal)                       8,096.4 um2 (8,100)     7,470.0 um2 (7,480)
Die                                    587.520 x 270.000 um    568.080 x 260.280 um
Die area (goal)                        158,630 um2 (159,100)   147,860 um2 (147,980)
Strip width, utilization               32.616 um, 56.00%       33.912 um, 55.97%
SRAM column gaps                       1.824 to 2.112 um       0.216 to 0.528 um
Tile flip-flops, cells synthesized     8,383, 23,869           7,517, 22,445
Tile cells placed, cell area           28,806, 5,482.3 um2     26,680, 4,995.6 um2
Top cells, synthesized and placed      3,581, 5,251            3,659, 5,434
Block cells placed (16 tiles + top)    466,147                 432,314
Setup at SS (tile, top)                +9.7 ps, +55.0 ps       +9.6 ps, +53.6 ps
Setup at FF (tile, top)                +142.6 ps, +232.0 ps    +136.8 ps, +227.4 ps
Hold at SS (tile, top)                 +19.7 ps, +16.6 ps      +14.8 ps, +28.1 ps
Hold at FF (tile, top)                 +6.0 ps, +5.7 ps        +4.8 ps, +10.1 ps
Flat setup, worst class (SS)           +16.5 ps (tile)         +11.8 ps (tile)
Flat hold, worst class (SS, FF)        +17.0 ps, +4.9 ps       +14.1 ps, +4.5 ps
                                       (port)                  (inside a tile)
Hold lost flat at FF (tile, top)       -0.5 ps, 0.7 ps         0.3 ps, -0.1 ps
Skew across the array, between leaves  81.1 ps, 28.3 ps (SS)   84.9 ps, 29.9 ps (SS)
Hold buffers, share of cell area       4.18%, 1.61%            3.41%, 2.87%
SLVT cells (tile, top)                 7.11%, 3.77%            8.39%, 4.84%
Power at TT (sign-off)                 214.8 mW                207.4 mW
Static IR drop, tile (VDD, VSS)        0.31%, 0.36%            0.24%, 0.20%
Static IR drop, top (VDD, VSS)         1.77%, 1.43%            1.62%, 1.38%
Scan chains 0 to 15, 16 to 19, 20      8,376 to 8,384,         7,512 to 7,520, 258, 87
                                       256 to 257, 87
Mutants, tile (all, control)           28 of 30, 19 of 20      28 of 30, 19 of 20
Mutants, top (all, control)            27 of 30, 19 of 20      27 of 30, 19 of 20
Coverage, lines and branches (top)     99.32%, 98.74%          99.32%, 98.77%
Own checks                             66 of 66                66 of 66
Hand-off views' check                  9 of 10                 10 of 10
=====================================  ======================  ======================

The tile's mutant draw under the release bars counts the locked testbench
alone. With the tile port bench, which the sign-off counts outside a
release, the tile's draw catches 20 of 20 control mutants
(``runs/beat_count_mutant.rst``).

Known limits
------------

* Hold at FF is thin inside the tile: +4.8 ps alone and +4.5 ps in the
  assembled block (release 2.0: +6.0 and +6.5 ps), against the flow's
  margin of 5 ps.
* The beat count's reset-value mutant moves every result two cycles
  earlier at the tile's ports, which the locked top-level testbench cannot
  see, so it survives the tile's draw under the release bars. The tile port
  bench and the schedule checks catch it.
* Two faulty copies pass the four-state run, the top's bench runs and the
  memory path march: ``MEM_READY`` cleared while a load runs, and the
  register bridge taking a new request while the core's acknowledge still
  shows. The register port unit bench catches both, away from the nominal
  clocks (``runs/xprop_memory_test.rst``).
* The SRAM column's global route has 14 gcell edges over the adjusted
  capacity, each by one or two tracks, and the routed layout has no
  violation and fewer detours than release 2.0 (``runs/top_sram_column.rst``).
* A tile under 121.77 um tall would need the weight SRAM turned out of the
  column, with its own supply, pin access and an orientation exception.
* The kit's SRAMs have typical timing only and are black boxes in the GDS,
  so every figure through them is an estimate, and DRC and LVS see only
  their pins.

Version 2.0
===========

Release 2.0 carries the memory test mode of release 1.1 in the RTL and lays
the top out again from the RTL with the mode designed in, so that the
function that release 1.1 added can be signed off in one clean-checkout
build. The tile is that of release 1.0. The release commit is c749122, and
its release run (``make release`` from a fresh clone with an empty
``build/``) gave SIGNOFF PASS for the tile and for the top under the release
bars. Its record is ``runs/release_2_0_run.rst``.

Reason for the change
---------------------

The RTL has been frozen since commit 78687b7, and the memory test change
request of release 1.1 is the reason to change it. That request asks that a
chip's memory test write and read every bit of every word of the staging
and reorder SRAMs, which release 1.0 reaches through function alone. Release
1.1 made the change as a functional ECO on the routed release 1.0 top, and
its layout passed every sign-off check but one. The goal on rerouted nets,
at most 1,000, was set before the first run and counts the change's own
2,799 new nets, and 3,904 were measured, so no layout of that change can
meet it and release 1.1 is not signed off. Release 2.0 lays the top out
from the changed RTL instead. No other RTL change is made, and a later one
needs a reason from a report, a review or a failing test.

Changes
-------

* The memory test unit ``rne_memory_test`` and the changes to the top's
  modules are in ``rtl/``, exactly as the patch of release 1.1 made them
  (commit 656bbb9), and both design descriptions list the unit.
* The top-level testbench gains the runs ``+test=memory`` and
  ``+test=memory_resets``, with their seeds, phases and watchdogs.
* The memory path march (March C- and an address pass over every bit of
  every word of the four SRAMs) is one of the unit benches, which
  ``make unit`` runs in CI.
* The top is laid out again from the RTL, with the mode designed in. The
  floorplan script sizes the strip at the specified 56%, so the strip grows
  by the memory test unit and the tiles move east with it. The die stays
  270 um tall, and the top's die-area goal is at most 159,100 um2
  (specification, Die outline). The tile's goal is unchanged.
* The unit's flip-flops are sinks of the strip's clock tree, which is
  balanced as a whole, and the scan flow stitches them into chains 16 to 19
  with the strip's other flip-flops. Chain 20 holds the four register-side
  flip-flops of the held write data bits 31 to 28.
* ``make release`` signs off the tile and the top under the release bars,
  runs the project's own checks, and then hands off the views of those
  layouts (``make handoff``).

Removed from main
-----------------

The ECO of release 1.1 left main in commits 1414f14 and b0d6360: the
patches and the ``eco/`` folder, the layout stages of the change
(``flow/rne_top_eco/``), its sign-off configuration
(``signoff/rne_top_eco.toml``) and its row in ``signoff/pending``, its own
checks with the clock arrival shift, the constraints and synthesis of the
unit alone and of the patched top, and the make targets ``eco-src``,
``eco-route``, ``eco-gds``, ``signoff-eco``, ``own-checks-eco`` and
``handoff-eco``. The run records of the ECO stay in ``runs/`` as history.
Releases 1.0 and 1.1 are rebuilt from their own commits, as the README
says (Rebuilding earlier releases).

Compatibility
-------------

The register map, the memory test procedure and its test time are those of
release 1.1, and the ports, their order on the west edge, the clocks, the
resets, the constraints and the port budgets are those of release 1.0. The
tile and its views do not change.

These change for a chip that used release 1.0 or 1.1:

* The block is wider, because its strip grows by the memory test unit, and
  the tiles sit further east. Place the new outline in your floorplan, and
  take the bump positions again from the new layout.
* The abstract, the timing views, the netlist, the parasitics, the GDS and
  the clock figures of the top are new files.
* The top's chains 16 to 20 are stitched again, so the scan description and
  the test patterns change.
* For a chip that used release 1.0: the registers of the memory test mode
  are new. In 1.0 their addresses read 0 and ignored writes, and a write of
  1 to 0x0014 now stops the input until 0 is written there.

Results
-------

From the release run on commit c749122, beside release 1.0's. Figures
through the SRAMs, power and IR drop are estimates, because the SRAMs have
typical views only.

=====================================  ======================  ======================
Figure                                 Release 1.0             Release 2.0
=====================================  ======================  ======================
Sign-off, tile and top                 PASS, PASS              PASS, PASS
Tile ``final.def`` SHA-256             61856090                61856090
Die                                    586.656 x 270.000 um    587.520 x 270.000 um
Die area (goal)                        158,397 um2 (158,400)   158,630 um2 (159,100)
Strip width, utilization               31.968 um, 55.99%       32.616 um, 56.00%
Top cells, synthesized and placed      2,874, 4,390            3,581, 5,251
Setup at SS (tile, top)                +9.7 ps, +31.9 ps       +9.7 ps, +55.0 ps
Setup at FF (tile, top)                +142.6 ps, +222.5 ps    +142.6 ps, +232.0 ps
Hold at SS (tile, top)                 +19.7 ps, +19.5 ps      +19.7 ps, +16.6 ps
Hold at FF (tile, top)                 +6.0 ps, +3.9 ps        +6.0 ps, +5.7 ps
Flat setup, worst class (SS)           +16.5 ps (tile)         +16.5 ps (tile)
Flat hold, worst class (SS, FF)        +18.1 ps, +4.9 ps       +17.0 ps, +4.9 ps
Power at TT (sign-off)                 214.6 mW                214.8 mW
Static IR drop, top (VDD, VSS)         1.77%, 1.43%            1.77%, 1.43%
Scan chains 16 to 19, 20               231 to 232, 83          256 to 257, 87
Mutants, top (all, control)            26 of 30, 19 of 20      27 of 30, 19 of 20
Coverage, lines and branches (top)     99.70%, 99.26%          99.32%, 98.74%
Own checks                             66 of 66                66 of 66
Hand-off views' check                  10 of 10                9 of 10
=====================================  ======================  ======================

Release 1.0's setup at FF comes from the slack check alone on a clone of
commit 9460481, whose layouts equal the release's. The memory path march
passes on every bit of the four SRAMs, and the march on a planted stuck bit
fails at that bit alone (``make unit``).

The views' check missed on one port: the slow view's hold slack on
``reg_rdata[29]`` reads 359.1 ps against the sign-off's 332.4 ps, 1.7 ps
over the 25 ps bar. ``make handoff`` writes every view, the scan
description, the power table and the manifest, which states that verdict,
and then fails on it (``runs/handoff_views.rst``, Release 2.0 layout).

Known limits
------------

* The tile's area is not recovered in this release. Its outline follows the
  synthesized cell area at the specified 62%, and a shorter tile would leave
  no room for the SRAM column (design review, R2-1 to R2-3).
* An earlier release is signed off only from its own commit, with the
  limits that its commit holds, because its ``lock`` check fails wherever
  the lock of release 2.0 is present (design review, R2-4).
* The march over every bit runs in a testbench of the strip's memory path,
  without tiles. The full-block testbench tests the access path on chosen
  words.
* The kit's SRAMs have typical timing only and are black boxes in the GDS,
  so every figure through them is an estimate.
* The views' check misses its 25 ps bar by 1.7 ps on one output hold at
  SS, so ``make handoff`` and ``make release`` end with a failure status.
* Most SRAM input selects serve both SRAMs of a pair, because synthesis
  merges the two wrappers' identical selects, so they stand between the two
  SRAMs rather than beside each pin (``runs/top_2_0_layout.rst``).
* Two faulty copies still pass the four-state run through the memory test
  mode: ``MEM_READY`` cleared while a load runs, and the register bridge
  taking a new request while the core's acknowledge still shows
  (``runs/xprop_memory_test.rst``).

Version 1.1
===========

Release 1.1 added a memory test mode to the register port, so that a chip's
memory test can write and read every bit of the two staging SRAMs and the
two reorder SRAMs. It was made as a functional ECO on the routed release 1.0
top, and the release 1.0 sources and flow were left unchanged, so ``make``
still rebuilt release 1.0. The release commit is feaac20, with the change's
layout run 27. Its release run passed every check of the changed top but
one: the goal on rerouted nets, which no layout of this change can meet as
the figure is counted, so release 1.1 is not signed off under the release
bars, and release 1.0 remains the signed-off hand-off. The views of 1.1 are
delivered for a chip team that accepts that open goal. Release 2.0 carries
the mode in the RTL, and the ECO left main with it (see `ECO method`_). To
rebuild release 1.1, check out commit feaac20 (README, Rebuilding earlier
releases).

Changes
-------

* The register port gains ``MEM_TEST`` (0x0014), ``STATUS.MEM_READY`` (bit
  3) and ``STATUS.MEM_REFUSED`` (bit 9), and the memory windows
  ``STAGE[s][w][l]`` (0x1000 to 0x1FFF) and ``REORDER[s][w][l]`` (0x2000 to
  0x3FFF). The interface specification defines the mode, and the integration
  notes give the test procedure and the test time per SRAM.
* While the mode is on, the block takes no input. Every beat offered is
  dropped and counted as an overflow.
* The memory test unit (101 flip-flops) and the selects at the 424 input pins
  of the four SRAMs are placed in free sites of the strip. In layout run 27,
  2,799 cells were added and no release 1.0 cell was moved or removed.
* Two release 1.0 clock trim buffers, one each on the strip's and the chain
  ends' branches, are resized on their own sites to another threshold
  flavour, which brings those branches back to release 1.0's clock
  arrivals.
* The unit's flip-flops are at the heads of scan chains 16 to 19, 25 or 26
  on each, with one more lockup latch each, so those chains hold 256 to 257
  flip-flops. Chain 20 holds four more flip-flops (the held write data bits
  31 to 28). Chains 17, 18 and 19 change their inversion.
* ``make handoff-eco`` wrote the views of the changed top to
  ``build/handoff-eco/``, with the same set of files as release 1.0's
  hand-off.

Compatibility
-------------

The ports, the pins and the outline are unchanged. The sign-off of layout
run 27 found no change in them, and the abstract that the release run wrote
equals release 1.0's in its outline, all 279 pins and its 15 blockages, in
the check that ``make handoff-eco`` made. The tile and its views are those
of release 1.0, and so are the constraints and the port budgets.

These change for a chip that used release 1.0:

* The new addresses read 0 and ignored writes in 1.0. A write of 1 to
  0x0014 now stops the input until 0 is written there.
* The scan chain description, and so the test patterns, change for chains
  16 to 20.
* The clock reaches the top's registers later, by up to 4.76 ps at SS in
  layout run 27. The mean arrival at the ``clk`` port registers is 505.6 ps
  at SS against 505.0 ps in 1.0, in the sign-off runs.
* The timing views, netlist, parasitics and GDS of the top are new files.

Results
-------

=====================================  ============================  =================================================
Figure                                 Limit                         Release run
=====================================  ============================  =================================================
Sign-off of the changed top            SIGNOFF PASS                  SIGNOFF FAIL, release bars: 31 checks pass, goals
                                                                     fails on the open goal on rerouted nets
Setup at SS                            slack >= 0 at 889 ps          +25.2 ps
Hold at SS and FF                      slack >= 0                    +23.5 ps at SS, +7.9 ps at FF
Equivalence with the patched RTL       proved                        proved, with ``scan_en`` = 0
Frozen ports, pins, order, outline     unchanged                     5 of 5 items passed
and placement
Cells added, moved, resized            at most 6,500, none, \-       2,799, none, 2
Nets rerouted                          at most 1,000                 3,904, missed
DRC markers                            none beyond a stock block's   none, in 331 of the 1,652 windows
Static IR drop, top                    2.5%                          1.77% VDD, 1.44% VSS, an estimate
Power at the workload, TT              \-                            215.0 mW, an estimate
Throughput                             6.4 symbols a cycle           6.4, bit-exact
Mutants, all and control               85%, 70%                      27 of 30, 19 of 20
Coverage, lines and branches           90%                           99.32%, 98.74%
Clock arrival shift at 1.0 sinks       at most 5 ps                  4.76 ps at SS, 3.63 ps at FF (1)
Flat timing, worst setup and hold      slack >= 0                    +16.5 ps at SS, +6.5 ps at FF (1)
Scan chains 16 to 19                   within one flip-flop          256 to 257, all 21 chains shift (1)
Abstract against release 1.0           equal                         outline, 279 pins and blockages equal
Port slacks of the timing views        within 25 ps of the sign-off  at most 21.8 ps apart
March over every bit, four SRAMs       passes                        March C- and address pass, 26,693 transfers (2)
=====================================  ============================  =================================================

Figures come from the release run on commit feaac20 (runs/release_1_1_run.rst,
"Second release run"), and figures through the SRAMs are estimates. (1) The
own checks of that run. (2) The memory path testbench's march run (commit
700a6ee), without tiles.

Known limits
------------

* Release 1.1 is not signed off: under the release bars the changed top
  fails the ``goals`` check on its open target for rerouted nets.
* The rerouted nets miss the change's target (3,904 against 1,000). The
  figure counts the change's 2,799 new nets, so no layout of this change can
  meet the target as written. It stood in ``signoff/pending`` at commit
  feaac20.
* The march over every bit runs in a testbench of the strip's memory path
  alone. The full-block testbench tests the access path on chosen words.
* The weaknesses of release 1.0 stand: thin hold at FF, one set of
  extraction rules, SRAMs with typical timing only and black boxes in the
  GDS, and the top's sampled DRC windows.

ECO method
----------

This section keeps, as history, how the ECO of release 1.1 was made. Its
scripts are at commit feaac20, and its runs are recorded in "Memory test
change, ECO routes", "Own checks of the memory test change" and "First
release run with release 1.1".

Frozen release
~~~~~~~~~~~~~~

The release 1.0 RTL and flow scripts were not changed, so ``make`` still
rebuilt the release 1.0 databases and the release 1.0 sign-off still passed
from a clean checkout. The changes to the RTL and the testbench were
patches in ``eco/`` (``eco/rtl.patch``, ``eco/tb.patch``), which
``make eco-src`` applied to a copy of the sources.

Layout edits
~~~~~~~~~~~~

A fresh synthesis of the whole patched top could not be compared with the
routed 1.0 top to find the change. The routed top holds about 1,500 cells
that no synthesized netlist has (the clock trees, hold and repair buffers,
lockup latches and scan flip-flops), and the patch touches cones such as the
staging unit's input valid and the read data register, which synthesis would
map again as a whole and without their hold and repair cells. The RTL of the
change was therefore written for few layout edits (specification, Memory
test unit).

1. The memory test unit was synthesized alone and placed as a group in free
   sites of the strip beside the SRAM pins. Every release 1.0 cell was
   locked in place from the start to the end of the stage.
2. The ECO script made explicit edits to the 1.0 netlist, each found by
   query: a select cell at each of the 424 SRAM input pins, found by macro
   pin, and a gate on each of the named nets below. Where a release 1.0
   repeater on an aliased net also fed a scan input, the repeater stayed
   for scan and only its functional loads moved to the alias.
3. The unit's clock branch was added off the chain-end leaf (see `ECO clock
   branch`_), and the unit's flip-flops were stitched into chains 16 to 19
   (see `ECO scan chains`_).
4. Setup and hold were repaired over the whole top at SS and FF in both
   modes, without moving any cell, on the change's new nets and the
   release 1.0 nets whose pins it changed (see `ECO repair`_). The touched
   nets were then routed (see `ECO routing`_).
5. A stage of its own timed release 1.0's top on its extracted wires and
   recorded the clock arrivals of its strip and chain ends. The balance
   stage was run again on the change's extracted wires. It balanced the
   unit's branch, and it brought the chain ends' and the strip's branches
   back to the recorded arrivals by the threshold flavour of their trim
   buffers (see `ECO clock branch`_). The flat check was then run again
   with its 5 ps margin.

=================================================  ==================================================
Net                                                Change
=================================================  ==================================================
``held_address``, ``held_write`` and               the unit's aliased fields in place of the bridge's
``held_write_data`` at the inputs of
``u_registers``
next value of ``u_registers.core_read_data``       the unit's pass-through, with the lane, ``STATUS``
                                                   and ``MEM_TEST`` read data
next values of ``u_registers.overflow_q`` and      a drop counted while ``stopped_q`` is 1
``drop_count_q``
next value of ``u_staging.in_valid_q``             gated off while the input is stopped
=================================================  ==================================================

ECO repair
~~~~~~~~~~

Repair was kept off every release 1.0 net whose pins the change left alone,
and off the function's nets into the SRAM selects (376 nets that were not
held already). Each select stood at the SRAM pin where its function net
ended in release 1.0, so the net's driver still saw about the wire that it
drove there. Repair places its buffers on the global routes' estimate, and
the legalizer could put them only in the strip's few free sites, often tens
of microns off the net's path. In layout run 21 five such buffers on the
net into a staging SRAM's ``ce_in`` made its enable arrive at 1,322 ps at SS
against 1,104 ps in release 1.0, and the flat check missed setup there by
17.7 ps. With those nets held, repair added 1,513 buffers in 728 nets
instead of 1,880 in 1,053, and the worst flat SRAM setup at SS was +41.3 ps
(layout run 27).

ECO clock branch
~~~~~~~~~~~~~~~~

The unit's flip-flops hung from a new branch of the strip's tree off the
chain-end leaf, with delay buffers of their own, so that no 1.0 leaf gained
a sink. The top alone met hold at FF by only 3.9 ps in the release 1.0 run,
and a shift of a few ps at a 1.0 leaf would have failed hold on paths that
the change never touched.

The root of the unit's branch was a BUFx8 placed beside the driver of the
chain-end leaf (``clk_array_leaf_end``). The leaf's net, which also clocks
release 1.0's strip and chain ends, thus gained one input of 0.8 fF and a
short stub. A root placed among the unit's flip-flops added up to 10 fF of
wire to that net and delayed the 1.0 flip-flops below it by up to 13.7 ps
at SS, and a separate tap beside the leaf in front of such a root made the
unit's branch about 50 ps too late. The root drove the branch's own tree
and the four lockup latches of the scan bands.

The change's new wires passed beside the wires of the strip's tree, which
the router did not hold (see `ECO routing`_), and loaded every level of it.
In layout run 25 this delayed the strip's flip-flops by up to 9.4 ps at SS
and the chain ends' by 4.8 to 7.4 ps, most of it in common to each branch.
The ECO's first stage therefore timed release 1.0's top on its own
extracted wires and wrote the mean clock arrival at the chain ends' 330
flip-flops (551.9 ps) and at the strip's 596 (540.4 ps). The balance stage
then tried the trim buffer of each of those two branches in the R, L and SL
threshold flavours, which share one footprint, and kept the one whose mean
arrival came nearest release 1.0's. No cell moved and no wire changed, but
two release 1.0 cells were resized in place. In layout run 27 both trims,
``clk_chain_end_trim1520`` and ``clk_strip_trim1289``, changed from
BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L, and the branches came to 552.2
and 541.6 ps. The branches were aimed at release 1.0's arrivals and not at
the array's target (546.3 ps), because a larger move of the chain ends
would have used up the top's hold margin at FF. The unit's own branch
arrived 17.6 ps after that target (563.9 ps at SS), and every path through
it met setup and hold.

ECO scan chains
~~~~~~~~~~~~~~~

The unit's 101 flip-flops were shared over chains 16 to 19 (26, 25, 25 and
25), so that the four chains stayed within one flip-flop of each other (256
to 257). Each band was placed at the head of its chain, right behind the
scan input port's input buffer, and ended in one lockup latch that handed
the chain back to release 1.0's flip-flops. The hold buffers that release
1.0 put between the port and its first flip-flop stayed on that path,
behind the latch. Each latch was clocked from the branch root and placed
beside it, so that it added no sink to a 1.0 leaf and the half cycle
through the latch and the hold buffers kept its setup margin in the
functional mode. The bridge's four new flip-flops entered chain 20 right
after its first flip-flop.

ECO routing
~~~~~~~~~~~

Left to itself, the detailed router moves the wires of routed nets to make
room, and it moved 615 release 1.0 nets with unchanged pins in an early
run. The routing stage therefore held every routed signal net of release
1.0 as fixed special wiring while it routed the nets that had no wires.
Where a pin had no access point, the held nets within 0.1 um of it were
given up to the router. Where the router left violations, the held nets
that a violation named were given up, or those within 0.5 um where it named
none, and the router ran again.

Clock nets (those of use CLOCK or with a non-default rule) were never held
and stayed with the router. As special wiring a clock net loses its rule's
double spacing, so new wires are routed right beside it. In a trial the
strip's root net grew from 40.5 to 54.7 fF with its route unchanged, and
the clock arrival at 1.0 flip-flops moved by about 30 ps. Holding them with
wiring widened by the rule's spacing shut pins in, and keep-outs of that
spacing beside held clock wires left a larger shift than the router alone.
The shift that the router's new wires left was taken back at the branches'
trim buffers (see `ECO clock branch`_).

ECO sign-off
~~~~~~~~~~~~

The ECO had its own sign-off configuration (``signoff/rne_top_eco.toml``),
with the same locked limits, a ``[frozen]`` table (the ports, pin shapes,
pin order, outline and placement of release 1.0 unchanged) and targets of
its own for cells added, cells moved and nets rerouted. ``nets_rerouted``
counts every net whose routing differs from release 1.0's, the change's new
nets included. The target of at most 1,000 was set before that was known,
and with about 2,800 new nets no layout of this change can meet it. In the
release run the 3,904 rerouted nets were the 2,799 new nets, 929 release
1.0 nets whose pins changed and 176 release 1.0 nets given up to the
router, so the target is missed on release 1.0's nets alone too (1,105).
The largest clock arrival shift at a release 1.0 clock sink was judged by
an own check (``make own-checks-eco``), at most 5 ps at each corner and
mode. The routed ECO netlist was proved equivalent, with ``scan_en`` = 0, to
the patched RTL and to the patched top's synthesized netlist. The worst
setup at SS, +25.2 ps, was on a path from ``scan_in[9]`` to a tile's scan
input. The flat check's hold lost in assembly at the top, against the
sign-off of run 27, was 2.2 ps at SS and none at FF, and the tile's none at
SS and -0.5 ps at FF, within the 5 ps margin.

Version 1.0
===========

Release 1.0 of the RNE block is commit 9460481. It was built by
``make release`` from a fresh clone of that commit with an empty ``build/``
folder: synthesis, the layout of the tile and of the top, the sign-off
command with the release bars on the tile and then on the top, the
project's own checks and the hand-off views. Both levels gave SIGNOFF PASS,
and the own checks and the check of the top's views passed. The run is
recorded in the project's run records, as the release 1.0 run.

Contents
--------

The release is the repository at commit 9460481 and the views that
``make release`` writes to ``build/handoff/``:

* GDS of the top with the tiles merged in, and of the tile
* LEF abstracts of both levels
* Liberty of both levels at SS, TT and FF, each written in a session with
  that corner alone
* the final netlists with scan, and the parasitics of both levels
* the SDC of both modes at both levels
* the scan chain description, the power at the workload by part and the
  clock insertion delays at each corner
* a manifest with each file's size, SHA-256, commit and sign-off run

How to integrate the block is in the integration notes.

Results
-------

=====================================  ============================  ==========================================
Figure                                 Limit                         Release run
=====================================  ============================  ==========================================
Sign-off, tile                         SIGNOFF PASS                  SIGNOFF PASS, 28 checks, release bars
Sign-off, top                          SIGNOFF PASS                  SIGNOFF PASS, release bars
Setup at SS (tile, top)                slack >= 0 at 889 ps          +9.7 ps, +31.9 ps
Hold at SS and FF (tile, top)          slack >= 0                    +6.0 ps, +3.9 ps
Flat timing, worst setup and hold      slack >= 0                    +16.5 ps, +4.9 ps
Static IR drop (tile, top)             0.5%, 2.5%                    0.36%, 1.77% (top an estimate)
Throughput                             6.4 symbols a cycle           6.4000, bit-exact
Tile outline                           8,100 um2                     63.666 x 127.170 um, 8,096.4 um2
Die outline                            158,400 um2                   586.656 x 270.000 um, 158,397 um2
Placed cells, block                    about 465,000                 465,286
Mutants (tile, top), all               85%                           28 of 30, 26 of 30
Coverage, lines and branches           90%                           99.70%, 99.26%
DRC markers                            none                          none
=====================================  ============================  ==========================================

Closed
------

* The block, signed off from one clean checkout at both levels under the
  release bars, with the locked die-area goals met.
* Flat timing of every path class at SS and FF in both modes, and the hold
  lost in assembly within each level's 5 ps flow margin.
* DRC coverage over further seeds: every window of the tile and about 45%
  of the top's windows, with no marker.
* Two more of the tile's mutants caught by a new bench run, and the bench's
  runs at 9.6 s of simulation together in the release's bench check.
* The hand-off views, their check and their manifest.

Open
----

* The strip's clock tree hangs from the array's chain-end leaf rather than
  from the clock port as the plan drew it (see the specification, Clock).

Known weaknesses
----------------

* Hold at FF is thin inside both levels (+6.0 ps in the tile, +3.9 ps at
  the top alone).
* The kit has one set of extraction rules for SS and FF.
* The SRAMs have typical timing only and are black boxes in the GDS, so
  figures through them are estimates and DRC and LVS see only their pins.
* Eight mutants change nothing at the ports (see the specification,
  Verification).
* The top's DRC windows are sampled (about 745 of 1,652 checked).
* The staging and reorder SRAMs are testable through function only.
