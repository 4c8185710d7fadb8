==============================================================
Run bank_eco_2: the slew repair on the bank of bank_route_6
==============================================================

The ECO stage of commit 1cf01ca (``make -f flow/flow.mk eco-bank``, 8
threads) on the routed bank of run bank_route_6, then ``make -f
flow/flow.mk abstract-bank`` (4 threads, one corner a session) and ``signoff
run signoff/dnlc_bank.toml --record`` (``-j 3``, then ``-j 4``). The change
resizes one cell and adds standard cells, so it is not metal-only. The bank
of this run, the variant ``eco``, is the signed bank: SIGNOFF PASS with 28
checks passed.

1 Cause
=======

Sign-off of run bank_route_6 failed only on data slew: 320.5, 320.3, 320.3
and 320.2 ps at SS against 320 ps, at the B inputs of four gates of the
bank queue (``u_queue/_6692_``, ``_6683_``, ``_6700_``, ``_6611_``), all
loads of one net. The flow's repairs aim 20% inside the limit on estimated
wires and had not seen it. The ECO session, on the finishing stage's SPEF,
read the same four pins:

.. code-block:: text

   u_queue/_6692_/B                      320.00  320.46   -0.46 (VIOLATED)
   u_queue/_6683_/B                      320.00  320.32   -0.32 (VIOLATED)
   u_queue/_6700_/B                      320.00  320.28   -0.28 (VIOLATED)
   u_queue/_6611_/B                      320.00  320.15   -0.15 (VIOLATED)

2 Fix
=====

A first start of the stage called ``repair_design`` with a 5% margin. It
worked on its own estimate (EST-0027, no estimated parasitics), reported
one net repaired, changed no cell, and the four pins stayed where they
were; that start was stopped before its detailed route. The stage now sizes
up, one step within its family and threshold voltage, the driver of every
net whose slowest input pin has an extracted slew within the margin of the
Liberty limit (``eco_upsize_slew_drivers`` in flow/lib/eco.tcl). At a 5%
margin (304 ps) it found one driver:

.. code-block:: text

   eco: slew driver u_queue/place3706 BUFx6f_ASAP7_75t_L -> BUFx8_ASAP7_75t_L (320.5 ps at its loads)

The hold repair at a 10 ps margin then found 29 endpoints under it and
added 22 buffers, and left ``u_pipe/e4_valid_ways[0]`` (SI, from the port
``scan_in[5]``) at -0.30 ps in the session's view (RSZ-0064). Setup stood
at +30.6 ps and needed no repair. 37,931 cells were locked for the
legalizer, which moved only the 23 new and resized cells. The detailed
route (8 threads) went 639, 507, 506, 11, 2, 2 and 0 markers in 26 min
50 s at a peak of 16.6 GB; the stage took 28 minutes, and its final report
read +31.4 ps of setup and no slew violation (worst slew slack 19.2 ps).

3 Result
========

The first sign-off run failed only on its pending row (``nothing fails
under the pending row dnlc_bank:electrical: remove the row``). With the row
removed, the second run ended in SIGNOFF PASS with 28 checks passed, in
23 min 35 s. Its figures beside those of run bank_route_6:

==============================  =====================  =====================
figure                          bank_route_6           bank_eco_2
==============================  =====================  =====================
setup, func SS                  +30.6 ps               +31.4 ps
hold, FF (both modes)           +1.2 ps                +1.8 ps
hold, SS                        +23.7 ps               +28.5 ps
worst data slew, SS             320.5 ps (4 pins over) 300.8 ps (none over)
clock skew; slew at TT          48.9 ps; 41.7 ps       48.7 ps; 41.7 ps
port skew (sign-off's figure)   31.7 ps                31.7 ps (FF; 26.3 at SS)
IR drop at the virus power      0.69% (VSS)            0.69% (VSS), 0.67% VDD
power on the virus window       53.77 mW               53.78 mW
placed cells; cell area         38,110; 5,917 um2      38,132; 5,919 um2
utilization; SLVT share         62.3%; 14.6%           62.3%; 14.6%
routing markers; DRC; LVS       0; passed; passed      0; passed; passed
verdict                         SIGNOFF FAIL (27)      SIGNOFF PASS (28)
==============================  =====================  =====================

The utilization and SLVT share are those of ``make own-checks-bank``
(passed), and ``make scan-sim-bank`` passed on sign-off's final netlist:
24 chains, 8,405 flops, no failure. The clock tree was not touched, so the
clock cells' drop is that of run bank_route_6 (worst 0.32% VDD, 0.28% VSS);
it was not read again.

The abstract's LEF is byte for byte that of the base variant. The timing
views were written again from the ECO'd bank, one corner a session.

4 Open
======

- The tightest hold is +1.8 ps at FF from the port ``scan_in[5]`` to
  ``u_pipe/e4_valid_ways[0]`` (SI), which the ECO's hold repair did not
  reach. Flat timing reads hold inside a bank a few picoseconds worse than
  the bank alone; the top's scan link into that port decides it there.
