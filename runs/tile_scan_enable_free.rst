====================================================
Tile: scan chains broken under scan_en case analysis
====================================================

The first placements of the tile read the functional constraints as they
are, with ``scan_en`` held at 0 by case analysis. The placed design then
failed the chain check: timing-driven global placement had moved the ``SI``
input of many scan flops off the stitched net and onto unrelated nets. Under
the case analysis the scan input does not matter to the timer, so the repair
treated it as a free load.

::

    check: FAIL scan: scan_in_e[5] ends at {} after 19 flops, not at scan_out_e[5]
    check: FAIL scan: scan_in_e[6] ends at {} after 317 flops, not at scan_out_e[6]
    check: FAIL scan: 685 of 8166 scan flops on no chain

One ``SI`` pin, for example, had been rewired from the ``QN`` net of its chain
neighbour ``u_feed.data_q[9]`` to an inverted copy of
``u_loop.l5_candidate_input[0][1]``.

The flow now removes the case analysis on ``scan_en`` after reading the
constraints (``read_constraints`` in ``flow/lib/setup.tcl``). With the port
free, its 578 ps input delay made every ``SE`` and clock gate enable a setup
endpoint at the functional period: after the clock tree 8,361 endpoints
missed and the repair gave up. ``scan_en`` is static in function and the shift
mode times it at 10 ns, so the flow also sets a setup-only false path from the
port. Its hold check and the hold checks of the shift paths (``QN`` to ``SI``)
stay, because shift runs on the same clock tree.

====================================  ==============  ==============  ==============
Run (scratch netlist, then real)      Chain check     WNS after tree  TNS after tree
====================================  ==============  ==============  ==============
case analysis kept                    685 flops off   not reached     not reached
scan_en free, setup timed             passes          -106.9 ps       -296,364 ps
scan_en free, setup false path        passes          +0.2 ps         0 ps
====================================  ==============  ==============  ==============

The netlists changed between these runs (the RTL was still landing), so the
slack figures compare the constraint settings, not the design. The sign-off
command's own constraints are unchanged: it still holds ``scan_en`` by case
analysis in the functional mode.
