=====================================
Hand-off views of the changed top
=====================================

``make handoff-eco`` (``flow/eco_views.mk``) runs release 1.0's hand-off
again in a sub-make, with the top's folder, the hand-off folder and the
top's sign-off report taken from the memory test change, and adds two steps
of its own: a check that the changed top's GDS and parasitics are not older
than the database they were written from, and a comparison of the changed
top's abstract with one written by the same script from release 1.0's final
database (``scripts/handoff/compare_abstracts.py``). The power and clock
sessions of release 1.0 open ``build/rne_top/final.odb`` unless told
otherwise, so the sub-make points them at the changed top.

These runs were made on the layout of the change's eleventh run (commit
1d72e21) as it stands in ``build/rne_top_eco``, with the working tree of
commit 94f7b99 and this change uncommitted, on four threads, one session at
a time. The whole sign-off run of the changed top does not exist yet, so
the target cannot pass.

Runs
====

=====  ==========================================  ============================================================
Run    Inputs                                      Result
=====  ==========================================  ============================================================
1      ``make handoff-eco`` as it stands           FAIL at once: ``final.gds`` (15:19:58) is older than
                                                   ``final.def`` (15:30:19)
2      the run's database, SDC, DEF and            views, abstract check, copies and clock figures written;
       parasitics, with a GDS streamed again       FAIL on the scan description (chain 20), on the top's power
       from its ``final.def``, into a folder       (no activity) and on the view check (no sign-off timing);
       outside ``build/`` (``make -k``)            manifest not reached; 18 s
3      as 2, with the partial sign-off of the      view check PASS, 10 of 10 figures; the scan description and
       eleventh run as the top's report            the power fail as in 2
=====  ==========================================  ============================================================

Run 1 found that ``build/rne_top_eco/final.gds`` is the ninth run's GDS. The
eleventh run rewrote ``final.def`` ten minutes later and the GDS was not
streamed again. Streamed with the same command from the current
``final.def``, the top cell holds 209,049 instances, against 202,772 in the
GDS in the build folder::

  handoff: FAIL build/rne_top_eco/final.gds is missing or older than build/rne_top_eco/final.def; write it again first
  gds: top cell rne_top with 209049 instances from build/rne_top_eco/final.def

Runs 2 and 3 therefore used the fresh GDS. Run 3 took the top's report
from the sign-off command's run on the eleventh layout with the timing and
layout groups (the run recorded in ``runs/eco_memory_test_route.rst``), which
judged the same ``final.def`` (SHA-256 559589a0...), in place of the whole
run that does not exist yet.

Abstract
========

The changed top's abstract equals release 1.0's, written from
``build/rne_top/final.odb`` by the same script. The two files are also
identical byte for byte::

  abstract: PASS abstract_outline: SIZE 586.656 BY 270, as in the reference
  abstract: PASS abstract_pins: 279 pins with 2648 shapes against the reference's 279, every name, direction, use and shape equal
  abstract: PASS abstract_obstructions: 15 shapes against the reference's 15, equal

The port list of the written netlist is the same as release 1.0's as well.
The comparison was seen to fail on each of these copies of the changed top's
abstract, and to pass on the abstract itself:

==============================================  =============================================================
Input                                           Result
==============================================  =============================================================
``smp_valid`` moved up by 64 nm                 FAIL pins, ``smp_valid`` now M6 0 120.576 0.069 120.608, was
                                                M6 0 120.512 0.069 120.544
Outline 1 um narrower                           FAIL outline, SIZE 585.656 BY 270 against 586.656 BY 270
``reg_ack`` renamed ``reg_acknowledge``         FAIL pins, ``reg_ack`` missing, ``reg_acknowledge`` extra
``scan_out[20]`` given as an input              FAIL pins, ``scan_out[20]`` INPUT SIGNAL against OUTPUT SIGNAL
Macro renamed                                   FAIL, the comparison could not run: no macro ``rne_top``
==============================================  =============================================================

Check of the views
==================

Against the partial sign-off of the eleventh run (run 3):

===========================  ======  ===================================================================
Figure                       Result  Value
===========================  ======  ===================================================================
Pins, LEF and netlist        PASS    18 ports and buses agree
Pins, Liberty (SS, TT, FF)   PASS    18 ports and buses agree with the netlist in each view
Port slacks, SS              PASS    538 slacks within 25 ps, worst +21.4 ps (``reg_rdata[6]`` hold)
Port slacks, TT              PASS    538 slacks within 25 ps, worst +14.6 ps (``reg_rdata[6]`` hold)
Port slacks, FF              PASS    538 slacks within 25 ps, worst +9.9 ps (``reg_rdata[6]`` hold)
GDS top cell and outline     PASS    ``rne_top``, 586.656 x 270.000 um at the origin
Tile merged in the top GDS   PASS    ``rne_tile`` holds 310,412 shapes
===========================  ======  ===================================================================

Release 1.0 compared 530 slacks. The eight more are the setup and hold of
``reg_wdata[31:28]``, which now reach flip-flops. By group at SS the view
minus the sign-off is -5.8 to +4.3 ps on ``smp_*``, -8.7 to +10.1 ps on
``llr_*``, -12.8 to +21.4 ps on the register port and -8.6 to +14.1 ps on
the scan ports, close to release 1.0's spread. In run 2 the check stopped
on the missing timing of the sign-off run, as it must::

  views: FAIL views: the check could not run: [Errno 2] No such file or directory: 'build/signoff/rne_top_eco/timing/func/SS/sta.tsv'

Scan chains
===========

