=======================
Release 3.0 release run
=======================

Release 3.0 is commit be0eb9c, from the second run below. The first
run, on commit 5a69011, signed off the tile and stopped the top at its
``record`` check alone.

First release run
=================

``make release THREADS=4 SIGNOFF_JOBS=7`` ran from a fresh clone of commit
5a69011 with an empty ``build/``, from 12:45 to 13:52 (4,008 s). It
synthesized both levels, laid out the tile and the top, signed both off
under the release bars, ran the own checks and wrote the hand-off views.

.. code-block:: text

   SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       14 of 19 items passed, 0 s
           fail core_area_um2: 1.4325e+05, recorded as 1.5385e+05 (within 3.08e+03)
           fail die_area_um2: 1.4786e+05, recorded as 1.5863e+05 (within 3.17e+03)
           fail power_mw: 207.44, recorded as 214.77 (within 4.3)
           fail synth_cells: 3659, recorded as 3581 (within 71.6)
           fail wire_length_um: 1.4834e+05, recorded as 1.5343e+05 (within 3.07e+03)
   SIGNOFF FAIL rne_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
   own: 66 passed, 0 failed
   views: PASS 10 of 10 figures, in build/handoff/work/check/figures.txt

Every other check of the top passed. The top's rows of ``runs/signoff.csv``
still held release 2.0's figures, which the record check compares with. A
run of the top's whole sign-off with ``--record`` on the same clone and
layout (the command refuses ``--record`` under the release bars) wrote the
3.0 figures, and commit be0eb9c carries them.

Second release run
==================

Commit be0eb9c adds the top's record (and the tile port bench, its unit
bench and the DRC coverage script, which came between the two runs).
``make release THREADS=4 SIGNOFF_JOBS=7`` ran from a fresh clone of it with
an empty ``build/``, from 14:31 to 15:35 (3,853 s), beside eight DRC runs of
further seeds at low priority. It exited with status 0.

.. code-block:: text

   SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2316 s
   SIGNOFF PASS rne_top: 31 passed; not applicable: frozen, antenna, faults
   own: 66 passed, 0 failed
   views: PASS 10 of 10 figures, in build/handoff/work/check/figures.txt
   handoff: build/handoff/manifest.txt

   # commit be0eb9cb024c044494a674803643fce288f01ae1
   # run rne_tile build/signoff/rne_tile/report.json verdict PASS, run time stamp none, report written 2026-12-25 14:50:04 UTC
   # run rne_top build/signoff/rne_top/report.json verdict PASS, run time stamp none, report written 2026-12-25 15:29:38 UTC
   # views check PASS, 10 of 10 figures passed (build/handoff/work/check/figures.txt)

