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

=========  =======  ===========  ==============  =========  ===============
Seed       Windows  New windows  Covered so far  Markers    Stock markers
=========  =======  ===========  ==============  =========  ===============
default    36       36           36              0          25,522
11         36       21           57              0          25,687
12         36       16           73              0          25,281
13         36       6            79              0          26,206
14         36       5            84              0          24,984
15         36       3            87              0          26,812
16         36       1            88              0          26,268
17         36       1            89              0          25,489
18         36       1            90              0          25,700
19         36       1            91              0          26,015
=========  =======  ===========  ==============  =========  ===============

The ten runs together covered all 91 windows of the tile, and none found a
marker of a judged rule. Stock markers lie in the 11 rules that the kit's
own blocks break too, which the check counts and does not judge. Each run
took 12 to 15 minutes on two cores.

Top
===

=========  =======  ===========  ==============  =========  ===============
Seed       Windows  New windows  Covered so far  Markers    Stock markers
=========  =======  ===========  ==============  =========  ===============
default    331      318          318             0          384,424
11         331      242          560             0          383,354
12         331      185          745             0          391,767
=========  =======  ===========  ==============  =========  ===============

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

Release 3.0 top
===============

The top's die for release 3.0 is 568.080 x 260.280 um. The check splits it
into 57 columns and 27 rows of 9.966 x 9.640 um windows (1,539) and runs the
deck on 308 of them in each run. Columns count from the west edge and rows
from the south edge, both from 0. The strip lies along the west edge, from
x = 0 to 33.912 um, with the SRAM column at the die edge and the logic at its
pins east of it, and the first tile column starts at 39.312 um. Every window
that overlaps x = 0 to 40 um must be covered by the runs made on the release
layout. These are columns 0 to 4 in all 27 rows, 135 windows. Column 4 starts
at 39.86 um, so it holds only the west edge of tile column 0.

Screening
---------

The check writes every window's clip before the deck starts, about 3.5
minutes into a run, and the clips show which windows a seed draws. Each seed
was screened by starting the check alone, stopping the run as the deck
started, and reading the clips with the script. The default seed and seeds
11 to 28, 31 and 32 were screened on the trial layout at this die (SHA-256 of
``final.def`` 28fc7c5a..., of ``final.gds`` 2e7ca08b...). Together they drew
1,515 of the 1,539 windows and all 135 band windows.

The draw is not uniform. The logic beside the SRAM pins (columns 1 to 3, rows
7 to 20) was drawn by every one of the first five seeds, while the SRAM-only
column 0 and column 4 came up about as often as the array. Whether the draw
follows the layout as well as the seed was not tested, so you must read the
coverage again from the runs on the release layout.

Seeds
-----

The seeds below were picked greedily by the band windows that each adds, with
the default seed first because its run is always made.

=========  ============  ===============  ==============  ===============
Seed       Band windows  New in the band  Band so far     Windows in all
=========  ============  ===============  ==============  ===============
default    69            69               69 of 135       308
24         68            26               95              308
21         70            14               109             308
27         72            9                118             308
18         69            6                124             308
13         66            4                128             308
23         66            3                131             308
20         57            2                133             308
22         66            1                134             308
26         64            1                135             308
=========  ============  ===============  ==============  ===============

The ten runs draw 1,318 distinct windows of the die. The deck runs of these
seeds on the release layout are in `Runs on the release layout`_.

To check a set of runs, give the script the die's DEF, the band and each
run's ``drc`` folder (the ``--out`` folder's ``drc``), the default seed's
first::

    python3 scripts/drc/window_cover.py --def build/rne_top/final.def \
        --x-band 0 40 --choose DEFAULT/drc SEED24/drc ...

It fails when a band window is not covered, when two clips of one run fall on
the same window, and when a clip's place is held by under 80% of its small
shapes. With seed 26 left out it failed as it should::

    windows: 1275 of 1539 covered in all
    windows: FAIL 1 of 135 band windows not covered (column, row): (0,26)

With the default seed and seeds 11 and 12 alone it reported 32 band windows
not covered. It exited with status 1 in both cases.

Placing the clips
-----------------

The clip keeps every shape that touches a window and its halo of about 0.6 um
whole. The script therefore places a clip on the grid cell whose box, widened
by 1 um, contains the most of its shapes smaller than half a window. A vote by
shape centres put 12 of the default seed's 308 clips on cells already taken,
because at the SRAM column's east edge the standard cells just east of the
window outnumber the power vias over the column. With the containment vote
the 308 clips fall on 308 cells, each held by at least 88% of its small
shapes. The script reads the die from the DEF (``--def``) and can save each
run's window list for a later reading (``--save``).

