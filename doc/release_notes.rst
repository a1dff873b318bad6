========================
RNE block release notes
========================

Version 1.0
===========

Release 1.0 of the RNE block is commit 9460481. It was built by
``make release`` from a fresh clone of that commit with an empty ``build/``
folder: synthesis, the layout of the tile and of the top, the sign-off
command with the release bars on the tile and then on the top, the
project's own checks and the hand-off views. Both levels gave SIGNOFF PASS,
and the own checks and the check of the top's views passed. The run is
recorded in the project's run records, as the release 1.0 run.

Contents
--------

The release is the repository at commit 9460481 and the views that
``make release`` writes to ``build/handoff/``:

* GDS of the top with the tiles merged in, and of the tile
* LEF abstracts of both levels
* Liberty of both levels at SS, TT and FF, each written in a session with
  that corner alone
* the final netlists with scan, and the parasitics of both levels
* the SDC of both modes at both levels
* the scan chain description, the power at the workload by part and the
  clock insertion delays at each corner
* a manifest with each file's size, SHA-256, commit and sign-off run

How to integrate the block is in the integration notes.

Results
-------

=====================================  ============================  ==========================================
Figure                                 Limit                         Release run
=====================================  ============================  ==========================================
Sign-off, tile                         SIGNOFF PASS                  SIGNOFF PASS, 28 checks, release bars
Sign-off, top                          SIGNOFF PASS                  SIGNOFF PASS, release bars
Setup at SS (tile, top)                slack >= 0 at 889 ps          +9.7 ps, +31.9 ps
Hold at SS and FF (tile, top)          slack >= 0                    +6.0 ps, +3.9 ps
Flat timing, worst setup and hold      slack >= 0                    +16.5 ps, +4.9 ps
Static IR drop (tile, top)             0.5%, 2.5%                    0.36%, 1.77% (top an estimate)
Throughput                             6.4 symbols a cycle           6.4000, bit-exact
Tile outline                           8,100 um2                     63.666 x 127.170 um, 8,096.4 um2
Die outline                            158,400 um2                   586.656 x 270.000 um, 158,397 um2
Placed cells, block                    about 465,000                 465,286
Mutants (tile, top), all               85%                           28 of 30, 26 of 30
Coverage, lines and branches           90%                           99.70%, 99.26%
DRC markers                            none                          none
=====================================  ============================  ==========================================

Closed
------

* The block, signed off from one clean checkout at both levels under the
  release bars, with the locked die-area goals met.
* Flat timing of every path class at SS and FF in both modes, and the hold
  lost in assembly within each level's 5 ps flow margin.
* DRC coverage over further seeds: every window of the tile and about 45%
  of the top's windows, with no marker.
* Two more of the tile's mutants caught by a new bench run, and the bench's
  runs at 9.6 s of simulation together in the release's bench check.
* The hand-off views, their check and their manifest.

Open
----

* The strip's clock tree hangs from the array's chain-end leaf rather than
  from the clock port as the plan drew it (see the specification, Clock).

Known weaknesses
----------------

* Hold at FF is thin inside both levels (+6.0 ps in the tile, +3.9 ps at
  the top alone).
* The kit has one set of extraction rules for SS and FF.
* The SRAMs have typical timing only and are black boxes in the GDS, so
  figures through them are estimates and DRC and LVS see only their pins.
* Eight mutants change nothing at the ports (see the specification,
  Verification).
* The top's DRC windows are sampled (about 745 of 1,652 checked).
* The staging and reorder SRAMs are testable through function only.
