=====================================
Own checks of the memory test change
=====================================

``make own-checks-eco`` runs every own check of release 1.0 on the changed
top (release 1.1) into ``build/checks-eco``, and adds two checks of the
change: the clock arrival shift at every release 1.0 clock sink, and the scan
targets of the longer chains. The run below judged the layout of ECO layout
run 11 (the stage of commit 1d72e21, filled, ``build/rne_top_eco/final.odb``
with the parasitics extracted after the balance stage) with the checks of
commit 69c2ffe. The top's hold alone came from the sign-off timing report of
that layout, passed as ``ECO_SIGNOFF_REPORT``, because the whole sign-off
run of the change has not been made. The tile is release 1.0's.

The same commit's ``make own-checks`` on release 1.0's layouts gave 66 of 66
passes, each figure equal to a run of commit 94f7b99 (before the checks
took their new variables) on the same layouts.

Results
=======

The run gave 72 passes and 8 misses::

  own: FAIL scan_shift_rne_top    1 of 21 chains do not shift the pattern through their traced length
  own: FAIL scan_targets_traced   chains [20] of the changed top cannot be traced from scan_in to scan_out
  own: FAIL scan_targets_chains   chains 0-15 unchanged; chains grew by 101 flops in all (16 by 26,
                                  17 by 26, 18 by 26, 19 by 23), against 105 scan flops added to the
                                  netlist, chains [20] left out
  own: FAIL scan_targets_balance_16-19  chains 16-19 hold 255 to 258 flops, target within one flop
  own: FAIL clock_shift_ss_func   13.65 ps at u_reorder.read_address_q[6]$_SDFFE_PP0P_/CLK
                                  (register, max_rise 527.2 to 540.9 ps) over 1070 release 1.0 sinks
  own: FAIL clock_shift_ss_shift  13.65 ps, the same sink
  own: FAIL clock_shift_ff_func   7.56 ps at u_reorder.llr_data[35]$_DFF_P_/CLK
                                  (register, max_fall 780.7 to 788.3 ps)
  own: FAIL clock_shift_ff_shift  7.56 ps, the same sink
  own: 72 passed, 8 failed

None of the misses is listed in ``signoff/pending`` yet.

Flat timing
-----------

Worst slack in ps by class, release 1.0 against the change. The memory test
class holds the paths from or to the unit's 104 sequential cells, which
count in the top, port or SRAM class as well. SRAM figures are estimates,
because the SRAMs have a typical view alone.

===========  ===============  ===============  ===============  ===============
Class        Setup SS func    Setup SS shift   Hold SS          Hold FF
===========  ===============  ===============  ===============  ===============
Tile         +16.5 / +16.5    +9,127 / +9,127  +19.7 / +19.7    +6.5 / +6.5
Hop          +380.5 / +334.9  +9,492 / +9,446  +64.9 / +59.9    +39.7 / +36.6
Top          +26.5 / +11.8    +175.5 / +12.9   +44.9 / +45.9    +12.8 / +13.1
Port         +28.9 / +20.0    +6,528 / +6,507  +18.1 / +23.4    +4.9 / +7.3
SRAM         +137.7 / +66.8   +319.9 / +96.7   +108.5 / +116.5  +22.6 / +27.9
Memory test  \- / +71.4       \- / +125.4      \- / +45.9       \- / +16.2
===========  ===============  ===============  ===============  ===============

Hold figures are the same in both modes. The top's worst setup in both modes
is the register port crossing from ``u_bridge.held_address[15]`` into
``u_staging.gather_position_q[8]``, bounded at one ``clk`` period. The top
loses 2.5 ps of hold flat at SS (+25.9 ps alone, +23.4 ps flat) and none at
FF (+6.5 ps alone, +7.3 ps flat), within the flow's 5 ps margin. Leaf skew is
29.7 ps at SS and 20.3 ps at FF (29.5 and 18.9 ps in release 1.0), and the
array skew 82.5 and 57.0 ps (82.3 and 56.8 ps), against 40 and 100 ps.

Other checks
------------

=======================  ==========================================  ======
Check                    Changed top                                 Result
=======================  ==========================================  ======
Pin alignment            0 of 2,548 pairs misaligned                 pass
Hold buffers, top        1.43 % of cell area (181 buffers)           pass
SLVT, top                9.51 % of 7,546 cells                       pass
Utilization, top         55.99 % of the strip, at release 1.0's      pass
                         floorplan, which the change keeps
