=================
Integration notes
=================

The RNE block is delivered as one hard macro, ``rne_top``, which holds 16
placements of the tile ``rne_tile``, five SRAMs and the top's own logic.
Four of these blocks serve one 26.5625 GBd lane. This note tells you what you
need to place the block in the DSP, connect it and close timing around it.

Views
=====

``make handoff`` rebuilds both levels from the repository and collects their
views in ``build/handoff/``:

=====================  =============================================================
View                   Files
=====================  =============================================================
GDS                    ``rne_top.gds`` (tiles merged in), ``rne_tile.gds``
LEF abstract           ``rne_top.lef``, ``rne_tile.lef``
Liberty                ``rne_top_{slow,typical,fast}.lib``, the tile's likewise; each
                       written from a session with that corner alone
Netlist                ``rne_top.v``, ``rne_tile.v`` (final, with scan)
Parasitics             ``rne_top.spef``, ``rne_tile.spef``
Constraints            ``rne_top_func.sdc``, ``rne_top_shift.sdc`` and the tile's
=====================  =============================================================

The SRAM timing in the kit has a typical view only, so every figure that
rests on SRAM timing is an estimate. Sign-off derates the SRAMs by 10% to
cover the other corners.

Placement and pins
==================

Place the block with its west edge toward the sample front end, which abuts
it. Every signal pin is on the west edge on M6, and the block routes M1 to M7.
M8 and M9 carry power only, and the supply pins are on M9. The SRAM column
lies along the west edge.

Clocks and modes
================

==========  ======  ==============  ==========================================
Clock       Period  Mode            Notes
==========  ======  ==============  ==========================================
``clk``     889 ps  ``func``        setup uncertainty 27 ps, hold 8 ps
``reg_clk`` 4 ns    ``func``        asynchronous to ``clk``
every clock 10 ns   ``shift``       ``scan_en`` and ``test_mode`` high
==========  ======  ==============  ==========================================

The port budgets the block was closed against are these:

==============  ===============  ================================================
Ports           Budget           Reason
==============  ===============  ================================================
``smp_*``       310 ps input     the front end abuts the block
``llr_*``       440 ps output    the FEC decoder sits across the DSP
``reg_*``       1.6 ns each way  register port on ``reg_clk``
test ports      444 ps           in ``func``; 3 ns in ``shift``
==============  ===============  ================================================

Budgets count from the mean clock arrival at the block's port registers. The
delivered SDC files give the exact commands.

Power
=====

The block is fed through bumps on its M9 mesh. Over the array each rail has
16 um pads on a 40 um pitch, and over the SRAM column 8 um pads on a 20 um
pitch, with VDD and VSS offset by half a pitch on both axes. The static drop
budget is 3% per rail for the block and its tiles together, of which the top
takes 2.5% and each tile 0.5%.

Scan
====

The block has 21 scan chains. Chains 0 to 15 run through the tiles and hold
about 8,380 flip-flops each, chains 16 to 19 hold the top's ``clk`` flip-flops
and chain 20 its ``reg_clk`` flip-flops. Shift at 10 ns with ``scan_en`` and
``test_mode`` high. The project's scan shift check reports each chain's length
and polarity.
