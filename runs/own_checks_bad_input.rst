==========================================
Own checks on the first final layouts
==========================================

The project's own checks (``make own-checks``, ``scripts/checks/checks.mk``)
cover what the sign-off command does not judge: flat timing of the
assembled array, the chain pin report, the hold buffer and SLVT shares,
utilization at the floorplan, a scan shift through every chain and a
four-state run after reset. Each was run on the final databases of the
tile (commit d8470b1) and the top (commit 2b8f744), and each was seen to
fail once on an input that was broken on purpose. The broken inputs are
kept under ``build/checks/bad`` and are not committed.

Results on the final layouts
============================

============================  ======  ==================================================================
Figure                        Result  Value
============================  ======  ==================================================================
Setup on every hop, SS        PASS    +393.9 ps (chain end to column 0, feed, func)
Hold on every hop, SS         PASS    +81.3 ps (column 0 to chain end, return, both modes)
Hold on every hop, FF         PASS    +49.0 ps (column 0 to chain end, return, both modes)
Tile share of the hop         PASS    229.1 ps of 311.1 ps, input side, behind the hold buffers
Leaf skew with derates        PASS    27.6 ps at SS, 17.0 ps at FF, limit 40 ps
Array skew with derates       PASS    80.4 ps at SS, 61.6 ps at FF, limit 100 ps
Chain pin pairs aligned       PASS    2548 of 2548, gap 5.022 um between pin shapes
Hold buffers, tile / top      PASS    4.18 % / 4.67 % of standard cell area, limit under 8 %
SLVT, tile / top              PASS    7.11 % / 2.56 % of cells, limit 28 %
Utilization at the floorplan  PASS    tile 62.03 %, top strip 55.96 %
Scan shift, tile              PASS    16 chains of 523 to 524 flops
Scan shift, top               PASS    21 chains: 8,376 to 8,384 flops through the tiles, 231 and 232
                                      on clk and 83 on reg_clk in the strip
Control outputs after reset   PASS    RTL and synthesized netlists, 4,032 clk and 897 reg_clk edges
============================  ======  ==================================================================

The setup and hold figures are the worst over every hop of the mode: 16
feed, 16 reset and 16 return hops a mode, and in shift also the 28 scan
hops between tiles and the two turns at the east end. The top's hold
buffer share counts the strip's standard cells alone, without the SRAMs and
the tiles.

The top before it (routed at the earlier strap pitch) missed the array
skew: 117.8 ps with derates at SS, from the chain ends' flops late against
column 5's early, where the tiles alone gave 85.8 ps. The chain ends hang
from the chain-end leaf through four delay buffers and a local tree, and
the derate on that long branch carried the figure over the limit. On the
layout above the same branch gives 80.4 ps.

The top's scan shift runs in the four-state simulator. Verilator's build
of the 16 tiles and the strip was still elaborating after 15 minutes at
10.7 GB, and a hierarchical build, which would keep one copy of the tile,
refuses the delays on the flip-flop outputs. The tile's shift runs in
Verilator (4 minutes to build, 3 s to run); the top's takes 5 s.

Flat timing on a bad input
==========================

