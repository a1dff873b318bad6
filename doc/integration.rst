=================
Integration notes
=================

The RNE block is delivered as one hard macro, ``rne_top``, which holds 16
placements of the tile ``rne_tile``, five SRAMs and the top's own logic.
Four of these blocks serve one 26.5625 GBd lane. This note tells you what you
need to place the block in the DSP, connect it, close timing and power around
it and test it. This edition covers release 3.0, in which the tile has one
sample buffer and a smaller outline, and the top is laid out again around
it. What release 3.0 changes for you is in `Release 3.0`_, and what release
2.0 changed in `Release 2.0`_. Figures come from the release 1.0 run (commit
9460481) and its hand-off views unless another run is named, and runs are
recorded in ``runs/``.

Views
=====

``make handoff`` collects the views of the signed-off databases in
``build/handoff/``. It does not rebuild the layouts, so run ``make signoff``
(or ``make release``) first.

=====================  =============================================================
View                   Files
=====================  =============================================================
GDS                    ``rne_top.gds`` (tiles merged in), ``rne_tile.gds``
LEF abstract           ``rne_top.lef``, ``rne_tile.lef``
Liberty                ``rne_top_{slow,typical,fast}.lib`` and the tile's likewise,
                       each written in a session with that corner alone, from
                       constraints without the ports' driving cells
Netlist                ``rne_top.v``, ``rne_tile.v`` (final, with scan)
Parasitics             ``rne_top.spef``, ``rne_tile.spef``
Constraints            ``rne_top_func.sdc``, ``rne_top_shift.sdc`` and the tile's
Scan chains            ``rne_top.scan`` (format below)
Power                  ``rne_top_power.txt``, by part at the workload
Clock figures          ``rne_top_clocks.txt``, insertion delay and skew per corner
Manifest               ``manifest.txt``: each file's size, SHA-256, commit and the
                       sign-off run that judged it
=====================  =============================================================

``make handoff`` also checks the top's views: the LEF, the netlist and each
Liberty corner agree on every pin's name, direction and width; each Liberty
corner, timed in a wrapper that drives the ports at the budgets below, gives
port slacks within 25 ps of the sign-off run's at that corner; and the GDS has
the LEF's top cell and outline. The tile's views are judged by the top's
sign-off, where the tile is a macro.

Caveats of the views
--------------------

* The kit's SRAMs have a typical timing view alone. Sign-off derates them by
  10% at every corner, so every figure on a path through an SRAM, and the
  SRAMs' share of the power, is an estimate.
* The kit has one set of extraction rules, so the SS and FF views rest on the
  same parasitics.
* The Liberty views are timing models of the routed block. They carry the
  clock insertion in their arcs; the port budgets below count from the mean
  register arrival, which ``rne_top_clocks.txt`` gives per corner.

Release 3.1
===========

Release 3.1 adds spare gates to both levels and makes the low byte of
``ID`` a mask revision, for late fixes as metal-only changes (RNE block
specification, sections Register port and Spare cells). Both levels were
laid out again on release 3.0's outlines. The pins, their order and the
bumps are 3.0's, and the function, the register map, the clocks, the
constraints and the port budgets do not change.

Release 3.1 is commit 9dde6c0. Its release run signed off both levels
under the release bars, and the figures below come from it
(``runs/release_3_1_run.rst``).

What you must redo
------------------

==================================  ==========================  ==========================
Figure                              Release 3.0                 Release 3.1
==================================  ==========================  ==========================
Spare cells, tile                   none                        270 gates, 30 tie cells
Spare cells, top                    none                        236 gates, 58 tie cells
Revision tie cells, top             none                        16 (8 pairs)
Cells placed, fill and taps aside   16 x 26,680 + 5,434         16 x 27,154 + 5,618
``clk`` insertion, port registers   514 ps SS, 380 TT, 303 FF   489 ps SS, 364 TT, 290 FF
``reg_clk`` insertion               115 ps SS, 82 TT, 63 FF     137 ps SS, 98 TT, 75 FF
Block power at TT, views' table     188.4 mW                    189.1 mW
Static IR drop, top (VDD, VSS)      1.62%, 1.38%                1.40%, 1.38%
Static IR drop, tile (VDD, VSS)     0.24%, 0.20%                0.30%, 0.22%
==================================  ==========================  ==========================