Run time
--------

The default seed's run went through the deck on the trial layout in 5,176 s
(86 minutes) on two cores at low priority, with the machine otherwise loaded
(load average about 10). It found no marker of a judged rule, and 358,013
stock markers in 15 rules. At that rate the ten runs take about 14 hours of
two cores each, or about 7 hours with two runs side by side on four cores.

Runs on the release layout
--------------------------

The nine further seeds ran through the deck on the layout of the first
release 3.0 run (commit 5a69011), whose ``final.def`` (SHA-256 04ec5670...)
equals that of the release run on be0eb9c, in that run's clone, four and
then five side by side at two jobs each and nice 10 (``signoff run
signoff/rne_top.toml --only drc --seed N -j 2 --out build/signoff/drc_sN``).
The default seed's run is the release run's own ``drc`` check. Every run
passed, with no marker of a judged rule:

=========  ============  ===============  ==============  =============  ========
Seed       Band windows  New in the band  Band so far     Stock markers  Time
=========  ============  ===============  ==============  =============  ========
default    69            69               69 of 135       358,019        2,316 s
24         68            26               95              358,895        5,125 s
21         70            14               109             361,506        5,167 s
27         72            9                118             361,308        5,134 s
18         69            6                124             364,929        5,234 s
13         66            4                128             362,934        4,978 s
23         66            3                131             361,000        4,891 s
20         57            2                133             364,282        5,101 s
22         67            1                134             360,889        4,919 s
26         64            1                135             355,027        4,921 s
=========  ============  ===============  ==============  =============  ========

Each draw's count of band windows on the release layout equals the
screen's on the trial layout, but for seed 22 (67 against 66). The
script read the ten ``drc`` folders and passed::

    windows: 1318 of 1539 covered in all
    windows: PASS all 135 band windows covered

The release run's draw took 2,316 s at seven jobs. The further runs took
4,891 to 5,234 s each at two jobs beside the release run and CI.

Markers by class
----------------

The check counts markers of 15 rules (16 over the ten runs) that the kit's
stock blocks also break, and judges none of them. In the band, the ten runs
hold 95,209 distinct marker boxes:

=====================  ==========  ======================================
Rule                   In band     Class
=====================  ==========  ======================================
V7.M8.AUX.2            52,479      via enclosure on the power grid
V4.M5.AUX.2            15,600      via enclosure on the power grid
V5.M6.AUX.2            12,320      via enclosure on the power grid
V6.M7.AUX.2            8,148       via enclosure on the power grid
V2.M3.AUX.2            2,424       via enclosure, cell pins and rails
M1.S.2                 1,214       M1 spacing inside standard cells
M4.S.5                 1,202       wide M4 spacing, grid and SRAM edge
LIG.S.4-5              1,100       local interconnect inside cells
M5.S.5                 666         wide M5 spacing, grid and SRAM edge
V0.S.1                 20          cell contacts
LIG.LISD.S.7           16          cell local interconnect
V1.S.4                 8           via spacing between abutted cells
M4.S.3                 6           M4 spacing at cell pins
LIG.SDT.S.8            4           cell local interconnect
M4.S.4                 2           M4 spacing at cell pins
=====================  ==========  ======================================

Release 2.0's release run drew the same classes in the band of its default
seed, in about the same numbers (for instance 1,210 of M4.S.5 against 1,182,
648 of M5.S.5 against 618). Its default draw held 2 markers of M4.S.3 there
and none of M4.S.4; the 3.0 draws hold 8 of the two rules, at x 23.1 and
28.5 um, y 140.6 to 156.4 um, in the logic beside the staging SRAMs' pins,
not in the SRAM gaps. The SRAMs are black boxes in the GDS, so the deck sees
their pins and obstructions alone.

Release 3.1 tile
================

All runs below read the release 3.1 tile layout, ``build/rne_tile/final.def``
with SHA-256 b93f8c9ab36efa4d... (``final.gds`` eb6fbb27a82f795d...). The
SHA-256 of both files was taken before and after every run and did not
change. The die is 61.074 x 122.310 um, split into 7 columns and 13 rows of
8.725 x 9.408 um windows (91), and the check runs the deck on 36 of them in
each run.

Screening
---------

