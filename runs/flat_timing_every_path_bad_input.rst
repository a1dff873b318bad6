===============================================
Flat timing check on a path outside its classes
===============================================

The flat timing check (``scripts/checks/flat_timing.tcl``) judges every
class of path of the assembled block by its worst path, and then asks the
timer for the worst path of the whole mode, which must be the worst of one
of the classes. Until this run that test had failed only on its slack, never
because the worst path lay outside every class.

The bad input is a copy of the top's netlist with a path that no class
holds. The output ``feed_out_valid`` of the south row's last tile
(``g_row[0].g_column[7]``) reaches no neighbour, so its net ends at the
tile's pin. In the copy it drives a chain of 24 ``BUFx2`` cells into a new
flip-flop of the strip, ``stray_capture``, clocked from the strip's leaf
``clknet_leaf_7_clk``. The path runs from a tile register to a top register
without passing a hop pin, so it is neither inside a tile, a hop, inside the
top, at a port nor at an SRAM. The chain length was chosen so that the path
meets setup (+8.6 ps) and is still the worst of the mode, so that only the
class test can fail. The new cells have no parasitics. Everything else was
read as the own checks read it: the netlists in ``build/checks/netlists``
written from the release 1.0 layouts, both routed SPEF files and both
levels' sign-off reports, with the check as committed at 756030e.

The copy was made from the top's netlist, with its closing ``endmodule``
moved below the new cells::

    { head -n -1 build/checks/netlists/rne_top.v
      previous=_03703_
      for i in $(seq 24); do
        echo " wire stray_net_$i;"
        echo " BUFx2_ASAP7_75t_R stray_buffer_$i (.A($previous), .Y(stray_net_$i));"
        previous=stray_net_$i
      done
      echo " wire stray_q;"
      echo " DFFHQNx1_ASAP7_75t_R stray_capture (.CLK(clknet_leaf_7_clk), .D($previous), .QN(stray_q));"
      echo endmodule; } > build/checks-flatbad/inputs/rne_top_stray.v

Net ``_03703_`` is the one on ``feed_out_valid`` of ``g_row[0].g_column[7]``.

The check ran through its own make recipe, with the outputs in a folder of
their own::

    make build/checks-flatbad/flat_timing/slow_func.txt CHECKS_DIR=build/checks-flatbad \
      CHECK_TOP_NETLIST=build/checks-flatbad/inputs/rne_top_stray.v \
      CHECK_TILE_NETLIST=build/checks/netlists/rne_tile.v

Result
======

The SS session in ``func`` mode took 28 s at four threads::

    flat: PASS flat_tile_setup_ss_func  +16.5 ps, g_row[0].g_column[0].u_tile/u_loop.l5_candidate_input[1][7]$_DFF_P_/QN -> ...
    flat: PASS flat_top_setup_ss_func  +27.1 ps, u_scheduler.index_q[0]$_SDFFE_PP0P_/QN -> u_scheduler.address_q[9]$_SDFFE_PP1P_/D
    flat: FAIL flat_every_path_setup_ss_func  +8.6 ps, worst of the mode (g_row[0].g_column[7] -> top,
          g_row[0].g_column[7].u_tile/u_feed.out_valid$_DFF_P_/QN -> stray_capture/D), against +16.5 ps, the worst class
    flat: slow func FAILED (1)

The same session started by hand with the check's variables exited with
status 1, and the own checks' summary (``scripts/checks/misses.py``) on its
figures gave ``own: 18 passed, 1 failed`` and exit 1.

To restore, the session was run again on the top's netlist as written from
the layout, into ``build/checks-flatbad/restored``::

    flat: PASS flat_every_path_setup_ss_func  +16.5 ps, worst of the mode (g_row[0].g_column[3] -> g_row[0].g_column[3], ...), against +16.5 ps, the worst class
    flat: slow func passed

========================================  ===============  ===============
Figure, SS, ``func``                      Layout netlist   With the stray path
========================================  ===============  ===============
Worst class, setup                        +16.5 ps (tile)  +16.5 ps (tile)
Worst path of the mode, setup             +16.5 ps (tile)  +8.6 ps (tile to top)
Top class, setup                          +26.5 ps         +27.1 ps
Every other figure of the session         as before        as before
Verdict of the session                    passed           FAILED (1)
========================================  ===============  ===============

The top class gained 0.6 ps because the new flip-flop loads the leaf that
clocks the top's worst endpoint, ``u_scheduler.address_q[9]``.

Not checked
===========

Only the SS ``func`` session was run on the bad input, and the new path was
timed for setup alone, because its hold slack (about +570 ps) is far from
the worst. The class test on hold has still not been seen to fail because of
a path outside the classes.
