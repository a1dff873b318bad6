===================================
Top: SRAM column for a shorter tile
===================================

The five SRAMs stay in one column on the strip's west edge, in MY with their
pins facing east. From south to north they are reorder 0, staging 0, weights,
staging 1 and reorder 1 (84, 42, 6, 42 and 84 um, 258 um together). The die is
twice the tile height plus 15.66 um, so with 2 um between SRAMs the column
needs a tile of at least 125.28 um. The shorter tile that the area work aims
at (about 122 to 124 um) leaves 1.7 to 5.7 um for the six gaps, the die edges
included. The floorplan script now shares that slack evenly over the six gaps
and holds every gap to a minimum that the kit sets.

Minimum gap
===========

Each fakeram LEF obstructs M1 to M4 over the whole SRAM, and its M4 supply
stripes run from the bottom edge (VSS at 0 to 0.096 um) to 0.048 um (256x64),
0.192 um (256x128) and 0.144 um (64x28) below the top edge. Two SRAMs one
above the other therefore face each other with M4 along their full width. The
technology LEF's spacing table for M4 and M5 asks 0.072 um next to any shape
of 0.025 um or wider, which every obstruction is, and so are the top's 0.120
um M5 straps over the SRAMs, which run to an SRAM's edge where they meet an M6
strap. The design rule manual's M4.S.1 (24 nm) covers minimum-width M4 only.
The stricter 0.072 um is the minimum gap (``memory_min_gap``), between SRAMs
and to the die edges, so that the block's abstract puts no M4 nearer its edge
than a neighbour can tolerate.

Every SRAM origin is placed on a row and then moved up onto the step that puts
its pins on the top's M4 tracks (pins 0.060 um above the origin, tracks at
0.012 + n x 0.048 um). Origins and SRAM heights are then multiples of 0.048
um, so the smallest gap between two SRAMs is 0.096 um. Steps are 0.240 or
0.288 um apart, which adds about 0.6 um to the packed column.

The core grid puts nothing in the gaps, since its rails follow rows and the
tap step cuts the rows 2 um around every SRAM. The macro grid's halo did harm.
It keeps the core's straps 2 um off the SRAMs and also cuts the M5 straps of
the SRAM next to it, so under 2 um gaps the SRAM edges lost their M4 to M5
vias. The power grid script now sets the halo to the south and north to the
smallest gap of the column, at most 2 um, and keeps 2 um to the east and west.

===============================  ================  ================  ================
M4 to M5 vias a net (pdn stage)  121.77 um tile    122.31 um tile    123.93 um tile
===============================  ================  ================  ================
Weights, 2 um halo               21 of 56          21 and 28 of 56   35 of 56
Staging, 2 um halo               400 of 440        400 to 408        416 of 440
Reorder, 2 um halo               856 of 872, 880   856 to 864        864 of 872, 880
Each, halo of the smallest gap   all               all               all
===============================  ================  ================  ================

Floorplan script
================

The script first packs the column from the south edge with every gap at the
minimum to find the die height that it needs. If the die is lower, it stops
and names the smallest tile that fits, in whole rows, so that the check and
the placement use the same six gaps and the same minimum::

    floorplan: the SRAM column with gaps of at least 0.072 um needs a die
    259.032 um high, and a tile 121.500 um high gives 258.660 um; the smallest
    tile that fits is 121.770 um high (451 rows)

Otherwise each SRAM gets an even share of the slack that is left above the one
below it, on the nearest step, and never less than the minimum. A last pass
from the north edge lowers any SRAM that would leave the north gap under the
minimum. The script prints the gaps, and ``outline.txt`` gains
``memory_gap_min_um``.

The smallest tile is 121.77 um high (451 rows, about 7,410 um2 at half that
width), against 125.28 um before. With a 121.50 um tile the script stops with
the message above. The unchanged script stops for every trial tile below::

    floorplan: the SRAM column of 258.0 um does not fit a die 260.28000000000003 um high

