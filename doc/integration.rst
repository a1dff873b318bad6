=================
Integration notes
=================

The RNE block is delivered as one hard macro, ``rne_top``, which holds 16
placements of the tile ``rne_tile``, five SRAMs and the top's own logic.
Four of these blocks serve one 26.5625 GBd lane. This note tells you what you
need to place the block in the DSP, connect it, close timing and power around
it and test it. Figures come from the release 1.0 run (commit 9460481) and
its hand-off views unless another run is named; runs are recorded in
``runs/``.

Views
=====

``make handoff`` collects the views of the signed-off databases in
``build/handoff/``. It does not rebuild the layouts, so run ``make signoff``
(or ``make release``) first.

=====================  =============================================================
View                   Files
=====================  =============================================================
GDS                    ``rne_top.gds`` (tiles merged in), ``rne_tile.gds``
LEF abstract           ``rne_top.lef``, ``rne_tile.lef``
Liberty                ``rne_top_{slow,typical,fast}.lib`` and the tile's likewise,
                       each written in a session with that corner alone, from
                       constraints without the ports' driving cells
Netlist                ``rne_top.v``, ``rne_tile.v`` (final, with scan)
Parasitics             ``rne_top.spef``, ``rne_tile.spef``
Constraints            ``rne_top_func.sdc``, ``rne_top_shift.sdc`` and the tile's
Scan chains            ``rne_top.scan`` (format below)
Power                  ``rne_top_power.txt``, by part at the workload
Clock figures          ``rne_top_clocks.txt``, insertion delay and skew per corner
Manifest               ``manifest.txt``: each file's size, SHA-256, commit and the
                       sign-off run that judged it
=====================  =============================================================

``make handoff`` also checks the top's views: the LEF, the netlist and each
Liberty corner agree on every pin's name, direction and width; each Liberty
corner, timed in a wrapper that drives the ports at the budgets below, gives
port slacks within 25 ps of the sign-off run's at that corner; and the GDS has
the LEF's top cell and outline. The tile's views are judged by the top's
sign-off, where the tile is a macro.

Caveats of the views
--------------------

* The kit's SRAMs have a typical timing view alone. Sign-off derates them by
  10% at every corner, so every figure on a path through an SRAM, and the
  SRAMs' share of the power, is an estimate.
* The kit has one set of extraction rules, so the SS and FF views rest on the
  same parasitics.
* The Liberty views are timing models of the routed block. They carry the
  clock insertion in their arcs; the port budgets below count from the mean
  register arrival, which ``rne_top_clocks.txt`` gives per corner.

Placement and pins
==================

The die is 586.656 by 270.000 um (158,397 um2). Place the block in R0
with its west edge toward the sample front end, which abuts it. Every signal
pin is on the west edge on M6, and the block routes M1 to M7. M8 and M9 carry
power only, and the supply pins are on M9. The SRAM column lies along the
west edge, so keep chip routing above M7 over the block to the power mesh.

Power
=====

The block is fed through bumps on its M9 mesh. Over the array each rail has
16 um pads on a 40 um pitch, and over the SRAM column 8 um pads on a 20 um
pitch, with VDD and VSS offset by half a pitch on both axes. The bump
positions are in ``signoff/rne_top.bumps.toml``.

