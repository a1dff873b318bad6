======
Images
======

The pictures in this folder are generated from the layout and committed
with their generator. Rebuild them from a checkout with::

    make tile-image top-image tile-routed-image top-routed-image top-strip-image

Each target draws a stage's DEF with OpenROAD's renderer (``save_image``,
run headless with ``QT_QPA_PLATFORM=offscreen``), through the script
``flow/lib/picture.tcl``. Supply nets are left out of the drawing so that the
cells and pins can be seen.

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
============================  ==========================================================
