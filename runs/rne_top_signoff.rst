============
Top sign-off
============

The top was rebuilt on the reset synchronizers' bypass cell (commit 78687b7)
and the strip balance stage (commit 2916966), through fill, GDS and views
(``make top-final top-gds top-bumps top-views``), and the sign-off command was
run on it whole (commit 6d6ce8e, four cores), right after a whole run of the
tile on the same commit, which gave SIGNOFF PASS::

    PASS  crossings    9 of 9 items passed, 139 s
    PASS  slack        (every mode and corner)
    PASS  ir           2 of 2 items passed, 595 s
    PASS  gatesim      6 of 6 items passed, 601 s
    PASS  macros       19 of 19 items passed, 612 s
    PASS  equiv        6 of 6 items passed, 722 s
    PASS  rtl          6 of 6 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 1921 s

The run ended::

    PASS  drc          3 of 3 items passed, 3675 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rne_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       14 of 19 items passed, 0 s
            fail setup_slack_ns: 0.031914, recorded as 0.066404 (within 0.0178)
            fail power_mw: 40.072, recorded as 214.61 (within 4.29)
    SIGNOFF FAIL rne_top (not signed off): 29 passed; failed: levels, record

Both failures are listed in ``signoff/pending``. The tile's whole run on the
same GDS had printed SIGNOFF PASS, but its ``report.json`` was missing from
its folder when the top's run read it, and the cause was not found. The
record held figures of the layout before the strip balance stage, written by
an earlier run with ``--record``, and was not committed; the next whole run of
the top takes ``--record``.

The die is 586.656 x 270.000 um (158,397 um2). The strip is 31.968 um wide,
at 55.99% utilization with its SRAMs.

Before and after
================

The previous whole run (on the layout before the strip balance stage and on
the RTL before the bypass cell) failed two checks:

=====================  ========================================  ===================
Check                  Before                                    After
=====================  ========================================  ===================
crossings              reset/rst_n: the raw reset reached every  9 of 9 pass
                       core-reset flop, because synthesis merged
                       the test bypass mux into an OA222
levels                 the tile's run was on older RTL           see the verdict
=====================  ========================================  ===================

Cause and fix of the crossings failure: the bypass ``test_mode ? rst_n :
sync_q`` was merged by synthesis into the logic behind the synchronizer, so
holding ``test_mode`` at 0 no longer cut the raw reset off structurally. The
bypass is now an AO21 cell instance in the synchronizer wrapper. A crossings
run on a placed top confirmed the fix before the RTL change was made.

Timing
======

Worst slack from the sign-off's own extraction, functional mode (the shift
mode's hold equals it):

===========  ========  ========
ps           Setup     Hold
===========  ========  ========
SS           +31.9     +19.5
FF           +222.5    +3.9
===========  ========  ========

IR drop at the workload's power, with the SRAMs at 6, 4 and 1 mW and the bump
feed of the specification: 12.4 mV (1.77%) on VDD and 10.0 mV (1.43%) on VSS,
against the top's 2.5%. The SRAM power is the specification's figure and the
SRAM timing a typical view, so these figures are estimates.

Not checked here
================

Flat timing across the levels, skew, pin alignment, cell mix, utilization,
scan shift and the four-state check are the project's own checks, which all
passed on this layout (22 of 22, ``make own-checks``).
