=================
Tile sign-off
=================

The tile was rebuilt from its synthesized netlist through fill, GDS and
views (``make tile-final tile-views``), and the sign-off command was run on
it whole with ``--record`` (commit d8470b1, four cores, 23 minutes, at most
6.7 GB in one process). It signed the tile off::

    PASS  slack        30 of 30 items passed, 486 s
    PASS  clocks       10 of 10 items passed, 844 s
    PASS  drc          3 of 3 items passed, 1222 s
            note: the deck ran on 36 of the die's 91 windows; --seed draws others
            note: 25522 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 1369 s
    SIGNOFF PASS rne_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The layout is 63.666 x 127.170 um (8,096.4 um2), with a core of 467 rows of
1,159 sites (7,891.5 um2) at 62.03% utilization at the floorplan.

Timing
======

Worst slack by mode and corner, from the sign-off's own extraction. The
shift mode's hold figures equal the functional mode's, since both run on
the same tree.

=========================  ==============  ==============  ==============
Check (ps)                 SS              TT              FF
=========================  ==============  ==============  ==============
Setup, func                +9.7            +97.5           +142.6
Hold, func                 +19.7           +12.5           +6.0
Output setup, func         +107.7          +166.0          +198.8
Output hold, func          +94.7           +60.3           +38.7
Setup, shift               +3,198.7        +3,286.5        +3,331.6
=========================  ==============  ==============  ==============

The worst setup path at SS runs from ``feed_in_data[31]`` to its port flop,
and the worst hold path at FF is a scan shift path inside the sample
buffer. The flow's own figures on its extracted parasitics were +12.5 ps of
setup at SS (TNS 0) and +6.5 ps of hold at FF.

The port registers lie within 10 ps of the mean clock arrival at every
corner (at most 44.45 ps), and the clock pins' slew is at most 30.4 ps at TT
(at most 60). The mean arrival is 208.5 ps at SS and 123.8 ps at FF.

Layout and power
================

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Cells, fill and taps aside      28,806 (cell area 5,482.3 um2)
Hold buffers                    2,840, 4.18% of the cell area
Threshold mix of cells          LVT 31.4%, RVT 61.5%, SLVT 7.1%
Router violations               0 (and 0 at the sign-off's own check)
Wire length                     166,170 um
Power, workload at TT           10.91 mW
IR drop                         VDD 0.31%, VSS 0.36% (at most 0.5%)
LVS                             0 opens, 0 shorts, 368 ports labelled
==============================  ==========================================

The hold buffer share and the threshold mix were counted from
``final.odb`` by name (``hold*``) and cell suffix. The tile was tested where
it stands, in all 16 places of the top's testbench: the workload run passed
on the RTL, the synthesized netlist and the final netlist. Coverage reached
100% of lines (288) and branches (90). The mutants check caught 26 of 30
(at least 85%) and 19 of 20 in control logic (at least 70%). Its survivors
were a constant bit in the loop's sum for n, a tag bit of the result buffer,
a bit of one weight register, and two bits of the sequencer (result step and
fill count). The testbench was being edited in the work tree during the run, so
these two checks judged that state of it.

Not checked
===========

The DRC deck ran on 36 of 91 windows. Timing across the tile's boundary,
with the top's tree, is judged only by the project's flat timing script, not
here.
