Sign-off of the memory test change, layout run 21
==================================================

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
