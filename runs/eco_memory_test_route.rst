=====================================
Memory test change, first ECO routes
=====================================

The memory test change (release 1.1) is made on the final release 1.0 top
by the stage ``flow/rne_top_eco/eco.tcl`` (``make eco-route``). These runs
were made by hand in the working build with the stage as it stood at each
step, four threads, stopping after global routing (``ECO_GLOBAL_ONLY=1``)
up to run 6 and going on through detailed routing from run 7. Run 9 is the
committed stage, followed by ``flow/rne_top_eco/balance.tcl`` and
``flow/rne_top_eco/final.tcl``. The figures are
the flow's own, from its combined view of both corners with ``scan_en``
freed, on global-route estimates or, for the last run, extracted wires. The
sign-off command has not been run on any of them.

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
       balance on extracted wires (+24.9, +7.5) and fill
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
figure because the bench was not in that run. The rerouted nets miss their
target: 830 1.0 nets changed pins, and the detailed router rerouted about
3,900 of their neighbours as well. This stands in ``signoff/pending``.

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

Not done yet
============

The ECO's whole sign-off (its bench and mutants need the patched
testbench, which has not landed), its equivalence with the patched RTL, the
own checks on the ECO top (flat timing by class, the largest clock arrival
shift at a 1.0 flip-flop, scan shift through the longer chains) and the
release have not been run. The cells added (3,156 in run 11, most of them repeaters on
the unit's long nets and selects) are more than the plan's estimate of
1,000 to 1,400.
