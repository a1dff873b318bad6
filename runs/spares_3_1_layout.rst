=========================================
Layout with spare cells, release 3.1
=========================================

Release 3.1 adds spare islands to both levels and makes the low byte of
``ID`` a mask revision driven by tie cells (RNE block specification,
sections Register port and Spare cells). The outlines, pins and SRAM column
are release 3.0's. This record compares each level with release 3.0 at
placement, global route and sign-off, and names the two faults that the
first layouts showed. The 3.0 figures come from the release 3.0 run's build
(commit be0eb9c), the 3.1 figures from the layouts of commit af1af2f,
whose ``final.def`` the release 3.1 run on commit 9dde6c0 rebuilt byte for
byte.

Tile
====

The spares have no connection to the design and are placed after detailed
placement, so the placed design is the same cell for cell, and its timing
with it. What changes is the room that the clock tree and the repairs find:
the 300 spares take 30.0 um2 of free sites around 15 grid points, and the
tree's buffers and the hold buffers are legalized around them.

Global route was read from each release's clock tree database in a session
of its own, before any repair on the routes, with the flow's layer
adjustments and both corners loaded:

============================================  ==============  ==============
Figure                                        Release 3.0     Release 3.1
============================================  ==============  ==============
Placed cells (spares included)                23,876          24,176
Placement, setup at SS / hold at FF, ps       +18.5 / -43.1   +18.5 / -43.1
Hold buffers of the clock tree stage          1,763           1,907
Global route, setup at SS, ps                 +13.3           +10.8
Global route, hold at FF, ps                  +2.9            +3.7
Gcell edges over the adjusted capacity        11 (11 tracks)  23 (23 tracks)
Router violations, wire length                0, 157,678 um   0, 157,878 um
Sign-off, setup at SS, ps                     +9.6            +19.5
Sign-off, hold at SS / FF, ps                 +14.8 / +4.8    +17.4 / +5.1
Static IR drop (worst rail)                   0.24%           0.30%
Power at TT, workload                         10.45 mW        10.49 mW
============================================  ==============  ==============

Every gcell edge over the adjusted capacity has free tracks, and all of them
lie in the cluster at x = 21 to 36 um, y = 18 to 33 um that release 3.0's
global route also had, between the grid points of the spare islands. The
extra edges come with the 144 extra hold buffers of the clock tree stage,
not with the spare islands. Release 3.0's worst setup path at sign-off ran
from the port ``res_in_data[28]`` into ``u_return.data_q[28]`` (+9.6 ps).
In release 3.1 the worst is inside the loop, from ``u_loop.weight`` into
``u_loop.l1_sum_r`` (+19.5 ps). Why the port path gained was not traced
further than this.

Hold at FF of a clock gate's enable
-----------------------------------

The first tile with spares signed off with +2.1 ps of hold at FF. The worst
path runs from ``feed_in_valid`` through its port buffer to the enable of
``u_feed.u_entry_gate``. Its input budget counts from the mean clock arrival
at the registers, which the sign-off took at
``u_samples.g_beat[8].beat_q[19]`` (111.3 ps at FF) and the flow, from the
tree's placement parasitics, at ``u_results.g_slot[2].g_entry[25].entry_q[12]``
(113.8 ps on the routed wires). The flow therefore read +5.1 ps on the same
path. A hold margin of 8 ps in place of 5 moved it by 1.3 ps alone, because
the hold repair does not take clock gating checks.

The tile's flow now pads every clock gate enable with less than 10 ps of
hold by one LVT buffer after each hold repair. One enable was padded, and
the tile signed off with +5.1 ps of hold at FF and +19.5 ps of setup at SS.
The next paths are register to register in the result buffer, at +5.4 to
+5.8 ps.

Top
===

The top's RTL changes by the revision field alone. Synthesis keeps both tie
cells of each bit, and the read data's low byte now comes from eight nets
in place of constants, so the top has 3,750 synthesized cells (3.0: 3,659).
Its cell area fell from 639.3 to 636.5 um2, which sized the strip 0.054 um
narrower. The floorplan now holds the strip at release 3.0's 33.912 um, so
the die (568.080 x 260.280 um) and the 277 pins are unchanged. The PINS
sections of both ``final.def`` files, and the tile's abstract pins, equal
release 3.0's.

The first top layout placed seven of the eight revision pairs at the die's
east edge. Synthesis gives each open partner a net of its own with no load,
and the pairing script took the cell with a net for the driver, so each
pair went where the placer had left the unconnected partner. The routing
stage then put 1,857 slew and length buffers on the long nets back to the
register block. The script now takes the cell whose net has a load for the
driver, and takes the open partner's output off its loadless net, which also
gives it its M2 blockage. The revision check fails on a pair more than 1 um
apart.

With the pairing mended, the top signed off on the same outline as 3.0:

============================================  ==============  ==============
Figure                                        Release 3.0     Release 3.1
============================================  ==============  ==============
Placed cells (spares included)                5,434           5,618
Spares, revision tie cells                    none            294, 16
Global route, gcell edges over the adjusted   12 after        23 (23 tracks)
capacity                                      repair
Router violations, wire length                0, 148,337 um   0, 146,112 um
Sign-off, setup at SS, ps                     +53.6           +74.5
Sign-off, hold at SS / FF, ps                 +28.1 / +10.1   +30.2 / +9.6
Hold buffers, share of cell area              2.87%           4.98%
Static IR drop (worst rail, estimate)         1.62%           1.40%
Power at TT, workload (estimate)              207.4 mW        208.1 mW
============================================  ==============  ==============

The top's hold buffer share of 3.1 counts every buffer that a hold stage
inserts and every delay cell (own check as of commit d53306f); release
3.0's counts the hold repair's buffers alone, as the 3.1 layout's first
count did (2.25%).

Every gcell edge over the adjusted capacity has free tracks, and the
routed top has no router violation. The power and IR figures rest on the
SRAMs' typical views and the specified SRAM power, so they are estimates.

Two checks of the first whole top run read the tile's run before it had
ended, because both runs were started side by side: ``levels`` found no
tile run on the tile's GDS, and ``power`` counted the tiles with no power
(40.3 mW for the block). Both passed once the tile's run had ended
(``--only levels`` and ``--only power,ir``, 208.1 mW). A top run must start
after the tile's has ended, as ``make signoff`` runs them.

Utilization
===========

The starting utilization counts the design's own cells at the floorplan:
61.96% for the tile and 55.94% for the strip, which is held at 3.0's width
(own check ``utilization``). The spares check reports the final
utilization of the routed layouts, fill, decap and taps aside:

=====================  ==============  =================
Level                  With spares     Without spares
=====================  ==============  =================
Tile, core rows        69.37%          68.96%
Top, strip with SRAMs  57.73%          57.45%
=====================  ==============  =================
