==============================
Top: release 2.0 layout runs
==============================

The top was laid out again from the RTL with the memory test unit in it
(synthesis: 3,581 cells counted by the sign-off command, 1,118 of them
registers). The tile is release 1.0's: its layout in the working build has
``final.def`` SHA-256 61856090, the same as a clone of commit 9460481 builds.
Each run below is the whole top flow from the floorplan to GDS on four
threads, judged at placement and global route before its detailed route was
read. Runs repeat exactly: run F, the flow of run C again, wrote the same
``final.def``.

Floorplan
=========

The floorplan script sized the strip from the new netlist, with no change of
setting.

=======================  ==========================  ==========================
Figure                   Release 1.0 (9460481)       Release 2.0
=======================  ==========================  ==========================
Strip cells (scan area)  531.2 um2                   630.5 um2
Strip                    31.968 um at 55.99%         32.616 um at 56.00%
Die                      586.656 x 270.000 um        587.520 x 270.000 um
Die area                 158,397 um2                 158,630 um2 (goal 159,100)
Chains 16 to 19, 20      231, 232, 231, 232, 83      256, 257, 257, 257, 87
=======================  ==========================  ==========================

The unit adds 99.3 um2 of synthesized cells, which widens the strip by
0.648 um and the die by two steps of the 0.432 um macro grid. The scan flow
stitched the unit's 101 ``clk`` flip-flops into chains 16 to 19 and the four
held write data flip-flops into chain 20, with the chains within one flop of
each other.

Runs
====

Run A took the flow of release 1.0 unchanged. It routed clean with +53.5 ps
of setup and +6.5 ps of hold in the flow's view, but its sign-off (no DRC)
failed ``structure``, because the register port's write data bits 31 to 28
are now read and still stood on the unread-input list, and ``electrical``,
because ``reg_rst_n`` reached the reset synchronizers and the bypass cell
with no port buffer. In release 1.0 a slew buffer of repair happened to sit
there. The SRAM inputs' drivers stood 20 to 83 um from their pins on
average, and the unit's flip-flops sat east of the register logic (centroid
x 27.1 um against 26.2 um).

Run B moved every SRAM input's single-load driver beside its pin after the
timing-driven placement and kept the unit's flip-flops in a band at the
SRAMs' halo. The band was the same strip of rows as the moved drivers, and
the legalizer pushed them out of it, and ``improve_placement`` drew the rest
back towards their inputs.

Run C put the band (3.24 um wide) 2.16 um east of the halo, behind a column
for the moved drivers, and held the moved drivers ``FIRM`` while the
placement was improved. Every driver of reorder SRAM 1 and 128 of 138 of
reorder SRAM 0 stood within 5 um of its pin after placement. Setup at
placement read -39.7 ps with ideal clocks, on the scheduler's address adder
(unchanged RTL), and the tree and route stages repaired it to +45.9 ps in
the flow's view. Global routing left 10 gcell edges over the adjusted
capacity, all with free tracks (release 1.0: 3), in the strip beside the
weight SRAM, and detailed routing ended with no violation.

Run D dropped the band. Setup was +44.4 ps, but 30 gcell edges were over the
adjusted capacity and the unit's flip-flops went back east of the register
logic.

Run E moved the selects before the timing-driven placement and held them
there. Only 48 SRAM inputs had a single-load driver at that point, and the
placer's rebuffers then drove the pins from up to 120 um away, so it was
dropped.

Run C's flow was committed (835b8ec).

Why most selects serve two SRAMs
================================

Synthesis merges the identical selects of the two staging wrappers, and of
the two reorder wrappers, so in the synthesized netlist 64 of each staging
SRAM's 74 inputs and 128 of each reorder SRAM's 138 (the write data) share
one driver with the other SRAM of the pair. A shared select cannot stand beside both pins,
so the placer puts it on the path between them. In the final layout the
repair buffers between select and pin decide what stands at the pin
(``make top-sram-inputs``):

.. code-block:: text

   SRAM                                     inputs beside shared  mean_um   max_um
   u_loader.u_ram.u_macro                       36      7     25     17.7     53.3
   u_reorder.g_parity[0].u_ram.u_macro         138     90      5     25.2    106.5
   u_reorder.g_parity[1].u_ram.u_macro         138     87      0     30.5    111.0
   u_staging.g_parity[0].u_ram.u_macro          74     10     64     30.1     47.2
   u_staging.g_parity[1].u_ram.u_macro          74     10     64     24.6     46.1

Every SRAM path meets timing in the sign-off and in the flat check (below),
so the distance costs no slack here. Splitting the shared selects would need
a select for each SRAM in the netlist, a change that this release does not
make.

Sign-off in the working build
=============================

A whole sign-off run of the top on run C's layout, after a whole run of the
tile on its layout in the same build, gave SIGNOFF PASS with 30 checks
(``--record``, which wrote the top's rows of ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 2120 s
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   figures: synth_cells=3581 die_area_um2=1.5863e+05 power_mw=214.77 setup_slack_ns=0.055002 hold_slack_ns=0.005684
   SIGNOFF PASS rne_top: 30 passed; not applicable: frozen, antenna, faults, record

=======================  ======================  ======================
Figure                   Release 1.0             Release 2.0, run C
=======================  ======================  ======================
Setup at SS              +31.9 ps                +55.0 ps
Hold, worst corner       +3.9 ps                 +5.7 ps
Power at TT (estimate)   214.6 mW                214.8 mW
Wire length              118,301 um              153,426 um
Timed endpoints          10,562                  11,232
=======================  ======================  ======================

The wire length grows by 30%, more than the unit's share of the cells. The
unit drives and reads all four SRAMs (424 test nets into the selects and
384 read bits), and the moved drivers carry the selects' inputs to the SRAM
edge.

Not done
========

The hold figures above are the sign-off's over both corners; the per-corner
figures and the flat timing are in the release 2.0 run's record. The 1.0
departure (the strip's tree hung from the chain-end leaf) was kept, and no
run with a root of its own was made for 2.0.
