======================================
Tile: first run through detailed route
======================================

The tile netlist of 23,829 cells with 8,288 flip-flops was taken through
floorplan, power grid, placement, clock tree and routing on four threads.

Floorplan
=========

The floorplan script sums the cell area with every flip-flop at the area of
its scan twin (``SDFHx1`` for ``DFFHQNx1``), 4,869.8 um2, sizes the core for
62% and the die for a height of twice the width, and snaps both to the site
and row grid.

=====================  ======================================
Figure                 Value
=====================  ======================================
Die                    63.504 x 126.900 um (8,058.7 um2)
Core                   466 rows of 1,156 sites, 0.54 um margin
Utilization            62.00% (taps add 0.52%)
Chain pins             182 pairs on M4, one every 14 tracks
=====================  ======================================

Results
=======

===========  ========  ========  ========  ===========  ===========  ========  ==============
Stage        WNS ps    TNS ps    Hold ps   Cells        Area um2     Time s    Memory MB
===========  ========  ========  ========  ===========  ===========  ========  ==============
placed       +27.7     0         -52.7     25,437       5,072        9.1       816
cts          -0.1      -0.1      +4.2      28,537       5,459        15.6      890
routed       +5.4      0         -0.1      53,964       5,511        18.3      1,114
===========  ========  ========  ========  ===========  ===========  ========  ==============

WNS and TNS are setup at SS, hold the worst over SS and FF; the routed
figures come from extracted parasitics. The cell count after routing includes
fillers. Hold at placement is not repaired yet; the -40 ps minimum input delay
of the chain inputs makes those paths miss until the clock tree stage pads
them.

Global routing left no overflow on the real capacity (26 gcell edges over the
adjusted capacity, all with free tracks), and the detailed router ended with
0 violations. Hold repair added 2,965 buffers, 226 um2 or 4.1% of the cell
area. The clock tree has 283 to 298 ps of insertion delay; the clock gates
are reached about 150 ps before their registers, which the skew report shows
as 130 ps of setup skew on the enable paths.

``signoff run --early`` on ``placed.def`` passes lock, placement (taps),
exceptions, constrained and sdc (SIGNOFF PARTIAL, as an early run always is).

Not checked
===========

Timing is the flow's own estimate, not sign-off's. The IR drop, DRC and LVS
of the routed tile were not run. The netlist is still changing, so these
figures will move with the RTL.