The default seed and seeds 11 to 45 were screened on this layout, each by
starting the check alone into its own folder, stopping it once its 36 clips
were written (about 35 s into the run) and reading the clips with the
script. Together they drew all 91 windows. The default seed and seeds 11 to
15 drew 89, without (0,5) and (4,0). Seed 19 was the first to draw (4,0),
and window (0,5) (x 0 to 8.7 um, y 47.0 to 56.4 um) was drawn by seed 42
alone. Seeds were screened in order and four at a time, so the search past
23 ended with seeds 42 to 45. The default seed's screen drew exactly the
36 windows of the sign-off run's own ``drc`` check. The window lists of every
screen were saved with ``--save`` in ``build/signoff/drc31_screen/tile``.

The script chose, greedily from the default seed, seeds 12, 36, 20, 14, 13
and 42.

Runs
----

The default seed's run is the tile sign-off run's own ``drc`` check
(``build/signoff/rne_tile``, run at four jobs). The six other seeds ran in
full at two jobs each and nice 10 (``signoff run signoff/rne_tile.toml
--only drc --seed N -j 2 --out build/signoff/drc31_tile_sN``), up to four
runs of the check side by side and beside the sign-off runs of both levels.
Every run passed, with no marker of a judged rule:

=========  =======  ===========  ==============  =========  ===============  ========
Seed       Windows  New windows  Covered so far  Markers    Stock markers    Time
=========  =======  ===========  ==============  =========  ===============  ========
default    36       36           36              0          24,109           1,344 s
12         36       28           64              0          25,207           545 s
36         36       15           79              0          24,596           543 s
20         36       8            87              0          23,841           539 s
14         36       2            89              0          23,324           531 s
13         36       1            90              0          25,780           557 s
42         36       1            91              0          24,781           555 s
=========  =======  ===========  ==============  =========  ===============  ========

The script read the seven ``drc`` folders and passed::

    python3 scripts/drc/window_cover.py --def build/rne_tile/final.def \
        --x-band 0 61.074 --choose build/signoff/rne_tile/drc \
        build/signoff/drc31_tile_s12/drc build/signoff/drc31_tile_s36/drc \
        build/signoff/drc31_tile_s20/drc build/signoff/drc31_tile_s14/drc \
        build/signoff/drc31_tile_s13/drc build/signoff/drc31_tile_s42/drc

    windows: 91 of 91 covered in all
    windows: PASS all 91 band windows covered

With seed 42 left out it failed with status 1 on ``(0,5)``.

The stock markers lie in 11 rules, as in release 3.0's tile runs, and are
named below by the classes of release 3.0's top. The seven runs hold 59,397 distinct marker boxes:

=====================  ==========  ======================================
Rule                   Markers     Class
=====================  ==========  ======================================
V4.M5.AUX.2            20,700      via enclosure on the power grid
V2.M3.AUX.2            10,350      via enclosure, cell pins and rails
V5.M6.AUX.2            9,817       via enclosure on the power grid
M1.S.2                 7,639       M1 spacing inside standard cells
LIG.S.4-5              7,470       local interconnect inside cells
M4.S.5                 2,278       wide M4 spacing, grid and SRAM edge
M5.S.5                 522         wide M5 spacing, grid and SRAM edge
V0.S.1                 259         cell contacts
LIG.LISD.S.7           248         cell local interconnect
M4.S.3                 79          M4 spacing at cell pins
M4.S.4                 35          M4 spacing at cell pins
=====================  ==========  ======================================

Release 3.1 top
===============

All runs below read the release 3.1 top layout, ``build/rne_top/final.def``
with SHA-256 5deafc765bf24fb2... (``final.gds`` ae97ecfa24d57ac0...). The
SHA-256 of both files was taken before and after every run and did not
change. The die, its 1,539 windows and the band are those of release 3.0
(`Release 3.0 top`_): every window that overlaps x = 0 to 40 um, columns 0
to 4 in all 27 rows, 135 windows. The check runs the deck on 308 windows in
each run.

Screening
---------

Release 3.0's ten seeds were screened on this layout as before, each clip
set read about 3 minutes (170 to 186 s) into the run. Every seed drew 308
windows, but the band counts differ from those of release 3.0's layout, so
the draw on the die, or the placing of its clips, depends on the layout too.
The default seed's screen drew exactly the 308 windows of the sign-off run's
own ``drc`` check.

=========  =====================  =====================
Seed       Band windows, 3.1      Band windows, 3.0
=========  =====================  =====================
default    68                     69
24         66                     68
21         67                     70
27         71                     72
18         71                     69
13         64                     66
23         66                     66
20         52                     57
22         65                     67
26         61                     64
=========  =====================  =====================

