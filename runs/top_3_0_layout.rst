=====================================
Top layout at the one-buffer tile
=====================================

The top was laid out from its RTL with the floorplan of the trial
(``runs/top_trial_3_0.rst``): the SRAM column at the floorplan's minimum
gap, the staging SRAMs beside the input pins, the reorder SRAMs beside the
return-chain ends, the strip at 56%, and the tiles in two rows of eight.
Before the whole sign-off run, two readings of the routed trial were made:
its hold at FF by class of path, and its wiring at the SRAM column.

Hold at FF by class
===================

The sign-off's slack check on the routed trial (``--only
slack,electrical,clocks``, commit 37c5432, rebuilt at 85e99f7 to the same
figures) gave +3.2 ps of hold at FF, against +5.7 ps in the release 2.0 run.
The worst path of each class was read in one session a corner, with the
sign-off's FF parasitics and its effective constraints of the functional
mode, on each final database:

======================  ====================  ====================  ====================
Class, worst FF hold    Release 2.0           Trial                 Layout of 5a69011
======================  ====================  ====================  ====================
Register port in        +5.7 (reg_wdata[29])  +3.2 (reg_wdata[8])   +14.1 (reg_wdata[25])
Top register to         +11.1 (scheduler      +10.1 (drop count,    +10.1 (drop count,
register                scan link)            scan link)            scan link)
Into the SRAMs          +23.9                 +25.3                 +25.3
Tiles to top            +31.7                 +29.1                 +42.3
Scan ports in           +39.4                 +27.1                 +27.1
Top to tiles            +86.8                 over +84              +86.4
Hops between tiles      +92.7                 +84.4                 +84.4
Outputs                 +56.7                 +41.5                 +41.5
Out of the SRAMs        +154.3                +162.6                +162.5
======================  ====================  ====================  ====================

Figures are in ps. Only the register port moved by more than a few ps, and
it is the class that set the block's FF hold in both releases. Its paths
run from ``reg_wdata`` and ``reg_addr`` through the port buffer into the
bridge's held registers, and the port's budget counts from the register
whose clock arrival is nearest the mean of ``reg_clk``'s registers. In
release 2.0 that reference register stood under the same clock gate
(``u_bridge.u_held_gate``) as the held registers, so launch and capture
shared the gate. In the trial it is ``u_bridge.reg_rdata[22]``, under the
read gate, whose leaf arrives 9.9 ps before the held registers' leaf at FF.
The setup repair of the routing stage also sized 18 of the 47 held
registers up to SDFHx2 (5 in release 2.0), whose hold time at FF is 3.0 ps
against 0.3 ps for SDFHx1. The routing stage repairs hold on the global
routes, where every endpoint read at least +9.9 ps after its repair, and the
extracted wires then gave +3.2 to +3.9 ps on these paths::

    [INFO RSZ-0046] Found 4 endpoints with hold violations.
        final |       0 |      56 |            0 |    +0.0% |   9.854 |   0.000 | u_bridge.reg_rdata\[30\]$_SDFF_PP0_/SI
    stage detailed
    worst slack min 3.9

The balance stage, which already works on the extracted wires in a session
of its own, now repairs hold once more there, at a margin of 7 ps
(``settings(routed_hold_margin)``), places the new buffers and routes their
nets (commit 5a69011). It inserted 116 delay cells, and the router left no
violation::

    [INFO RSZ-0032] Inserted 116 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

=========================  ====================  ================  ================
Sign-off slack, ``func``   Release 2.0 (release  Trial             Layout of
                           run)                                    5a69011
=========================  ====================  ================  ================
Setup at SS                +55.0 ps              +53.4 ps          +53.6 ps
Hold at SS                 +16.6 ps              +16.3 ps          +28.1 ps
Hold at FF                 +5.7 ps               +3.2 ps           +10.1 ps
=========================  ====================  ================  ================

The worst FF hold is now a scan link between two drop-count registers,
which the shift mode uses, at +10.1 ps. The sign-off's slack, electrical and
clock checks passed on this layout. The class table was read with a
session script outside the repository, and the sign-off's own reports agree
with its worst path of each clock.

Wiring at the SRAM column
=========================

The congestion map, the routed wire and via counts of the strip's west
40 um, and the detours are recorded in ``runs/top_sram_column.rst``
(Wiring at the column, 3.0 trial against 2.0). The 14 gcell edges over the
adjusted capacity lie on staging SRAM 0's east rim, where only M6 crosses
the SRAM's last 0.7 um, and in the 0.384 um gap below the weight SRAM, each
over by one or two tracks. Routed, the trial has 3.7% less wire and 1.5%
fewer vias in the west 40 um than release 2.0, a detour ratio of 1.078
against 1.089, and 35 short nets routed over 1.5 times their half-perimeter
against 63, so the crowding costs neither detours nor pin access. A partial
placement blockage east of the gap would lower the count of crowded edges,
but nothing in the routed layout calls for it, and the layout was left as
it is.

Not run here
============

The whole sign-off runs, IR drop, DRC, LVS and the own checks of this layout
are recorded with the release run of release 3.0. The figures through the
SRAMs rest on their typical-only views and are estimates.
