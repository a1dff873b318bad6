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
