========================
RNE block release notes
========================

Version 1.1
===========

Release 1.1 adds a memory test mode to the register port, so that a chip's
memory test can write and read every bit of the two staging SRAMs and the
two reorder SRAMs. It is made as a functional ECO on the routed release 1.0
top, and the release 1.0 sources and flow are unchanged, so ``make`` still
rebuilds release 1.0. The release commit is feaac20, with the change's
layout run 27. Its release run passed every check of the changed top but
one: the goal on rerouted nets, which no layout of this change can meet as
the figure is counted, so release 1.1 is not signed off under the release
bars, and release 1.0 remains the signed-off hand-off. The views of 1.1 are
delivered for a chip team that accepts that open goal.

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
* ``make handoff-eco`` writes the views of the changed top to
  ``build/handoff-eco/``, with the same set of files as release 1.0's
  hand-off.

Compatibility
-------------

The ports, the pins and the outline are unchanged. The sign-off of layout
run 27 found no change in them, and the abstract that the release run wrote
equals release 1.0's in its outline, all 279 pins and its 15 blockages, in
the check that ``make handoff-eco`` makes. The tile and its views are those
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
  meet the target as written. It stands in ``signoff/pending``.
* The march over every bit runs in a testbench of the strip's memory path
  alone. The full-block testbench tests the access path on chosen words.
* The weaknesses of release 1.0 stand: thin hold at FF, one set of
  extraction rules, SRAMs with typical timing only and black boxes in the
  GDS, and the top's sampled DRC windows.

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
