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
