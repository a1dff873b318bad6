=======================
Release 2.0 release run
=======================

Release 2.0 is commit c749122, from the second run below. The first run, on
commit 7e438f5, stopped the hand-off at the views' check, before the scan
description, the power table and the manifest.

First release run
=================

``make release THREADS=4 SIGNOFF_JOBS=8`` ran from a fresh clone of commit
7e438f5 with an empty ``build/``, from 05:33 to 06:32 (3,544 s), alone on
the machine for its first 35 minutes and then beside a CI run. It
synthesized both levels, laid out the tile and the top, signed both off
under the release bars, ran the own checks and wrote the hand-off views.

=================================  ==============================================
Step                               Result
=================================  ==============================================
Tile, layout                       ``final.def`` SHA-256 61856090, equal to
                                   release 1.0's (a clone of 9460481 laid out
                                   again gives the same)
Tile, sign-off                     SIGNOFF PASS rne_tile: 28 passed (release bars)
Top, layout                        ``final.def`` SHA-256 01aca979, equal to the
                                   working build of layout run C
Top, sign-off                      SIGNOFF PASS rne_top: 31 passed (release
                                   bars), ``levels``, ``goals`` and ``record``
                                   among them
Own checks of the 2.0 layouts      66 passed, 0 failed
Hand-off views                     every view written; check 9 of 10 figures,
                                   the slow view's ``reg_rdata[29]`` hold 1.7 ps
                                   over the 25 ps bar, so no manifest
=================================  ==============================================

.. code-block:: text

   SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1906 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=3581 die_area_um2=1.5863e+05 power_mw=214.77 setup_slack_ns=0.055002 hold_slack_ns=0.005684
   SIGNOFF PASS rne_top: 31 passed; not applicable: frozen, antenna, faults
   own: 66 passed, 0 failed
   views: FAIL views_slack_slow: 1 of 538 port slacks beyond 25 ps, first reg_rdata[29] hold 359.1 ps against 332.4 ps
   views: FAIL 9 of 10 figures, in build/handoff/work/check/figures.txt

Figures
=======

Power, IR drop and the figures through the SRAMs are estimates, because the
SRAMs have typical views only. Release 1.0's figures are from its release
run on commit 9460481; its setup at FF comes from the slack check alone on a
clone of that commit laid out again.

==================================  =====================  =====================
Figure                              Release 1.0            Release 2.0
==================================  =====================  =====================
Setup at SS, tile / top             +9.7 / +31.9 ps        +9.7 / +55.0 ps
Setup at FF, tile / top             +142.6 / +222.5 ps     +142.6 / +232.0 ps
Hold at SS, tile / top              +19.7 / +19.5 ps       +19.7 / +16.6 ps
Hold at FF, tile / top              +6.0 / +3.9 ps         +6.0 / +5.7 ps
Flat setup, worst class (SS)        +16.5 ps               +16.5 ps
Flat hold, worst class (SS / FF)    +18.1 / +4.9 ps        +17.0 / +4.9 ps
Die                                 158,397 um2            158,630 um2
Strip                               31.968 um, 55.99%      32.616 um, 56.00%
Top cells, synthesized / placed     2,874 / 4,390          3,581 / 5,251
Power at TT                         214.6 mW               214.8 mW
IR drop, top VDD / VSS              1.77% / 1.43%          1.77% / 1.43%
Bench runs together, top / tile     9.6 / 2.6 s            19.4 / 2.8 s
Mutants, top (all / control)        26 / 19                27 / 19
Mutants, tile (all / control)       28 / 19                28 / 19
Coverage, top lines / branches      99.70% / 99.26%        99.32% / 98.74%
Scan chains 16 to 19 / 20           231 to 232 / 83        256 to 257 / 87
==================================  =====================  =====================

The top's DRC took 1,906 s at eight jobs and the tile's 632 s. Every
figure equals the working build's whole runs, whose rows are in
``runs/signoff.csv``.

Not done in the first run
-------------------------

The views' manifest was not written, because its check missed on one port
(``runs/handoff_views.rst``, Release 2.0 layout). The four-state run in this
release run is the version of commit 7e438f5; the wider run of commit
16cb5f4 was run on the same RTL and netlists in the working build, not in
this clone.

Second release run
==================

Commit c749122 lets the hand-off write every file and the manifest before it
fails on the views' check (``runs/handoff_views.rst``), and holds the wider
four-state run (16cb5f4). ``make release THREADS=4 SIGNOFF_JOBS=8`` ran from a
fresh clone of it with an empty ``build/``, from 06:34 to 07:34 (3,605 s),
alone on the machine.

=================================  ==============================================
Step                               Result
=================================  ==============================================
Tile, layout                       ``final.def`` SHA-256 61856090, equal to
                                   release 1.0's
Tile, sign-off                     SIGNOFF PASS rne_tile: 28 passed (release bars)
Top, layout                        ``final.def`` SHA-256 01aca979, as in the first
                                   run
Top, sign-off                      SIGNOFF PASS rne_top: 31 passed (release bars)
Own checks of the 2.0 layouts      66 passed, 0 failed, the four-state run
                                   through the early exit, both resets and a
                                   weight load in the mode
Hand-off                           every view, the scan description, the power
                                   table (195.9 mW at TT, an estimate) and the
                                   manifest; the views' check 9 of 10, so
                                   ``make handoff`` and ``make release`` end
                                   with a failure status
=================================  ==============================================

.. code-block:: text

   SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rne_top: 31 passed; not applicable: frozen, antenna, faults
   own: 66 passed, 0 failed
   views: FAIL 9 of 10 figures, in build/handoff/work/check/figures.txt
   handoff: build/handoff/manifest.txt
   handoff: the views' check failed (status 1), see build/handoff/work/check/figures.txt

   # commit c74912276319118b417978bef70d2e2e5d1e1252
   # run rne_tile build/signoff/rne_tile/report.json verdict PASS, run time stamp none, report written 2026-12-25 06:53:41 UTC
   # run rne_top build/signoff/rne_top/report.json verdict PASS, run time stamp none, report written 2026-12-25 07:28:27 UTC
   # views check FAIL, 9 of 10 figures passed (build/handoff/work/check/figures.txt)
   # views check FAIL views_slack_slow: 1 of 538 port slacks beyond 25 ps, first reg_rdata[29] hold 359.1 ps against 332.4 ps

Every sign-off figure equals the first run's. The bench's runs took 21.9 s
at the top and 2.8 s in the tile, and the DRC 2,024 s and 695 s.
