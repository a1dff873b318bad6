===============================
Memory test change, ECO routes
===============================

The memory test change (release 1.1) is made on the final release 1.0 top
by the stage ``flow/rne_top_eco/eco.tcl`` (``make eco-route``), followed by
``flow/rne_top_eco/balance.tcl`` and ``flow/rne_top_eco/final.tcl``. These
runs were made by hand with the stage as it stood at each step, on four
threads, stopping after global routing (``ECO_GLOBAL_ONLY=1``) up to run 6
and going on through detailed routing from run 7. Runs 1 to 11 are in the
first table, with the flow's own figures from its combined view of both
corners with ``scan_en`` freed, on global-route estimates or, from run 7,
extracted wires. Runs 12 to 21 are in `Runs 12 to 21`_. Run 21 is the stage
of commit 696f9ac, the layout that is built in ``build/rne_top_eco`` and
signed off.

Runs
====

=====  ================================================  ========  ========  ========  =======
Run    Change                                            WNS ps    TNS ps    Hold ps   Added
=====  ================================================  ========  ========  ========  =======
1      first complete edit, repair on placement          -239.3    -5,439.8  +6.3      1,654
2      stronger clock root, repair twice                 -139.5    -4,126.1  \-        \-
3      delay cells kept out of setup repair; four-bit    -151.6    -5,189.7  +2.8      1,561
       CTRL alias
4      copy of MEM_READY for the selects; port budgets   -161.9    -5,158.5  +8.7      1,561
       for the unit's synthesis
5      repair on global routes                           -67.2     -295.9    +9.7      4,360
6      start nets held from repair                       -24.4     -55.1     +11.8     3,189
7      scan bands entered nearest the port; detailed     -42.7     -76.7     +7.1      3,152
       route, extraction
8      unit gates that drive a 1.0 register's D placed   -44.4     -52.3     +7.4      3,111
       beside it; detailed route, extraction
9      new bands entered after each chain's first        +20.7     0.0       +7.5      3,132
       flip-flop, between two lockup latches; then
       balance on extracted wires (+24.9, +7.5) and
       fill
11     start cells locked throughout; 1.0 branches only  sign-off  \-        sign-off  3,156
       measured in the balance                           +22.6               +6.5
=====  ================================================  ========  ========  ========  =======

Cause and fix
=============

The strip is 13 um wide and 270 um tall, with the SRAM column beside it, so
every net of the unit that reaches more than one SRAM, and the read data of
each SRAM on its way to ``core_read_data``, runs up to 250 um. The first run
repaired on placement estimates and gave up early, and its worst paths were
the register port's crossings from the held address into ``core_read_data``,
bounded at one ``clk`` period, where the unit's alias now precedes about
490 ps of the 1.0 decode.

* Run 3: setup repair had used the library's hold delay cells as buffers (a
  100 ps ``HB1xp67`` in several paths), because the stage freed them before
  any repair. They are now freed for hold repair only. The alias of MEM_TEST
  to CTRL decodes address bits 8, 4, 3 and 2 instead of all fourteen; the
  interface behaviour is unchanged, because of the addresses that this
  changes only 0x0014 becomes one that the core register logic decodes.
* Run 4: hold repair had put three buffers at MEM_READY's output, for the
  SRAM inputs' 50 ps of hold, which also delayed MEM_READY's path into the
  core register logic. The unit now keeps a copy of MEM_READY for the
  selects alone (``select_q``). The unit is synthesized with port budgets
  taken from the placed 1.0 top, so that the late next values of the passed
  registers enter at the last gate. The five flip-flops of the branch that
  no clock gate drives were 74 ps ahead of the 96 gated ones; a string of
  three delay buffers now evens them out.
* Run 5: repair on global routes, where the long detours of the strip show,
  closed most setup paths, but repair_design buffered 2,238 nets across the
  whole top (3,080 buffers), on 1.0 nets that extraction had passed.
* Run 6: every start net whose pins the change left alone is held from
  repair, as are the start cells, so that repair only adds cells on the
  changed and new nets.
