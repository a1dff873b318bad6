=====================
Release 1.0 run
=====================

``make release THREADS=4 SIGNOFF_JOBS=10`` was run once in a fresh clone of
commit 9460481 (``/var/cache/rne/rel1``), with an empty ``build/`` folder,
from 06:57 to 07:48 on the 15-core machine, while two DRC coverage runs
shared it. It synthesized both levels, laid out the tile and then the top,
ran the sign-off command with ``--release`` on the tile and then on the top,
ran the project's own checks and built the hand-off views. It exited 0.

Both levels reached the same DEFs as the working build of commit 6d6ce8e
(equal SHA-256 of ``final.def``), and the routed pictures drawn from the
release build equal the committed ones.

Sign-off
========

Tile (``signoff run signoff/rne_tile.toml --release -j 10``)::

    PASS  slack        30 of 30 items passed, 117 s
    PASS  drc          3 of 3 items passed, 503 s
            note: the deck ran on 36 of the die's 91 windows; --seed draws others
    PASS  gatesim      4 of 4 items passed, 568 s
    PASS  mutants      2 of 2 items passed, 606 s
    PASS  ir           2 of 2 items passed, 1081 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top (``signoff run signoff/rne_top.toml --release -j 10``)::

    PASS  slack        39 of 39 items passed, 23 s
    PASS  crossings    9 of 9 items passed, 36 s
    PASS  gatesim      8 of 8 items passed, 205 s
    PASS  ir           2 of 2 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1512 s
            note: the deck ran on 331 of the die's 1652 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rne_top: 31 passed; not applicable: frozen, antenna, faults

Both reports say ``"release": true`` and list no check as not run. The
figures lay within the record's 2% (``record`` passed), so
``runs/signoff.csv`` was not renewed.

=========================  ==================  ==================
Figure                     Tile                Top
=========================  ==================  ==================
Setup, SS                  +9.7 ps             +31.9 ps
Hold, worst of SS and FF   +6.0 ps (FF)        +3.9 ps (FF)
IR drop, VDD and VSS       0.31%, 0.36%        1.77%, 1.43%
Power at the workload, TT  10.9 mW             214.6 mW
Die                        8,096.4 um2         158,397 um2
Cells, synthesized         23,869              2,874
Cells, placed              28,806              4,390
Mutants, all and control   28 of 30, 19 of 20  26 of 30, 19 of 20
Lines and branches         100%, 100%          99.70%, 99.26%
Bench simulation           2.6 s               9.6 s
=========================  ==================  ==================

The top's IR drop and power are estimates, because they rest on the
specified SRAM power and the SRAMs' typical view.

Own checks and views
====================

``make own-checks`` gave 66 of 66 figures passing, among them::

    own: PASS flat_every_path_setup_ss_func   +16.5 ps, worst of the mode (inside g_row[0].g_column[3])
    own: PASS flat_every_path_hold_ff_func    +4.9 ps, worst of the mode (port -> top, reg_wdata[6] -> ...)
    own: PASS flat_hold_loss_tile_ff_func     +6.0 ps alone, +6.5 ps flat, -0.5 ps lost against the flow's hold margin of 5.0 ps
    own: PASS flat_hold_loss_top_ss_func      +19.5 ps alone, +18.1 ps flat, 1.4 ps lost against the flow's hold margin of 5.0 ps
    own: PASS scan_shift_rne_top              21 chains of 83 to 8384 flops shift 256 bits through, each after exactly its length
    own: 66 passed, 0 failed

The check of the top's views passed its 10 figures (pins of the LEF, the
netlist and each Liberty corner, port slacks within 25 ps of the sign-off's
at each corner, worst difference 20.3 ps at SS, and the GDS's top cell,
outline and merged tile). The manifest names commit 9460481 and both
reports, each PASS.

Not run
=======

The release run made no DRC beyond each check's default windows; the
further seeds are in the DRC coverage record, run on the same layouts.