* Read the new GDS, timing views (``rne_top_{slow,typical,fast}.lib`` and
  the tile's), netlists, parasitics and clock figures
  (``rne_top_clocks.txt``), and balance your clock tree to the insertion
  delays in the table.
* Generate your scan patterns again from the new scan description
  (``rne_top.scan``). Chains 0 to 15 keep 3.0's order through the tiles,
  whose placement is 3.0's cell for cell, though some tile flip-flops
  changed threshold flavor in repair. The top's chains 16 to 20 were
  stitched again with the same lengths (258 and 87 flip-flops). The spares are combinational and lie on no chain, so
  they add no pattern and are not tested by scan.
* Take the power from the new table (``rne_top_power.txt``): 189.1 mW at
  the workload and TT, and 208.1 mW in the sign-off's IR analysis with the
  specified SRAM power. The spares do not switch, and add leakage alone.
  The block's levels take 1.70% of VDD and 1.60% of VSS, which leaves
  1.30% and 1.40% of the 3% budget (9.1 and 9.8 mV) for the chip's grid up
  to the bumps.
* The block has 16 x 300 + 294 spare cells and 16 revision tie cells more
  than 3.0. Count them in your cell and leakage totals, and keep them, and
  the M2 blockages over their open outputs, through any chip-level fill or
  clean-up: a later metal-only change of the block needs them where they
  are.
* Software that reads ``ID`` must take bits 31 to 8 (0x524E00) as the block
  code and bits 7 to 0 as the mask revision, 0x01 in release 3.1. A
  metal-only change raises it.

What stays
----------

* The die (568.080 x 260.280 um) and the tile (61.074 x 122.310 um), the 277
  signal pins on the west edge on M6 in the same order, positions, names,
  widths and directions (the DEF pins and the tile's abstract equal 3.0's),
  and the supply bumps in ``signoff/rne_top.bumps.toml``.
* The register map, the memory test procedure and its test time.
* The clocks, the resets, the constraints and the port budgets.
* The block's function and latency: results are bit-exact against the same
  reference model at 6.4 symbols a cycle.

Release 3.0
===========

Release 3.0 recovers tile area. The tile keeps one sample buffer in place of
two and starts each round on its 14th beat, which the scheduler sends in a
fixed order, so its outline shrinks from 8,096.4 to 7,470.0 um2 (RNE block
specification, sections Sample buffer and round start, and Tile outline).
The top is laid out again from its RTL around the smaller tile, with the
five SRAMs in one column at gaps of 0.216 to 0.528 um in place of 2 um, so
the die is both narrower and shorter. The ports, their order on the west
edge, the register map, the clocks, the resets, the constraints and the
port budgets do not change, and results leave the block four cycles
earlier, within the same latency bounds.

Release 3.0 is commit be0eb9c. Its release run signed off both levels
under the release bars, and the figures below come from it
(``runs/release_3_0_run.rst``).

What you must redo
------------------

==================================  ==========================  ==========================
Figure                              Release 2.0                 Release 3.0
==================================  ==========================  ==========================
Tile outline                        63.666 x 127.170 um,        61.074 x 122.310 um,
                                    8,096.4 um2                 7,470.0 um2
Die outline                         587.520 x 270.000 um,       568.080 x 260.280 um,
                                    158,630 um2                 147,860 um2
Strip width                         32.616 um                   33.912 um
SRAM column gaps                    1.824 to 2.112 um           0.216 to 0.528 um
Supply bumps, VDD (over the strip)  126 pads (28)               117 pads (26)
Supply bumps, VSS (over the strip)  91 pads (13)                91 pads (13)
``clk`` insertion, port registers   520 ps SS, 387 TT, 310 FF   514 ps SS, 380 TT, 303 FF
``reg_clk`` insertion               133 ps SS, 94 TT, 72 FF     115 ps SS, 82 TT, 63 FF
Block power at TT, views' table     195.9 mW                    188.4 mW
Static IR drop, top (VDD, VSS)      1.77%, 1.43%                1.62%, 1.38%
Static IR drop, tile (VDD, VSS)     0.31%, 0.36%                0.24%, 0.20%
Scan chains 0 to 15                 8,376 to 8,384 flip-flops   7,512 to 7,520 flip-flops
Scan chains 16 to 19, 20            256 to 257, 87              258, 87
==================================  ==========================  ==========================

* Place the new outline in your floorplan. The block is 19.44 um narrower
  and 9.72 um shorter.
* Take the bumps again from ``signoff/rne_top.bumps.toml``, which the
  release run writes from the final layout. The mesh still starts at the
  die's origin, so the pads keep their pitch and offsets, and the shorter
  die drops one row of VDD pads.
* Read the new abstracts (``rne_top.lef``, ``rne_tile.lef``), timing views
  (``rne_top_{slow,typical,fast}.lib`` and the tile's), netlists,
  parasitics, GDS and clock figures (``rne_top_clocks.txt``), and balance
  your clock tree to the new insertion delays: ``clk`` arrives about 7 ps
  and ``reg_clk`` about 18 ps earlier at SS than in release 2.0.
* Generate your scan patterns again from the new scan description
  (``rne_top.scan``). The tile's 16 chains hold 469 to 470 flip-flops each
  (523 to 524 in release 2.0), and the top's chains are stitched again.
* The power budget falls: the views' table gives 188.4 mW at the workload
  and TT, and the sign-off's IR analysis, with the specified SRAM power,
  207.4 mW. The block's levels take 1.86% of VDD and 1.58% of VSS, which
  leaves 1.14% and 1.42% of the 3% budget (8.0 and 9.9 mV) for the chip's
  grid up to the bumps.

What stays
----------

* The 277 signal pins stay on the west edge on M6, in the same order and
  with the same names, widths and directions. Their positions follow the
  new abstract.
* The register map, the memory test procedure and its test time.
* The clocks, the resets, the constraints and the port budgets.
* The block's function: results are bit-exact against the same reference
  model at 6.4 symbols a cycle. A round's first result reaches the top 359
  cycles after the round starts and its last 688 cycles after, against 363
  and 692 in release 2.0 and the specified bounds of 340 and 720.

The views' check passed all 10 of its figures on the 3.0 views. The worst
port slack of the slow view lies 19.2 ps from the sign-off's, on the hold
of ``reg_rdata[12]``, within the 25 ps bar.

Release 2.0
===========

Release 2.0 carries the memory test mode of release 1.1 in the RTL, and its
top is laid out again from the RTL, with the mode designed in. The tile's
RTL, constraints, settings and outline are those of release 1.0. The
floorplan script sizes the top's strip at 56%, so the strip grows by the
memory test unit and both rows of tiles move east with it, while the die
stays 270 um tall. The top's die-area goal is at most 159,100 um2, against
158,397 um2 in release 1.0 (RNE block specification, section Die outline).

Release 2.0 is commit c749122. Its release run signed off both levels, and
its figures are in `Figures of the release 2.0 layout`_. The figures in the
other sections of this note are release 1.0's where they say so.

What you must redo
------------------

* Place the new outline in your floorplan. The block is wider by the
  strip's growth and as tall as before.
* Check the bumps against the new outline. They follow the M9 mesh from
  the die's origin, and the 0.864 um of extra width adds no bump column,
  so ``signoff/rne_top.bumps.toml``, which the release run writes again
  from the final layout, is the same as in release 1.0.
* Read the new abstract (``rne_top.lef``) and the new timing views
  (``rne_top_{slow,typical,fast}.lib``), with the new netlist, parasitics,
  GDS and clock figures (``rne_top_clocks.txt``), and balance your clock
  tree to the new insertion delays.
* Generate your scan patterns again from the new scan description
  (``rne_top.scan``). The scan flow stitches the memory test unit's
  flip-flops into chains 16 to 19 with the strip's other flip-flops, and
  chain 20 holds four more flip-flops (see `Test`_).

What stays
----------

* The signal pins are on the west edge, in the same order and with the same
  names, widths and directions. The abstract of release 2.0 gives their
  positions.
* The register map of release 1.1, with ``MEM_TEST``, ``STATUS`` bits 3
  and 9, and the memory windows (see `Memory test`_).
* The memory test procedure and its test time (see `Memory test`_).
* The clocks, the resets, the constraints and the port budgets of release
  1.0 (see `Clocks`_ and `Resets`_).
* The tile, which is built from the same sources as in release 1.0.

Figures of the release 2.0 layout
---------------------------------

From the release 2.0 run on commit c749122 and its hand-off views,
beside release 1.0's run on commit 9460481. Power and the figures through
the SRAMs are estimates, because the SRAMs have typical views only.

=====================================  ======================  ======================
Figure                                 Release 1.0             Release 2.0
=====================================  ======================  ======================
Die                                    586.656 x 270.000 um    587.520 x 270.000 um
Die area                               158,397 um2             158,630 um2
Strip width, utilization               31.968 um, 55.99%       32.616 um, 56.00%
Setup at SS (tile, top)                +9.7 ps, +31.9 ps       +9.7 ps, +55.0 ps
Setup at FF (tile, top)                +142.6 ps, +222.5 ps    +142.6 ps, +232.0 ps
Hold at SS (tile, top)                 +19.7 ps, +19.5 ps      +19.7 ps, +16.6 ps
Hold at FF (tile, top)                 +6.0 ps, +3.9 ps        +6.0 ps, +5.7 ps
``clk`` insertion, port registers      504 ps SS, 375 TT,      520 ps SS, 387 TT,
                                       299 FF                  310 FF
``reg_clk`` insertion                  111 ps SS, 80 TT,       133 ps SS, 94 TT,
                                       61 FF                   72 FF
Block power at TT, views' table        195.7 mW                195.9 mW
Static IR drop, top (VDD, VSS)         1.77%, 1.43%            1.77%, 1.43%
=====================================  ======================  ======================

The insertion delays are the means over the port registers with 5%
derates, from ``rne_top_clocks.txt``. Balance your tree to the 2.0 figures:
``clk`` arrives about 16 ps and ``reg_clk`` about 22 ps later at SS than in
release 1.0, because the strip's logic is spread over a larger area.

The views' check passed 9 of its 10 figures. On ``reg_rdata[29]`` the slow
view's hold slack reads 359.1 ps against the sign-off's 332.4 ps, 1.7 ps
over its 25 ps bar, because the view's arcs are nominal and the check's
wrapper cannot derate the data part of an arc alone. Treat the slow view's
output hold slacks on the register port as up to 27 ps optimistic. In the
sign-off they are all 229 ps or more.

From release 1.1
----------------

If your chip used the views of release 1.1, its register map, its memory
test procedure and its software stay as they are. Release 1.1 kept release
1.0's outline, so the outline, the bumps, the abstract and the timing views
change for you as well. The scan chains change too, because release 1.1 put
the memory test unit's flip-flops in bands at the heads of chains 16 to 19
(see `Release 1.1`_).

Placement and pins
==================

In release 3.0 the die is 568.080 by 260.280 um (147,860 um2). Release 1.0
was 586.656 by 270.000 um and release 2.0 587.520 by 270.000 um (see
`Release 3.0`_ and `Release 2.0`_). Place the block in R0 with its west edge
toward the sample front end, which abuts it. Every signal pin is on the west
edge on M6, and the block routes M1 to M7. M8 and M9 carry power only, and
the supply pins are on M9. The SRAM column lies along the west edge, so keep
chip routing above M7 over the block to the power mesh.

Power
=====

The block is fed through bumps on its M9 mesh. Over the array each rail has
16 um pads on a 40 um pitch, and over the SRAM column 8 um pads on a 20 um
pitch, with VDD and VSS offset by half a pitch on both axes. The bump
positions are in ``signoff/rne_top.bumps.toml``.

In release 1.0, at the workload, at TT and 0.7 V, the block draws about
215 mW, which is about 0.31 A on each rail. The parts are these (from
``rne_top_power.txt``, with the activity of the sign-off bench's workload
run):

==================================  ===========  ==========================
Part                                Power (mW)   Note
==================================  ===========  ==========================
16 tiles                            176.3        11.0 each, 0.05 leakage
SRAMs (two of each 256-word kind,   16.1         Liberty, an estimate
and the 64x28)
Strip logic and array clock tree    3.1
Tile outputs' wires at the top      0.3
Leakage, all parts                  1.4          included above
Total                               195.7
==================================  ===========  ==========================

The sign-off's IR analysis adds the specification's SRAM power (6, 4 and
1 mW for each 256x128, 256x64 and 64x28 SRAM) and draws 214.6 mW.

Static drop is budgeted at 3% per rail for the block and the chip's grid
together. The block's levels add: the top measured 1.77% on VDD and 1.43% on
VSS and the tile 0.31% and 0.36%, so the block takes 2.08% and 1.79%. That
leaves 0.92% of VDD and 1.21% of VSS (6.4 and 8.5 mV) for the chip's grid up
to the bumps. The top's figures are estimates, because they rest on the
specified SRAM power.

Clocks
======

===========  ======  ==============  ==========================================
Clock        Period  Mode            Notes
===========  ======  ==============  ==========================================
``clk``      889 ps  ``func``        setup uncertainty 27 ps, hold 8 ps
``reg_clk``  4 ns    ``func``        asynchronous to ``clk``
every clock  10 ns   ``shift``       ``scan_en`` and ``test_mode`` high
===========  ======  ==============  ==========================================

The block was timed with each clock pin driven by a BUFx4_ASAP7_75t_L. The
``clk`` pin loads the chip with 5.4 to 6.0 fF and ``reg_clk`` with 6.3 to
6.6 fF, and the transition at the pins was 27 ps and 29 ps at SS. Deliver
the clocks with no slower transition, and keep the chip's jitter and skew
to the registers outside the block within the 27 ps setup and 8 ps hold
uncertainty. ``reg_clk`` has no phase relation to ``clk``, and every
crossing between them is synchronized inside the block.

Insertion delay from each clock pin to the registers on the port paths, with
5% derates, on the routed layout of release 1.0 (``rne_top_clocks.txt``):

======  ======================  =========  ======================  =========
Corner  ``clk`` mean (range)    Skew       ``reg_clk`` mean        Skew
======  ======================  =========  ======================  =========
SS      504 ps (492 to 517)     25 ps      111 ps                  4 ps
TT      375 ps                  20 ps      80 ps                   4 ps
FF      299 ps                  17 ps      61 ps                   4 ps
======  ======================  =========  ======================  =========

A chip tree that balances the block against other sinks should aim at the
``clk`` mean at each corner. The block was closed against these budgets:

==============  ===============  ================================================
Ports           Budget           Reason
==============  ===============  ================================================
``smp_*``       310 ps input     the front end abuts the block
``llr_*``       440 ps output    the FEC decoder sits across the DSP
``reg_*``       1.6 ns each way  register port on ``reg_clk``
test ports      444 ps           in ``func``; 3 ns in ``shift``
==============  ===============  ================================================

Budgets count from the mean clock arrival at the block's registers. The
delivered SDC files give the exact commands.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register side of the port.
Each is asserted asynchronously and released through a two-stage
synchronizer of its own clock, and both clocks must run while either reset
is low. Hold ``rst_n`` low for at least 32 ``clk`` and 4 ``reg_clk`` cycles,
and ``reg_rst_n`` for at least 4 cycles of each clock. At power-up, assert
both. They can be released in either order: the register side serves no
request while its own reset is low or while it still sees the core in reset,
and holds a request raised meanwhile until both are released. The tiles'
weights are unknown until the first weight load, and a core reset keeps
them. The interface specification (Resets) gives what each reset clears.

Weight load and drain
=====================

Write the 30 words of a weight image to ``WEIGHT[0]`` to ``WEIGHT[29]`` and
then ``CTRL.LOAD``, and poll ``STATUS.LOAD_BUSY`` until it is 0, or send input
at once and let the block hold it in staging. To change weights between
streams, write ``CTRL.DRAIN`` after the last beat, wait for
``STATUS.ACTIVE`` to fall, and only then load. After a drain, start the next
stream no earlier than 320 cycles later to avoid drops. The interface
specification (Weight load, Stream end and drain) gives the details.

Test
====

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and every clock at
10 ns (100 MHz). In function, tie both to 0. ``test_mode`` bypasses the reset
synchronizers, so that the resets are controlled from the pins in test.

In release 1.0 the block has 21 chains:

=========  ===========  ==============  ========  ===========  ==================
Chains     Clock        Flops           Inverts   Lockups      Through
=========  ===========  ==============  ========  ===========  ==================
0 to 7     ``clk``      8,376 to 8,384  no        none         south row of tiles
8 to 15    ``clk``      8,376 to 8,384  no        none         north row of tiles
16 to 19   ``clk``      231 to 232      16, 18    9, 7, 9, 11  the top's flops
20         ``reg_clk``  83              yes       none         the register side
=========  ===========  ==============  ========  ===========  ==================

The lockup latches (``scan_lockup_*``) sit where a top chain steps between
the chain ends' clock branch and the strip's tree, and pass scan data on the
falling edge of the launching branch. With the longest chain at 8,384 flops,
one pattern's load and unload take 8,384 shift cycles, 83.8 us at 100 MHz,
plus its capture cycles; loads and unloads overlap from pattern to pattern.

Release 2.0 has the same 21 chains through the same ports. Chains 16 to
19 also hold the memory test unit's 101 flip-flops, and chain 20 the four
flip-flops of the held write data bits 31 to 28, which only the memory
windows read. The scan description of the release 2.0 layout gives their
lengths, inversions and lockup latches.

``rne_top.scan`` describes every chain in tab-separated records. Lines that
begin with ``#`` are comments. Each ``chain`` record is followed by its
elements in shift order from the scan input.

==========  ===================================================================
Record      Fields
==========  ===================================================================
``chain``   index, scan input port, scan output port, clock, length in flops,
            inverting (1 if the scan output is the complement of the scan
            input), number of lockup latches
``flop``    chain index, position (1 is next to the scan input), instance
            (tile flops as ``g_row[r].g_column[c].u_tile/NAME``), cell,
            inversion (1 if the flop holds the complement of the bit shifted
            in), clock port
``lockup``  chain index, position of the flop that it follows, instance, cell
==========  ===================================================================

Memories in test
----------------

The weight SRAM can be written and read through the register port
(``WEIGHT[0]`` to ``WEIGHT[63]``). None of the SRAMs is on a scan chain and
the block has no memory built-in self-test. The memory test mode (added in
1.1) gives the register port every bit of the staging and reorder SRAMs
(see `Memory test`_). In release 1.0 they are reached through function
only.

Memory test
===========

Added in 1.1. The memory test mode hands the two staging SRAMs (256 x 64)
and the two reorder SRAMs (256 x 128) to the register port, so that a
chip's memory test can write and read every bit of every word. The
interface specification (Memory test mode) defines the mode in full, with
every case where two requests meet. Software that never writes these
addresses sees the block as in release 1.0. A write of 1 to 0x0014 enters
the mode and stops the input, so make sure that your software writes there
only to run a memory test.

Registers
---------

==========  ====================  ======  ========================================================
Address     Name                  Access  Contents
==========  ====================  ======  ========================================================
0x0008      ``STATUS``            R/W1C   adds bit 3 ``MEM_READY`` (R), the register port holds
                                          the four SRAMs, and bit 9 ``MEM_REFUSED`` (R/W1C), a
                                          memory window access was refused
0x0014      ``MEM_TEST``          R/W     bit 0 ``ENABLE``: 1 enters the mode and 0 leaves it.
                                          Cleared by the core reset.
0x1000 to   ``STAGE[s][w][l]``    R/W     lane ``l`` (0, 1) of word ``w`` of staging SRAM ``s``,
0x1FFF                                    at 0x1000 + 0x800 s + 8 w + 4 l
0x2000 to   ``REORDER[s][w][l]``  R/W     lane ``l`` (0 to 3) of word ``w`` of reorder SRAM ``s``,
0x3FFF                                    at 0x2000 + 0x1000 s + 16 w + 4 l
==========  ====================  ======  ========================================================

Lane ``l`` holds bits ``32l + 31`` to ``32l`` of the SRAM word, the bits that
function leaves unused included. In release 1.0 these addresses read 0 and
ignored writes, and ``STATUS`` bits 3 and 9 read 0.

Test procedure
--------------

Run a memory test through the register port in these steps:

1. Write ``STATUS`` with bit 9 set (0x0000_0200), to clear a refusal left
   from earlier accesses.
2. Write ``MEM_TEST`` with ``ENABLE`` = 1. The block ends the stream after
   the last beat that it accepted, as a drain does, and sends the rounds
   that it holds. You do not need to stop the input: from this write on,
   every beat is dropped and counted in ``DROP_COUNT``, and
   ``STATUS.OVERFLOW`` is set.
3. Read ``STATUS`` until ``MEM_READY`` is 1. It rises within 1,700 ``clk``
   cycles (1.5 us) of the write, plus up to 760 cycles for each weight load
   that is pending or requested meanwhile.
4. Write and read the memory windows. A read returns one lane of the word.
   Write the lanes of a word lowest first and its last lane (staging lane 1,
   reorder lane 3) last, with no other window write between them. The lower
   lanes wait in a write buffer, and the write to the last lane writes the
   whole word at once. Reads can come between them.
5. Read ``STATUS``. The test passes only if this read shows ``MEM_READY`` = 1
   and ``MEM_REFUSED`` = 0. Make this read before you leave the mode,
   because clearing ``ENABLE`` also clears ``MEM_READY``.
6. Write ``MEM_TEST`` with ``ENABLE`` = 0. The SRAMs return to function at
   once, and the next beat that the block accepts starts a new stream.
   Nothing that the test left in the SRAMs reaches ``llr_data``.

The check in step 5 is what makes a pass mean something. An access made
before ``MEM_READY`` rose is refused: it reads 0, writes nothing and sets
``MEM_REFUSED``. A core reset during the test leaves the mode, and the
transfer held over it is refused after it. Either way a test that reads back
zeros would otherwise pass without reaching an SRAM. Test the weight SRAM
through ``WEIGHT[a]`` as in 1.0, in either mode. A weight load can run in the
mode, and window accesses wait until it has ended.

Test time
---------

The memory path testbench (``tests/unit/memory``, run by ``make unit``)
runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)
and then an address pass over the four SRAMs through the register port,
with the procedure above. Every
read transfers one lane. Every word is written by one transfer to its last
lane, after the write buffer has been filled with that element's value once
for each SRAM and element (three transfers). Per SRAM, March C- thus takes
256 words x (5 writes + 5 reads of each lane) + 5 x 3 transfers, and the
address pass writes and reads every lane once.

In the bench's march run on commit 700a6ee (the bench's notes, Memory path
march, section Results), on the RTL of release 1.1, which release 2.0
carries unchanged, each read-and-write element took 147,704 ``clk`` cycles
for 4,108 transfers, and the bench's ``clk`` period is 890 ps, because its
time step is 1 ps. That is 32.0 ns a transfer, exactly
8 cycles of the 250 MHz ``reg_clk``, and every element and the whole run
(26,693 transfers in 959,740 cycles, 854 us) give the same rate. The table
gives the transfer counts at 32 ns each:

