===========================
Tile: first full sign-off
===========================

The routed tile was filled, written as ``final.def`` and streamed to
``final.gds`` with the kit's cell layouts, and the sign-off command was run
on it whole (``signoff run signoff/rne_tile.toml``, four cores). It failed
four checks::

    FAIL  electrical   12 of 13 items passed, 555 s
            fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out_e[0], ...
    FAIL  slack        29 of 30 items passed, 556 s
            fail setup/func/SS: -0.005906 ns (at least 0), scan_in_e[7] to u_loop.l1_input_n[1][4]$_DFF_P_/SI;
            6 of 16949 endpoints miss, by 0.01337 ns in all
    FAIL  ir           1 of 2 items passed, 1329 s
            fail drop/VDD: 0.61571 % (at most 0.5), 4.31 mV at clkbuf_leaf_41_clk (36.666, 113.67)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rne_tile

Every other check passed, DRC and LVS among them. The run took 24 minutes.

Port paths
==========

The six setup misses were input ports: scan inputs into the first flop of
their chain and feed inputs into their port flops. The sign-off times a
scan input's path to ``SI`` in the functional mode too, because the flop's
setup check at ``SI`` does not depend on ``scan_en``. Each such path
starts 578 ps after the mean clock arrival and must also be padded for hold
at FF, since its minimum input delay is -40 ps. With RVT clock buffers the
tree had 281 ps of insertion delay at SS, and the derates alone took about
26 ps of it on each port path. The hold padding came from RVT buffers, whose
delay is about 2.5 times larger at SS than at FF on these short nets. A
feed input needed 78 ps at FF and received 222 ps at SS, where its path had
220 ps::

     578.0  860.5 v input external delay
      29.0  890.5 v hold5742/Y (BUFx2_ASAP7_75t_R)
      ...
      40.9 1084.2 v hold5748/Y (BUFx4_ASAP7_75t_R)
            1081.6   data required time
              -2.7   slack (VIOLATED)

The tree is now built from LVT buffers, and hold is repaired with LVT
buffers alone (``cts_buffers`` and ``hold_dont_use`` in the tile's
settings). LVT delay grows least from FF to SS, and LVT is not capped.

Scan outputs
============

Each scan output hung on the ``QN`` net of its chain's last flop, which
also feeds logic. The placement script now puts an LVT buffer between that
net and each scan output port.

IR drop
=======

The worst drop sat under three BUFx12 clock leaf buffers and a clock gate in
one row, 1.4 um to 3.9 um from the nearest M5 straps. The M1 and M2 rails
are 18 nm wide, so most of the drop was along them. The M5 straps now come
every 2.7 um in place of 5.4 um, which halves the longest rail run.

Scan chain check
================

The rebuilt placement then failed the floorplan and scan target check::

    check: FAIL scan: scan_in_e[5] ends at {} after 90 flops, not at scan_out_e[5]
    check: FAIL scan: scan_in_e[6] ends at {} after 3 flops, not at scan_out_e[6]
    check: FAIL scan: 955 of 8383 scan flops on no chain

The chains were intact, but the repair had put a ``CKINVDCx20`` clock
inverter on two scan paths as a data inverter, and the check follows only
buffers and inverters of the data kind. The clock inverters are now barred
from repairs (``dont_use``), and the check passes.

Results
=======

The flow's figures are setup at SS and hold at FF after routing, from
extracted parasitics. Cells and area leave out fill and taps.

=======================================  ==============  ==============  ==============
Figure                                   First run       Before the bar  Final
=======================================  ==============  ==============  ==============
Flow setup WNS at SS (ps)                -7.7            +14.0           +12.5
Flow setup TNS at SS (ps)                -18.8           0               0
Flow hold WNS at FF (ps)                 +5.7            +6.1            +6.5
Sign-off setup at SS (ps)                -5.9            +18.1           +9.7
Sign-off hold (ps)                       +5.4            +5.7            +6.0
IR drop on VDD                           0.62%           0.25%           0.31%
Ports without a buffer                   15              0               0
Clock insertion delay at SS (ps)         281             223             225
Cells                                    29,662          28,471          28,806
Cell area (um2)                          5,539.8         5,451.2         5,482.3
Hold buffers, share of cell area         4.43%           3.63%           4.18%
SLVT share of cells                      8.68%           7.93%           7.11%
Router violations                        0               0               0
=======================================  ==============  ==============  ==============

The middle column is the layout before the clock inverters were barred,
judged by ``signoff run --only slack,electrical,ir,clocks``. The final
layout passed the whole sign-off (``rne_tile_signoff.rst``).
