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
Memory test change, sign-off       running at landing (see below)
Own checks, views                  not reached at landing
=================================  ==============================================

.. code-block:: text

   SIGNOFF PASS rne_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3906 s
   SIGNOFF PASS rne_top: 31 passed; not applicable: frozen, antenna, faults
   layout: rne_top_eco eco took 92.28 s, 1540828 kB

The top's DRC took 3,906 s at four jobs on the shared machine, against
about 1,400 s for the tile, so the run had not finished the change's
sign-off when the session's work had to land. Under the release bars the
change cannot pass as it stands, since its goal on rerouted nets is open
(``signoff/pending``) and nothing may be open there; its own checks miss
the clock arrival shift target and one flat SRAM path (``runs/eco_own_checks.rst``).
The working build's whole sign-off of the same layout is in
``runs/rne_top_eco_signoff.rst``.

Not done: the release run to its end, and release 1.1's views from it.