==================  =====  ======================  =====================  =========
SRAM                Lanes  March C-                Address pass           Together
==================  =====  ======================  =====================  =========
staging, each       2      3,855 (123.4 us)        1,024 (32.8 us)        156.1 us
reorder, each       4      6,415 (205.3 us)        2,048 (65.5 us)        270.8 us
all four            \-     20,540 (657.3 us)       6,144 (196.6 us)       853.9 us
==================  =====  ======================  =====================  =========

The bench's host raises each request 100 ps after a ``reg_clk`` edge and
sees the acknowledge at the next edges, so a host that answers more slowly
adds its own cycles to every transfer. The wait for ``MEM_READY`` comes on
top (one poll in the bench, which ran no stream). The test times rest on
the bench's host timing, so they are estimates.

Verification status
===================

In the release 1.0 run both levels gave SIGNOFF PASS under the release bars,
and release 2.0 has no release run yet. DRC runs on samples of 10 um
windows, as the sign-off command draws them. Over ten runs with different
seeds the tile's 91 windows were all checked, and over three runs about 745
of the top's 1,652 (45%), with no marker in any run. The tiles inside the top are the tile's own layout.

Known weaknesses:

* Hold at FF is thin: +6.0 ps inside the tile and +3.9 ps at the top alone,
  +6.5 ps and +4.9 ps with the block timed flat. Each level's flow keeps a
  5 ps hold margin, and neither loses more than 1.4 ps when assembled.
