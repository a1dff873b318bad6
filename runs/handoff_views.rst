==============================
Hand-off views and their check
==============================

``make handoff`` was run on the databases of commit 6d6ce8e as they stand in
the build folder (tile final, top final with its balance stage), with the
working tree of commit 2ccb1e1 and its uncommitted hand-off scripts, into a
folder outside ``build/``. It rewrote the top's abstract, netlist and three
timing models from ``final.odb``, copied the rest, wrote the scan chain
description, the power breakdown and the clock figures, checked the top's
views and wrote the manifest. The whole run took 22 s.

The sign-off reports named in the manifest are the tile's whole run
(``build/signoff/rne_tile/report.json``, SIGNOFF PASS) and the top's whole run
in ``build/signoff-rne_top/full/report.json`` (SIGNOFF PASS). The top's
report in ``build/signoff/rne_top/`` is an older whole run on the same inputs
that ended SIGNOFF FAIL on ``levels`` and ``record``, because the tile's report
was missing while it ran, so it was passed over with
``HANDOFF_TOP_REPORT``. Every handed file that a run hashed (both GDS, the
tile's LEF and Liberty, the four SDC files) has the hash that the run
recorded. Neither report has a run time stamp, so the manifest gives the time
the report was written.

Check of the top's views
========================

The check reads the LEF, the netlist and each Liberty view and compares every
pin's name, direction and width. It then links each Liberty view in a wrapper
whose ports are driven as the functional constraints drive them, with the
clock entering at the port and the view's clock tree arcs carrying the
insertion. Each port budget is moved to the mean register arrival of that
corner, taken from the clock figures of the hand-off: inputs launch at the
early and late mean arrival, outputs capture at the middle one. Each port's
worst setup and hold slack is compared with the sign-off run's slack on that
port at the same corner (``timing/func/{SS,TT,FF}/sta.tsv``). The reset
pins are left out, because their bound ignores clock latency and a timing
view cannot carry it. Last, the GDS is read and its top cell, its outline
on the boundary layer (235/0) and the tile's merged layout are checked.

The tolerance is 25 ps. The view takes the derates of the whole tree into its
arcs, while the sign-off compares against one reference register, and only
for outputs does it remove the derates of the tree that register shares with
the launching one. The largest difference seen is on the register port,
where the ``reg_clk`` tree's own derate spread (17 ps at SS) sits on top of
the reference register's offset from the mean. Without the split between
inputs and outputs, the ``llr_*`` outputs were 27 to 43 ps pessimistic at SS.

==========================  ======  ===============================================================
Figure                      Result  Value
==========================  ======  ===============================================================
Pins, LEF and netlist       PASS    18 ports and buses, names, directions and widths agree
Pins, Liberty (SS, TT, FF)  PASS    18 ports and buses agree with the netlist in each view
Port slacks, SS             PASS    530 slacks within 25 ps, worst +20.3 ps (``reg_rdata[25]`` hold)
Port slacks, TT             PASS    530 slacks within 25 ps, worst +14.2 ps (``reg_rdata[25]`` hold)
Port slacks, FF             PASS    530 slacks within 25 ps, worst +9.9 ps (``reg_rdata[25]`` hold)
GDS top cell                PASS    ``rne_top``, as in the LEF
GDS outline                 PASS    586.656 x 270.000 um at the origin, as in the LEF
Tile merged in the top GDS  PASS    ``rne_tile`` holds 310,412 shapes
==========================  ======  ===============================================================

By group at SS, the view minus the sign-off is -2.7 to +4.2 ps on ``smp_*``,
-7.8 to +8.3 ps on ``llr_*``, -13.5 to +20.3 ps on the register port and
-7.3 to +12.7 ps on the scan ports. The fast view's clock-to-output is the
fast one (``llr_valid`` 382 ps at the smallest load against 696 ps at SS),
and the views are written from constraints without the driving cells.

Bad inputs
==========

Each part was seen to fail on an input broken on purpose, kept outside the
repository.

==============================================  ====================================================================
Input                                           Result
==============================================  ====================================================================
LEF with ``smp_valid`` renamed ``smp_vld``      FAIL pins (``smp_valid`` missing, ``smp_vld`` extra), and FAIL port
                                                slacks at every corner (``smp_valid`` has no path in the view)
TT view with ``llr_valid`` 40 ps later          FAIL port slacks at TT, ``llr_valid`` setup 221.1 ps against 264.4 ps
SS view handed as the FF view                   FAIL port slacks at FF, 450 of 530 beyond 25 ps
GDS with the outline 1 um narrower              FAIL outline, 585.656 x 270.000 um against the LEF's 586.656
==============================================  ====================================================================

Power and clocks
================

Power is computed at the typical corner on the flow's routed parasitics,
with the workload activity of each level's sign-off run
(``activity/activity.tcl`` beside each report). Every pin was annotated
(21,459 at the top, 124,277 in the tile). Each tile counts with the activity
of the tile at row 0, column 0. The total is 195.7 mW, of which 176.3 mW are
the tiles (11.02 mW each), 16.1 mW the SRAMs, 3.1 mW the strip's logic and
the array clock tree, and 1.4 mW leakage. The SRAM figures rest on the
kit's typical-only Liberty and are estimates. The sign-off's own total of
214.6 mW also adds the specification's SRAM figures for IR analysis (21 mW).

The port registers' insertion from ``clk`` is 503.8 ps at SS, 374.5 ps at TT
and 298.6 ps at FF, with 25.0, 20.1 and 16.6 ps of skew among them. From
``reg_clk`` it is 111.1, 79.5 and 61.3 ps, with about 4 ps of skew.

Release 2.0 layout
==================

``make handoff`` on the 2.0 layouts of the working build (layout run C,
``runs/top_2_0_layout.rst``) wrote every view, the scan description (21
chains, 16 to 19 of 256 to 257 flops, chain 20 of 87), the clock figures
and the power table (195.9 mW at TT, an estimate), and its check passed 9
of 10 figures. The slow view missed on one port, so the manifest was not
written:

.. code-block:: text

   views: FAIL views_slack_slow: 1 of 538 port slacks beyond 25 ps, first reg_rdata[29] hold 359.1 ps against 332.4 ps
   views: PASS views_slack_typical: 538 port slacks within 25 ps of the sign-off run, worst +17.6 ps at reg_rdata[29] hold
   views: PASS views_slack_fast: 538 port slacks within 25 ps of the sign-off run, worst +11.9 ps at reg_rdata[29] hold

The view is 26.7 ps optimistic there, on a hold slack of 332.4 ps. Every
``reg_rdata`` hold reads 12.0 to 26.7 ps better in the view, and the same
port's setup agrees within 3.1 ps. Traced at SS, the path is:

==========================  =====================  =====================
Part of the hold check      Sign-off               View in its wrapper
==========================  =====================  =====================
Clock port                  10.8 ps (early)        12.2 ps
Pin to ``reg_rdata[29]``    462.8 ps (early)       487.5 ps (one arc)
Capture                     141.2 ps               140.6 ps
Slack                       +332.4 ps              +359.1 ps
==========================  =====================  =====================

The view's arcs are nominal: 487.5 ps is the sign-off's early path over
0.95, and the max arc (526.3 ps) is its late path over 1.05. The wrapper
drops the derates and captures at the middle of the mean arrival, which
stands in for the derates that the timer takes back on the tree that the
launching and the reference register share. The data part of the arc keeps
no derate, so the error grows with it, and ``reg_rdata[29]`` has the longest
read path of the register port in this layout (349.8 ps from the flip-flop's
clock pin at SS, early).

Three changes of the wrapper were tried and not kept:

=========================================================  =================================================
Wrapper                                                    Slow view
=========================================================  =================================================
Block-wide derates kept on the view's arcs                 233 of 538 beyond 25 ps, ``llr_data[0]`` setup
                                                           124.5 ps against 168.0 ps
Derates kept, outputs captured at the late mean for hold   262 of 538 beyond 25 ps, ``llr_data[0]`` hold
and the early mean for setup                               126.6 ps against 193.7 ps
Derates kept, outputs captured at the early and late mean  output holds -71.5 to -7.8 ps and setups -86.5
as the inputs launch                                       to -18.4 ps from the sign-off (SS), against
                                                           +2.2 to +26.8 and -11.9 to +15.4 as it stands
=========================================================  =================================================

All three derate the clock tree inside the arcs as well, which the sign-off
takes back on the common path of about 500 ps of ``clk`` insertion. As it
stands, the output holds at SS read the view minus the sign-off as +2.2 to
+26.8 ps; less 5% of each path's data part (its arrival less the mean
insertion) they read -9.4 to +8.4 ps, which is what the missing early
derate on the data alone would give. The setups do not follow that
correction, and it was not put into the check. The
check was left as it stands, with its tolerance, and the miss is listed.

The hand-off was then changed so that a failed check no longer stops the
rest: ``make handoff`` writes every view, the scan description, the power
table and the manifest, which now states the views' check verdict and each
failed figure, and only then fails on the check. Run on the 2.0 layouts, the
manifest begins:

.. code-block:: text

   # views check FAIL, 9 of 10 figures passed (build/handoff/work/check/figures.txt)
   # views check FAIL views_slack_slow: 1 of 538 port slacks beyond 25 ps, first reg_rdata[29] hold 359.1 ps against 332.4 ps

The manifest step was seen to pass on a copy of the figures with every line
PASS (``views check PASS, 10 of 10``), and to fail on a figure that is
neither PASS nor FAIL and on a missing figures file. The target was seen to
pass on a kept exit status of 0 and to fail on 1.

Not checked
===========

The tile's views are judged by the top's sign-off as its macro and were
not checked again. The SDC files, the SPEF files and the shift mode were
not compared with any run. The scan description agrees in length and
inversion with the scan shift check, but was not simulated on its own.