At the workload, at TT and 0.7 V, the block draws about 215 mW, which is
about 0.31 A on each rail. The parts are these (from ``rne_top_power.txt``,
with the activity of the sign-off bench's workload run):

==================================  ===========  ==========================
Part                                Power (mW)   Note
==================================  ===========  ==========================
16 tiles                            176.3        11.0 each, 0.05 leakage
SRAMs (two of each 256-word kind,   16.1         Liberty, an estimate
and the 64x28)
Strip logic and array clock tree    3.1
Tile outputs' wires at the top      0.3
Leakage, all parts                  1.4          included above
Total                               195.7
==================================  ===========  ==========================

The sign-off's IR analysis adds the specification's SRAM power (6, 4 and
1 mW for each 256x128, 256x64 and 64x28 SRAM) and draws 214.6 mW.

Static drop is budgeted at 3% per rail for the block and the chip's grid
together. The block's levels add: the top measured 1.77% on VDD and 1.43% on
VSS and the tile 0.31% and 0.36%, so the block takes 2.08% and 1.79%. That
leaves 0.92% of VDD and 1.21% of VSS (6.4 and 8.5 mV) for the chip's grid up
to the bumps. The top's figures are estimates, because they rest on the
specified SRAM power.

Clocks
======

==========  ======  ==============  ==========================================
Clock       Period  Mode            Notes
==========  ======  ==============  ==========================================
``clk``     889 ps  ``func``        setup uncertainty 27 ps, hold 8 ps
``reg_clk`` 4 ns    ``func``        asynchronous to ``clk``
every clock 10 ns   ``shift``       ``scan_en`` and ``test_mode`` high
==========  ======  ==============  ==========================================

The block was timed with each clock pin driven by a BUFx4_ASAP7_75t_L. The
``clk`` pin loads the chip with 5.4 to 6.0 fF and ``reg_clk`` with 6.3 to
6.6 fF, and the transition at the pins was 27 ps and 29 ps at SS. Deliver
the clocks with no slower transition, and keep the chip's jitter and skew
to the registers outside the block within the 27 ps setup and 8 ps hold
uncertainty. ``reg_clk`` has no phase relation to ``clk``, and every
crossing between them is synchronized inside the block.

Insertion delay from each clock pin to the registers on the port paths, with
5% derates, on the routed layout (``rne_top_clocks.txt``):

======  ======================  =========  ======================  =========
Corner  ``clk`` mean (range)    Skew       ``reg_clk`` mean        Skew
======  ======================  =========  ======================  =========
SS      504 ps (492 to 517)     25 ps      111 ps                  4 ps
TT      375 ps                  20 ps      80 ps                   4 ps
FF      299 ps                  17 ps      61 ps                   4 ps
======  ======================  =========  ======================  =========

A chip tree that balances the block against other sinks should aim at the
``clk`` mean at each corner. The block was closed against these budgets:

==============  ===============  ================================================
Ports           Budget           Reason
==============  ===============  ================================================
``smp_*``       310 ps input     the front end abuts the block
``llr_*``       440 ps output    the FEC decoder sits across the DSP
``reg_*``       1.6 ns each way  register port on ``reg_clk``
test ports      444 ps           in ``func``; 3 ns in ``shift``
==============  ===============  ================================================

Budgets count from the mean clock arrival at the block's registers. The
delivered SDC files give the exact commands.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register side of the port.
Each is asserted asynchronously and released through a two-stage
synchronizer of its own clock, and both clocks must run while either reset
is low. Hold ``rst_n`` low for at least 32 ``clk`` and 4 ``reg_clk`` cycles,
and ``reg_rst_n`` for at least 4 cycles of each clock. At power-up, assert
both. They can be released in either order: the register side serves no
request while its own reset is low or while it still sees the core in reset,
and holds a request raised meanwhile until both are released. The tiles'
weights are unknown until the first weight load, and a core reset keeps
them. The interface specification (Resets) gives what each reset clears.

Weight load and drain
=====================

Write the 30 words of a weight image to ``WEIGHT[0]`` to ``WEIGHT[29]`` and
then ``CTRL.LOAD``, and poll ``STATUS.LOAD_BUSY`` until it is 0, or send input
at once and let the block hold it in staging. To change weights between
streams, write ``CTRL.DRAIN`` after the last beat, wait for
``STATUS.ACTIVE`` to fall, and only then load. After a drain, start the next
stream no earlier than 320 cycles later to avoid drops. The interface
specification (Weight load, Stream end and drain) gives the details.

Test
====

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and every clock at
10 ns (100 MHz). In function, tie both to 0. ``test_mode`` bypasses the reset
synchronizers, so that the resets are controlled from the pins in test.

The block has 21 chains:

=========  ==========  =============  ========  ==========  ==================
Chains     Clock       Flops          Inverts   Lockups     Through
=========  ==========  =============  ========  ==========  ==================
0 to 7     ``clk``     8,376 to 8,384 no        none        south row of tiles
8 to 15    ``clk``     8,376 to 8,384 no        none        north row of tiles
16 to 19   ``clk``     231 to 232     16, 18    9, 7, 9, 11 the top's flops
20         ``reg_clk`` 83             yes       none        the register side
=========  ==========  =============  ========  ==========  ==================

The lockup latches (``scan_lockup_*``) sit where a top chain steps between
the chain ends' clock branch and the strip's tree, and pass scan data on the
falling edge of the launching branch. With the longest chain at 8,384 flops,
one pattern's load and unload take 8,384 shift cycles, 83.8 us at 100 MHz,
plus its capture cycles; loads and unloads overlap from pattern to pattern.

``rne_top.scan`` describes every chain in tab-separated records. Lines that
begin with ``#`` are comments. Each ``chain`` record is followed by its
elements in shift order from the scan input.

==========  ===================================================================
Record      Fields
==========  ===================================================================
``chain``   index, scan input port, scan output port, clock, length in flops,
            inverting (1 if the scan output is the complement of the scan
            input), number of lockup latches
``flop``    chain index, position (1 is next to the scan input), instance
            (tile flops as ``g_row[r].g_column[c].u_tile/NAME``), cell,
            inversion (1 if the flop holds the complement of the bit shifted
            in), clock port
``lockup``  chain index, position of the flop that it follows, instance, cell
==========  ===================================================================

Memories in test
----------------

The weight SRAM can be written and read through the register port
(``WEIGHT[0]`` to ``WEIGHT[29]``). The staging and reorder SRAMs are reached
through function only: the staging SRAMs by the sample input and the reorder
SRAMs by the results that reach ``llr_data``. None of the SRAMs is on a scan
chain and the block has no memory built-in self-test, so a chip that needs
one must test them through the ports in function.

Verification status
===================

Both levels gave SIGNOFF PASS under the release bars in the release run.
DRC runs on samples of 10 um windows, as the sign-off command draws them.
Over ten runs with different seeds the tile's 91 windows were all checked,
and over three runs about 745 of the top's 1,652 (45%), with no marker in
any run. The tiles inside the top are the tile's own layout.

Known weaknesses:

* Hold at FF is thin: +6.0 ps inside the tile and +3.9 ps at the top alone,
  +6.5 ps and +4.9 ps with the block timed flat. Each level's flow keeps a
  5 ps hold margin, and neither loses more than 1.4 ps when assembled.
* The kit has one set of extraction rules, so the SS and FF views rest on
  the same parasitics.
* The SRAMs have a typical view alone and are black boxes in the GDS, so
  their timing, the top's IR drop (1.77% VDD) and the SRAM power (16.1 mW)
  are estimates, and DRC and LVS see only their pins.
* The power of each tile (11.0 mW) is computed with the activity of tile 0
  of the south row.
* The staging and reorder SRAMs are tested through function only.
* Eight mutants of the RTL change nothing that a legal port sequence can
  show; the specification (Verification) gives the reason for each.
