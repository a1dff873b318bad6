=====================
Unit benches in make
=====================

The four unit benches (datapath, tile, top and the memory path march) each
have a ``run.sh`` that builds the bench with Verilator and exits with the
bench's own verdict. ``make unit``, which ``make ci`` runs, used to run the
march alone. It now runs each bench as a target of its own
(``unit-datapath``, ``unit-tile``, ``unit-top``, ``unit-memory``), so that
``make -j`` in CI runs them side by side, and adds ``unit-memory-stuck``,
the march on a model with bit 77 of word 133 of the 256x128 SRAM stuck at
1, which must fail. Each bench builds in its own folder under
``build/unit/`` and keeps its output in ``bench.log`` there. The top bench
used to build in ``build/top_rtl``.

The stuck run counts only if the march itself fails at the planted bit.
The target passes when the march ends with ``FAIL`` and every error it
printed is lane 2 of word 133 of a reorder SRAM, read as ``00002000``, seen
in both reorder SRAMs. A passing march, a build fault or an error at any
other word fails it.

Bench time
==========

The tile bench's stimulus and reference code become about 118 MB of C++,
which took 106 s of its 122 s build at the default optimization level. It
now compiles at ``-O0``, which took 50 s, while its simulation grows from
0.2 s to 2.2 s with the same 33,189 checks and verdict. The other benches
build as before.

Each time below is the target's wall time from an empty ``build/unit/``,
build included, from ``make unit`` run one target after another on the
shared machine (load average 2 to 6), on commit b0d6360 with the changes of
this record.

==================  ==========  ==========  ====================================
Target              Before (s)  After (s)   Verdict
==================  ==========  ==========  ====================================
unit-datapath       17          19          PASS, 324,613 checks
unit-tile           123         70          PASS, 33,189 checks
unit-top            88          95          PASS, 3 streams bit-exact
unit-memory         10          9           PASS, 26,693 transfers
unit-memory-stuck   7           7           march FAIL at the stuck bit, as required
make unit           245         201
==================  ==========  ==========  ====================================

The top bench is now the longest. Its build is 88 s of Verilator
(30 s of conversion and 57 s of C++ for 16 tiles) and its run 8 s, so it is
kept at the default level, where the run stays short. In ``make ci`` the
five targets take the slots beside the mutant draw, which sets the length
of CI, so the unit benches add about 95 s of wall time to the steps beside
it and about 200 s of work in all. No CI run was made with them.

Bad inputs
==========

Each target was seen to fail once, in a copy of the work tree at
``build/unit/bad/tree``:

==========================================  ==================================================
Copy                                        Outcome
==========================================  ==================================================
``rne_round_even`` rounds every half up     ``unit-datapath`` fails: 319,084 passed,
                                            5,529 failed (324,613 pass on the RTL),
                                            make exits 2
``run.sh stuck`` plants nothing             the march passes, so ``unit-memory-stuck`` fails:
                                            "the march passed with a stuck bit", make exits 2
stuck bit planted at word 134               the march fails at ``REORDER[0][134][2]`` and
                                            ``REORDER[1][134][2]``, so ``unit-memory-stuck``
                                            fails for want of the miss at word 133
==========================================  ==================================================

Not checked
===========

No whole ``make ci`` was run with the five targets side by side, so their
effect on the mutant draw's time under load is an estimate.