Scan shift, tile         16 chains of 523 to 524 flops               pass
Scan shift, top          chains 0 to 19 shift through, chain 20      miss
                         cannot be traced
Plain flip-flops         none outside the reset synchronizers        pass
Four-state, RTL          ``llr_valid`` and ``reg_ack`` known         pass
Four-state, netlist      the same, on the patched synthesis          pass
=======================  ==========================================  ======

The tile's figures are release 1.0's, since the tile is unchanged.

Clock arrival shift
===================

The check (``scripts/checks/clock_shift.tcl``) reads release 1.0's routed
top and the changed top into one session per corner, times each in both
modes with its own parasitics, and compares the late and early, rise and
fall arrivals at every release 1.0 clock sink: 719 strip flip-flops and
latches, 330 chain-end flip-flops, 5 SRAM clock pins and 16 tile clock
pins. The target is ``CLOCK_SHIFT_MAX_PS`` (5 ps).

===========  ======  =========  ======  =====
Corner       Strip   Chain end  SRAM    Tile
===========  ======  =========  ======  =====
SS           13.65   12.42      11.62   1.96
FF           7.56    6.05       6.64    1.06
===========  ======  =========  ======  =====

The cause is the memory test branch's root buffer on the output net of the
chain-end leaf ``clk_array_leaf_end``. Its pin and wire raise the leaf's
output slew at SS from 13.5 to 21.5 ps, and every branch below the leaf
(the chain ends and the strip's tree) carries the extra delay, growing to
13.7 ps at the strip's leaves. The clock path of the worst sink at SS, from
a session of the same timer (arrival and slew in ps)::

  pin                         release 1.0        changed
  clk_array_leaf_end/Y        334.0  slew 13.5   339.1  slew 21.5
  clk_strip_trim1289/Y        357.4  slew  9.2   367.0  slew  9.3
  clkbuf_leaf_4_clk/Y         524.0  slew 31.5   536.8  slew 35.1
  u_reorder.read_address_q[6] 527.2              540.9

The tiles' pins, above the leaf, move by 2 ps or less. Because the chain
ends and the strip move together, sign-off hold still passes (+6.5 ps at
FF), but the change's own target is missed. Driving the branch root from a
buffer of its own ahead of the leaf, or compensating the leaf's load, is
left to the layout.

The check was seen to fail on a bad input. Release 1.0's netlist against
itself gives 0.00 ps at every corner and mode. A copy with the strip leaf
``clkbuf_leaf_4_clk`` resized from BUFx12 to BUFx8 gives 4.01 ps at SS and
passes, and to BUFx4 fails::

  shift: FAIL clock_shift_ss_func  19.14 ps at u_loader.word_q[3]$_SDFFE_PP0P_/CLK
         (register, max_rise 527.2 to 546.4 ps) over 1070 release 1.0 sinks, 0 unclocked in both; limit 5 ps
  shift: FAIL clock_shift_ff_func  8.20 ps at u_loader.word_q[3]$_SDFFE_PP0P_/CLK
         (register, max_rise 309.9 to 318.1 ps) ...

The change's database before the balance stage (``eco_detailed.odb``) gives
the same 13.65 ps as the final one, because the balance stage only changes
the memory test branch.

Scan chains
===========

Chains 16 to 19 take the unit's 101 flip-flops (the write buffer's 96,
``enable_q``, ``ready_q``, ``refused_q``, ``stopped_q`` and ``select_q``) in
bands of 26, 26, 26 and 23, each between two lockup latches, and shift the
pattern through at 257, 258, 257 and 255 flops. The bands miss the target of
chains within one flop of each other by two flops.

Chain 20 (``reg_clk``) is broken. The change's edit of the held fields at
the inputs of ``u_registers`` moved the inputs of two release 1.0 repeaters
to the unit's aliased fields, and each of them also carried the chain's
link to the next flip-flop:

==================================  =============================  ==================================
Scan input                          Release 1.0 source             Changed source
==================================  =============================  ==================================
``u_bridge.held_address[8]/SI``     ``u_bridge.held_write`` via    ``u_memory_test._1001_`` via
                                    ``rebuffer182``                ``eco_alias_0``, ``rebuffer182``
``u_bridge.u_ack_sync.meta_q/SI``   ``u_bridge.held_address[4]``   ``u_memory_test._1002_`` via
                                    via ``rebuffer180``            ``eco_alias_9``, ``rebuffer180``
==================================  =============================  ==================================