* Run 7: detailed routing finished with no violation and check_antennas
  with none, in a few minutes. Two kinds of path still miss. The crossing
  from ``u_bridge.held_address[15]`` to ``u_registers.core_read_data[10]``
  misses its one-period bound by 10.2 ps, in functional mode, and would fail
  sign-off. Paths from ``scan_in[16]`` to ``scan_in[19]`` to the first new
  flip-flop of each chain miss by up to 42.7 ps in the flow's combined view,
  where the functional budget of 444 ps is applied to the scan inputs, and
  run through 1.0's hold delay cells on those ports; sign-off times these
  paths only in the shift mode at 10 ns.

* Run 8: the unit's gates that drive a 1.0 register's D (66 of them) are
  placed beside that register before the others are spread by their
  connections, because the register's next value reaches them last. The
  crossing paths then meet their bound, the worst by +12.1 ps (to
  ``u_staging.gather_position_q[8]``), and every functional path meets
  setup in the flow's view. What misses are the paths from ``scan_in[19]``
  (-44.4 ps) and ``scan_in[16]`` (-7.9 ps) into the first new flip-flop of
  their chains, under the functional scan input budget.

* A sign-off run of the timing groups on run 8's layout, filled (``signoff
  run signoff/rne_top_eco.toml --only slack,electrical,constrained``),
  failed one item: setup in the functional mode at SS, -33.1 ps, from
  ``scan_in[19]`` to the first new flip-flop of chain 19. The sign-off
  command times the SI pin in the functional mode as well, with the scan
  inputs' budget of 444 ps, and the path ran through the two hold delay
  cells that release 1.0 had put on that port for its own first flip-flop.
* Run 9: each band of new flip-flops now enters its chain right after the
  chain's first flip-flop, so that the path from the scan input port stays
  exactly as release 1.0 built it, with a lockup latch where the chain steps
  onto the memory test branch and another where it steps off. After detailed
  routing every path met in the flow's view (+20.7 ps setup, +7.5 ps hold).
  The balance stage on the extracted wires found the three branches within
  one delay of the target (chain ends 562.0 ps, strip 552.2 ps, memory test
  548.8 ps against 545.8 ps, slow corner) and changed none of them; it gave
  the branch's five free flip-flops their three delays again, 13.9 ps ahead
  of the gated ones with the delays in place. The fill stage left no row
  open.

Sign-off timing on run 9's filled layout (``signoff run
signoff/rne_top_eco.toml --only slack,electrical,constrained,clocks``)::

  PASS  electrical   13 of 13 items passed, 59 s
  PASS  slack        39 of 39 items passed, 59 s
  PASS  clocks       16 of 16 items passed, 96 s
  PASS  constrained  19 of 19 items passed, 96 s
  figures: period_ns=0.889 setup_slack_ns=0.031103 hold_slack_ns=0.006084 timed_endpoints=11196

against release 1.0's top alone at +31.9 ps setup and +3.9 ps hold. The
figures through the SRAMs are estimates, since their views are typical
only.

* Runs 10 and 11: the sign-off command's frozen check found seven 1.0
  cells moved by one or two sites on run 9's layout, and its goals check 6
  cells moved against a target of none. The start cells had been locked
  only around each legalization, so the tree builder's and repair's own
  legalizing moved neighbours (and in run 9 repair also moved cells off the
  sagging rails). The stage now locks every start cell from the start to
  the end, and repair takes ``-skip_cell_moves``. That left one change: the
  balance stage took out the 1.0 trim buffer ``clk_chain_end_trim1520``,
  because on the change's wires it measured the chain ends 16.5 ps late,
  which would have moved every chain-end flip-flop by about 25 ps, more
  than the top's hold margin at FF. The balance stage now only measures the
  chain ends' and the strip's branches (562.9 ps and 552.8 ps against a
  target of 546.4 ps) and balances the memory test branch alone (551.5 ps).

Sign-off on run 11's filled layout (``signoff run signoff/rne_top_eco.toml
--only slack,electrical,constrained,clocks,frozen,goals,placement,routing,structure,crossings,macros,grid``)::

  PASS  placement    4 of 4 items passed, 14 s
  PASS  grid         7 of 7 items passed, 33 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  electrical   13 of 13 items passed, 38 s
  PASS  slack        39 of 39 items passed, 39 s
  PASS  frozen       5 of 5 items passed, 41 s
  PASS  macros       19 of 19 items passed, 50 s
  PASS  crossings    9 of 9 items passed, 50 s
  PASS  clocks       16 of 16 items passed, 72 s
  PASS  constrained  19 of 19 items passed, 72 s
  PASS  routing      6 of 6 items passed, 86 s
  FAIL  goals        3 of 5 items passed, 0 s
          fail nets_rerouted: 4701 (at most 1000)

