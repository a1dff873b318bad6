=====================================
Floorplan target check on a bad input
=====================================

The floorplan and scan target check (``scripts/checks/floorplan_targets.tcl``)
was run on copies of the placed DEFs that were broken on purpose.

For the tile, ``feed_out_valid`` was moved up one M4 track and one scan
input was cut from its net::

    check: FAIL pins: feed_in_valid / feed_out_valid: y 124188 against 124236
    check: FAIL scan: scan_in_e[7] ends at {{feed_out_index[0]}} after 327 flops, not at scan_out_e[7]
    check: FAIL scan: 197 of 8390 scan flops on no chain
    check: rne_tile placed FAILED (3)

For the top, one north tile was placed in R0 and one track lower::

    check: FAIL macros: g_row\[1\].g_column\[3\].u_tile in R0, the north row is MX
    check: FAIL pins: 364 of 2548 hops off their partner's track
    check: rne_top placed FAILED (12)

Both runs exited with status 1. On the unbroken DEFs the same check passes.
