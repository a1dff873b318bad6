=======================================
First synthesis of the tile and the top
=======================================

Both levels were synthesized at full size against the slow-corner Liberty
(SS, 0.63 V, 100 C), with LVT, RVT and SLVT cells allowed and the
functional constraints (``make synth-tile``, ``make synth-top``). The tile's
control and buffer modules were still being written, so the first run read
the RTL from the work tree before its commit. The figures moved by about 2%
over the next hour as the RTL landed, and both the first and the latest run
are given. The top holds the tile as a black box: in the first run with the
default budget at its pins, in the latest with the slow timing view of the
first routed tile.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Tile, first     Tile, latest    Top, first      Top, latest
=====================================  ==============  ==============  ==============  ==============
Cells                                  24,482          23,869          2,872           2,805
Flip-flops                             8,470           8,383           1,013           1,013
Clock gates                            214             214             9               9
Cell area (um2)                        4,357.6         4,284.2         4,663.6         4,658.6
of which SRAMs (um2)                   \-              \-              4,203.1         4,203.1
LVT / RVT / SLVT share of cells        15.9 / 75.1 /   15.5 / 75.6 /   2.4 / 96.5 /    1.8 / 96.6 /
                                       9.0%            8.9%            0.5%            0.9%
Estimated slack after layout (ps)      +3              +5              +7              +4
Setup WNS, ideal clocks (ps)           -88.5           -78.8           -58.2           -89.8
=====================================  ==============  ==============  ==============  ==============

The top's cells leave out the tile instances and count the five SRAMs. The
latest top run reads the tile's view, whose area (5,468 um2 a tile) is not
in the table. The ideal-clock figures time wires by fan-out alone and put no
buffers on wide nets, so they read lower than the estimate after layout. The
tile's first placement (its own run record) had +27.7 ps of setup slack.

Sizing
======

The number of tiles is the one that brings ``N_TILES`` times the tile's
cells plus the top's own cells nearer to the planned 494,000. The top was
synthesized at both values (the trial at 12 tiles gave 2,819 cells of its
own).

=======  ==============  =========  ========  ==============
N_TILES  Tile cells x N  Top cells  Total     Under 494,000
=======  ==============  =========  ========  ==============
16       381,904         2,805      384,709   109,291
12       286,428         2,819      289,247   204,753
=======  ==============  =========  ========  ==============

16 tiles come nearer, so ``N_TILES`` stays at 16 and the block keeps its
6.4 symbols a cycle. Both levels are well under their planned sizes: the
tile has about 6,100 cells fewer than the 30,000 of the plan, and the top
about 11,200 fewer than its 14,000.

Worst paths of the tile
=======================

With ideal clocks the tile's worst register groups are the loop stages and
the result buffer. The slack is that of the worst bit of each group
(``build/synth/rne_tile/register_groups.txt``, latest run)::

       slack  register group (worst bit)
       -78.8  u_loop.l7_update_product (u_loop.l7_update_product[0][14]$_DFF_P_)
       -74.5  u_results.g_slot (u_results.g_slot[0].g_entry[31].entry_q[0]$_DFF_P_)
       -74.4  u_loop.l1_sum_z (u_loop.l1_sum_z[0][13]$_DFF_P_)
       -72.6  u_loop.l4_reset_product (u_loop.l4_reset_product[3][20]$_DFF_P_)
       -71.2  u_loop.l1_sum_r (u_loop.l1_sum_r[0][12]$_DFF_P_)
       -64.7  u_loop.l6_candidate (u_loop.l6_candidate[3][6]$_DFF_P_)
       -62.1  u_loop.l3_gate_z (u_loop.l3_gate_z[0][6]$_DFF_P_)
       -60.2  u_loop.l1_sum_n (u_loop.l1_sum_n[0][12]$_DFF_P_)
       -53.9  u_loop.l3_gate_r (u_loop.l3_gate_r[1][6]$_DFF_P_)
       -48.3  u_input_term.out_in (u_input_term.out_in[41]$_DFF_P_)

=========================  =================================================================
Stage                      Worst path
=========================  =================================================================
L6 to L7                   ``l6_candidate`` to ``l7_update_product``, the product z (h - n)
Result buffer              ``write_data`` to every entry: a net of 128 loads that is left to
                           the layout's buffering, not logic depth
L8 to L1                   ``out_h`` and the weight registers to ``l1_sum_z``, ``l1_sum_r``
                           and ``l1_sum_n``, the recurrent products
L3 to L4                   ``l3_gate_r`` to ``l4_reset_product``, the product r m
L5 to L6                   ``l5_candidate_input`` to ``l6_candidate``, the tanh
L2 to L3                   ``l2_gate_input_z`` to ``l3_gate_z``, the sigmoid
Input terms                ``sample_dir`` to ``out_in``, the input products
=========================  =================================================================

The estimate after layout meets the clock with 5 ps to spare. Its latest
paths are the feed chain's outputs, the input term ``out_in``, L3 to L4 and
the dense partials, each within 7 ps of the period.

Equivalence and early sign-off
==============================

The tile's netlist was proved equal to its RTL in 11 s and the top's in 1 s
(``make equiv-tile``, ``make equiv-top``). Each check was seen to fail on
a copy of its netlist with one AND gate turned into an OR gate. The early
sign-off passed lock, sdc, constrained and exceptions at both levels, first
on the netlists and then on the placed DEFs, where it also passed the tap
rule (verdict SIGNOFF PARTIAL, which is the best that an early run gives).

Not checked
===========

- Synthesis does not time hold.
- The SLVT share is that of synthesis. The layout's repair swaps cells, so
  the 28% cap must be measured again on the placed and routed designs.
- The top's timing at its tile pins rests on the default budget in the first
  run and on a view of the first routed tile in the latest.
- The crossings check needs the top's final netlist and has not run.