* The kit has one set of extraction rules, so the SS and FF views rest on
  the same parasitics.
* The SRAMs have a typical view alone and are black boxes in the GDS, so
  their timing, the top's IR drop (1.77% VDD) and the SRAM power (16.1 mW)
  are estimates, and DRC and LVS see only their pins.
* The power of each tile (11.0 mW) is computed with the activity of tile 0
  of the south row.
* The march over every bit runs in the memory path testbench, which has
  no tiles. The full-block testbench tests the memory access path on chosen
  words only, because a march takes about a million cycles.
* In the release 1.0 draws, eight mutants of the RTL change nothing that a
  legal port sequence can show. The specification (Verification) gives the
  reason for each.

Release 1.1
===========

Release 1.1 (commit feaac20) added the memory test mode as a functional ECO
on the routed release 1.0 top. The unit and the selects in front of the
SRAMs' input pins were placed in free sites of the strip and no cell of
release 1.0 moved, so the outline, the pins and the abstract stayed those of
release 1.0. Its release run gave SIGNOFF FAIL for the changed top on one
check, ``goals``, whose goal on rerouted nets (at most 1,000) counts the
change's 2,799 new nets and read 3,904, so release 1.1 is not signed off.
Its views were written by ``make handoff-eco`` at that commit, for a chip
that accepts that open goal. In them the unit's flip-flops stand in bands at
the heads of chains 16 to 19 with one lockup latch each, two clock trim
buffers of release 1.0 are resized in place, and the clock reaches the top's
registers up to 4.76 ps later at SS than in release 1.0. The integration
notes at commit feaac20 give that layout's chain lengths, clock arrivals and
power, and the release notes (Version 1.1) give its results.