The scan description traced chains 0 to 19 and stopped in chain 20:

=====  ===========  ================  ================  ===========  ===========
Chain  Clock        1.0 flops         1.1 flops         1.0 inverts  1.1 inverts
=====  ===========  ================  ================  ===========  ===========
0-15   ``clk``      8,376 to 8,384    8,376 to 8,384    no           no
16     ``clk``      231, 9 lockups    257, 11 lockups   yes          yes
17     ``clk``      232, 7 lockups    258, 9 lockups    no           no
18     ``clk``      231, 9 lockups    257, 11 lockups   yes          yes
19     ``clk``      232, 11 lockups   255, 13 lockups   no           yes
20     ``reg_clk``  83                not traced        yes          \-
=====  ===========  ================  ================  ===========  ===========

::

  scan: chain 19 scan_in[19] -> scan_out[19]: 255 flops on clk, inverting, 13 lockup latches
  scan: FAIL cannot describe the chains: the chain from scan_in[20] ends after 37 elements away from scan_out[20]

Chains 16 to 19 gain the memory test unit's 101 flip-flops (26, 26, 26 and
23) and eight lockup latches. The netlist holds 87 scan flip-flops on
``reg_clk`` against 83 in release 1.0: the held write data bits 31 to 28,
which release 1.0's synthesis had removed as unread, are stitched into
chain 20 after its first flip-flop.

Chain 20 is broken by the change, not by the description. In release 1.0
the output of ``u_bridge.held_write`` reached the scan input of
``u_bridge.held_address[8]`` through the buffer ``rebuffer182``, which also
drove the held write bit's functional loads. The change moved that buffer's
input to its alias ``eco_alias_0_net``, a NOR of the held write bit with the
window decode and ``ready_q``, so the scan input now sees that logic. The
same happened at ``rebuffer180`` (``eco_alias_9``, address bit 4), which
drives the scan input of ``u_bridge.u_ack_sync.meta_q``. Of all scan inputs
of the top, these two are the only ones driven by logic and not by a scan
flip-flop, a repeater, a lockup latch or a scan port. In shift the chain
passes a forced value whenever the decode is true. The change's stage must
move only the functional loads onto the aliases and leave the scan inputs
on the flip-flops' outputs.

Clock figures
=============

==============================  ======================  ======================
Port registers                  Release 1.0             Eleventh run
==============================  ======================  ======================
``clk`` mean at SS, TT, FF      503.8, 374.5, 298.6 ps  514.4, 381.8, 304.1 ps
``clk`` skew at SS, TT, FF      25.0, 20.1, 16.6 ps     24.3, 19.6, 15.8 ps
``reg_clk`` mean at SS          111.1 ps                113.4 ps
``reg_clk`` skew at SS          4.0 ps                  7.1 ps
==============================  ======================  ======================

To see where the 10.6 ps at SS come from, the mid-point of the early and
late arrival at every register clock pin of both tops was compared at SS, in
one session each on the final database and the routed parasitics (a probe
outside the repository). Every one of release 1.0's 933 ``clk`` registers of
the top arrives 9.5 to 12.7 ps later (11.0 ps on average), and its 85
``reg_clk`` registers 1.1 to 4.9 ps later. Along the clock path of
``u_reorder.read_parity_q`` the first change is at the chain-end leaf
``clk_array_leaf_end``, whose load grows from 4.7 fF to 10.2 fF with the new
branch, and its slower edge then slows the strip's trim buffer by 4.4 ps.
The change's own target on the largest clock arrival shift at a release 1.0
flip-flop is measured by the project's own checks, which were not part of
these runs.

Power
=====

The tile's power was computed again with its sign-off run's activity and
gave 11.018 mW, as in release 1.0. The top's could not be computed, because
the changed top's sign-off run, whose workload activity it needs, does not
exist. With release 1.0's activity file given in its place, the session
opened the changed top and stopped as it should::

  power: 21459 pins annotated, 9562 without activity
  Error: power.tcl, 51 power: no activity for 9562 pins, first eco_input_reg_wdata_28/A ...

Manifest
========

The manifest was not reached in runs 2 and 3. Written by hand from run 3's
files against the partial sign-off, it named that run and failed on four
files. Two of them will fail in the release as well unless something is
done first:

* ``rne_tile.gds`` differs from the hash that the tile's sign-off run
  recorded. The tile was laid out again at 15:18 and its GDS streamed again
  at 15:19:51, after that run (04:01). Its ``final.def`` still has the hash
  that the run recorded, and the GDS carries its write time. The tile's
  sign-off has to run again on the current GDS, or the GDS streamed again
  with the old time.
* ``rne_top.gds`` is not among the partial run's inputs, because that run
  had no DRC or LVS group. The whole run will hash it.
* ``rne_top.scan`` and ``rne_top_power.txt`` were missing, as above.

Release 1.0's hand-off
======================

``make -n handoff`` printed the same 97 lines before and after
``flow/eco_views.mk`` and ``scripts/handoff/compare_abstracts.py`` were
added. The sub-make's settings for the power and clock sessions exist only
when the sub-make sets ``HANDOFF_CHANGED_TOP``.

Not done
========

* The whole sign-off run of the changed top, and with it the view check
  against it, the top's power and the manifest.
* The scan description of the changed top, which waits for chain 20 to be
  corrected. The description was not simulated on its own.
* A GDS of the eleventh run in ``build/rne_top_eco``. The one used here was
  streamed into a folder outside the build and is not part of any sign-off.
* As in release 1.0, the tile's views, the SDC files, the SPEF files and the
  shift mode were not compared with any run.
