=========================================
Top: clock trees, routing, grid and GDS
=========================================

The top was taken from its placed database through the clock trees, routing,
a clock balance on the extracted wires, fill and the GDS merge with the tile,
on the views of the routed tile (63.666 by 127.170 um) and the netlist with
the reset bypass as a cell of its own. The die measures 586.656 by
270.000 um (158,397 um2), as the sign-off's placement check gives it.

Clock trees
===========

The array tree runs in the channel between the tile rows: one BUFx24 trunk
buffer at the strip's east edge, a root in the middle of the array, two
levels of BUFx16f and a BUFx12f leaf at each column for its north and south
tile, all on M6 and M7. A ninth leaf at the strip's east edge beside column 0
hangs from the level above column 0 and clocks the 330 chain-end flops
through their own tree. The strip's own tree, built with its clock gates
balanced, was first rooted at the clock port and delayed by 13 buffers to the
tiles' flops (the tile pins' arrival plus the tile's internal insertion from
its timing view). Its paths to the chain ends then shared no clock, so the
5 % derates applied to 600 ps on each side:

==========================================  ==============  ==============
Placement estimate                           Strip from port  Strip from leaf
==========================================  ==============  ==============
Chain ends to reorder SRAM, worst hold       -79 ps          -6 ps
Hold cells after repair                      1,681 (capped)  327
==========================================  ==============  ==============

The strip's tree now hangs from the chain-end leaf, with its own delay
buffers, so both share the array's trunk and follow its wire delay from
corner to corner. Placement estimates put the tile pins 55 ps later than
extraction did, so the delays are set again in a stage of their own
(``flow/rne_top/balance.tcl``) on the extracted wires, with a BUFx6f trim
beside the BUFx4 delays, and the changed nets are routed again. A session
that had estimated the wires read the strip 100 ps late after the
extraction, hence the separate stage. Lockup latches (DLLx1, 36) sit where a
top chain steps between the chain ends' branch and the strip's tree, except
after a synchronizer's first stage, which may feed nothing else.

Each SRAM gets a clock buffer beside its clock pin, fed one level above the
nearest leaf of the strip's tree, so that it is clocked a buffer ahead of its
registers. That pays for its 50 ps of hold on every input. In the first
final layout 95 of the hold cells' endpoints were reorder SRAM write data
pins, behind chain-end flops that ran 20 ps early:

=================================================  ===============
Final layout                                       Hold cells
=================================================  ===============
SRAMs on their leaves, chain ends 20 ps early      754 (7.4 %)
SRAMs one level above                              526 (5.2 %)
And the trim buffer, chain ends within 12 ps       176 (2.1 %)
=================================================  ===============

Leaves at each corner, from ``make top-clock`` on the final layout (late
arrival at the tiles' clock pins, derates included):

=========  ============  =================  =============  =================  ===============
Corner     Columns 0..7  Worst leaf skew    Array skew     Chain-end flops    Strip flops
                         with derates       with derates   from tiles' flops  from tiles' flops
=========  ============  =================  =============  =================  ===============
SS         334-343 ps    30.3 ps            62.6 ps        +2.7 ps            -9.3 ps
TT         256-263 ps    23.0 ps            50.7 ps        -6.1 ps            -15.4 ps
FF         209-215 ps    18.8 ps            44.9 ps        -11.6 ps           -18.2 ps
=========  ============  =================  =============  =================  ===============

The limits are 40 ps between leaves and 100 ps across the array. The balance
is made at the slow corner, so the top's flops drift early by up to 18 ps at
the fast one, where the array's wire delay shrinks less than the buffers.

Power grid and IR drop
======================

The first grid (M6 at 5.4 um, M7 at 10.8 um, M8 and M9 at 20 um a pair) failed
the sign-off's drop check at the bump plan: 29.0 mV (4.15 %) on VDD and
31.0 mV (4.42 %) on VSS, both at the weight SRAM, whose 4.2 mW went through
one M6 strap and two M6 to M7 vias. Memory grids with their own M6 and M7
straps overlapped the core's straps and left V6 cut spacing markers. The core
straps now run at half the pitch (M6 2.7 um, M7 5.4 um, M8 and M9 10 um a
pair), with a 0.5 um halo that keeps M5 and M6 off the tiles' edges.

=====================  =========  =========  ==================
Sign-off ``ir``        VDD        VSS        Worst node
=====================  =========  =========  ==================
First grid             4.15 %     4.42 %     weight SRAM, strip
Denser grid            1.77 %     1.43 %     weight SRAM, strip
=====================  =========  =========  ==================

The bump feed points come from ``scripts/power/bump_sources.py``: 126 VDD and
91 VSS pads, 896 and 1,300 points on the M9 straps under them. The strip's
figure comes from ``scripts/power/strip_drop.py`` on the sign-off's node
voltages west of the array: 12.4 mV (1.77 %) on VDD and 10.0 mV (1.43 %) on
VSS, with each tile at the 10.91 mW of its own run. The array's worst node
drops 3.3 mV (0.47 %) on VDD and 3.4 mV on VSS.

Results
=======

========================  ================
Figure                    Value
========================  ================
Setup slack, SS           +31.9 ps
Hold slack, FF            +3.9 ps
Router markers            0
Placed cells              4,390
Cell area                 659.9 um2
Hold cells                176, 2.1 % of cell area
========================  ================

Not checked
===========

The SRAMs' timing rests on their typical-only views, and their power and the
IR drop on the power that their views and the limits state, so both are
estimates.