Setup is +22.6 ps (SS, func) and hold +6.5 ps (FF, func and shift), against
+31.9 ps and +3.9 ps for release 1.0's top alone; cells added 3,156, cells
moved, removed and resized 0. The goal on the bench's throughput had no
figure because the bench was not in that run.

The rerouted nets miss their target. An earlier version of this record
said that 830 1.0 nets changed pins and that the detailed router rerouted
about 3,900 of their neighbours. That was wrong. The sign-off figure
``nets_rerouted`` counts every net whose routing differs from the start
DEF, the change's new nets included, and run 11's 4,701 are made up of
these:

==================================================================  =====
Nets of run 11                                                      Count
==================================================================  =====
New nets of the change                                              3,156
Release 1.0 nets whose pins changed                                 931
Release 1.0 nets with unchanged pins that the router moved          615
Total, ``nets_rerouted``                                            4,701
==================================================================  =====

The target of 1,000 was set on the belief that only release 1.0 nets
count. With about 3,150 new nets, no layout of this change can meet it.
It stays as written, missed, in ``signoff/pending``.

Run 7 at the last stage::

  stage eco_detailed
  worst slack max -42.7
  tns max -76.7
  worst slack min 7.1
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Run 8 at the last stage::

  stage eco_detailed
  worst slack max -44.4
  tns max -52.3
  worst slack min 7.4


Runs 12 to 21
=============

From run 12 on, each run took the stage as it stood into a build folder of
its own, on four threads, from release 1.0's final top, and ran the balance
and final stages after it. The columns are these:

* Shift: the own check ``clock_shift``, the largest clock arrival shift at
  a release 1.0 sink in the functional mode, at SS and FF (target 5 ps).
* Flow setup: the flow's own worst setup at SS after the balance stage.
* Sign-off: ``signoff run --only slack,electrical,clocks`` on the filled
  layout, worst setup and hold.
* Given up: held release 1.0 nets that the routing around held wires gave
  back to the router (flow log).

Number 18 was a make of the stage that was stopped before its first stage
ended, and it gave no figures.

.. list-table::
   :header-rows: 1
   :widths: 6 46 14 10 12 8

   * - Run
     - Change
     - Shift ps, SS / FF
     - Flow setup ps
     - Sign-off ps, setup / hold
     - Given up
   * - 12
     - every routed net held as fixed special wiring; a BUFx4 tap beside
       ``clk_array_leaf_end`` feeds the old branch root
     - 30.63 / 19.17
     - +0.7
     - not run
     - 168
   * - 13
     - clock nets left to the router
     - 7.74 / 5.49
     - -20.5
     - not run
     - 160
   * - 14
     - the tap becomes the branch root, a BUFx8 beside the leaf's driver
     - 7.83 / 5.18
     - +15.5
     - not run
     - 164
   * - 15
     - bands ahead of each chain's first flip-flop, one lockup each on
       the unit's branch; repeaters that feed a scan input kept
     - 9.24 / 6.07
     - -49.7
     - not run
     - 168
   * - 16
     - held clock nets widened by their rule's extra spacing
     - not run
     - -64.1
     - not run
     - 1,313
   * - 17
     - as 16, with a clock net's wiring narrowed before it is given up
     - not run
     - -68.5
     - not run
     - 1,313
   * - 19
     - bands behind each port's input buffer
     - 8.21 / 4.65
     - -0.9
     - +13.5 / +6.6
     - 154
   * - 20
     - lockups clocked from the branch root, placed at their bands
     - not run
     - -3.3
     - not run
     - 158
   * - 21
     - lockups clocked from the branch root and placed beside it
     - 9.54 / 6.08
     - -17.7
     - +3.9 / +7.7
     - 148

Routing around held wires
-------------------------

