==================================
Flat timing of every path
==================================

The flat timing check (``scripts/checks/flat_timing.tcl``) now times every
endpoint of the assembled block in the same four sessions as the hops (SS
and FF, ``func`` and ``shift``), with the top's port budgets taken against
the mean clock arrival at every register of the block, tiles included. The
paths fall into five classes: inside a tile, the hops between blocks, inside
the top (the strip and the chain ends), from an input or to an output port,
and from or to an SRAM. The worst path of each mode must fall in a class,
and each level's hold alone, from its whole sign-off report, is set against
the same paths flat.

The run read the final databases of commit 6d6ce8e (netlists written by
``scripts/checks/write_netlist.tcl``, the routed parasitics of both levels)
and the whole sign-off reports of both levels on the same layouts, with the
check as committed here. The top's report in the build then was a whole run
that failed ``levels`` only because the tile's report was missing while it
ran; its hold figures equal those of the passing run.

Worst slack by class
====================

Slack in ps. Setup is judged at SS alone. The hop and port figures are the
same in both modes where scan is held at 0 (``func``) or shifting
(``shift``), except setup, which the 10 ns shift clock relaxes.

========  ===========  ===========  ==========  ==========  ============  ===========
Class     Setup SS     Setup SS     Hold SS     Hold FF     Hold SS       Hold FF
          ``func``     ``shift``    ``func``    ``func``    ``shift``     ``shift``
========  ===========  ===========  ==========  ==========  ============  ===========
Tile      +16.5        +9,127.0     +19.7       +6.5        +19.7         +6.5
Hop       +380.5       +9,492.0     +64.9       +39.7       +64.9         +39.7
Top       +26.5        +175.5       +44.9       +12.8       +44.9         +12.8
Port      +28.9        +6,528.0     +18.1       +4.9        +18.1         +4.9
SRAM      +137.7       +319.9       +108.5      +22.6       +108.5        +22.6
========  ===========  ===========  ==========  ==========  ============  ===========

SRAM figures are estimates, because the SRAMs have a typical view alone,
derated by 10%.

Hold alone and flat
===================

=====  ======  ==========  =========  =====
Level  Corner  Alone (ps)  Flat (ps)  Lost
=====  ======  ==========  =========  =====
Tile   SS      +19.7       +19.7      0.0
Tile   FF      +6.0        +6.5       -0.5
Top    SS      +19.5       +18.1      1.4
Top    FF      +3.9        +4.9       -1.0
=====  ======  ==========  =========  =====

The tile's flat figure is the worst path inside any of the 16 tiles (column
0 of the south row at FF), and the top's is the worst of its own, port and
SRAM paths. Both levels lose less than their flows' 5 ps hold margin, so no
level needs to be closed again. The tile's worst flat setup (+16.5 ps) is
better than alone (+9.7 ps), because alone its ports are timed at their full
65% budgets.

Bad inputs
==========

A copy of the tile's netlist with its 2,840 hold buffers replaced by wires,
timed at FF in ``func``, with a tile report whose FF hold was raised to
+30 ps and no top report::

    flat: FAIL flat_timing_hold_ff_func  -2.0 ps on hop g_row[0].g_column[3] -> [4] (feed)
    flat: FAIL flat_tile_hold_ff_func  -7.8 ps, ...u_loop.l6_candidate[3][0]... -> ...u_return.data_q[64]$_DFF_P_/SI
    flat: FAIL flat_port_hold_ff_func  -47.8 ps, scan_in[10] -> ...u_return.out_data[29]$_DFF_P_/SI
    flat: FAIL flat_every_path_hold_ff_func  -47.8 ps, worst of the mode (port -> g_row[1].g_column[0], ...)
    flat: FAIL flat_hold_loss_tile_ff_func  +30.0 ps alone, -7.8 ps flat, 37.8 ps lost against the flow's hold margin of 5.0 ps
    flat: FAIL flat_hold_loss_top_ff_func  no hold figure of the top alone in '.../missing.json' or of its paths flat
    flat: fast func FAILED (7)

A copy of the top's netlist with its 176 hold buffers replaced by wires::

    flat: FAIL flat_top_hold_ff_func  -0.7 ps, u_scheduler.hops_s1[0]$_DFF_P_/QN -> u_scheduler.beat_hops[2]$_DFF_P_/SI
    flat: FAIL flat_port_hold_ff_func  -22.5 ps, scan_in[18] -> u_staging.g_parity[1].first_q[3]$_DFF_P_/SI
    flat: FAIL flat_hold_loss_top_ff_func  +3.9 ps alone, -22.5 ps flat, 26.4 ps lost against the flow's hold margin of 5.0 ps

Both sessions exited with status 1.

A copy of the top's parasitics with the net into ``addr_in[7]`` of staging
SRAM 0 at 200 times its capacitance (1.13 pF), timed at SS in ``func``::

    flat: FAIL flat_sram_setup_ss_func  -7618.0 ps, u_staging.gather_position_q[3]$_SDFFE_PP0P_/QN -> u_staging.g_parity[0].u_ram.u_macro/addr_in[7]
    flat: FAIL flat_every_path_setup_ss_func  -7618.0 ps, worst of the mode (top -> sram, ...)
    flat: slow func FAILED (2)

A copy of the top's netlist in which ``feed_out_valid`` of
``g_row[0].g_column[7]``, a pin that reaches no neighbour, drives 24
buffers into a new flip-flop of the strip, timed at SS in ``func``
(``runs/flat_timing_every_path_bad_input.rst``)::

    flat: FAIL flat_every_path_setup_ss_func  +8.6 ps, worst of the mode (g_row[0].g_column[7] -> top, ...), against +16.5 ps, the worst class
    flat: slow func FAILED (1)

Not seen to fail
================

The comparison of the mode's worst path with the worst class has failed on
a setup path outside the classes, but not yet on a hold path. The kit has
one set of extraction rules, so SS and FF read the same parasitics.
