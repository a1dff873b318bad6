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

Manifest
========

The hand-off's manifest (``build/handoff/manifest.txt`` of the release
build) lists these files, each from commit 9460481 and judged by the
release's sign-off runs. The GDS files carry their write time, so their
hashes differ from those of the working build, although both builds
streamed them from equal DEFs::

    rne_tile.gds             40658776  63bf253d50bc4fcbe7618e2fbf17767dba97ff3570ae7a018f80d55e55100216
    rne_tile.v                3875238  712f034fe40a9b8c34bfbcd57ad2c894cf6e49ad5c7319ac85c1420933221690
    rne_tile.spef            31476202  045be16e1da48b38ad9464a1ea38bb77d6a625a5f8e5bfeefe9c1df1a9e598e4
    rne_tile.lef                60964  9466336809133e986138802fc0f4ddcf23da3c141f20152d4e135e124aa50244
    rne_tile_slow.lib          948047  fb600e0fd08281e39bd2317920b344a477518a29b7235400627f93d4741e88e4
    rne_tile_typical.lib       971255  e199014f3e53c2dd749fc05007ce7ffa09e5ce6fdc09707bbf090a2f99e8bcef
    rne_tile_fast.lib          965611  f00b3bd822c515dfe55b13be2cad7af5f6452787a595fb445279e2d5bd143f32
    rne_top.gds              55695376  2183cc3ffb1d98f92e68781d4cdbdd6fa4d6f14db7a87760d6c73c0d7ff27a76
    rne_top.lef                154240  67785e4323af50e63ba42a3a55de26cea15199ac935fe68ca895bcde1d25fa65
    rne_top.v                  651230  d3f6ae40a5a7aee4b529eb5ee03203f27fe579ac2be42a9307530ea54e51b1b7
    rne_top.spef             14498009  86f04b6ed6d9ed7f5ab3d7195584a4500065adcae03ce0f839aa1e2f65c0d317
    rne_top_slow.lib           660771  df55ce7c614277b1e383cd02c66ea958dfd89f9c0e0094fb3c03647217b370cd
    rne_top_typical.lib        662362  8759d2dc2573007a1dcb9be1ce5cf472f54c19641e34816dfb40e2de738c2a97
    rne_top_fast.lib           673544  5fd8b5ec71a8964825a7b9e55ed561ff4e254925bee3786a67128ea6a2de9885
    rne_tile_func.sdc            1791  a8e88a7b53839358875b936cede3366b17f28b00d643741d6fb6b334b1af8ae2
    rne_tile_shift.sdc           1658  516d3f49c0d1b1b77953c629710e753e58ce43366bc0d20a578f4a828ed20efb
    rne_top_func.sdc             4046  013d6cb9cf0f9eef852a668b9afa7db3f4f38127b489e2eb5266a4e4ce19179b
    rne_top_shift.sdc            3224  eddecefb4fa73c2fb17b41c40822a1b8e6874eb1b0acf7b22633ce64c690803e
    rne_top.scan             14853724  a670046854ea108c05be78afac5d6739fadabafc3f6253f77e68fcd42852ecfe
    rne_top_power.txt             703  fe04a7d07b2aff39dd8174151edeafda304afe48397ded6da63fa2356476508d
    rne_top_clocks.txt            927  fd411bffa228b16d8c663c0b4769054e6a54e6aef333a348fff8edf9d3778a9c

Not run
=======

The release run made no DRC beyond each check's default windows; the
further seeds are in the DRC coverage record, run on the same layouts.
