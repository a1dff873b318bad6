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
