=======================
Release 3.1 release run
=======================

Release 3.1 is commit 9dde6c0. ``make release THREADS=4 SIGNOFF_JOBS=7``
ran from a fresh clone of it with an empty ``build/`` and an empty HOME,
from 21:41 to 22:34 (3,161 s), beside four DRC runs of further seeds at low
priority. It synthesized both levels, laid out the tile and the top, signed
both off under the release bars, ran the own checks and wrote the hand-off
views. It exited with status 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 727 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1870 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rne_top: 31 passed; not applicable: frozen, antenna, faults
   own: 78 passed, 0 failed
   views: PASS 10 of 10 figures, in build/handoff/work/check/figures.txt

An earlier start of the same command, on the same commit, was stopped after
the tile's sign-off. The clone had no copy of the locked limits beside it,
so ``lock`` read N/A and compared nothing. The run above had them, and
``lock`` passed at both levels.

Layouts
=======

Both ``final.def`` files equal those of the working build that the layout
record, the own checks and the further DRC seeds read: SHA-256 b93f8c9a...
for the tile and 5deafc76... for the top. The PINS sections of both, and
the tile's abstract, equal release 3.0's. The top's abstract
(``rne_top.lef``) is the same file as release 3.0's.

Results beside release 3.0
==========================

================================================  ======================  ======================
Figure                                            Release 3.0 (be0eb9c)   Release 3.1 (9dde6c0)
================================================  ======================  ======================
Sign-off, tile and top (checks passed)            PASS (28), PASS (31)    PASS (28), PASS (31)
Setup at SS (tile, top)                           +9.6, +53.6 ps          +19.5, +74.5 ps
Setup at FF (tile, top)                           +136.8, +227.4 ps       +148.9, +245.2 ps
Hold at SS (tile, top)                            +14.8, +28.1 ps         +17.4, +30.2 ps
Hold at FF (tile, top)                            +4.8, +10.1 ps          +5.1, +9.6 ps
Tile cells synthesized, placed                    22,445, 26,680          22,445, 27,154
Top cells synthesized, placed                     3,659, 5,434            3,663, 5,618
Block cells placed (16 tiles + top)               432,314                 440,082
Spares (tile, top), revision tie cells            none                    300, 294, 16
Power at TT, sign-off (estimate)                  207.4 mW                208.1 mW
Static IR drop, tile (VDD, VSS)                   0.24%, 0.20%            0.30%, 0.22%
Static IR drop, top (VDD, VSS, estimate)          1.62%, 1.38%            1.40%, 1.38%
Wire length (tile, top)                           157,680, 148,337 um     157,879, 146,112 um
DRC stock markers (tile, top)                     23,877, 358,019         24,109, 358,933
Mutants, tile (all, control)                      28 of 30, 19 of 20      28 of 30, 19 of 20
Mutants, top (all, control)                       27 of 30, 19 of 20      27 of 30, 19 of 20
Coverage, lines and branches (top)                99.32%, 98.77%          99.32%, 98.77%
================================================  ======================  ======================