Trial runs
==========

The trials ran the top's floorplan, power grid, placement, clock tree and
global route scripts on four threads in a copy of the repository, on release
2.0's top netlist and the tile's release 2.0 timing views. The stand-in tiles
are release 2.0's abstract with its outline changed (stand-ins, not layouts):
the west pins stay at x 0, the east pins move to the new east edge, the pin
heights scale with the outline onto the nearest M4 track (each pair stays on
one track), ``clk`` and ``scan_en`` move with the middle of the north edge
onto M5 tracks, and the M6 supply pins keep their pitch. One more trial used
the abstract then in ``build/rne_tile``, of the tile with one sample buffer
(61.074 x 122.310 um, LEF SHA-256 992569a6), with the same 2.0 timing views. Slacks are
in the flow's view with ideal clocks at placement, after repair at the clock
tree, and the global route's count of gcell edges over the adjusted capacity
(all with free tracks).

=====================  ==================  ==================  ==================  ==================  ==================
Figure                 Release 2.0 tile    Stand-in, floor     Stand-in            Stand-in            One sample buffer
=====================  ==================  ==================  ==================  ==================  ==================
Tile                   63.666 x 127.170    60.858 x 121.770    61.182 x 122.310    61.992 x 123.930    61.074 x 122.310
Die                    587.520 x 270.000   567.864 x 259.200   570.780 x 260.280   577.206 x 263.520   567.648 x 260.280
Gaps, south to north   1.920, 2.112,       0.288, 0.240,       0.288, 0.528,       0.816, 1.056,       as 122.310
                       2.016, 2.112,       0.144, 0.192,       0.384, 0.480,       0.960, 1.008,
                       2.016, 1.824        0.096, 0.240        0.384, 0.216        0.912, 0.768
Strip                  32.616 um, 56.00%   33.966 um, 56.02%   33.858 um, 55.96%   33.426 um, 55.99%   33.858 um, 55.96%
Power grid stage       passed              passed              passed              passed              passed
Placed, setup / hold   -32.3 / +2.6 ps     +5.3 / +3.1 ps      -10.5 / +2.5 ps     +10.2 / +3.1 ps     +13.1 / +3.3 ps
Clock tree, setup      +2.9 ps             -2.5 ps             +1.4 ps             +2.1 ps             +0.9 ps
Global route edges     5                   4                   8                   10                  14
=====================  ==================  ==================  ==================  ==================  ==================

Every placement passed ``check_placement`` and the flow's check of the placed
design, and the floorplan and scan target check passed on every floorplan and
placement. The gaps hold no cells and no supply shapes. East of the weight
SRAM the rows between the staging SRAMs' halos shrink from 21 at the release
die to 7 at the floor, and the weight SRAM's input drivers stood 17.0 to 26.0
um from their pins on average (measured in the first four trials). The congested gcell edges
lie beside the SRAM pins (x 14.8 to 30 um, y 115 to 156 um), as in release
2.0, whose routing stage reported 10. Where an M6 strap crosses an SRAM's
edge, the power grid stage placed no via between M5 and M6 (7 or 8 places at
the stand-ins, 16 at the release die, as in release 2.0) or dropped vias for
spacing (8 to 16 at three stand-ins). At the stand-ins it also placed no via
between some of the tiles' M6 pins and the M7 straps, because the stand-in
pins keep their old offsets.

Release 2.0 tile
================

With the 127.17 um tile the die stays 270.000 um. The column changes in one
place: reorder 1 moves up 0.288 um, because each gap now takes its share of
the slack left above the SRAM below it.

=======================  ========================================
Script                   Gaps, south to north (um)
=======================  ========================================
Release 2.0              1.920, 2.112, 2.016, 2.112, 1.728, 2.112
This change              1.920, 2.112, 2.016, 2.112, 2.016, 1.824
=======================  ========================================