The chain therefore ends after 37 flip-flops at ``u_bridge.held_write``, and
the scan data from there on comes from the unit's logic. The sign-off run of
the change does not trace chains, so it did not show this. The fix belongs
to the layout stage: give the scan link a repeater of its own before the
edit moves a shared one. Because the chain cannot be traced, the count of
chain growth (101) falls short of the 105 scan flip-flops added, the other
four being the bridge's new ``held_write_data[31:28]`` on chain 20.

The scan target check was seen to fail on a bad input too: a copy of the
changed netlist with ``u_memory_test.ready_q`` as a plain flip-flop gives
``FAIL scan_targets_plain_flops 1 plain flops outside u_core_reset.*
u_port_reset.* (first u_memory_test.ready_q$_SDFF_PP0_)``.

Not checked
===========

* The four-state run drives release 1.0's traffic alone and never enters the
  memory test mode, so the unit's state is judged only through
  ``llr_valid`` and ``reg_ack``.
* The floorplan targets are judged on release 1.0's floorplan, which the
  change keeps. The top holds 1,009.6 um2 of cells after the change against
  659.9 um2 before, with no target of its own.
* The clock shift is measured at pins. Both corners read the single
  extraction corner's parasitics, and the SRAM clock pins rest on their
  typical view, so their figures are estimates.
* The top's hold alone comes from a sign-off report of the timing groups
  only. The whole sign-off report (``build/signoff/rne_top_eco/report.json``,
  the default of ``ECO_SIGNOFF_REPORT``) did not exist yet.

Layout run 21
=============

``make own-checks-eco`` ran again on layout run 21 (commit 696f9ac, built in
``build/rne_top_eco``), with the whole sign-off report of that layout for
the top's hold alone. 73 figures passed and 6 failed.

========================================  ===================  ====================
Figure                                    Run 11               Run 21
========================================  ===================  ====================
Clock shift at 1.0 sinks, SS (limit 5)    13.65 ps, fail       9.54 ps, fail
Clock shift at 1.0 sinks, FF (limit 5)    7.56 ps, fail        6.08 ps, fail
Flat setup, SRAM class, SS func           +66.8 ps             -17.7 ps, fail
Flat setup, top class, SS func            +11.8 ps             +8.0 ps
Flat hold, every class, FF                +13.1 ps (top)       +6.5 ps (tile), +14.5 ps (top)
Top hold lost flat, SS / FF               2.5 / none           2.2 / none
Scan shift, top                           chain 20 broken      21 chains pass
Chains 16 to 19                           257 to 258 and 255   256 to 257
Hold buffers, top                         1.43 %               1.49 %
SLVT, top                                 9.51 %               10.48 %
========================================  ===================  ====================

.. code-block:: text

   own: FAIL flat_sram_setup_ss_func   -17.7 ps, u_scheduler.address_q[5]$_SDFFE_PP1P_/QN
                                       -> u_staging.g_parity[1].u_ram.u_macro/ce_in
   own: FAIL clock_shift_ss_func       9.54 ps at u_loader.word_q[2]$_SDFFE_PP0P_/CLK
                                       (register, max_rise 526.9 to 536.4 ps) over 1070 release 1.0 sinks
   own: PASS scan_shift_rne_top        21 chains of 87 to 8384 flops shift 256 bits through
   own: PASS scan_targets_balance_16-19  chains 16-19 hold 256 to 257 flops

The clock shift no longer comes from the branch root, which now stands
beside the chain-end leaf's driver, nor from lockup latches on 1.0 leaves,
of which there are none. What remains comes from the router moving clock
wires of release 1.0 while it routes the change: clock nets are left to it,
because held as fixed metal they lose their rule's double spacing (layout
runs 12 to 17 in the route record). The SRAM path passes the sign-off's
slack check at +3.9 ps, and fails here by 17.7 ps; both rest on the SRAMs'
typical-only view. Neither miss is mended yet; a repair stage on the routed
database is the next step.

Layout run 27
=============

``make own-checks-eco`` ran on layout run 27, built in ``build/rne_top_eco``
by ``make eco-route eco-gds`` from commit b5508a8 (``final.def`` SHA-256
7588cabb). The checks are those of the same tree, and the check scripts are
unchanged since commit 69c2ffe. The top's hold alone came from the sign-off
report of run 27 (``ECO_SIGNOFF_REPORT=build/signoff/rne_top_eco_run27/report.json``).
Flat timing ran in a second call after the other checks, once that report
existed, and gave 75 passes and 4 misses: the tile's hold lost in assembly
could not be judged, because the tile's own sign-off was being run again in
the working build and its report was not there yet. Once that run had
passed, a third call judged flat timing again and gave 79 passes and no
miss.

