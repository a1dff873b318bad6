=======
CI time
=======

CI (``make ci``, called by ``.ci/run``) aims at 20 minutes on every landing.
The last clean run before this one took 21 minutes, and release 1.1 adds
the patched top's bench, its mutant draw and coverage, and the memory path
march. Each run below is a dry run from a fresh clone, with every line of
its log stamped with the time at which it was written::

    git clone <repository> ci && cd ci
    env -u HOME CI=true bash .ci/run 2>&1 | gawk '{ print strftime("%H:%M:%S"), $0; fflush() }' > ../ci.log

Runs after the change were confined to eight cores (``taskset -c 7-14``),
the share of the 15 that a loaded machine leaves free. Other jobs ran on the
machine at the same time, with a load average between 1 and 20.

Where the time went
===================

Before the change every step ran after the one before it. On commit
756030e the run took 23 min 32 s:

==========================================================  ==========
Step                                                        Time (s)
==========================================================  ==========
Packages, model test, cases check                           16
Synthesis and layout to placement with target checks        73
Bench on the RTL, tile configuration                        97
Bench on the RTL, top configuration                         96
Equivalence of both netlists                                15
Early sign-off checks, tile                                 115
Early sign-off checks, top                                  31
Mutant draw and coverage of the top                         966
Total, start to end                                         1,412
==========================================================  ==========

The mutant draw took 68% of the run. It needs only the sources, yet it
waited 7.4 minutes for steps that it does not use. Inside the draw, four
threads or more were busy for about 12 of its 15 minutes, mostly on the
proofs that replace mutants which change no output, and the last two
minutes ran on one or two threads (3,250 CPU seconds in 15 min 5 s when run alone).

Repeated work
=============

No synthesis or layout stage ran twice, each level's equivalence ran once,
and each level's early checks ran once. The work that repeats is inside the
sign-off command: each of its runs builds its own bench (the plain bench for
the bench check, an instrumented one for coverage, a mutated one for the
draw), and the tile configuration's bench check builds the same top bench as
the top's and runs two of its four runs again. That check is the tile's own
and stays, and the project does not wrap the command to share its builds.

The mutant draws of the release 1.0 top and of the patched top overlap: 45
of their 50 mutants are the same, with the same verdicts. The five that only
the 1.0 draw holds lie in the register bridge, the ready synchronizer, the
sequencer and the reorder and weight SRAM wrappers. Running only the
patched draw in CI, with the 1.0 draw left to ``make signoff``, would leave
those out of every landing. A trial of it on ae57d71 took 17 min 31 s, only
1 to 2 minutes less than with both draws, because the patched draw alone
takes about 17 minutes (its bench simulates 22.5 s against 9.6 s). Both
draws stay in CI.

Change
======

``make ci`` now runs its steps side by side, four at a time
(``.ci/ci.mk``). The two mutant draws start first, and the benches, the
march, the layout with its target checks and equivalence, and then the early
checks take the other two places. The early checks run after the layout, on
what it placed or on the netlists where it placed nothing, as before. Both
runs of make in the layout step get the list of the tile's timing views
that the first make saw, so that the early checks do not synthesize the top
a second time against the view that the layout has just written. No step,
case or check was removed, and every tool keeps four threads.

Results
=======

=================================  =======  ===============================  ==========
Run                                Commit   Steps                            Time
=================================  =======  ===============================  ==========
Before                             756030e  release 1.0, one after another   23 min 32 s
Side by side                       7639af3  release 1.0                      16 min 50 s
Side by side, 1.1 stand-ins        7639af3  release 1.0, with a second 1.0   18 min 44 s
                                            draw, the patched top's bench
                                            before its new runs, and three
                                            minutes on one core in place
                                            of the 1.1 steps
Side by side, with release 1.1     9fb243d  release 1.0 and 1.1              18 min 43 s
Side by side, with release 1.1     ae57d71  release 1.0 and 1.1              19 min 53 s
Side by side, with release 1.1     79e0acc  release 1.0 and 1.1              17 min 11 s
Side by side, with release 1.1     c6add5d  release 1.0 and 1.1              18 min 54 s
Side by side, with release 1.1     e5e9823  release 1.0 and 1.1              17 min 44 s
=================================  =======  ===============================  ==========

