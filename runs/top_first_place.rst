==================================
Top: first floorplan and placement
==================================

The top netlist (2,878 cells, 1,013 flip-flops, five SRAMs and 16 tiles) was
placed on the abstract and timing models of the routed tile.

Floorplan
=========

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Die                            586.494 x 269.460 um (158,037 um2)
Strip                          32.022 um wide, 56.03% (cells and SRAMs)
Channels                       5.184 um strip and columns, 9.98 um rows
East margin                    5.0 um
=============================  ==========================================

The strip is sized from the netlist for 56%, not from the planned 45 um. The
top holds far fewer cells than the 14,000 that the plan assumed, so its strip
comes out at 32 um; at the planned cell count it would be wider.

Decisions
=========

A soft placement blockage over the channel between the tile rows, the first
choice (a hard one fails ``check_placement`` on its own taps), let the
legalizer put logic inverters there. An exclusive fence now covers the
channel, and only the array's scan enable and clock buffers join its group.

Timing-driven placement put buffers on the tile-to-tile hop nets, in the
channel rows next to the column gaps. The hop nets (2,564, every net between
two tile pins) are now ``dont_touch``, so each hop is a straight wire across
its channel.

Scan enable reaches the tiles through one buffer at each column in the
channel, each driving its column's two tiles and the next column's buffer.
Left to repair, it ran as a chain of buffers through the east margin.

Results
=======

================  ========  ========  ========  ========  ==============
Stage             WNS ps    TNS ps    Hold ps   Cells     Time s
================  ========  ========  ========  ========  ==============
placed            +34.7     0         -6.7      3,896     7.2
================  ========  ========  ========  ========  ==============

The floorplan and scan target check passes on the floorplan and the placed
design: tiles in R0 (south) and MX (north), 2,548 hops between facing pins on
one M4 track, SRAMs in MY west of the strip's edge, 16 row chains through 8
tiles each way and five chains of the top's own flops.

Not checked
===========

The SRAM timing rests on the platform's typical-only views, so the top's
slack is an estimate. The clock tree, routing, IR drop and the M6 to M7 and M8
to M9 via spacing of the grid have not been run or checked.
