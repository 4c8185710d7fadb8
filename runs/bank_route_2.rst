============
bank_route_2
============

The routed ``dnlc_bank`` with the changes of run bank_route_1, judged by a
full ``signoff run --record``. Flow of commit 51ba797 (the SRAM clock pins on
ungated leaves, buffered scan outputs, 20% slew margin), 8 threads. This is
the partition that the top of run top_route_1 holds.

1 Flow
======

=======================  ==========================  ==============
step                     figure                      value
=======================  ==========================  ==============
placement                WNS, ideal clocks           -28.3 ps
clock tree and repair    hold buffers                322
global route             overflow                    0
global route repair      hold buffers                406
detailed route           markers                     2 (M4)
final                    instances (no fill)         35,024
final                    utilization                 65.9%
final                    SLVT share                  16.2%
final                    core                        103.90 x 145.26 um (1.398)
=======================  ==========================  ==============

The SRAM clock pins went to the nearest leaves with no clock gate ahead of
them, ``clknet_leaf_6_clk_regs`` and ``clknet_leaf_7_clk_regs``, 29.6 to
76.2 um from their drivers. Utilization rose from 56.3% at placement to
65.9% with the scan flops' growth, the tree and 728 hold buffers.

2 Sign-off
==========

``signoff run signoff/dnlc_bank.toml --record`` ended in SIGNOFF FAIL with
24 checks passed, among them equivalence to the RTL and to the synthesized
netlist, the gate-level runs, power (49.0 mW on test=virus at TT), IR drop
(0.69% on VDD and VSS, against the partition's share of 1.1%), DRC, LVS,
crossings, the grid and electrical rules. Setup passed in both modes at TT
and FF, and hold at SS and TT. What failed is listed below.

=============  ===================================================================  =========================================
check          report                                                               cause
=============  ===================================================================  =========================================
slack          setup/func/SS -11.0 ps, ``miss_ready`` to ``u_out/beat_half[38]``,   input budget of 300 ps into a long path
               4 endpoints
slack          hold/func/FF and hold/shift/FF -2.2 ps, ``u_pipe/e4_name[151]`` to   the flow's hold margin of 4 ps read
               ``e5_name[151]``, 3 endpoints                                         against placement parasitics
clocks         slew/TT 168.9 ps (at most 60) at 5 clock pins                        three SRAM pins on each of two leaves,
                                                                                     up to 76 um from their drivers
routing        2 Metal_Spacing markers on M4 at the tag arrays' lower edges        the SRAMs of a column abut
=============  ===================================================================  =========================================

3 Routing markers
=================

The two markers are between the child arrays' ``rdata_out`` wires next to
the abutment and the tag array above. A scripted second pass on the routed
database (a keep-out over each marker, the two nets' wires destroyed,
incremental global and detailed routing) stopped after 3 minutes with
DRT-1231 on ``u_pipe/e4_child_word[92]/SI``, a pin that the pass had not
touched, so the stage was taken out again. The lasting fix is a gap of one
placement grid (2.16 um) between the arrays of a column, for the next
floorplan.

4 Next
======

- Each SRAM clock pin gets a buffer of its own beside the pin, driven from
  the nearest ungated leaf, so that no leaf carries a long wire.
- A gap between the arrays of a column.
- The input budget of ``miss_ready`` and the hold margin.