The mutant draws of both levels left the same survivors as release 3.0's:
three in the tile (``u_sequencer.result_step``, ``u_results.tag`` and the
beat count's reset value, the last in control logic) and four in the top.
The top's synthesized cell count is the sign-off's figure, without tie
cells and buffers counted apart as synthesis does.

Own checks beside release 3.0
=============================

=========================================================  ======================  ======================
Own check                                                  Release 3.0             Release 3.1
=========================================================  ======================  ======================
Flat setup at SS, worst class                              +11.8 ps (tile)         +12.9 ps (tile)
Flat hold at SS, worst class                               +14.1 ps (tile)         +17.7 ps (tile)
Flat hold at FF, worst class                               +4.5 ps (tile)          +6.1 ps (tile)
Flat hold at FF, hops / top / port / SRAM                  +41.0 / +10.2 / +15.6   +39.0 / +13.8 / +11.1
                                                           / +27.8 ps              / +24.2 ps
Tile's share of the cycle at its inputs (limit 311.1 ps)   236.5 ps                201.6 ps
Hold lost flat at SS (tile, top)                           0.8, -0.3 ps            -0.3, -2.3 ps
Hold lost flat at FF (tile, top)                           0.3, -0.1 ps            -1.1, -1.5 ps
Skew across the array, between leaves (SS)                 84.9, 29.9 ps           86.7, 30.6 ps
Skew across the array, between leaves (FF)                 51.5, 19.2 ps           52.0, 19.5 ps
``clk`` insertion at port registers (SS, TT, FF)           514, 380, 303 ps        489, 364, 290 ps
Hold buffers, share of cell area (tile, top)               3.41%, 2.87%            3.60%, 4.98%
SLVT cells (tile, top)                                     8.39%, 4.84%            7.76%, 4.36%
Chain pins aligned                                         2,548 of 2,548          2,548 of 2,548
Utilization at the floorplan (tile, strip)                 61.96%, 55.97%          61.96%, 55.94%
Final utilization, with and without spares (tile)          \-                      69.37%, 68.96%
Final utilization, with and without spares (strip)         \-                      57.73%, 57.45%
Scan shift (tile, top)                                     16 of 469 to 470,       16 of 469 to 470,
                                                           21 of 87 to 7,520       21 of 87 to 7,520
Four-state run, RTL and netlist                            pass                    pass
Spares: count, kinds, ties, open outputs, fixed            \-                      pass, both levels
Spares: share of the tile's own cells                      \-                      1.01% (at least 0.9%)
Spares: farthest core point (tile, strip)                  \-                      14.30, 16.65 um
Spares within 20 um of ``llr_data``'s registers            \-                      68 NOR2x1, 34 AND3x1,
                                                                                   34 OR2x2
Spare tie cells beside the register block                  \-                      4 TIEHI, 4 TIELO
Open outputs without a free access point                   \-                      0 of 270, 0 of 252
Revision field: tie per bit, partner beside it, value      \-                      8 of 8, 8 of 8, 0x01
=========================================================  ======================  ======================

"Hold lost" is the level's own hold less its hold in the flat run, against
the flow's margin of 5 ps. A negative figure means the assembled block
reads more hold than the level alone. The ``clk`` insertion comes from the
hand-off's clock figures (``rne_top_clocks.txt``), the mean at the
registers on port paths. The IR drop of the two levels together, from the
sign-off runs, is 1.70% of VDD and 1.60% of VSS against the block's 3% share
(3.0: 1.86% and 1.58%).

The hold buffer share of release 3.1 in the table comes from the own check
as changed in commit d53306f, run on layouts built again from 5d48273 whose
``final.def`` files equal this run's. It counts every buffer that a hold
stage inserts and every delay cell. This run's own check, like release
3.0's (3.41%, 2.87%), counted the hold repair's buffers alone and gave
3.60% and 2.25% (Own checks on the first final layouts, section Hold buffer
share, every stage that inserts for hold).

Hand-off
========

``make handoff`` wrote both GDS, both abstracts, the timing views of both
levels one corner a session, the netlists, the parasitics, the constraints,
the scan description, the power table and the clock figures, and the
manifest names commit 9dde6c0 and both PASS verdicts. The views' check
passed 10 of 10. The worst port slack of a top view lies 15.2 ps from the
sign-off's, on the hold of ``reg_rdata[1]`` in the slow view, within the
25 ps bar. The power table gives 189.1 mW at the workload and TT (3.0:
188.4 mW).

Not covered by this run
=======================

The run's own DRC draws cover 36 of the tile's 91 windows and 308 of the
top's 1,539. The further seeds are recorded in ``runs/drc_coverage.rst``.
The spares drive nothing, so no bench and no scan pattern exercises them.