Every gap between two SRAMs is then over 2 um, so the halo stays 2 um and the
power grid and placement are byte for byte those of the unchanged power grid
script on the same floorplan. Placement read -32.3 ps (release 2.0's run:
-39.7 ps).

A halo of 0.072 um in every die was tried first. It left stubs of the core's
M5 straps in the wider gaps, and in two of four runs (the release die and the
122.31 um stand-in) the global placement put chain-end flip-flops into the
east margin, 550 um from their tiles, which read -1,314 and -1,217 ps. The
placement is that sensitive to a small change of the grid, and nothing keeps
strip cells out of the east margin's rows.

Not run
=======

The trials stop at global route: no detailed route, no sign-off and no IR
analysis. The kit ships no layout for the fakeram SRAMs and its DRC deck has
no wide-metal spacing rule, so no DRC run judges the gaps. The floorplan and
scan target check holds them, with the column's order and its one west edge,
in ``make top-check``, which CI runs. The own checks' utilization figure comes
from the same script but takes only its utilization line, so a short gap fails
``top-check`` and not that figure.

Wiring at the column, 3.0 trial against 2.0
===========================================

The routed trial of the top at the smaller tile (61.074 x 122.310 um tile,
die 568.080 x 260.280 um, SRAM gaps 0.216 to 0.528 um, with the reset port
buffer kept) was compared with release 2.0's routed top (587.520 x 270.000
um, gaps 1.920 to 2.112 um) in the strip's west 40 um, over the full die
height. Both were read from ``final.odb``. The global routes were read from
the trial's ``global.odb`` and from the global-route stage of release 2.0
that was run in a worktree of c749122 on the same placement as its routed
top. Commands, with the databases copied out of the build folders first::

    make top-region-wiring REGION_ODB=<copy>/final.odb REGION_REPORT=<copy>/region_wiring.rpt
    make top-congestion-image CONGESTION_DIR=<copy> CONGESTION_LEFS="<SRAM LEFs> <tile LEF>" \
      CONGESTION_IMAGE=doc/images/<name>.png CONGESTION_AREA="0 95 60 150" CONGESTION_WIDTH=600

