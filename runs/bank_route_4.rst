=============================
Run bank_route_4: signed bank
=============================

The bank was laid out again from synthesis at commit ea7ee7d with
``make finish-bank NUM_CORES=8`` and ``make abstract-bank NUM_CORES=4``, and
signed with ``signoff run signoff/dnlc_bank.toml -j 6 --record`` on the
views and database of that run. The verdict is SIGNOFF PASS, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. The commits after ea7ee7d change the top, the constraints of
the top and the bench, not the bank's logic or flow, so the bank's stages
stay current (the bank's synthesis input was the same).

1 What changed from run signoff_1
=================================

Two changes reached the bank. Every bank check now waits for the first
reset (``checks_on``), because the top's gate-level runs in sign-off start
every register at one and the banks leave reset two edges after time zero,
so the bank queue's bound check fired in every run of the top's
``gatesim``. Synthesis removes the flag, and the bank's netlist was
unchanged in logic. The flow's repair margins rose from 15 to 40 ps for
setup and from 8 to 15 ps for hold, since sign-off had read the worst
setup path 37 ps below the flow's estimate at global route (run
rc_calibration_1 traces it to the wire delay of one fanout tree) and hold
6.8 ps short at FF with a margin of 8 ps.

.. code-block:: text

   repair_timing -setup_margin 40 -hold_margin 15 -repair_tns 100 -verbose
       final |       0 |      26 |        8 |      1 |     3 |    +0.0% |   40.161 |        0.0 |        0.0 |      0 | ...
   [INFO RSZ-0032] Inserted 682 hold buffers.
   Design area 10162 um^2 62% utilization.

The tree step inserted 3,296 hold buffers and the global route's repair
682 more. The detailed route ended without marker after five passes
(11,872, 1,465, 892, 20 and 0 markers), and the run took 78 min at 8
threads on a loaded machine.

2 Figures
=========

The table compares the bank of run signoff_1 with this one, both from
sign-off.

==============================  =====================  =====================
figure                          signoff_1              bank_route_4
==============================  =====================  =====================
setup, func SS                  -19.5 ps (9)           +29.4 ps
hold, FF (both modes)           -6.8 ps (6)            +2.8 ps
hold, SS                        +19.9 ps               +21.8 ps
clock skew; slew at TT          58.5 ps; 38.4 ps       43.3 ps; 36.2 ps
port skew at SS                 ..                     23.8 ps (limit 46.9)
IR drop at the virus power      0.69%                  0.69% (4.8 mV)
power on the virus window       53.4 mW                53.7 mW
cell area; utilization          5,656 um2; 60.6%       5,858 um2; 62.2%
routing markers; DRC            0; passed              0; passed
verdict                         SIGNOFF FAIL (26)      SIGNOFF PASS (28)
==============================  =====================  =====================

The hold slack at FF, +2.8 ps on ``scan_in[4]`` into the ring node's
counter, is within the 4 to 6 ps by which flat timing across the hierarchy
has read hold inside a bank worse than the bank alone, so the flat check
on the next routed top may still show it. The ECO stage (run bank_eco_1)
was not needed for this bank.

3 Own checks
============

On the same database, ``make scan-sim-bank`` shifted every chain (24
chains, 8,405 flops, 6,035 shift cycles at 10 ns, no failure), and ``make
own-checks-bank`` passed the final outline (core 1.400), utilization
(61.9% final, 56% planned after placement) and SLVT share (14.9% of 37,292
cells). Flat timing and skew across the hierarchy need a routed top of the
same commit, which does not exist yet.
