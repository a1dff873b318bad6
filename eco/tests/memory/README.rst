==================
Memory path march
==================

This testbench holds the memory path of the top's strip as the memory test
change patches it: the register bridge, the control registers, the weight
loader with the weight SRAM, the memory test unit, and the two staging and
two reorder SRAM wrappers with the project's SRAM models. It has no tiles,
no sample staging and no result reorder, so the function ports of the SRAM
wrappers are held idle.

The bench follows the test procedure of the interface (a refused read, the
``MEM_REFUSED`` clear, ``ENABLE``, a poll of ``MEM_READY``) and then runs,
through the register port, a March C- over every word of the four SRAMs
followed by an address pass. Each March element reads every lane of a word
and writes the whole word with one value. The write buffer is filled with
that value once per SRAM and element, and each word is then written through
its last lane. The address pass writes every lane of every SRAM with data
made from the lane's own address, and reads them all back afterwards. The
test passes only if every read matches and the final ``STATUS`` read shows
``MEM_READY`` = 1 and ``MEM_REFUSED`` = 0.

Running it
==========

Run ``eco/tests/memory/run.sh`` from anywhere in the repository, with
``FLOW_HOME`` set for the kit's cell models. It applies the change's patches
through ``make eco-src``, builds in ``build/eco/memory/march`` and ends with a
``PASS`` or ``FAIL`` line. The script exits 1 on a failure.

``run.sh stuck`` builds the same bench in ``build/eco/memory/stuck`` with bit
77 of word 133 stuck at 1 in a copy of the 256x128 model. The march must fail
there.

Results
=======

Both runs were made on the patched RTL of the change, built by Verilator and
run on one thread.

========  =========  =========  =======  ==========================================
Run       Transfers  Cycles     Time     Verdict
========  =========  =========  =======  ==========================================
march     26,693     959,740    0.66 s   PASS
stuck     26,693     959,740    0.64 s   FAIL, 6 errors, exit 1: REORDER[0][133][2]
                                         and REORDER[1][133][2] read 0x00002000 in
                                         each of the three elements that read 0
========  =========  =========  =======  ==========================================

The address pass does not see the stuck bit, because both tags of that lane
have bit 13 set. The march does not look for coupling between bits of one
word, since every element writes one value to all bits of a word.
