=====================================================
Run bank_route_6: clock cells on the M5 pairs
=====================================================

The bank of commit 8e2beb0 carries the grid and tree change of run
bank_grid_1: one more M5 pair over the six SRAM clock buffers, and every
clock buffer that drives other clock cells centred on an M5 pair after the
tree is built. Its floorplan, placement and tree stages were run at 2
threads, the global route at 4, and the detailed route, finishing and views
at 14 (the first detailed route was stopped after one pass to leave memory
to the top's, and started again from the same global route). It was judged
with ``signoff run signoff/dnlc_bank.toml -j 14 --record``: SIGNOFF FAIL,
27 checks passed, and one failed, electrical, by half a picosecond of data
slew on four pins.

1 Route
=======

The global route ended without overflow (26.1% of the resources) with the
flow's estimate at +41.0 ps of setup and hold met. The detailed route ended
without marker after seven passes (12,342, 1,592, 940, 17, 6, 6 and 0) in
32.5 minutes.

2 Figures
=========

The table compares the signed bank of run bank_route_5 with this one, both
from sign-off. The worst clock cells are read from sign-off's own voltage
files of each rail.

==============================  =====================  =====================
figure                          bank_route_5           bank_route_6
==============================  =====================  =====================
setup, func SS                  +23.9 ps               +30.6 ps
hold, FF (both modes)           +3.9 ps                +1.2 ps
hold, SS                        +19.0 ps               +23.7 ps
clock skew; slew at TT          45.5 ps; 30.4 ps       48.9 ps; 41.7 ps
port skew at SS                 25.3 ps                31.7 ps
IR drop at the virus power      0.70% (4.92 mV)        0.69% (4.80 mV, VSS)
worst clock cell, VDD           4.92 mV (0.70%)        2.25 mV (0.32%)
worst clock cell, VSS           ..                     1.95 mV (0.28%)
power on the virus window       53.65 mW               53.77 mW
cell area; utilization          5,829 um2; 61.7%       5,917 um2; 62.3%
SLVT share                      15.0% of 36,900        14.6% of 38,110
routing markers; DRC            0; passed              0; passed
verdict                         SIGNOFF PASS (28)      SIGNOFF FAIL (27)
==============================  =====================  =====================

The worst clock cell was ``sram_clock_buffer_1`` in run bank_route_5 and is
now ``clkbuf_leaf_12_clk_regs``, a leaf buffer of the register tree, which
the move leaves alone. The worst VDD node is an SRAM of way 0 (4.67 mV). The
SRAM clock buffers and the level-one buffer (2.12 mV) are below it. With
the top's 1.16% at the bank pins the sum at the worst clock cell would be
(0.32 + 1.16) x 1.25 = 1.85% against 2%, which the combined check on an
assembled top of this bank must show.

3 The miss
==========

Sign-off's electrical check reads 320.5 and 320.3 ps of data slew at SS at
``u_queue/_6692_/B`` and ``u_queue/_6683_/B`` (four pins, func and shift),
against 320 ps. The flow's repairs aim at the platform's limits with their
own margins and did not see it on the flow's extraction. It is the last
miss of this bank, and the bank's ECO stage repairs timing only, so the
next step is a slew repair there (the ECO stage with ``repair_design`` on
the routed database, or the drivers' size), then sign-off again. On the same
database ``make scan-sim-bank`` shifted every chain (24 chains, 8,405
flops, 6,035 shift cycles, no failure) and ``make own-checks-bank`` passed
the outline (1.400), utilization (62.3% final) and SLVT share. No top has
been built with this bank's views yet. ``runs/signoff.csv`` holds this run's
figures, since the flow of the current commit builds this bank.