Both runs gave the same layouts (SHA-256 of ``final.def`` 2d9fa197... for
the tile and 04ec5670... for the top, equal to the working build's), the
same sign-off figures and the same 66 own-check lines. The bench's runs
took 27.3 s together at the top and 6.3 s in the tile.

Figures
=======

Power, IR drop and the figures through the SRAMs are estimates, because the
SRAMs have typical views only. Release 2.0's figures are from its release run
on commit c749122.

==================================  =====================  =====================
Figure                              Release 2.0            Release 3.0
==================================  =====================  =====================
Tile outline                        63.666 x 127.170 um    61.074 x 122.310 um
Die                                 587.520 x 270.000 um   568.080 x 260.280 um
Setup at SS, tile / top             +9.7 / +55.0 ps        +9.6 / +53.6 ps
Setup at FF, tile / top             +142.6 / +232.0 ps     +136.8 / +227.4 ps
Hold at SS, tile / top              +19.7 / +16.6 ps       +14.8 / +28.1 ps
Hold at FF, tile / top              +6.0 / +5.7 ps         +4.8 / +10.1 ps
IR drop, tile VDD / VSS             0.31% / 0.36%          0.24% / 0.20%
IR drop, top VDD / VSS              1.77% / 1.43%          1.62% / 1.38%
Power at TT, tile / block           10.91 / 214.8 mW       10.45 / 207.4 mW
Cells placed, tile / top / block    28,806 / 5,251 /       26,680 / 5,434 /
                                    466,147                432,314
Top cells synthesized               3,581                  3,659
DRC stock markers, tile / top       not recorded           23,877 / 358,019
Mutants, tile (all / control)       28 / 19                28 / 19
Mutants, top (all / control)        27 / 19                27 / 19
Coverage, top lines / branches      99.32% / 98.74%        99.32% / 98.77%
==================================  =====================  =====================

Own checks of the 3.0 layouts
=============================

======================================  ========================  ========================
Own check                               Release 2.0               Release 3.0
======================================  ========================  ========================
Flat setup at SS, worst (class)         +16.5 ps (tile)           +11.8 ps (tile)
Flat hold at SS, worst (class)          +17.0 ps (port)           +14.1 ps (tile)
Flat hold at FF, worst (class)          +4.9 ps (port)            +4.5 ps (tile)
Flat hold at FF, hops / top / port /    not listed here           +41.0 / +10.2 / +15.6 /
SRAM                                                              +27.8 ps
Hold lost flat, tile SS / FF            0.0 / -0.5 ps             0.8 / 0.3 ps
Hold lost flat, top SS / FF             -0.4 / 0.7 ps             -0.3 / -0.1 ps
Skew across the array, SS / FF          81.1 / 55.9 ps            84.9 / 51.5 ps
Skew between array leaves, SS / FF      28.3 / 17.9 ps            29.9 / 19.2 ps
Tile's share of the cycle at its        229.9 ps                  236.5 ps
inputs (limit 311.1 ps)
Hold buffers, tile / top                4.18% / 1.61%             3.41% / 2.87%
SLVT cells, tile / top                  7.11% / 3.77%             8.39% / 4.84%
Chain pins aligned across channels      2,548 of 2,548            2,548 of 2,548
Utilization, tile / strip               62.03% / 56.00%           61.96% / 55.97%
Scan shift, tile chains                 16 of 523 to 524          16 of 469 to 470
Scan shift, top chains                  21 of 87 to 8,384         21 of 87 to 7,520
Four-state run, RTL and netlist         pass                      pass
======================================  ========================  ========================

The flat timing checks run every class (inside the tiles, the hops, top to
tile, tile to top, the ports and the SRAMs) at SS for setup and at SS and FF
for hold in both modes. The ``clk`` insertion delay at the port registers is
514 ps at SS, 380 ps at TT and 303 ps at FF (``rne_top_clocks.txt``; 520,
387 and 310 ps in release 2.0). The IR drop of the two levels together is
1.86% of VDD and 1.58% of VSS against the block's 3% share.

Hand-off
========

The hand-off wrote both GDS, both abstracts, the Liberty views of both
levels (each corner in a session of its own), the netlists, the parasitics,
the constraints of both modes, the scan description, the power table
(188.4 mW at TT, an estimate) and the manifest. The views' check passed all
10 figures: the slow view's port slacks lie within 19.2 ps of the sign-off's
(``reg_rdata[12]`` hold), the typical within 12.5 ps and the fast within
8.8 ps, against the bar of 25 ps. Release 2.0's miss on ``reg_rdata[29]``
does not recur on these views, whose wrapper is unchanged.

DRC over further seeds
======================

Besides the release run's own draw, nine further seeds ran through the
sign-off's ``drc`` check on the same layout, so that every 10 um window of
the strip's west 40 um (135 windows: the SRAM column, its gaps and the logic
at its pins) was checked. All ten runs passed with no marker of a judged
rule, and together they covered 1,318 of the die's 1,539 windows. The
markers that the check counts lie in the 15 rules that stock blocks break
too; their classes in the band are listed in ``runs/drc_coverage.rst``
(Runs on the release layout).

Not run
=======

LVS and DRC of the SRAMs' insides, which are black boxes in the kit. The
top's 221 windows that none of the ten draws took, all east of the band
(over the tiles, the channels between them and the east margin). No further
seeds of the tile's DRC were run on the 3.0 tile beyond the sign-off's own
draw of 36 of its windows in each run.