``scripts/reports/region_wiring.tcl`` decodes every routed signal and clock
net (``dbWireDecoder``), clips each segment to the box and counts each via at
its location. The supply nets are left out. Its whole-die totals match the
router's own summary (148,261 um and 81,005 vias against 148,259 um and
81,003 in the trial's routing log). The detour ratio is the routed length of
the whole net over the half-perimeter of its pin centres, summed over the
nets that have a pin or a wire in the box (nets with pins 1 um or more
apart). For nets of three pins or fewer the half-perimeter is the shortest
route, so their ratio measures detours alone. Each pin edge band runs from 2
um inside an SRAM's east edge to 10 um east of it, over the SRAM's height.
The script stops with an error on a database that holds no detailed routes
(tried on the trial's ``global.odb``).

The crowded edges
-----------------

``scripts/reports/gcell_usage.tcl`` lists the global router's capacity and
usage of every gcell and layer in the west 60 um. The router books its 25%
layer adjustment and the SRAM obstructions as usage, so an edge is over the
adjusted capacity where usage exceeds capacity. The list reproduces the
router's congestion reports exactly, 14 edges over by 16 tracks in the trial
(the log's "16 gcell edges" counts tracks) and 5 edges by 5 tracks in
release 2.0::

    over horizontal   30  191  x  17.100  y 108.870  capacity  36 usage  37  M6 +1
    over vertical     31  222  x  17.670  y 126.540  capacity  37 usage  39  M3 +1, M5 +1
    over vertical     36  222  x  20.520  y 126.540  capacity  37 usage  39  M3 +1, M5 +1

=====================================  ==========================  ==========================
Crowded gcell edges                    Release 2.0                 Trial
=====================================  ==========================  ==========================
East rim of staging 0, horizontal M6   2 (y 114.6, 117.4)          6 (y 106.6 to 118.0)
Staging 1 read pins, horizontal M6     1 (y 144.2)                 none
Gap below the weight SRAM, vertical    2 (x 16.0, 18.8; y 131.7)   7 (x 17.1 to 23.4;
                                                                   y 125.4 to 127.1)
Elsewhere, vertical                    none                        2 (19.9, 104.9 and
                                                                   29.1, 140.8)
=====================================  ==========================  ==========================

The six horizontal edges lie in the gcells at x 16.5 to 17.7 um, which cover
the last 0.7 um of staging SRAM 0, where M2 and M4 are obstructed and M6
alone carries the wires that cross the SRAM's east edge. They face the write
data pins (``wd_in``, y 103.9 to 122.1 um). The vertical edges sit at the
0.384 um gap between staging SRAM 0 and the weight SRAM, east of the weight
SRAM's corner, between the address and control pins of staging 0 (y 123.0 to
126.5 um) and the read pins of the weight SRAM (y 127.3 to 128.6 um). Release
2.0 has the same two places, with fewer edges. Every edge is over by one
track, two by two. The placed cell density beside the gap (x 19.8 to 24 um
over 14 um of height) is 51.2% in the trial and 49.6% in release 2.0, so the
cells are not the cause. The wires crossing the gap line between x 17.7 and
34 um are the cause, 677 in the trial against 650 (M3 286 against 266, M5
238 against 227, M7 153 against 157), 4% more in a column that has no cell
rows in its gaps.

.. image:: ../doc/images/rne_top_trial_global_congestion_middle.png

The pictures ``doc/images/rne_top_trial_global_congestion_middle.png`` (x 0
to 60 um, y 95 to 150 um), ``doc/images/rne_top_trial_global_congestion.png``
(the west 60 um) and ``doc/images/rne_top_2_0_global_congestion_middle.png``
(x 0 to 60 um, y 100 to 155 um) show usage over capacity per gcell, all
layers, from 95 to 105%. The SRAMs and tiles read 100% because their
obstructions are booked as usage. The red gcells are the edges above.

Routed wiring
-------------

==================================  ================  ================
West 40 um, routed                  Release 2.0       Trial
==================================  ================  ================
Box                                 40 x 270.00 um    40 x 260.28 um
Signal and clock wire               137,476.5 um      132,398.2 um
M2 / M3                             6,708.8 /         6,764.5 /
                                    37,414.6          38,259.6
M4 / M5                             11,490.4 /        10,888.4 /
                                    43,755.7          40,553.9
M6 / M7                             11,775.9 /        11,403.4 /
                                    26,331.1          24,528.5
Vias                                81,275            80,050
V1 / V2 / V3                        16,109 / 23,322   16,609 / 23,444
                                    / 16,056          / 15,965
V4 / V5 / V6                        10,453 / 8,417    10,206 / 7,964
                                    / 6,918           / 5,862
Nets with a pin in the box          5,784             5,847
Routed over half-perimeter          1.089             1.078
Nets of 3 pins or fewer             1.071             1.063
Those over 1.5 times                63                35
M5 to M7 over the SRAMs (x < 17.5)  20,767.6 um       17,761.7 um
Router violations after routing     0                 0
==================================  ================  ================

=====================  ====================  ================  ================  ===============
Pin edge band          Wire (um), 2.0 /      Vias, 2.0 /       Ratio, 2.0 /      Short nets over
                       trial                 trial             trial             1.5, 2.0 / trial
=====================  ====================  ================  ================  ===============
Reorder 0              17,208.7 / 17,324.5   5,336 / 4,959     1.066 / 1.060     11 / 0
Staging 0              22,805.7 / 22,595.6   17,090 / 16,740   1.123 / 1.110     44 / 32
Weights                3,967.9 / 3,834.6     3,794 / 3,191     1.117 / 1.109     15 / 10
Staging 1              23,013.9 / 23,227.9   17,358 / 17,047   1.126 / 1.114     19 / 27
Reorder 1              15,851.3 / 15,496.3   5,145 / 4,868     1.088 / 1.075     0 / 0
=====================  ====================  ================  ================  ===============

The nets on each SRAM's own pins show how well the pins are reached:

=====================  ======  ================  ===================
SRAM pins              Nets    Ratio, 2.0 /      Short nets over
                               trial             1.5, 2.0 / trial
=====================  ======  ================  ===================
Reorder 0              267     1.048 / 1.041     0 / 0
Staging 0              139     1.202 / 1.155     4 / 4
Weights                65      1.146 / 1.117     0 / 0
Staging 1              139     1.261 / 1.221     6 / 10
Reorder 1              267     1.106 / 1.100     0 / 0
=====================  ======  ================  ===================

The worst detours of short nets in the trial run north and south past the
weight SRAM. The router takes them west over the SRAMs on M5 to M7 in steps:

===============  ====  ========  ========  =====  ============================================
Net (trial)      Pins  HPWL um   Routed    Ratio  Pins at
===============  ====  ========  ========  =====  ============================================
``_04817_``      3     34.0      64.8      1.91   AND2 at y 130.5, buffers at y 117.9 and 151.6
``_05529_``      2     2.3       4.4       1.89   beside staging 0, y 103.5 to 105.7
``_04911_``      3     56.4      101.4     1.80   staging 0 ``wd_in[9]`` (y 106.5), drivers at
                                                  y 135.1 and 155.4
``_04805_``      3     31.2      53.6      1.72   AND2 at y 129.7, buffers at y 121.4, 152.1
``_01463_``      3     33.7      55.6      1.65   staging 1 ``rd_out[19]`` (y 139.2) to logic
                                                  at y 114.4
``_01464_``      3     43.4      70.9      1.63   staging 1 ``rd_out[20]`` (y 139.5) to logic
                                                  at y 104.6 and 109.2
===============  ====  ========  ========  =====  ============================================

In release 2.0 the worst are hold buffers into the staging input registers
beside the weight SRAM, 2.4 to 3.5 um apart and routed 3 to 4 times that
(``net1567`` 3.86, ``net1562`` 3.44, ``net1556`` 3.34, ``net1577`` 2.83).

Reading
-------

The extra crowded edges of the trial do not turn into detours or pin access
trouble. The detailed router ends with no violation in both layouts (721
violations at its first pass in the trial, 735 in release 2.0). In the west
40 um the trial has 3.7% less wire and 1.5% fewer vias in a box 3.6% lower,
a lower detour ratio overall, in every pin edge band and on every SRAM's pin
nets, and 35 short-net detours against 63. Fewer wires cross over the
column on M5 to M7. Only the staging 1 pin nets have more detours (10
against 6), and these are the read-data nets that are taken past the weight
SRAM to the logic beside staging 0.

The global route's count rises because the north-south wiring of the strip
has to pass the weight SRAM in a column with no cell rows in its gaps, and
because the gcells on the staging SRAMs' east rim have M6 alone for
horizontal wires. A routing blockage or a wider halo would take more tracks
away at both places, and the gaps hold no cells to move, so neither is
proposed. If the count is to be lowered, a partial placement blockage
(density screen) of about 35% over x 19.8 to 24 um and y 120 to 134 um,
east of the gap below the weight SRAM, would move part of the 245 cells that
stand there now (51.2% density) and free M2 and M3 for the wires passing the
gap. The same at the staging 1 read-data pins would shorten the nets
``_01463_`` and ``_01464_`` only if their logic moved north, which a screen
cannot ask for. Neither was tried. The layout can stay as it is, because
the routed trial shows no cost of the crowding.

Not run: the density screen, any change of the flow, and a DRC run on the
gaps (the kit has no layout for the SRAMs). The SRAM figures rest on the
fakeram abstracts and are estimates.