In run 11 the detailed router moved the wires of 615 release 1.0 nets whose
pins had not changed. From run 12 the stage holds every routed net as
special wiring while it routes, so that only the nets without wires are
routed (``flow/rne_top_eco/held.tcl``). Where a pin has no access point
(DRT-0073, two to four pins in each run), the held nets within 0.1 um of it
are given up. Where the router leaves markers, the held nets that a marker
names are given up, or those within 0.5 um where it names none, and the
router runs again. Run 21's log::

  eco: 6702 routed nets held
  held: attempt 1, 2 pins without access, 12 held nets given up
  held: attempt 2, 65 markers left, 83 held nets given up
  held: attempt 3, 12 markers left, 1 held nets given up
  held: attempt 4, 9 markers left, 0 held nets given up
  held: attempt 4, 52 held nets given up within 0.5 um of the markers
  held: attempt 5 routed clean

Clock nets
----------

Run 12 held the clock nets too, and its shift rose to 30.6 ps at SS. Held
as special wiring, a clock net loses the double spacing of its non-default
rule, and the router laid new wires right beside it. With their routes
unchanged, the output net of ``clkbuf_0_clk`` grew from 40.5 to 54.7 fF and
the ``clk`` port's net from 5.4 to 6.9 fF. From run 13 the clock nets (those
of use CLOCK or with a non-default rule) are left to the router.

Runs 16 and 17 tried to hold the clock nets after all. Run 16 widened their
special wiring by the rule's extra spacing, and run 17 also narrowed a
clock net's wiring before giving it up. The widened wiring shut in pins, so
the router gave up ``clk``, ``reg_clk`` and the strip's leaves and routed
them again (1,313 held nets given up), and the flow's setup fell to -64.1 and
-68.5 ps. Both were dropped.

Branch root
-----------

Run 11's branch root (a BUFx12f among the unit's flip-flops) put 4.7 to
10.2 fF more on the chain-end leaf's net and raised the leaf's output slew
from 13.5 to 21.5 ps, which moved every 1.0 flip-flop below the leaf (see
``runs/eco_own_checks.rst``). Run 12 fed the old root from a BUFx4 tap
beside ``clk_array_leaf_end``. With the tap, the root and the branch's tree
in series, the unit's flip-flops came far too late in run 13::

  array tree: clk_memory_test has no delay and arrives at 594.5 ps, target 546.0 ps

and setup failed by 20.5 ps from ``ready_q`` to the staging unit through the
alias. From run 14 the tap itself is the root: a BUFx8 beside the leaf's
driver (0.80 fF of input) drives the whole branch. The unit's flip-flops
then arrived at 557.7 ps and the flow's setup was +15.5 ps.

Scan bands and lockups
----------------------

Run 14's worst shift (7.83 ps at SS) was at
``u_staging.g_parity[1].first_q[25]``, on a release 1.0 gated leaf that had
gained the lockup latch ``scan_lockup_eco_4``, since each band still entered
its chain after the first flip-flop between two latches. Run 15 moved each
band ahead of the chain's first flip-flop with one lockup latch, on the
unit's branch, so that no latch sits on a 1.0 leaf. Chains 16 to 19 came to
257, 257, 256 and 257 flip-flops, within one of each other. Chain 20 was
mended as well: the alias edit now leaves in place a repeater that also
feeds a scan input and moves only its functional loads. The own scan shift
and scan target checks passed from this run on. Two faults remained. The
path from ``scan_in[19]`` to the first flip-flop of the unit now ran through
release 1.0's hold buffers on that port (about 235 ps) and a long wire, and
failed flat by 46.2 ps against the functional mode's 444 ps input budget.
The shift grew to 9.24 ps at SS, worst at the chain-end flip-flops of row 1,
where the router had moved clock wires.

Run 19 put each band right behind the port's input buffer, so that the
release 1.0 hold buffers stay between the lockup latch and the chain's 1.0
first flip-flop. Its worst path, -0.9 ps, ran from a lockup's Q through
those hold buffers to ``u_staging.g_parity[1].first_q[3]/SI``, with half a
cycle from the falling edge of the unit's gated leaf that clocked the
latch. Run 20 clocked the lockups from the branch root instead, well ahead
of the unit's leaves, but left them at their bands: the root net's long
stubs delayed the unit's flip-flops to 573.9 ps, and setup was -3.3 ps. It
was dropped. Run 21 places each lockup beside the root. The unit's
flip-flops arrive at 568.6 ps against a target of 546.1 ps::

  balance: chain-end flops at 557.3 ps, strip flops at 546.3 ps, memory test flops at 568.6 ps, target 546.1 ps

