==================================
Sign-off of the memory test change
==================================

Layout run 21
=============

The whole sign-off of the changed top ran once on the working build of
commit 9f9625c (layout run 21, built by ``make eco-route eco-gds`` from
commit 696f9ac; ``final.def`` SHA-256 ``c11d0d55``), with
``signoff run signoff/rne_top_eco.toml --record -j 8``. It took about
45 minutes, most of it in DRC (2,006 s) and the mutant draw (1,237 s).
Its 17 main figures were written to ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, 29 checks passed. Two items are not passed:

* ``goals`` is open on ``nets_rerouted``, 4,280 against the target of at
  most 1,000, which stands in ``signoff/pending``. The figure counts every
  net whose wiring differs from release 1.0's, and 3,177 of them are the
  change's new nets, so no layout of this change can meet the target as it
  was written. Of release 1.0's nets, 929 changed pins and 174 more were
  given up to the router.
* ``levels`` failed on ``rne_tile``: the working build's tile GDS had been
  streamed again after the tile's own last sign-off run, so no run of the
  tile had judged that file. The layouts are unchanged (the tile's DEF hash
  is the same); a release run, which signs the tile off first, judges the
  same GDS that the top reads. This is a fault of the working build, not of
  the change.

Excerpts from the report:

.. code-block:: text

   slack     setup/func/SS pass 0.003876 ns, u_scheduler.address_q[5]$_SDFFE_PP1P_/QN
             to u_staging.g_parity[1].u_ram.u_macro/ce_in
             hold/func/FF pass 0.00765 ns
   equiv     registers pass 1126 of 1126 registers' next states proved equal to the synthesised netlist
             macros pass 3409 of 3409 macro inputs proved equal to the synthesised netlist
   frozen    ports, pins, pin_order, outline, placement: 0 changes
   drc       deck pass ran 258 rules (331 of the die's 1,652 windows)
   lvs       opens pass 0 of 11027 nets open; shorts pass 0 shorts
   power     total pass 40.67 mW on the run test=workload, mode func, corner TT
   ir        drop/VDD pass 1.7726 % (at most 2.5); drop/VSS pass 1.4339 %
   mutants   all pass 90 % (27 of 30); control pass 95 % (19 of 20)
   coverage  lines 99.317 %, branches 98.742 %
   clocks    port_skew/func/SS/clk pass 0.023723 ns (at most 0.04445)
   goals     cells_moved 0 (at most 0); cells_added 3177 (at most 6500);
             nets_rerouted 4280 (at most 1000), open

Against release 1.0's top in its release run, setup at SS fell from
+31.9 ps to +3.9 ps and hold at FF rose from +3.9 ps to +7.7 ps. The worst
setup path is an SRAM input through one of the change's selects, so it
rests on the SRAMs' typical-only view and is an estimate, as are the power
and IR figures. Both equivalence checks compare the routed netlist: ``rtl`` with the
patched RTL and ``equiv`` with the patched top's synthesized netlist, each
with ``scan_en`` at 0. The DRC deck ran on a sample of windows, as for
release 1.0's top.

Layout run 27
=============

Layout run 27 was built in the working build by ``make eco-route eco-gds``
from commit b5508a8 (``final.def`` SHA-256 ``7588cabb``, the same as the
scratch build of that run). The sign-off command ran on it with every check
except bench, coverage, mutants, drc, rebuilt, levels and faults, into
``build/signoff/rne_top_eco_run27``. It took about 7.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Not run
     - Reason
   * - bench, coverage, mutants
     - The patched RTL and testbench are those of run 21, whose whole run
       passed these checks (mutants 27 of 30 and 19 of 20, coverage
       99.32 % of lines and 98.74 % of branches).
   * - drc, levels
     - Judged in the release run, which signs the tile off first. In the
       working build the tile's sign-off report did not cover the tile's
       GDS, which made ``levels`` fail in run 21.
   * - rebuilt
     - It compares release 1.0's bump feed points, which the change does
       not touch.
   * - faults
     - The configuration plants no fault (not applicable in run 21).

Verdict: SIGNOFF FAIL, 24 checks passed. ``goals`` gave ERROR, because the
goal on the bench's throughput had no figure in a run without the bench,
and the goal on rerouted nets is open at 3,904 against at most 1,000. That
figure counts the change's 2,799 new nets, 929 release 1.0 nets whose pins
changed and 176 release 1.0 nets given up to the router, so no layout of
this change can meet the target as written. It stands in
``signoff/pending``. Every other check that ran passed.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 43 s
   PASS  slack        39 of 39 items passed, 62 s
   PASS  clocks       16 of 16 items passed, 155 s
   PASS  routing      6 of 6 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 240 s
   PASS  rtl          6 of 6 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  power        4 of 4 items passed, 380 s
   PASS  ir           2 of 2 items passed, 442 s
   ERROR goals        3 of 5 items passed, 0 s
           error bench_symbols_per_cycle: this run measured no figure bench_symbols_per_cycle; ...
           fail nets_rerouted: 3904 (at most 1000) [open: ...]
   SIGNOFF FAIL rne_top_eco (not signed off): 24 passed; failed: goals; not applicable: antenna, record;
     not run: bench, coverage, mutants, drc, rebuilt, levels, faults

The text of the open item in that log still gave run 21's figures, because
``signoff/pending`` was brought up to run 27 only after the run.

Excerpts from the report:

.. code-block:: text

   slack     setup/func/SS pass 0.025247 ns, scan_in[9] to g_row[1].g_column[0].u_tile/scan_in_e[1]
             setup/shift/SS pass 0.041729 ns, u_bridge.held_address[15]$_DFF_P_/QN
             to u_staging.gather_position_q[8]$_SDFFE_PP0P_/D
             hold/func/FF pass 0.007889 ns, reg_addr[6] to u_bridge.held_address[6]$_DFF_P_/D
   equiv     registers pass 1126 of 1126 registers' next states proved equal to the synthesised netlist
   rtl       registers pass 1122 of 1122 registers' next states proved equal to the RTL
   frozen    ports, pins, pin_order, outline, placement: 0 changes
   lvs       opens pass 0 of 10649 nets open; shorts pass 0 shorts
   clocks    port_skew/func/SS/clk pass 0.019554 ns (at most 0.04445),
             u_staging.in_valid_q$_SDFF_PP0_/CLK at 0.486, mean 0.5056
   ir        drop/VDD pass 1.7719 % (at most 2.5); drop/VSS pass 1.4336 %
   power     total pass 40.55 mW on the run test=workload, mode func, corner TT
   goals     cells_moved 0 (at most 0); cells_added 2799 (at most 6500);
             nets_rerouted 3904 (at most 1000)

=================================  ===================  ===================
Figure                             Run 21               Run 27
=================================  ===================  ===================
Setup at SS, worst                 +3.9 ps (SRAM        +25.2 ps (tile scan
                                   ``ce_in``)           input)
Hold at FF / SS                    +7.7 / +25.2 ps      +7.9 / +23.5 ps
Cells added, moved, resized        3,177, 0, 0          2,799, 0, 2
Nets rerouted                      4,280                3,904
Placed cells, cell area            7,567, 1,002.4 um2   7,189, 962.5 um2
Wire length                        193,157 um           189,580 um
``clk`` port registers at SS       mean 510.4 ps,       mean 505.6 ps,
                                   skew 23.7 ps         skew 19.6 ps
Static IR drop, VDD / VSS          1.77 / 1.43 %        1.77 / 1.43 %
Power at TT, without the tiles     40.67 mW             40.55 mW
=================================  ===================  ===================

The two resized cells are release 1.0's trim buffers
``clk_chain_end_trim1520`` and ``clk_strip_trim1289``, each changed from
BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L on its own site, so the frozen
placement passes. The worst setup path at SS no longer passes an SRAM, so it
does not rest on the SRAMs' typical view. The worst setup in the shift mode is the register
port crossing bounded at one ``clk`` period. The ``clk`` port registers'
mean arrival at SS is 0.6 ps from release 1.0's 505.0 ps. The power and IR
figures rest on the SRAMs' typical view and are estimates.

The power figure leaves out the tiles, because the tile's own sign-off
report in the working build was older than its GDS. After the tile's whole
sign-off in the working build (SIGNOFF PASS, 28 checks), the power and
levels checks ran again on the same layout into
``build/signoff/rne_top_eco_power27``. Each tile now counts with the power
of its own run, and the block draws 215.04 mW at TT at the workload,
against 215.17 mW for layout run 21 in the first release run. The figure is
an estimate, because the SRAMs count only as far as their Liberty views and
the configuration state.

.. code-block:: text

   PASS  power        4 of 4 items passed, 172 s
           note: each rne_tile counts with the 10.91 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=215.04
   SIGNOFF PARTIAL rne_top_eco (not signed off): 2 passed; not applicable: record; not run: lock, ...

Not run on layout run 27 so far: drc, and bench, coverage and mutants on
commit b5508a8. The release run makes them. The views of run 27 have not
been written or checked.