Chosen greedily from the default seed, the ten seeds came in release 3.0's
order, and each holds at least one band window that none of the other nine
draws, so all ten were run. No other seed was screened for the top. The
window lists of the screens were saved with ``--save`` in
``build/signoff/drc31_screen/top``.

Runs
----

The default seed's run is the top sign-off run's own ``drc`` check
(``build/signoff/rne_top``, run at four jobs). The nine other seeds ran in
full at two jobs each and nice 10 (``signoff run signoff/rne_top.toml
--only drc --seed N -j 2 --out build/signoff/drc31_top_sN``), four side by
side beside other work on the machine (load average 12 to 16). Every run
passed, with no marker of a judged rule:

=========  ============  ===============  ==============  =======  =============  ========
Seed       Band windows  New in the band  Band so far     Markers  Stock markers  Time
=========  ============  ===============  ==============  =======  =============  ========
default    68            68               68 of 135       0        358,933        3,214 s
24         66            25               93              0        360,911        4,265 s
21         67            15               108             0        364,624        4,270 s
27         71            9                117             0        362,747        4,194 s
18         71            7                124             0        366,468        4,293 s
13         64            5                129             0        364,346        4,220 s
23         66            3                132             0        361,850        4,143 s
20         52            1                133             0        368,215        4,426 s
22         65            1                134             0        363,325        4,240 s
26         61            1                135             0        357,828        4,292 s
=========  ============  ===============  ==============  =======  =============  ========

Each full run drew the same windows as its screen. The script read the ten
``drc`` folders and passed::

    python3 scripts/drc/window_cover.py --def build/rne_top/final.def \
        --x-band 0 40 --choose build/signoff/rne_top/drc \
        build/signoff/drc31_top_s24/drc build/signoff/drc31_top_s21/drc \
        build/signoff/drc31_top_s27/drc build/signoff/drc31_top_s18/drc \
        build/signoff/drc31_top_s13/drc build/signoff/drc31_top_s23/drc \
        build/signoff/drc31_top_s20/drc build/signoff/drc31_top_s22/drc \
        build/signoff/drc31_top_s26/drc

    windows: 1320 of 1539 covered in all
    windows: PASS all 135 band windows covered

With seed 26 left out it failed with status 1::

    windows: 1278 of 1539 covered in all
    windows: FAIL 1 of 135 band windows not covered (column, row): (0,26)

Markers by class
----------------

The ten runs hold markers of 16 stock rules, all of which the check counts
and none of which it judges. West of x = 40 um (markers whose box ends there
or west of it) they hold 95,296 distinct marker boxes (release 3.0's table
above: 95,209):

=====================  ==========  ======================================
Rule                   In band     Class
=====================  ==========  ======================================
V7.M8.AUX.2            52,479      via enclosure on the power grid
V4.M5.AUX.2            15,600      via enclosure on the power grid
V5.M6.AUX.2            12,038      via enclosure on the power grid
V6.M7.AUX.2            8,148       via enclosure on the power grid
V2.M3.AUX.2            2,424       via enclosure, cell pins and rails
M1.S.2                 1,202       M1 spacing inside standard cells
M4.S.5                 1,168       wide M4 spacing, grid and SRAM edge
LIG.S.4-5              1,113       local interconnect inside cells
M5.S.5                 678         wide M5 spacing, grid and SRAM edge
LIG.LISD.S.7           316         cell local interconnect
V0.S.1                 95          cell contacts
GATE.S.1               11          gate spacing between adjacent cells
M4.S.3                 10          M4 spacing at cell pins
V1.S.4                 8           via spacing between abutted cells
LIG.SDT.S.8            4           cell local interconnect
M4.S.4                 2           M4 spacing at cell pins
=====================  ==========  ======================================

GATE.S.1 is the one class that release 3.0's band did not hold. Its 11
markers lie together at x 18.07 to 18.16 um, y 131.20 to 131.51 um, in the
row at y = 131.22 um, across the east edge of a BUFx2 of the regular-Vt
library (``load_slew1243``, x 17.82 to 18.09 um), a half-site filler and the
west edge of a BUFx6f of the super-low-Vt library (``input736``, from
x 18.144 um), as the DEF places them. Every one of the ten runs reports
these markers. One more GATE.S.1 marker lies outside the band, at
the die's east edge (x 563 um, y 127 um). The M4.S.3 and M4.S.4 markers lie
at x 23.1 to 23.3 um and 28.5 to 28.7 um, y 102.3 to 183.9 um, against
x 23.1 and 28.5 um, y 140.6 to 156.4 um in release 3.0.