The scan paths now pass, the worst of the memory test class by +36.8 ps
flat (from ``scan_in[19]``).

Run 21
======

The flow's worst setup on run 21, -17.7 ps, is an SRAM input path through
one of the change's selects, from ``u_scheduler.address_q[5]`` to
``u_staging.g_parity[1].u_ram.u_macro/ce_in``. The sign-off command times the
same path at +3.9 ps. The flow and the own flat check read the flow's
extraction after routing, and the sign-off its own extraction, and most
stages of the path are 1 to 4 ps slower in the first. Both figures rest on the
SRAMs' typical-only view and are estimates.

The change's whole sign-off run on this layout is recorded in "Sign-off of
the memory test change, layout run 21" (``runs/rne_top_eco_signoff.rst``). It
gave SIGNOFF FAIL with 29 checks passed. The goal on rerouted nets is open,
as listed in ``signoff/pending``, and the ``levels`` check failed because the
tile's GDS in the build folder had been streamed again after the tile's own
last sign-off run. From its log::

  PASS  slack        39 of 39 items passed, 38 s
  PASS  frozen       5 of 5 items passed, 42 s
  PASS  rtl          6 of 6 items passed, 305 s
  PASS  equiv        6 of 6 items passed, 331 s
  PASS  lvs          7 of 7 items passed, 352 s
  PASS  drc          3 of 3 items passed, 2006 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail rne_tile: no run of its own has judged this GDS; see 'signoff help levels'
  OPEN  goals        4 of 5 items passed, 0 s
          fail nets_rerouted: 4280 (at most 1000) [open: ...]
  SIGNOFF FAIL rne_top_eco (not signed off): 29 passed; failed: levels; open: goals; not applicable: antenna, faults, record

The own checks (``make own-checks-eco``, the checks of commit 69c2ffe) ran
on the same layout, with its netlist written from the final database and
the flow's parasitics. They gave 73 passes and 6 misses::

  own: FAIL flat_sram_setup_ss_func          -17.7 ps, u_scheduler.address_q[5]$_SDFFE_PP1P_/QN -> u_staging.g_parity[1].u_ram.u_macro/ce_in
  own: FAIL flat_every_path_setup_ss_func    -17.7 ps, worst of the mode (top -> sram, ...)
  own: PASS scan_shift_rne_top               21 chains of 87 to 8384 flops shift 256 bits through, each after exactly its length
  own: PASS scan_targets_balance_16-19       chains 16-19 hold 256 to 257 flops, target within one flop of each other
  own: FAIL clock_shift_ss_func              9.54 ps at u_loader.word_q[2]$_SDFFE_PP0P_/CLK (register, max_rise 526.9 to 536.4 ps) over 1070 release 1.0 sinks, 0 unclocked in both; limit 5 ps
  own: FAIL clock_shift_ff_func              6.08 ps at u_loader.word_q[2]$_SDFFE_PP0P_/CLK (register, max_rise 308.9 to 315.0 ps) ...
  own: 73 passed, 6 failed

The shift checks of the shift mode fail with the same figures. By kind of
sink the largest shift is 9.54 ps at the strip's registers, 8.30 ps at the
chain ends, 4.57 ps at the SRAM clock pins and 1.68 ps at the tiles' pins,
at SS (6.08, 5.19, 2.54 and 0.82 ps at FF). In the sign-off timing of the
top's worst setup path (SS, late arrivals), the chain-end leaf's output
comes 2.7 ps later than in release 1.0, its net at 5.4 fF against 4.4 fF
with the root's input and stub, and the strip's tree adds about 1 ps at
each of the next levels. The routes of those tree nets have the same length
as in release 1.0 (``clknet_0_clk`` 218.8 um, ``clknet_leaf_3_clk`` 29.3 um)
while their capacitance grew by about 0.5 fF, which points to new wires
beside them. The sign-off's own extraction gives a smaller shift: the
mean clock arrival at the port registers moved from 505.0 ps in release
1.0 to 510.4 ps at SS. The cause has not been traced further.

Before and after
----------------