========================================  ===================  ===================
Figure                                    Run 21               Run 27
========================================  ===================  ===================
Own checks                                73 pass, 6 miss      79 pass, 0 miss
Clock shift at 1.0 sinks, SS (limit 5)    9.54 ps, fail        4.76 ps
Clock shift at 1.0 sinks, FF (limit 5)    6.08 ps, fail        3.63 ps
Largest shift at SS, strip registers      9.54 ps              4.76 ps
Largest shift at SS, chain ends           8.30 ps              2.32 ps
Largest shift at SS, SRAM clock pins      4.57 ps              2.15 ps
Largest shift at SS, tile pins            1.68 ps              1.83 ps
Flat setup, SRAM class, SS func           -17.7 ps, fail       +41.3 ps
Flat setup, top class, SS func            +8.0 ps              +17.0 ps
Flat setup, every path, SS func           -17.7 ps, fail       +16.5 ps (tile)
Flat hold, FF                             +6.5 ps (tile),      +6.5 ps (tile),
                                          +14.5 ps (top)       +13.6 ps (top)
Top hold lost flat, SS / FF               2.2 ps / none        2.2 ps / none
Tile hold lost flat, SS / FF              none / none          none / none
Leaf skew, SS / FF (limit 40)             29.7 / 19.4 ps       29.7 / 19.5 ps
Scan shift, top                           21 chains pass       21 chains pass
Chains 16 to 19                           256 to 257           257, 257, 256, 257
Hold buffers, top                         1.49 %               1.53 % (184)
SLVT, top                                 10.48 %              9.42 % of 7,189
Utilization of the strip                  55.99 %              55.99 %
========================================  ===================  ===================

.. code-block:: text

   own: PASS flat_sram_setup_ss_func          +41.3 ps, u_staging.gather_position_q[3]$_SDFFE_PP0P_/QN
                                              -> u_staging.g_parity[1].u_ram.u_macro/addr_in[1]
   own: PASS flat_hold_loss_top_ff_func       +7.9 ps alone, +8.9 ps flat, -1.0 ps lost against the flow's hold margin of 5.0 ps
   own: PASS flat_hold_loss_tile_ff_func      +6.0 ps alone, +6.5 ps flat, -0.5 ps lost against the flow's hold margin of 5.0 ps
   own: PASS scan_shift_rne_top               21 chains of 87 to 8384 flops shift 256 bits through, each after exactly its length
   own: PASS clock_shift_ss_func              4.76 ps at u_bridge.held_write_data[14]$_DFF_P_/CLK (register,
                                              max_rise 120.1 to 124.9 ps) over 1070 release 1.0 sinks, 0 unclocked in both; limit 5 ps
   own: PASS clock_shift_ff_func              3.63 ps at u_loader.weight_index[0]$_DFF_P_/CLK (register,
                                              max_rise 308.8 to 312.5 ps) ...
   own: 79 passed, 0 failed

Both misses of run 21 are mended by the layout. The function's nets into
the SRAM selects are now held from repair, so the staging SRAM's ``ce_in``
is driven over about the wire of release 1.0, and the worst SRAM path is a
staging address input at +41.3 ps. The chain ends' and the strip's trim
buffers take the threshold flavour that comes nearest release 1.0's
arrivals, which removes most of the common shift below the chain-end leaf.
The largest shift at SS is now at the ``reg_clk`` leaf that gained the
bridge's four new write data flip-flops, 4.76 ps, and the largest at a
``clk`` register is 4.07 ps (``u_staging.ended_q[1]``).

Missed or not checked on run 27:

* In the second call the four figures of the tile's hold lost in assembly
  failed, since the tile's sign-off report was missing while that report
  was being written again. They passed in the third call (none lost at SS,
  -0.5 ps at FF).
* Checks whose inputs had not changed were not run again, because their
  stamps matched: the tile's cell mix and scan shift, both utilizations
  (judged on release 1.0's floorplan, which the change keeps) and the two
  four-state runs (the patched RTL and its synthesis are those of run 21).
  Their results are those of the earlier runs of the same scripts.
* The four-state run still never enters the memory test mode, and the
  clock shift at the SRAM clock pins and every flat SRAM figure rest on the
  SRAMs' typical view, so they are estimates.
* The unit's own branch still arrives 17.6 ps after the balance stage's
  target (563.9 against 546.3 ps). No own check judges it.