The first run with release 1.1 used the CI files of ae57d71 on 9fb243d, and
the second ran on ae57d71 itself while the machine's load average stood
near 10. Every step passed in both. In the first, the steps other than the
draws were done after 6 min 15 s (the patched bench took 199 s and the march
30 s), and the draws of the 1.0 top and of the patched top ended at
17 min 42 s and 18 min 43 s, each with 5 survivors of 50. Run one after
another, the same steps would take about 42 minutes, estimated from each
step's time.

A variant that ran every step but the draws at a lower priority took
18 min 59 s with the 1.1 stand-ins, no faster, and on a loaded machine it
would yield to other jobs as well, so it was dropped.

The run on 79e0acc, a clean clone with an empty HOME beside a release run
and the own checks (load average 6 to 12), passed in 17 min 11 s. Its
patched bench includes the memory run's new reads of words that function
wrote.

The run on c6add5d, a clean clone with an empty HOME, ran beside the
release run of release 1.1 (which was then signing off release 1.0's top
with eight jobs), and passed in 18 min 54 s. The commits since 79e0acc
change the memory test change's layout scripts and the records, which CI
does not run.

The run on e5e9823, the documents of the second release run of 1.1, ran
alone on the machine and passed in 17 min 44 s.

Release 2.0 run on 1f87f09
==========================

With the ECO's bench, draw and march gone and the unit benches added, a
clean clone of 1f87f09 with an empty HOME passed in 16 min 30 s, beside the
whole sign-off run of the 2.0 top at eight jobs (load average 8 to 13). The
unit benches took 44 s (datapath), 16 s (memory march), 14 s (march on a
stuck bit, which must fail), 189 s (tile) and 139 s (top) beside the draw.

A clean clone of 3437fb3 (the widened four-state run and the documents of
the release run) passed in 15 min 46 s, beside the last half hour of the
release 2.0 run.

Tile area work on fa68a42
=========================

CI gained ``make bench-schedule``, the top's testbench built with the
schedule checks bound in and run once for each of the top's six runs
(135 s to build, 101.9 s of runs, beside the draws), and the tile's bench
gained the traffic run. A clean clone of fa68a42 with an empty HOME passed
in 17 min 59 s, alone on the machine (load average under 5). The unit
benches took 40 s (datapath), 19 s (memory march), 18 s (march on a stuck
bit), 189 s (tile, with the schedule checks) and 169 s (top). The top's draw
caught 27 of 30 and 19 of 20, with coverage of 99.317% of lines and 98.769%
of branches.

A clean clone of 3a7bdff, the final commit of this work (the top's reset
port buffers kept, the routed trial recorded), passed in 18 min 43 s, also
alone on the machine.

Release 3.0 on be0eb9c
======================

CI gained two unit benches, the register port bench (16 s) and the tile
port bench (50 s with its build), both beside the mutant draws under
``make -j``. A clean clone of be0eb9c, the release commit and the last
commit that changes code or checks, passed with an empty HOME in 18 min
54 s (1,134 s). Five DRC runs of further seeds ran beside it at low
priority (nice 10, two jobs each), so the machine was not idle. The unit
benches took 42 s (datapath), 15 s (memory march), 19 s (march on a stuck
bit), 16 s (register port), 205 s (tile), 50 s (tile port bench) and 173 s
(top). The top's draw took 1,129 s and caught 27 of 30 and 19 of 20.

A clean clone of 5a4cf40, which adds only documents, records and pictures
to be0eb9c, passed in 16 min 16 s (976 s) alone on the machine.

Release 3.1 on 9dde6c0
======================

Release 3.1 adds the mask revision's tie cells to the top's RTL, whose
benches now read the kit's simple-cell models, and spare cells to the
layout after placement, which CI's target and early checks see. A clean
clone of 9dde6c0, the release commit and the last commit that changes code
or checks, passed with an empty HOME in 17 min 6 s (1,027 s), from 22:37 to
22:54, beside four DRC runs of further seeds at low priority (nice 10, two
jobs each). The unit benches took 32 s (datapath), 12 s (memory march),
11 s (march on a stuck bit), 11 s (register port), 154 s (tile), 30 s (tile
port bench) and 111 s (top).

Open
====

The margin was 7 s to 77 s in the earlier runs, 169 s on 79e0acc, 66 s on c6add5d, 210 s on 1f87f09, 254 s on 3437fb3, 121 s on fa68a42, 77 s on 3a7bdff, 66 s on be0eb9c and 173 s on 9dde6c0. The draws' proofs set the length of CI, so a
third draw, a bench that makes every mutant run longer, or more load on the
machine would take CI past 20 minutes on eight cores.