==========================================  ===============  ================
Figure                                      Run 11           Run 21
==========================================  ===============  ================
Nets rerouted, sign-off count               4,701            4,280
of them, new nets of the change             3,156            3,177
of them, 1.0 nets whose pins changed        931              929
of them, 1.0 nets moved with the same pins  615              174
Cells added                                 3,156            3,177
Setup at SS, sign-off                       +22.6 ps         +3.9 ps
Hold at FF, sign-off                        +6.5 ps          +7.7 ps
Clock arrival shift, SS / FF                13.65 / 7.56 ps  9.54 / 6.08 ps
Memory test flops, balance stage            551.5 ps         568.6 ps
Chains 16 to 19                             255 to 258       256 to 257
Chain 20                                    broken           87 flops, traced
Own checks                                  72 pass, 8 miss  73 pass, 6 miss
==========================================  ===============  ================

Failed or not checked
=====================

* The target of at most 1,000 rerouted nets is missed (4,280) and cannot
  be met by this change as it is counted. It stands in ``signoff/pending``.
* The clock arrival shift misses its 5 ps target at SS (9.54 ps) and at FF
  (6.08 ps). It is not listed in ``signoff/pending``.
* The own flat check misses setup at SS by 17.7 ps on the staging SRAM's
  ``ce_in`` path, where the sign-off passes it at +3.9 ps. It is not listed
  in ``signoff/pending`` either.
* The unit's branch arrives 22.5 ps after the target of the balance stage.
* The flat check's hold lost in assembly took the top's hold alone from the
  sign-off timing of run 11 (+25.9 ps at SS, +6.5 ps at FF), not from run
  21's (+25.2 ps and +7.7 ps), so its loss figures (2.9 ps at SS, none at
  FF) are those of that reference.
* Runs 16, 17 and 20 were dropped on the flow's figures and their own checks
  were not run. Only runs 19 and 21 were timed by the sign-off command, and
  only run 21 in whole.
* The cells added (3,177, mostly repeaters on the unit's long nets and the
  selects) are more than the plan's estimate of 1,000 to 1,400.

Runs 22 to 27
=============

Run 21 left two own-check misses: one SRAM input path 17.7 ps short in flat
timing, and the clock arrival at release 1.0's sinks up to 9.54 ps later
than in release 1.0. Each run below was built from the working tree into a
scratch folder with the same unit netlist and start database, at four
threads, and judged by the own clock shift check and, where named, the own
flat timing check and ``signoff run --only slack,electrical,clocks``. Run 27
was then rebuilt in the working build from commit b5508a8 with ``make
eco-route eco-gds``; its ``final.def`` is identical (SHA-256 7588cabb).

SRAM path
---------

In run 21 the net from release 1.0's ``_06459_`` (an AO21x1) to the select
in front of ``u_staging.g_parity[1].u_ram.u_macro/ce_in`` carried five
buffers added by the change's repair: ``rebuffer3426`` and ``wire3387`` at
y = 141 to 143 um, ``load_slew3300`` at 140 um, ``load_slew3213`` at 178 um,
``load_slew2846`` at 140 um, and the select at 181 um, beside the SRAM pin;
the driver stands at 159 um. The repair placed them on the global routes'
estimate and the legalizer put them in the strip's few free sites, tens of
microns off the path, so the wire zig-zagged over 40 um three times. The
SRAM's enable arrived at 1,322 ps at SS against 1,104 ps in release 1.0,
where the same driver drove the pin directly with +196 ps of slack.

From run 22 on, the function's nets into the 376 selects are held from
repair like the start nets that keep their pins: each select stands at the
SRAM pin where its net ended, so the driver sees about the wire that it
drove in release 1.0. Repair then adds 1,513 buffers in 728 nets instead
of 1,880 in 1,053, and the change adds 2,799 cells instead of 3,177. The
worst flat SRAM setup rose from -17.7 ps to +54.8 ps at SS in run 24 and
to +41.3 ps in run 27, where the worst SRAM path is now a staging address
input, and the sign-off command's worst setup at SS from +3.9 ps to +25.2
ps (run 27).

Clock arrival shift
-------------------

Four ways to keep release 1.0's clock wires were tried:

==========  =====================================================  ==============
Run         Clock nets in the held route                           Largest shift,
                                                                   SS / FF
