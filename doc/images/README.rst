======
Images
======

The pictures in this folder are generated from the layout and committed
with their generator. Rebuild them from a checkout with::

    make tile-image top-image tile-routed-image top-routed-image top-strip-image \
        tile-spares-image top-spares-image

Each target draws a stage's DEF with OpenROAD's renderer (``save_image``,
run headless with ``QT_QPA_PLATFORM=offscreen``), through the script
``flow/lib/picture.tcl``. Supply nets are left out of the drawing so that the
cells and pins can be seen. The spare pictures keep only the cells whose
names match ``PICTURE_ONLY``, and the macros.

============================  ==========================================================
File                          Content
============================  ==========================================================
``rne_tile_placed.png``       The tile after placement, chain pins on the west and east
                              edges, clock and scan enable at the middle of the north edge
``rne_top_placed.png``        The top after placement: the strip with the SRAM column on
                              the west, the two rows of tiles and the channels
``rne_tile_routed.png``       The tile after routing and fill (``final.def``), with its
                              signal wires on M2 to M6
``rne_top_routed.png``        The top after routing and fill (``final.def``): the tiles as
                              abstracts, the strip's cells and the channel wires on M1 to M7
``rne_top_strip_placed.png``  The west 60 um of the top after placement, cells only: the
                              SRAM column, the SRAM input selects beside its pins, the
                              memory test unit's band (grey) and the register logic east
                              of it
``rne_tile_spares.png``       The tile's 15 spare islands as placed, every other cell
                              left out
``rne_top_spares.png``        The west 60 um of the top with its spares alone: nine
                              islands up the strip, the 16 islands beside the output
                              registers of ``llr_data`` and the spare tie cells beside
                              the register block
============================  ==========================================================

The global-route heat maps come from ``make top-congestion-image``, which lists
the router's capacity and usage per gcell of a ``global.odb``
(``scripts/reports/gcell_usage.tcl``) and loads them into the gcell grid of
the stage's DEF for OpenROAD's routing congestion heat map
(``scripts/reports/congestion_picture.tcl``). They show usage over capacity,
all layers, from 95 to 105%. Obstructed tracks count as used, so SRAMs and
tiles read 100%, and the red gcells are edges over the adjusted capacity.

==================================================  ==========================================
File                                                Content
==================================================  ==========================================
``rne_top_trial_global_congestion.png``             The west 60 um of the trial top at the
                                                    smaller tile after global route
``rne_top_trial_global_congestion_middle.png``      The same, x 0 to 60 um and y 95 to 150
                                                    um: staging SRAM 0, the weight SRAM and
                                                    staging SRAM 1
``rne_top_2_0_global_congestion_middle.png``        Release 2.0's top after global route, x
                                                    0 to 60 um and y 100 to 155 um
==================================================  ==========================================
