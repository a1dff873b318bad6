===========================================
Four-state run through the memory test mode
===========================================

The four-state run (``tests/xprop/tb_xprop.sv``) holds both resets for
their minimum length from an unknown start, loads a weight image and runs a
round, and fails if ``llr_valid`` or ``reg_ack`` is unknown at any edge of
its clock after the resets. With the memory test mode in the RTL it now
also enters and leaves the mode through the register port, by the test
procedure of the interface specification, while input is offered at four
beats in five cycles from before the entry until 300 beats after the exit.

In the mode the run clears ``MEM_REFUSED``, writes ``ENABLE``, polls
``MEM_READY``, writes a reorder word through its last lane alone (so that
its lower lanes come from the write buffer's reset), writes one word of each
of the four SRAMs lane by lane, reads all of them back, checks the final
``STATUS`` and clears ``ENABLE``. After the exit the 300 beats form a new
stream, which is drained and sent.

What is judged
==============

The run now fails on any of these:

* ``llr_valid`` or ``reg_ack`` unknown at an edge of its clock, counted
  apart in function before the mode, in the mode and after it, each of
  which must have been reached.
* An SRAM's ``ce_in`` unknown at an edge of its clock, or ``we_in`` or
  ``addr_in`` unknown while ``ce_in`` is not 0, at any of the five SRAMs. A
  checker is bound into each SRAM model, so the same check runs on the RTL
  and on the netlists, and the run fails unless all five are watched.
* A register read (``ID``, ``STATUS``, ``MEM_TEST``, ``ROUND_COUNT``,
  ``DROP_COUNT``) with an unknown bit, or a memory window read that is
  unknown or differs from what was written.
* A step of the procedure that does not give what the interface states:
  ``MEM_TEST`` reads 1 in the mode and 0 after it, ``MEM_READY`` rises
  within 200 ``STATUS`` reads, the final ``STATUS`` shows ``MEM_READY`` = 1
  and ``MEM_REFUSED`` = 0, and ``MEM_READY`` is 0 after the exit.
* A transfer that is not acknowledged within 200 ``reg_clk`` cycles, or
  fewer than 256 output beats before the mode or after it.

Unknown ``llr_data`` and ``scan_out`` are still only reported.

Runs
====

Both runs were made with ``make build/checks/xprop/rtl.txt`` and
``make build/checks/xprop/netlist.txt`` on the RTL of commit b0d6360 and
the testbench of commit e9023d4. The netlist run read the synthesized
netlists of both levels that ``build/synth`` held, whose input stamps match
that RTL, and did not synthesize them again.

::

   xprop: MEM_READY after 26 STATUS reads at 4545300
   xprop: memory test mode: llr_valid unknown at 0 of 2158 clk edges, reg_ack at 0 of 480 reg_clk edges, SRAM pins at 0 of 10790 edges, 0 of 256 output beats with unknown llr_data
   xprop: function after the mode: llr_valid unknown at 0 of 3069 clk edges, reg_ack at 0 of 683 reg_clk edges, SRAM pins at 0 of 15345 edges, 0 of 512 output beats with unknown llr_data
   xprop: registers: 0 of 36 reads unknown; memory windows: 0 of 16 reads unknown; 0 edges with unknown scan_out

======================  =========================  ===========================================
Figure                  Before                     After
======================  =========================  ===========================================
``clk`` edges judged    4,032                      9,259 (4,032, 2,158 in the mode, 3,069 after)
``reg_clk`` edges       897                        2,060 (897, 480 in the mode, 683 after)
SRAM pin edges judged   none                       46,295, at five SRAMs
Register reads judged   none                       36
Window reads judged     none                       16
Verdict, RTL            PASS                       PASS, 2.6 s
Verdict, netlists       PASS                       PASS, 3.2 s
======================  =========================  ===========================================

Bad inputs
==========

The run was made on two copies of ``rtl/`` in
``build/checks-xprop-bad/``, each with one fault in
``rne_memory_test.sv``, through the same make target with ``CHECKS_DIR``
and ``XPROP_RTL_DIR`` pointed at the copy.

===================================  =========================================================
Copy                                 Outcome
===================================  =========================================================
``test_enable`` left undriven        FAIL. The four SRAMs' ``ce_in`` is unknown at 4,532 of
                                     10,790 edges in the mode (first at 4513635 ps, as
                                     ``MEM_READY`` rises), 4 staging reads are unknown and
                                     9 reads differ from what was written. ``llr_valid`` and
                                     ``reg_ack`` stay known, so the old checks alone passed.
``refused_q`` without reset          FAIL. ``STATUS`` reads ``00000X04`` twice in function
                                     before the procedure clears ``MEM_REFUSED``. No output
                                     or SRAM pin goes unknown.
===================================  =========================================================

Not checked
===========

The run enters the mode once, from an idle block with a short stream
offered, and does not enter it during a weight load, leave it before
``MEM_READY``, or reset either domain in the mode, which the top-level
testbench covers. It reads back only words that it wrote, because the SRAMs
are not reset. The netlists are the synthesized
ones, without scan or the layout's buffers.

Special cases of the mode
=========================

The run now goes on, after the session above, through four cases of the
mode that the interface specification defines. Each starts from an idle
block, has a phase of its own in which the control outputs and the SRAM
pins are judged as before, including the cycles in which a reset is low,
and ends with a short stream (64 beats offered after the exit, then
``CTRL.DRAIN``) whose round must come out. From the first case on, input
is offered at four beats in five cycles by one driver, which counts every
beat offered.

=============================  ==============================================================
Case                           What the run requires
=============================  ==============================================================
Exit before ``MEM_READY``      ``ENABLE`` written after 100 beats of a new stream and cleared
                               at once. ``STATUS`` after the entry shows ``ACTIVE`` 1 and
                               ``MEM_READY`` 0, so the exit comes first. ``MEM_TEST`` reads 0
                               and ``MEM_READY`` stays 0, also once both streams are sent. A
                               window read after the exit returns 0 and sets ``MEM_REFUSED``,
                               which a W1C clears. Exactly 512 output beats, ``ROUND_COUNT``
                               up by 2 (the drained stream and the one after the exit). The
                               ``DROP_COUNT`` increase lies between the beats offered from the
                               entry's acknowledge to the exit's request and those from the
                               entry's request to the exit's acknowledge.
Core reset in the mode         A reorder word written whole and a staging lane written into
                               the write buffer, then ``rst_n`` low for its minimum length,
                               asserted 0.1 ns after a window read request rises, with input
                               offered until the release. ``llr_valid`` is 0 from the second
                               ``clk`` edge of the reset. The held read returns 0 (refused),
                               and then ``STATUS`` reads exactly 0x200, ``MEM_TEST``,
                               ``ROUND_COUNT`` and ``DROP_COUNT`` 0. After a new entry the
                               reorder word reads as written, and the staging word written
                               through its last lane has lane 0 equal to 0, not the lost lane.
                               One round out, ``ROUND_COUNT`` 1.
Weight load in the mode        ``STATUS`` at ``MEM_READY`` shows ``LOADED`` and ``LOAD_BUSY``
                               0, so the entry made no load. With ``MEM_READY`` set, weight
                               words 40 and 41 and two window lanes whose address bits 7 to 2
                               select those words are written, ``CTRL.LOAD`` is written and a
                               window read follows at once. It returns its lane, every
                               ``STATUS`` read shows ``MEM_READY`` 1 until ``LOAD_BUSY`` is 0,
                               then ``LOADED`` is 1, and both weight words read as written.
                               The mode is then left and entered again 320 beats into a new
                               stream, and ``CTRL.LOAD`` is written at once. ``STATUS`` then
                               shows ``LOAD_BUSY`` 1 and ``MEM_READY`` 0, and the read that
                               first shows ``MEM_READY`` 1 shows ``LOAD_BUSY`` 0. Exactly 768
                               output beats, ``ROUND_COUNT`` up by 3.
Register reset in the mode     A window read before the entry is refused, and the entry keeps
                               ``MEM_REFUSED`` set. A reorder word is written whole, its three
                               lower lanes are written again into the buffer, and ``ID`` is
                               read, so that ``reg_rdata`` holds a value. A last-lane write is
                               raised and, three ``reg_clk`` cycles on, ``reg_rst_n`` falls for
                               its minimum length and ``reg_req`` falls with it. ``reg_ack``
                               and ``reg_rdata`` are 0 from the reset's second edge. A
                               ``MEM_TEST`` read raised as the reset is released returns 1.
                               ``STATUS`` shows ``MEM_READY`` and ``MEM_REFUSED`` 1, the word
                               reads either as first written or as the abandoned write would
                               make it, and a new last-lane write takes its lower lanes from
                               the kept buffer. One round out.
=============================  ==============================================================

Runs
----

Both runs were made with ``make CHECKS_DIR=build/checks-xprop2 THREADS=4``
and the targets ``build/checks-xprop2/xprop/rtl.txt`` and
``build/checks-xprop2/xprop/netlist.txt``, on the RTL of commit 656bbb9 and
the testbench of commit 16cb5f4. The netlist run read the synthesized
netlists in ``build/synth``, whose input stamps match that RTL, and make did
not synthesize them again. Both pass. From the netlist run's log:

::

   xprop: 59 beats dropped around the early exit, of 75 offered from the entry request to the exit acknowledge and 29 from the entry acknowledge to the exit request
   xprop: window read after the load request acknowledged after 6 reg_clk cycles (6 without a load), load done after 1 STATUS reads
   xprop: MEM_READY after 42 STATUS reads, following a load requested while rounds ran
   xprop: the abandoned word write took effect
   xprop: core reset in the mode: llr_valid unknown at 0 of 2180 clk edges, reg_ack at 0 of 485 reg_clk edges, SRAM pins at 0 of 10900 edges, 0 of 256 output beats with unknown llr_data
   xprop: outputs cleared by a reset: 0 faults at 34 edges

=========================  =====================  =====================================
Figure                     Before (e9023d4)       After (16cb5f4), RTL
=========================  =====================  =====================================
``clk`` edges judged       9,259                  18,882 (9,623 in the four cases)
``reg_clk`` edges judged   2,060                  4,201
SRAM pin edges judged      46,295                 94,410
Register reads judged      36                     122
Window reads judged        16                     39
Reset edges judged         none                   34
Verdict, RTL               PASS                   PASS, 3.5 to 4.1 s
Verdict, netlists          PASS                   PASS, 3.0 to 3.3 s
=========================  =====================  =====================================

The netlist run judges 4 ``clk`` edges more than the RTL run, because its
register transfers end a few ns later. The times are those of the make
targets in three runs each, with other jobs on the machine. The testbench of
e9023d4, run by the simulator alone at the same time, took 1.6 to 1.8 s on
the RTL and 2.2 to 2.3 s on the netlists.

Bad inputs
----------

Each copy of ``rtl/`` in ``build/checks-xprop2-bad/`` holds one fault and
was run through the RTL target with ``CHECKS_DIR`` and ``XPROP_RTL_DIR``
pointed at it. The testbench of e9023d4 passes on every copy.

========================================  ================================================================
Copy                                      Outcome
========================================  ================================================================
Exit ignored while ``MEM_READY`` is 0     FAIL in the early exit, 5 faults. ``enable_next`` keeps
                                          ``enable_q`` on an exit write unless ``ready_q`` is set.
                                          ``MEM_TEST`` reads 1 after the exit, ``MEM_READY`` rises
                                          (``STATUS`` 0x10C), 256 of 512 beats come out, ``ROUND_COUNT``
                                          is 5 for 6, and 136 beats are dropped against at most 75.
Refusal only while ``ENABLE`` is 1        FAIL in three cases, 4 faults. The window read after the early
                                          exit leaves ``MEM_REFUSED`` 0, the held read after the core reset
                                          leaves ``STATUS`` 0, and the refusal before the register reset
                                          case is never set.
Unit reset by the register port's reset   FAIL in the core and register reset cases, 13 faults. The memory
                                          test unit takes ``port_rst_n`` for ``core_rst_n``. The held read
                                          returns 3C000001, ``STATUS`` reads 0x008 and ``MEM_TEST`` 1 after
                                          the core reset, the lost lane reads 96000000, and after the
                                          register reset ``MEM_TEST`` reads 0 and the word neither value.
``MEM_TEST`` write also makes a load      FAIL in the weight load case. ``STATUS`` at ``MEM_READY`` reads
                                          0x10C, ``LOADED`` 1 with no load written.
``CTRL.LOAD`` ignored in the mode         FAIL in the weight load case, 2 faults. ``STATUS`` reads 0x108
                                          after the load with ``MEM_READY`` set, and 0x102 (no
                                          ``LOAD_BUSY``) after the load before it.
``reg_rdata`` kept through ``reg_rst_n``  FAIL in the register reset case. The read gate's enable lacks
                                          ``!reg_rst_n``, and ``reg_rdata`` holds 524E0001 at the reset's
                                          second, third and fourth edges.
``MEM_READY`` cleared while a load runs   PASS, a survivor (see below).
Bridge capture without ``!ack_seen``      PASS, a survivor (see below).
========================================  ================================================================

Misses and what is not checked
------------------------------

Two faults pass the run. The first, ``MEM_READY`` cleared while a load runs,
is not seen, because a load with ``MEM_READY`` set takes 34 cycles and the
next register access reaches the core after it has ended. The window read
that follows the load request took 6 ``reg_clk`` cycles, as without a load,
so the run does not show that a window access waits for a load either. The
second, the bridge's request capture without ``!ack_seen``, cannot be shown
by a reset within the interface's rules. The register reset clears the
bridge's request at its first edge, the core's acknowledge falls a few
``clk`` cycles later, and the acknowledge synchronizer is held in reset until
the release, so the acknowledge is never seen at the capture. Both faults
stay listed as misses of this run.

The abandoned write took effect in both runs, so only one of the two
outcomes that the interface allows was seen. The run does not apply both
resets together, resets only at the minimum length and at one point of one
transfer each, and starts every case from an idle block. Random start
states and each cycle of a transfer between clocks are left to the
top-level testbench's ``+test=memory_resets`` run. As before, the netlists
are the synthesized ones, without scan or the layout's buffers.
