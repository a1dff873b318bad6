=============
Design review
=============

The plan of the RNE block was reviewed before design work by reviewers who
had no part in it and were given only the requirements and the plan. Each
fault below was shown with a failing case. A second review of the plan added
the cases marked R2. The last column names the test or run that covers each
case, and its state in this repository.

==========  ========  ====================================  ====================================  ====================================
Case        Severity  Failing case                          Fix                                   Covered by
==========  ========  ====================================  ====================================  ====================================
DR-1        high      One reorder SRAM per row takes 128    Reorder SRAMs ping-pong by round      Sustained workload run (6.4 symbols
                      writes a round while the reader       parity; the rows write on alternate   a cycle, ``llr_valid`` duty 0.8);
                      needs 256 reads in 320 cycles. Reads  cycles; a round starts only where its RTL assertions that no reorder word is
                      fall to 0.6 a cycle and round R+2     reorder SRAM has been read out        written before it is read and that
                      overwrites unread words of round R.   before its first write (guaranteed    the two return chains never deliver
                                                            by the fixed latencies, see the       in one cycle, and on the first and
                                                            specification, Result reorder).       last result latency bounds.
DR-2        high      Feeding both chains at once needs     One staging read a cycle, tiles fed   Sustained workload and burst runs,
                      two reads a cycle from a single-port  in tile order, alternating chains,    bit-exact.
                      staging SRAM.                         288 of 320 cycles.
DR-3        medium    One overlap register for each edge    Overlap beats kept for each round     Bit-exact check of the first and last
                      is overwritten while still needed,    parity.                               window of every round in the
                      so window 64(R+1) warms up on the                                           sustained and burst runs.
                      wrong samples.
DR-4        low       L2 rounded the hidden sums of n,      L2 rounds the z and r inputs only;    The ``extreme_n`` run and the model's
                      which are not a rounding point.       ``m`` reaches L4 exact.               ``extreme_n`` case.
DR-5        high      The five SRAMs draw 21 mW over the    Bumps with 16 um pads at a 40 um      Sign-off ``ir`` at both levels in the
                      strip; one source point a bump at     pitch over the array; the strip's     first full pass (not yet run).
                      50 um gives 2.9 to 3.9% drop.         pattern is set by R2-1; analysis fed
                                                            over each pad's footprint; the strip
                                                            reported on its own; 0.5% tile and
                                                            2.5% top.
DR-6        medium    The register port can acknowledge     Superseded by R2-2: the register      Bench run ``reset_xfer``, core reset
                      while the core is in reset, with      side learns of the core reset         in each phase of a register transfer.
                      cleared read data.                    through two ``reg_clk`` stages and
                                                            holds the transfer; the read data
                                                            register is not cleared by the core
                                                            reset.
DR-7        medium    Top-to-tile hops fail hold at FF,     The top's chain-end flip-flops are    Flat timing script, hold at SS and FF
                      since the array branch's wire delay   clocked from an array-tree leaf       on every top-to-tile hop (not yet
                      does not shrink at FF.                beside column 0.                      run).
DR-8        medium    A balanced tree does not bound        Every leaf within 40 ps of every      Flat timing script, leaf skew and hold
                      neighbour skew to 40 ps.              other at every corner; the tile's     on every hop at FF (not yet run).
                                                            input hold padding sized from the
                                                            worst hop at FF.
DR-9        medium    Tile utilization was measured before  Utilization counts every flip-flop    Floorplan target script in CI, on the
                      the scan swap (62% becomes 69%).      at its scan version's area.           scan-swapped placement.
DR-10       medium    The sizing rule can choose 12 tiles   The rule stands; a large tile count   Cell counts of the first synthesis
                      on cell count alone.                  is first checked for cells that do    (runs, synthesis record) and the
                                                            not serve the function.               sizing decision in the README.
DR-11       low       The tile's ``test_mode`` pin would    ``test_mode`` stays at the top.       Sign-off ``structure`` at the tile.
                      drive nothing.
R2-1        high      Over the SRAM column, 16 um VDD and   Over the SRAM column, 8 um pads at    The top's IR analysis fed at those
                      VSS pads at a 20 um pitch a rail,     a 20 um pitch a rail, offset by half  pad footprints, strip reported on its
                      offset by half a pitch, overlap by    a pitch on both axes, which leaves    own (not yet run).
                      6 x 6 um.                             2 um between pads.
R2-2        medium    The core reset cleared the register   Both edges of the core reset pass     Bench run ``reset_xfer`` (core reset
                      side's synchronizer asynchronously,   through two ``reg_clk`` stages; the   in each phase of a transfer); sign-off
                      inside the setup window of the        register side is cleared and held     ``crossings``.
                      ``reg_clk`` logic that reads it.      synchronously from the result.
==========  ========  ====================================  ====================================  ====================================
