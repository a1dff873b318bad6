First release run with release 1.1
===================================

``make release THREADS=4`` ran from a fresh clone of commit 9f9625c with an
empty ``build/``, started at 19:42 beside the working build's own sign-off
of the change, the own checks and a CI run. It signs off the tile, release
1.0's top and the memory test change under the release bars, runs both sets
of own checks and writes release 1.1's views.

Results as they stood when the work of the session landed:

=================================  ==============================================
Step                               Result
=================================  ==============================================
Tile, layout and sign-off          SIGNOFF PASS rne_tile: 28 passed (release bars)
Release 1.0 top                    SIGNOFF PASS rne_top: 31 passed (release bars);
                                   ``final.def`` SHA-256 03cf7628, equal to
                                   release 1.0's
Memory test change, layout         rebuilt from the clone, ``final.def`` SHA-256
                                   c11d0d55, equal to the working build of layout
                                   run 21
Memory test change, sign-off       SIGNOFF FAIL rne_top_eco: 30 passed (levels
                                   among them); goals fails under the release
                                   bars on the open nets-rerouted goal, and
                                   record, since the clone predates the commit
                                   of the change's rows in ``runs/signoff.csv``
Own checks of 1.0's layouts        66 passed, 0 failed
Own checks of the change           73 passed, 6 failed (the clock arrival shift
                                   in four sessions, and one SRAM path in two
                                   flat figures)
Views of release 1.1               failed: nothing had written the changed
                                   top's ``routed.spef``; with ``eco-route``
                                   writing it (``flow/eco.mk``), ``make
                                   handoff-eco`` then passed in the same clone
=================================  ==============================================

.. code-block:: text

   SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3906 s
   SIGNOFF PASS rne_top: 31 passed; not applicable: frozen, antenna, faults
   layout: rne_top_eco eco took 92.28 s, 1540828 kB
   PASS  drc          3 of 3 items passed, 4128 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 4280 (at most 1000)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rne_top_eco: run once with --record, and commit it
   SIGNOFF FAIL rne_top_eco (not signed off): 30 passed; failed: goals, record; not applicable: antenna, faults

The DRC of each top took over an hour at four jobs on the shared machine
(3,906 s and 4,128 s, against 1,384 s for the tile), and the whole run took
10,654 s. Every check of the
change that the working build's run judged gave the same result here, and
``levels`` passed, since the clone signs the tile off first; power counts
every tile's copy in this run (215.17 mW at TT, an estimate). Under the
release bars the change cannot pass while its goal on rerouted nets is open
(``signoff/pending``). The ``record`` check will pass from commit 79e0acc
on, which holds the change's rows. Its own checks miss the clock arrival
shift target and one flat SRAM path (``runs/eco_own_checks.rst``).

The views written afterwards in the clone (with the ``eco-route`` fix
copied in) passed their checks: the changed top's abstract equals release
1.0's in outline, all 279 pins and blockages; the port slacks of all three
timing views lie within 25 ps of the sign-off run (worst +21.7 ps at SS);
the power table gives 196.3 mW at TT for the block (an estimate, with the
SRAMs' typical view and each tile at tile 0's activity).

Not done: a release run on a commit that holds both the ``eco-route`` fix
and the change's rows in ``runs/signoff.csv``.

Second release run
==================

``make release THREADS=4 SIGNOFF_JOBS=8`` ran from a fresh clone of commit
feaac20 with an empty ``build/``, from 00:25 to 02:14 (6,522 s), beside a
CI run for its first 19 minutes. This commit holds layout run 27 of the
change, the ``eco-route`` rule that writes the changed top's parasitics,
and the change's rows in ``runs/signoff.csv`` from the working build's runs
of the same layout. ``make`` ended with status 2, because the change's
sign-off fails under the release bars.

=================================  ==============================================
Step                               Result
=================================  ==============================================
Tile, layout and sign-off          SIGNOFF PASS rne_tile: 28 passed (release bars)
Release 1.0 top                    SIGNOFF PASS rne_top: 31 passed (release bars)
Memory test change, layout         rebuilt from the clone, ``final.def`` SHA-256
                                   7588cabb, equal to the working build of
                                   layout run 27
Memory test change, sign-off       SIGNOFF FAIL rne_top_eco: 31 passed, DRC,
                                   LVS, equivalence, frozen, levels and record
                                   among them; goals fails on the open goal on
                                   rerouted nets (3,904 against at most 1,000),
                                   which the release bars do not allow
Own checks of 1.0's layouts        66 passed, 0 failed
Own checks of the change           79 passed, 0 failed
Views of release 1.1               written and checked: abstract equal to
                                   release 1.0's (outline, 279 pins with 2,648
                                   shapes, 15 obstructions); 10 of 10 view
                                   figures pass, port slacks of the three
                                   timing views within 25 ps of the sign-off
                                   run (largest gap 21.8 ps, ``reg_rdata[6]``
                                   hold at SS)
=================================  ==============================================

.. code-block:: text

   SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rne_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  frozen       5 of 5 items passed, 41 s
   PASS  slack        39 of 39 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 345 s
   PASS  drc          3 of 3 items passed, 2120 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 3904 (at most 1000) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rne_top_eco (not signed off): 31 passed; failed: goals; not applicable: antenna, faults
   own: 66 passed, 0 failed
   own: 79 passed, 0 failed
   views: PASS 10 of 10 figures, in build/handoff-eco/work/check/figures.txt

Figures of the change from this run: setup +25.2 ps at SS (a scan input
into a tile), hold +7.9 ps at FF and +23.5 ps at SS; 2,799 cells added, none
moved or removed, two resized (the chain ends' and the strip's trims, in
place); static IR drop 1.77% on VDD and 1.44% on VSS; 215.04 mW at TT with
every tile counted (the SRAMs' power is an estimate, from their typical
view). The views' power table gives 196.2 mW for the block at TT on the
flow's parasitics, also an estimate. Chains 16 to 19 hold 257, 257, 256 and
257 flip-flops and chain 20 holds 87, as the scan description gives them.
The own checks' clock arrival shift is 4.76 ps at SS and 3.63 ps at FF, and
the worst flat setup of the change's mode +16.5 ps, inside a tile.

Release 1.1 is not signed off. Every check but ``goals`` passes under the
release bars, and ``goals`` fails on a target that no layout of the change
can meet as the figure is counted (``signoff/pending``). The DRC of the
tops ran in 2,001 s and 2,120 s at eight jobs.
