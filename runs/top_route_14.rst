=====================================================================
Run top_route_14: the top at 937.5 ps on the bank of bank_route_7
=====================================================================

The top from its floorplan on the views of run bank_route_7 (variant
``eco``), its synthesis at the content of commit f67cc68 (``clk`` at 937.5
ps, ``scan_en`` timed in ``shift``). ``make signoff-top NUM_CORES=12
SIGNOFF_JOBS=12`` began on 2026-12-29 at 03:27, once the bank's views
were written, with the rules of commit 5b25075. This record is open: the
run goes on through its ECO rounds to the full sign-off.

1 Stages
========

===================  ========  ======================================================
stage                ended     figures
===================  ========  ======================================================
elaborate, synth     12-28     43,614 cells, 8,487 um2 (synthesis report)
                     22:05
floorplan            03:29
place                03:38
cts                  03:48     the repair after the tree: setup -21.7 ps (68
                               endpoints) after its moves, 104 hold buffers
route                04:49     global route without overflow (38.2% of the
                               resources), setup -8.8 ps on 6 endpoints after the
                               stage's repair, hold met; detailed route 19,987,
                               4,334, 3,301, 132, 13 and 8 markers (52 min)
finish               04:56     setup -43.8 ps, TNS -799.4 ps in the flow's final
                               report
eco (round 1)        05:57     every signal wire dropped; 1,411 bank-output capture
                               registers; before repair 52 setup and 407 hold
                               endpoints failing (-43.8 and -16.6 ps); 116 slew
                               drivers sized up; 2,052 added (1,896 hold buffers),
                               274 resized or moved; own timing +5.3 ps setup and
                               +10.0 ps hold ahead of the route; route 20,535,
                               4,342, 3,770, 152, 14, 7, 7 and 0 markers
sign-off, round 1    06:19     ``--only clocks``: 16 of 16 items passed
eco2 (round 2)       07:13     section 3; route session 3 routed 1,767, 165, 112,
                               2, 2 and 0 markers after two sessions that
                               DRT-1231 stopped
sign-off, round 2    07:27     ``--only clocks``: 16 of 16 items passed
eco3 (round 3)       08:08     section 4; one route session: 1,778, 108, 89, 3, 3
                               and 0 markers
===================  ========  ======================================================

The base route's eight markers were routed again in round 1 with the
rest, as its stage does for markers of the route it starts from.

2 Round 1
=========

The flow's final report of round 1 read setup -81.1 ps at SS (TNS
-1,787.7 ps), from ``u_miss_table/assembly_parent[18]`` to
``u_miss_table/uncacheable[19]``. The path's first stage is the net
``net1911`` from the inverter ``u_miss_table/_16497_`` (about y = 66 um)
to the XNOR inputs of the eight match units (about y = 190 um) and two
buffers, 163 um from its driver: 212.2 ps of wire delay and 639.9 ps of
slew at ``u_miss_table/g_waiting_match[0].u_match/_164_/A``. Its final
report lists 23 pins over the slew limit of 320 ps, all on three such
nets of the miss table (the worst ``place8415/A`` at 668.1 ps). The routed
base already had them (491.1 ps at the same XNOR inputs in the finishing
stage's report); round 1 sized the inverter from INVx3 to INVx5 and routed
the net again, and the slew rose.

The sign-off of round 1, of the check ``clocks`` alone, passed: clock
slew 57.6 ps at TT (at most 60), port skew of ``clk`` 38.9 ps at SS (at
most 46.9), 34.2 at TT, 31.2 at FF.

3 Round 2
=========

Before repair, on round 1's extracted parasitics: setup -81.1 ps, 47
endpoints failing, hold met (+7.8 ps). No clock item failed. The sizing
took ``u_miss_table/_16497_`` from INVx5 to INVx13 (675.3 ps at its loads),
and the far pins went to 662.8 ps only: the slew is the wire's. The setup
repair then read +10.0 ps and hold +10.0 ps in the round's own timing
(the long nets' loads unchanged), with 49 cells added and 72 resized or
moved. Its route: session 1 stopped with DRT-1231 at
``u_fill_queue/g_header[20].word[14]/SE``, session 2 at
``u_miss_table/g_entry[3].tag[6]/SE`` and ``u_inv_in/g_copy[3].key[7]/D``;
session 3, with those three nets' wires dropped, routed to no marker.

The flow's final report of round 2 reads setup -7.06 ps at SS (TNS -7.06
ps: one endpoint, the output ``miss_data[22]`` from
``u_miss_table/read_pointer[0]``). 23 pins of the same three nets stay
over the slew limit, the worst now
``u_miss_table/g_request_match[1].u_match/_168_/A`` at 433.4 ps (the XNOR
inputs of ``net1911`` 338.8 to 386.1 ps). The sign-off of round 2, of
``clocks`` alone, passed: clock slew 57.3 ps at TT, port skew of ``clk``
37.4 ps at SS.

The three nets' slew is mended from round 3 on (commit 1484750): after
the sizing, each net whose far pins stay over the limit, at least 30 um
from the driver, gets one BUFx6f halfway to those pins
(``eco3_repeat_long_nets`` in flow/dnlc_top/eco3.tcl). A trial of that
procedure on round 1's routed top, after the same sizing, found these
three nets and no other (``net1911``, ``net8379``, ``net1881``; 8, 8 and 7
pins; 163, 161 and 178 um) and placed the repeaters at (144.3, 130.2),
(138.3, 127.6) and (137.2, 128.1) um. Its first version took the pins of
the banks' views, whose limits are their own, and would have put
repeaters on 60 ``ring_data`` and ``bank_fill_data`` nets; those pins are
left out.

4 Round 3
=========

Round 3 (``eco3.tcl``, with the repeaters of commit 1484750) read setup
-17.7 ps and 79 endpoints failing before repair, once its input budgets
of ``clk`` were raised by 15 ps for flat timing (833 inputs), and hold
+9.9 ps. It lifted 18 clock gates of the fill queue one tree level (the
top's registers from 661.2 to 753.5 ps, 92.3 ps, in its estimate), put a
buffer ahead of 7 capture gates (the invalidation copies 0, 2, 3 and 4,
the lookup port, two response channels), and put the three repeaters on
``net1911``, ``net8379`` and ``net1881`` at the places that the trial of
section 3 found. Its own timing then read setup -0.33 ps and hold +10.0
ps ahead of its route, with 96 cells added, 120 resized or moved and 2
removed (547 nets to route again). Its route met no DRT-1231 and ended
without marker.

The flow's final report of round 3 reads setup +2.86 ps at SS (from the
input ``lkp_data[256]`` to ``u_lkp_in/port_bank_part[14]``), no failing
endpoint, the worst hold path +3.41 ps (``inv_data[264]`` into
``u_inv_in/g_copy[0].key[8]``), and no slew, capacitance or fanout
violation: the repeaters cleared the three long nets. Round 3's sign-off
of ``clocks`` was starting when this record was written; it and the
rounds after it are open.

5 Open
======

- Round 3's sign-off of ``clocks``, rounds 4 to 6, the full sign-off of the last round and its ``--record``
  run, and the checks across the hierarchy (flat timing, clock skew,
  combined IR) at 937.5 ps.
- The repeaters' new nets have no parasitics in the round's session until
  its route, so the setup through them is read too well there (as for
  the hold buffers of record top_route_13, section 8.1).
- The long nets come from the placement: the match units' XNOR inputs lie
  about 125 um above the miss table's assembly registers' inverters; a
  tree or global-route stage that buffers long nets by length would meet
  them before the route.
