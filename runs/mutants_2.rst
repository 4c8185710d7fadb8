=====================================
Run mutants_2: response order check
=====================================

The top's campaigns in run mutants_1 left one survivor that a port can
show: bit 0 of the response arbiter's round-robin pointer inverted
(``dnlc_round_robin.sv``, the value after ``last <= granted;``). The bench
never checked the order in which the four bank channels reach the response
port, and the interface specification allowed responses in any order.

The interface specification, section 2.3, now states the round-robin order
of the banks and the condition under which a verifier knows that a bank has
a response waiting: a hold of 32 edges with ``rsp_valid`` high, at most four
unanswered lookups in each bank, all of them hits, and no miss or fill
outstanding. The bench keeps the banks known to be waiting and checks every
response against the reference model's round robin, failing on the first
response that passes over a waiting bank. ``test=backpressure`` got six
rounds in which four hits in every bank wait behind a low ``rsp_ready``,
which then stays high, rises for one to three cycles after holds of 36 to
56 cycles, or toggles at random. A round fails unless round robin fixes the
bank of at least four of its responses, and the run fixed 46 in all.

1 Campaign
==========

``signoff run signoff/dnlc_top.toml --only mutants -j 4`` ran on the working
tree on top of commit 99e50dd, with the command's default draw. The report
gives these lines.

::

    PASS  mutants      2 of 2 items passed, 492 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The pointer mutant (number 17 of the draw) now fails ``test=backpressure``
with the line below.

::

    BENCH FAIL response order: tag 1936 of bank 1 sent after bank 1 while
    bank 2 had a response waiting (round robin, section 2.3)
    [test backpressure, edge 19177, time 17987557]

The figures before and after the change are compared below. The earlier
figures are those of run signoff_1 (commit ae6c361).

=====================  =====================  =====================
figure                 before                 after
=====================  =====================  =====================
all modules            27 of 30 (90%)         28 of 30 (93.3%)
control logic          19 of 20 (95%)         19 of 20 (95%)
survivors              pointer bit 0, and     the three argued in
                       the three argued in    run mutants_1
                       run mutants_1
=====================  =====================  =====================

The three survivors left are the fill-buffer ``allocated`` flag (number 6),
name-compare length bit 2 stuck at 1 (number 15) and ``e3_tag_read`` stuck
at 1 (number 102). The arguments for them in the mutants_1 record,
section 2, still hold, since none of that logic changed.

2 Bench and hand-made faults
============================

``signoff run signoff/dnlc_top.toml --only lock,design,bench,coverage -j 4``
passed all twelve runs on the same tree. The twelve runs took 9.5 to 10.7 s
of simulation together in two passes (9.0 s on commit 99e50dd alone),
against 40 s, and ``test=backpressure`` grew from 21,022 to 22,898 edges.
Coverage reached 793 of 793 lines and 332 of 332 branches.

The check was also run against two copies of the RTL outside the
repository, with the pointer broken by hand. In one copy the pointer
register ``last`` took its next value with bit 0 inverted at every edge, as
mutant 17 does, and in the other it was never advanced. Both copies failed
``test=backpressure`` alone, the first with the line quoted above and the
second with the line below.

::

    BENCH FAIL response order: tag 1691 of bank 0 sent after bank 1 while
    bank 2 had a response waiting (round robin, section 2.3)
    [test backpressure, edge 19159, time 17970673]

3 Not run
=========

The bank's bench passed its twelve runs on the same tree (``--only
design,bench``), but the bank's mutant campaign and its coverage were not
repeated, and no gate-level simulation was run. The lock check had no lock
folder to compare with.