The top as first placed (before its clock tree, every tile on the clock
port's net) was timed without parasitics for its own nets::

    flat: FAIL flat_timing_inputs  cannot read FLAT_TOP_SPEF (build/rne_top/placed.spef)
    flat: PASS flat_timing_setup_ss_func  +116.3 ps on hop g_row[1].g_column[0] -> u_chain_end (return)
    flat: FAIL flat_timing_hold_ss_func  -93.8 ps on hop g_row[0].u_chain_end -> [0] (feed)
    flat: FAIL flat_clock_skew_leaves_ss  no array tree: clk clocks every tile and chain end
    flat: FAIL flat_clock_skew_array_ss  537.9 ps with derates over 134248 registers ...
    flat: slow func FAILED (4)

The session exited with status 1.

Pin alignment on a bad input
============================

One south tile (column 3) was moved up by one M4 track (48 nm) in a copy of
the placed top DEF::

    pins: g_row[0] [2] -> [3] res_in_beat[0] / res_out_beat[0]: off by 0.048 um
    pins: FAIL pin_alignment  364 of 2548 chain pin pairs misaligned across 14 channels, gaps 5.022 to 5.022 um, worst offset 0.048 um

Exit status 1.

Cell mix on a bad input
=======================

In a copy of the tile's final DEF every RVT cell was made SLVT and every
cell named by synthesis was renamed as a hold buffer::

    cells: FAIL cell_mix_hold_rne_tile  36.08 % of cell area in 18149 hold buffers (1998.8 of 5539.8 um2), limit under 8 %
    cells: FAIL cell_mix_slvt_rne_tile  81.74 % of 29662 cells are SLVT, limit 28 %

A missing DEF gives::

    cells: FAIL cell_mix_rne_tile  cannot read the layout: [Errno 2] No such file or directory: 'build/checks/bad/missing.def'

Both exited with status 1. A hold buffer is a cell whose instance name is
``hold`` followed by digits, the name that the flow's hold repair gives to
each buffer it inserts; the checked DEFs have no other such name.

Utilization on a bad input
==========================

Every row of a copy of the tile's floorplan DEF was lengthened from 1,159
to 1,280 sites, which widens the core by 6.5 um::

    utilization_rne_tile	FAIL	utilization 56.17 % at the floorplan, target 62.0 %

The floorplan target check exited with status 1, and the figure was taken
from its utilization line.

Scan shift on bad inputs
========================

The first run of the tile's bench, on the kit's models as they are, failed
on every chain: the output repeated the input after 255 to 275 cycles
instead of 523 or 524. The clock tree's buffers and the clock gates are
zero-delay in simulation, so a flop behind more of them took its
neighbour's new value in the same edge. The run-time copies of the models
now give each flop output 100 ps, and the bench passes.

With the traced length of chain 5 raised from 524 to 525 in a copy of the
chain file::

    scan: chain 5: 134 of 256 bits wrong after 525 flops (not inverting); the output repeats the input after 524 cycles
    scan: FAIL 1 of 16 chains do not shift the pattern through their traced length

With the ``SI`` pin of ``u_loop.l4_reset_product[2][3]`` tied low in a copy
of the tile's netlist, the trace stops before the bench is built::

    scan: FAIL cannot trace the chains: the chain ends after 523 flops at ['feed_out_data[10]'], not at scan_out_e[5]

Both exited with status 1.

Reset check on a bad input
==========================

In a copy of the top's synthesized netlist the flip-flop behind
``llr_valid`` was fed from its own output, so that no reset reaches it::

    xprop: llr_valid is x at 28925
    xprop: FAIL llr_valid unknown at 4032 of 4032 clk edges, reg_ack unknown at 0 of 897 reg_clk edges after the resets

The simulator exited with status 1.

Not checked
===========

- The kit's extraction rules have one corner, so the SS session reads the
  same parasitics as the FF session; neither reads a max or min RC corner.
- The tile's share of the hop is measured on the seven tiles whose east
  outputs reach a neighbour; the last column's outputs end in the margin.
- 210 flops of the last tiles' return input stage have their clock gate
  held off by the tied ``res_in_valid``, so they have no clock arrival and
  are left out of the skew figures.

Spare cells on bad inputs
=========================

The spare-cell check (``scripts/checks/spares.py``, keys ``spares_*``) reads
a level's final DEF with the kit's LEFs and judges the following:

- Every ``spare_*`` cell has a known name, a master at x1 or larger that is
  neither barred (``*xp*``, ``*x1p*``) nor sequential, and a FIXED status
  (the flow's FIRM is written as FIXED). Every logic spare has each input on
  its island's ``spare_<island>_hi`` or ``_lo`` net and its output open,
  every island has its TIEHI and TIELO, and the open tie island ``reg``
  holds both kinds.
- In the tile, the logic spares are at least 0.9 % of the own placed cells
  (fill, decaps, taps and spares left out), and no point of the core rows,
  sampled every 0.5 um along the middle of each row, is more than 20 um
  from a logic spare.
- In the top, at least 64 NOR2x1, 32 AND3x1 and 32 OR2x2 stand within 20 um
  of the flip-flops behind ``llr_data`` (traced from each port through
  buffers and inverters), at least two open TIEHI and two open TIELO stand
  within 20 um of the box of the ``u_registers`` cells, and no point of the
  strip's rows outside the macros is more than 20 um from a logic spare.
  The revision field's ties are left out of the register block's box,
  because they are placed by a step of their own.
- Every open output of a spare and of the revision field keeps an access
  point that no wire covers. An access point is where an M2 track crosses
  one of the pin's M1 shapes, at the shape's x centre. It is covered when an
  M2 wire, patch or via enclosure, or a V1 or V2 cut, of any net overlaps a
  square of 27 nm either side of the point (half the M2 width plus the M2
  spacing). Routing blockages are not counted as wires. A DEF without
  routing fails this figure.

The wire decoding was compared with KLayout's DEF reader on every access
point of both layouts below (1,830 in the tile, 2,106 in the top), and the
two agreed on each one. The pin shapes were compared with OpenROAD's pin
boxes for the 300 spare outputs of the tile in the N, FS, S and FN
orientations, with no difference.

On the first layouts with spare cells (tile final DEF with sha256
6ed0cb1a..., top d2f96cae...), ``make check-spares`` gave:

=============================  ======  ==========================================================
Figure                         Result  Value
=============================  ======  ==========================================================
Spares, tile                   PASS    270 logic spares in 15 islands and 30 ties
Share of own cells, tile       PASS    1.01 % of 26,853 cells, at least 0.9 %
Spread, tile                   PASS    14.30 um at most from a core row point, limit 20 um
Free access, tile              PASS    0 of 270 open outputs without a free access point
Spares, top                    PASS    236 logic spares in 25 islands and 58 ties
Spares near ``llr_data``       PASS    68 NOR2x1, 34 AND3x1 and 34 OR2x2 within 20 um of the
                                       96 flip-flops
Open ties near the registers   PASS    4 TIEHI and 4 TIELO within 20 um
Spread, strip                  PASS    16.62 um at most from a strip row point, limit 20 um
Free access, top               PASS    0 of 252 open outputs (244 spare, 8 revision tie)
                                       without a free access point
=============================  ======  ==========================================================

Each run takes under 10 s. The broken inputs below are copies of the same
DEFs, kept under ``build/checks-spares-dev/bad`` and not committed. Every
run exited with status 1.

In the tile, input B of ``spare_g07_3`` was taken off ``spare_g07_lo``::

    spares: FAIL spares_rne_tile  1 miss: spare_g07_3/B on no net, not on spare_g07_hi or spare_g07_lo

In the tile, ``spare_g07_0`` was made a NAND2xp5, ``spare_g07_1`` a
DFFHQNx1, and ``spare_g07_2`` was marked PLACED::

    spares: FAIL spares_rne_tile  5 misses: spare_g07_0: NAND2xp5_ASAP7_75t_L is barred or below x1; spare_g07_1: DFFHQNx1_ASAP7_75t_L is sequential; spare_g07_1/CLK on no net, not on spare_g07_hi or spare_g07_lo ...

The report lists the other two misses, ``spare_g07_1/D on no net`` and
``spare_g07_2: PLACED, not fixed``.

In the tile, the islands ``g07`` and ``g10`` were deleted with their tie
nets::

    spares: FAIL spares_share_rne_tile  234 logic spares are 0.87 % of 26853 own placed cells, at least 0.9 %
    spares: FAIL spares_spread_rne_tile  21.75 um from the core row point 31.04,73.03 um to the nearest of 234 logic spares (54329 points at 0.5 um), limit 20 um

With ``g07`` alone deleted, the share (0.94 %) and the spread stay within
their limits.

In the tile, an M2 segment of ``spare_g07_lo`` was laid over each of the
five access points of ``spare_g07_3/Y``::

    spares: FAIL spares_access_rne_tile  1 of 270 open outputs (270 spare, 0 revision tie) have no access point free of M2 and vias; 269 have one, as spare_g07_3/Y

In the tile, one via of ``spare_g07_lo`` was renamed to a via that no LEF
or DEF defines::

    spares: FAIL spares_rne_tile  cannot read the layout: net spare_g07_lo: unparsed wiring at 'VIA99'

In the top, the eight NOR2x1 of islands ``llr00`` and ``llr01`` were
deleted::

    spares: FAIL spares_llr_rne_top  60 NOR2x1, 34 AND3x1, 34 OR2x2 within 20 um of the 96 llr_data flip-flops, at least 64 NOR2x1, 32 AND3x1, 32 OR2x2, short of 4 NOR2x1; llr island cells at most 3.05 um away

In the top, the four TIEHI spares of island ``reg`` were deleted::

    spares: FAIL spares_rne_top  1 miss: island reg: open ties of one kind only (TIELO)
    spares: FAIL spares_register_ties_rne_top  0 TIEHI and 4 TIELO open spares within 20 um of the register block, at least 2 of each

The top's placed DEF, which holds no routing, with ``--routed`` as make
gives it::

    spares: the DEF holds no routing, so free access is not judged
    spares: FAIL spares_access_rne_top  no routed net in build/checks-spares-dev/snap/top_placed.def

An earlier top layout, which has no spare cell, and a missing DEF give::

    spares: FAIL spares_rne_top  no spare cell (spare_*) in the layout
    spares: FAIL spares_rne_top  cannot read the layout: [Errno 2] No such file or directory: 'build/checks-spares-dev/bad/missing.def'

Not checked: the check reads the cells' M1 pin shapes from their LEFs, not
from the GDS, and counts only M2, V1 and V2 shapes as covering an access
point. It does not judge the spares' input pins, which are reached through
their tie nets, and it does not look for an M3 or higher path to an
access point.

Revision field on bad inputs
============================

The revision check (``scripts/checks/revision.py``, keys ``revision_*``)
reads the top's final DEF and ``MASK_REVISION`` from
``rtl/top/rne_control_registers.sv``. For each of the eight bits it judges
that the TIEHI and the TIELO of the bit are both there, that exactly one
drives a load, through buffers and inverters alone and with no second
driver on the way, and that the other's output is open. It also judges
that the two cells stand in one row at most 1 um apart and are fixed, and
that the byte read from the driving ties (an inverter on the way flips the
bit) equals ``MASK_REVISION``.

On the top above (d2f96cae...), ``make check-revision`` gave:

============================  ======  ==========================================================
Figure                        Result  Value
============================  ======  ==========================================================
Ties of every bit             PASS    one tie a bit drives one AO221 or AO332 input, no buffer
Pairs side by side            PASS    8 pairs abutting in one row, all fixed
Value                         PASS    0x01, MASK_REVISION 0x01
============================  ======  ==========================================================

The run takes under a second. ``make check-revision`` was also run with
``CHECK_TOP_DEF`` set to the first broken copy below, and ``misses.py``
then listed ``revision_value_rne_top`` as failing. Every run exited with
status 1.

Bit 0's load was moved from its TIEHI to its TIELO, so the byte reads
0x00::

    revision: FAIL revision_value_rne_top  the ties give 0x00, MASK_REVISION is 0x01

Bit 3's open TIELO was moved 5 um east::

    revision: FAIL revision_pairs_rne_top  1 miss: bit 3: the ties are 5.000 um apart

Bit 5's driving TIELO was taken off its net::

    revision: FAIL revision_ties_rne_top  1 miss: bit 5: neither tie drives a load
    revision: FAIL revision_value_rne_top  bit 5 cannot be read, MASK_REVISION is 0x01

The same earlier top and a missing DEF give::

    revision: FAIL revision_rne_top  no revision tie cell (u_registers.u_revision.g_bit[*].g_tie.u_tie_hi/lo) in the layout
    revision: FAIL revision_rne_top  cannot read the inputs: [Errno 2] No such file or directory: 'build/checks-spares-dev/bad/missing.def'

Not checked: the synthesized names are flat, so the check cannot tell which
register input each load belongs to, and it does not check that a bit
reaches its own bit of the ID register.

Hold buffer share, every stage that inserts for hold
====================================================

The hold buffer share counts the cells of every stage that inserts buffers
for hold: the hold repair of both levels (``holdN``) and the tile's padding
of clock gate enables (``gate_holdN``). It also counts every delay cell
(``HB*``) under any other name, because the hold repair resizes cells as
well as inserting them, and the layout does not show which repair chose a
cell's size. Every other buffer and delay cell must have a name of a known
origin (clock trees, scan enable tree, port and scan output buffers, setup
repair, slew, load and length repair, spares), or the check fails. Up to
commit 5d48273 the check counted ``holdN`` alone.

The layouts of release 3.1 were built again from commit 5d48273 (the
design of 9dde6c0) with ``make tile-final`` and then ``make top-final``,
four threads. Both ``final.def`` files equal the release run's (SHA-256
b93f8c9a... and 5deafc76...). ``make check-cell_mix`` on commit d53306f
gave::

    cells: PASS cell_mix_hold_rne_tile  3.60 % of cell area in 2325 hold buffers (181.8 of 5045.7 um2: 2324 by the hold repair, 1 by the clock gate enable padding, 0 delay cells under other names), limit under 8 %
    cells: PASS cell_mix_hold_rne_top  4.98 % of cell area in 634 hold buffers (40.4 of 810.5 um2: 256 by the hold repair, 0 by the clock gate enable padding, 378 delay cells under other names), limit under 8 %

The check as it stood before gave 3.60% and 2.25% on the same layouts. The
top's 378 delay cells under other names carry the names of the setup repair
(231), the port buffers (135) and the slew and length repair (12); they
appear at the clock tree stage, where the delay cells are first allowed and
where the setup repair resized 1,543 cells and the hold repair 5. How many
of them the hold repair chose is not known, so all are counted.

Bad inputs, made by ``scripts/checks/bad_add_cells.py`` from the two
``final.def`` files above and kept under ``/var/cache`` (not committed),
were given to the check before the change (``git show
5d48273:scripts/checks/cell_mix.py``) and after it:

* The tile with 4,000 BUFx2 LVT cells named ``gate_holdN`` added, as if the
  enable padding had grown. Before: ``PASS cell_mix_hold_rne_tile 3.40 %
  ... in 2324 hold buffers (181.7 of 5337.3 um2)``, exit 0. After::

    cells: FAIL cell_mix_hold_rne_tile  8.87 % of cell area in 6325 hold buffers (473.4 of 5337.3 um2: 2324 by the hold repair, 4001 by the clock gate enable padding, 0 delay cells under other names), limit under 8 %

  exit 1.
* The top with 600 HB1xp67 RVT cells named ``rebufferN`` added. Before:
  ``PASS cell_mix_hold_rne_top 2.16 % ... in 256 hold buffers (18.3 of
  845.5 um2)``, exit 0. After::

    cells: FAIL cell_mix_hold_rne_top  8.92 % of cell area in 1234 hold buffers (75.4 of 845.5 um2: 256 by the hold repair, 0 by the clock gate enable padding, 978 delay cells under other names), limit under 8 %

  exit 1.
* The tile with one BUFx2 named ``ecobufN``, a name of no known origin::

    cells: FAIL cell_mix_rne_tile  1 buffers or delay cells of no known origin, as ecobuf9000000 (BUFx2_ASAP7_75t_L); name their stage in HOLD_STAGES or OTHER_ORIGINS

  exit 1.

Not checked: the names are the only sign of a cell's origin. A hold stage
that named its buffers like one of the other origins would be counted only
if it used delay cells.
