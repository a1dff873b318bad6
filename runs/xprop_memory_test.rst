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

The two misses in the other runs
================================

Both faulty copies were made again from the RTL of commit 85e99f7, each a
copy of ``rtl/`` with its one-line change, in a work tree outside the
repository whose other folders point at the checkout. Each copy was run
through the top's bench as the sign-off runs it (``signoff run
signoff/rne_top.toml --only design,bench`` from that tree, the six runs of
the design's bench list on the locked testbench), through the same six runs
in the build with the schedule checks (``tests/bench/run_verilator.sh``, as
``make bench-schedule`` calls it), and through the memory path march
(``tests/unit/memory/run.sh``). All of them pass on both copies.

==============================  =========  ===============  ===============  =========  =====================
Copy                            Four-      Sign-off bench   Schedule build   Memory     Register port bench
                                state run  (6 runs)         (6 runs)         march      (new)
==============================  =========  ===============  ===============  =========  =====================
``MEM_READY`` cleared while a   PASS       PASS, 6 of 6     PASS, 6 of 6     PASS       FAIL, 71 errors
load runs
Bridge capture without          PASS       PASS, 6 of 6     PASS, 6 of 6     PASS       FAIL, 5 errors
``!ack_seen``
RTL of 85e99f7                  PASS       PASS             PASS             PASS       PASS
==============================  =========  ===============  ===============  =========  =====================

The four-state column is the run recorded above and was not repeated. The
RTL row was not run again here for the sign-off bench, the schedule build and
the march. It comes from the last recorded CI run, on 3a7bdff, whose RTL and
benches equal those of 85e99f7, and its four-state entry from the run above
on 656bbb9, since which the memory test unit and the bridge have not changed.

Why they pass
-------------

A register transfer takes 8 ``reg_clk`` cycles from one capture of the
bridge to the next (32 ns, 36 ``clk`` cycles at the bench's 890 ps), and a
load with ``MEM_READY`` set keeps ``LOAD_BUSY`` for 34 cycles. The access
that follows ``CTRL.LOAD`` therefore reaches the core 36 cycles after the
load request, in the second cycle after ``LOAD_BUSY`` falls. The faulty copy
holds ``MEM_READY`` at 0 only until the first cycle after it. In 300 loads
at the nominal clocks every following access arrived after 36 cycles, so no
access saw the fault. With the
core clock 1% slower (898 ps) it arrives after 35 cycles, and the faulty
copy refuses it. The same timing means that a window access never waits for
a load in the mode at the nominal clocks, although the interface defines
that case.

The ``!ack_seen`` term matters only if the bridge is idle while the core
still shows its acknowledge. The core lowers the acknowledge within three
``clk`` cycles (2.7 ns) of the bridge lowering its request, which is less
than one ``reg_clk`` cycle. The bridge lowers the request at least one
``reg_clk`` edge before it goes idle, and at the first edge of a register
reset, which lasts at least 4 ``reg_clk`` cycles. So after a register reset
the acknowledge is gone long before the bridge leaves reset. After a core
reset that re-serves a held access, the faulty copy can at most take the next
request one ``reg_clk`` cycle early and then wait for the core's answer to
it. The fault cannot be seen at the block's ports with the block's own
clocks and reset lengths.

New test
--------

A unit bench of the register port (``tests/unit/port``, run by ``make
unit`` as ``unit-port`` and so in CI) covers both. Its notes give the
details. It drives the strip's memory path and a lone bridge with a host
that follows the interface's handshake.

* Loads with ``MEM_READY`` set are each followed at once by a window read or a
  ``STATUS`` read. The bench repeats them with ``clk`` at 890, 898, 908 and
  934 ps, and at each slower period until 4 reads of each kind have met the
  load's last cycle or the cycle after it. At 934 ps it also needs 4 accesses
  that wait for a running load. Every window read must return its lane, and
  every ``STATUS`` read must show ``MEM_READY`` = 1 and ``MEM_REFUSED`` = 0.
* The lone bridge's core side is a responder that answers each request
  with its address and a count, and holds its acknowledge for a set number of
  ``clk`` cycles after the request falls, as a slower core clock would. After
  16 back-to-back reads with the acknowledge held 0 to 45 cycles, four
  register resets of the minimum length come while the acknowledge of the
  abandoned read is still up, each followed by a read raised in the first
  ``reg_clk`` cycle after the reset. Each read must return the answer to
  its own request. The bench fails if the held acknowledge has fallen before
  the bridge leaves reset, so the case is always reached.

Both parts also run the block's logic at operating points other than the
nominal ones, a core clock up to 5% slower and a core side that answers more
slowly than the block's own core. The outcomes checked are those of the
interface.

The bench ran on the RTL of 85e99f7 and on both copies with the bench of
commit 280556b. From the RTL's log:

::

   port: clk 0.890 ns, 14 loads, 0 window reads and 0 STATUS reads met a load's end, 0 while it ran
   port: clk 0.898 ns, 17 loads, 4 window reads and 6 STATUS reads met a load's end, 0 while it ran
   port: clk 0.908 ns, 14 loads, 5 window reads and 4 STATUS reads met a load's end, 0 while it ran
   port: clk 0.934 ns, 8 loads, 4 window reads and 4 STATUS reads met a load's end, 7 while it ran
   port: 263 transfers in 10316 cycles
   PASS: register port, loads in the memory test mode and the bridge after register resets

From the copy with ``MEM_READY`` cleared during a load, which passes at
890 ps and fails from the first loads at 898 ps:

::

   ERROR 3087.417 ns: clk 0.898 ns, load 2: STATUS 00000004, expected MEM_READY 1 and MEM_REFUSED 0, at the load's end
   ERROR 3183.417 ns: clk 0.898 ns, load 3: window read 34d0 returned 00000000, expected c42034d0, at the load's end
   ERROR 3215.417 ns: clk 0.898 ns, load 3: STATUS 0000020c after the load, expected 0000000C
   FAIL: register port, 71 errors

From the copy without ``!ack_seen``, which returns the abandoned read's
answer (``0x4040``, the 16th) for the read after the first reset:

::

   ERROR 8999.417 ns: read 0 after a register reset: read of 4048 returned 40400010; the responder last answered 4048 at 8997.511 ns, the request rose at 8975.417 ns
   FAIL: register port, 5 errors

The bench was also seen to fail on two changes of its own. With only the
nominal period it fails because no access meets a load (0 of 4 needed), and
with the acknowledge not held it fails because the case after each register
reset is not reached.

``make unit-port`` took 6 to 7 s, build included, and its simulation
17 to 29 ms. In CI it is one more target beside the mutant draw, which sets
the run's length, so CI should not grow. No CI run was made with it.

Not checked
-----------

The four-state run itself was not extended, so both copies still pass it.
The new bench runs on the RTL only, not on the netlists. The locked testbench
and its bench list are unchanged, so the sign-off bench and the mutant draw
still pass both copies. No run of the locked testbench at another
``reg_clk`` period was tried.
