==============
DRC coverage
==============

The sign-off command's ``drc`` check runs the flow's KLayout deck on a
sample of 10 um windows: 36 of the tile's 91 and a fifth (331) of the top's
1,652 in each run, drawn from ``--seed``. Its report counts the windows but
does not name them. Further runs of the check alone (``signoff run ...
--only drc --seed N``, each with its own ``--out``) were made side by side on
the final layouts of commit 6d6ce8e, two cores each, at low priority.

Which windows a run covered was read from the clipped GDS that the check
writes for each window (``drc/window*.gds``): the centre of its clipped
shapes, placed on the die's grid of 10 um windows by
``scripts/drc/window_cover.py``.

Tile
====

=========  =======  ===========  =============  =========  ===============
Seed       Windows  New windows  Covered so far  Markers   Stock markers
=========  =======  ===========  =============  =========  ===============
default    36       36           36             0          25,522
11         36       21           57             0          25,687
12         36       16           73             0          25,281
13         36       6            79             0          26,206
14         36       5            84             0          24,984
15         36       3            87             0          26,812
16         36       1            88             0          26,268
17         36       1            89             0          25,489
18         36       1            90             0          25,700
19         36       1            91             0          26,015
=========  =======  ===========  =============  =========  ===============

The ten runs together covered all 91 windows of the tile, and none found a
marker of a judged rule. Stock markers lie in the 11 rules that the kit's
own blocks break too, which the check counts and does not judge. Each run
took 12 to 15 minutes on two cores.

Top
===

=========  =======  ===========  =============  =========  ===============
Seed       Windows  New windows  Covered so far  Markers   Stock markers
=========  =======  ===========  =============  =========  ===============
default    331      318          318            0          384,424
11         331      242          560            0          383,354
12         331      185          745            0          391,767
=========  =======  ===========  =============  =========  ===============

The three runs found no marker of a judged rule and together covered about
745 of the top's 1,652 windows (45%). The window count is approximate,
because the SRAMs are black boxes in the GDS: a window over the SRAM column
holds little but the SRAM pins at the column's east edge, so the script
places some of those windows one column east, where they fall together with
others (13 such merges in the default run). The tiles inside the top are
the same layout as the tile's own GDS, whose windows were all covered
above. Each top run took about 95 minutes on two cores.

Layouts
=======

The release run rebuilt both levels from a clean checkout to the same DEFs
as the build that these runs read (equal SHA-256 of each ``final.def``), so
the coverage holds for the released layouts.