==========  =====================================================  ==============
22, 23      held, drawn wider by the rule's extra spacing on M4    route did not
            to M9                                                  hold (below)
24          held as drawn                                          31.16 / 17.18 ps
25          left to the router, as in run 21                       9.42 / 5.44 ps
26          held as drawn, with keep-outs of the rule's extra      11.17 / 5.70 ps
            spacing on M5 to M7
27          as run 25, each branch's trim buffer given the         4.76 / 3.63 ps
            threshold flavour nearest release 1.0's arrivals
==========  =====================================================  ==============

* Run 22: the widened wiring broke the wide-metal spacing table against the
  held neighbours (262 width-table and 318 spacing markers among 698), and
  the route gave up 1,229 held nets, the clock trees among them, so the
  router moved the trees after all. Run 23 repeated it with each attempt's
  marker report kept, to read those markers, and was stopped.
* Run 24: held as drawn, the trees kept their wires, but new wires came as
  near as the default spacing, and every strip flip-flop moved by about 30
  ps at SS: capacitance grew on every level of the tree.
* Run 26: the keep-outs (obstructions of the wire's own width for the
  spacing rules) were reported as shorts with the held clock wires inside
  them, markers that the route then passed over; the shift came to 11.17
  ps, no better than leaving the trees to the router.
* Run 25 timed by sink: the strip's flip-flops moved by 1.2 to 9.4 ps at
  SS (mean 6.0), the chain ends' by 4.8 to 7.4 ps, the SRAMs' by 5.1 to 6.0
  ps, the tiles' by 1.6 to 1.8 ps. Along the path to one strip register the
  chain-end leaf's output came 2.3 ps later (its net 4.15 to 5.10 fF, with
  the new root's input), the strip's root buffer 3.5 ps later (38.0 to 39.6
  fF) and each leaf 1 to 3 fF heavier. Most of the shift is common to each
  branch below the chain-end leaf.
* Run 27 adds a stage, ``flow/rne_top_eco/start.tcl``, that times release
  1.0's top on its own extracted wires and writes the mean arrival at the
  chain ends' and the strip's flip-flops (551.9 and 540.4 ps). The balance
  stage then tries the R, L and SL flavours of each branch's trim buffer,
  which share one footprint, and keeps the one nearest those arrivals: both
  trims, ``clk_chain_end_trim1520`` and ``clk_strip_trim1289``, became
  BUFx6f_ASAP7_75t_L, and the branches came to 552.2 and 541.6 ps. No cell
  moved and no wire changed; two release 1.0 cells are resized. The largest
  shift is now 4.76 ps at SS, at a reg_clk leaf that gained the four new
  write data flip-flops (``u_bridge.held_write_data[14]``), and 3.63 ps at
  FF.

Before and after, runs 21 and 27
--------------------------------

==========================================  ===============  ================
Figure                                      Run 21           Run 27
==========================================  ===============  ================
Cells added                                 3,177            2,799
Repair buffers, repair_design               1,880 in 1,053   1,513 in 728
                                            nets             nets
Nets rerouted (new, pins changed, moved)    4,280 (3,177,    3,904 (2,799,
                                            929, 174)        929, 176)
Flat SRAM setup, SS                         -17.7 ps         +41.3 ps
Flat worst setup of the mode, SS func       -17.7 ps         +16.5 ps (tile)
Flat worst hold, FF                         +6.5 ps (tile)   +6.5 ps (tile)
Sign-off setup at SS (--only slack)         +3.9 ps          +25.2 ps
Sign-off hold at FF (--only slack)          +7.7 ps          +7.9 ps
Clock arrival shift, SS / FF                9.54 / 6.08 ps   4.76 / 3.63 ps
Memory test flops, balance stage            568.6 ps         563.9 ps
==========================================  ===============  ================

The run-27 figures of the flat and shift checks are from the scratch build
(own checks of commit b5508a8's tree); the nets rerouted are counted by
comparing the DEFs' routing, as the sign-off command counts them. The
whole-top figures of the working build are in "Sign-off of the memory test
change" and "Own checks of the memory test change".

Not done in these runs: the unit's branch still arrives 17.6 ps after the
balance stage's target (563.9 against 546.3 ps); the own checks other than
flat timing and clock shift were run on run 27 in the working build only.
