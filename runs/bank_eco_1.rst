==========
bank_eco_1
==========

The first timing ECO of the routed bank, run by the stage ``make eco-bank``
on the bank of run signoff_1 (commit c05e1b3) and signed off with the
views that ``make abstract-bank`` then wrote. The stage is the one committed
with this record. It ran on 4 threads, as did ``signoff run
signoff/dnlc_bank.toml -j 4``. The change resizes and adds standard cells,
so it is not metal-only.

1 Cause
=======

Sign-off of run signoff_1 left only timing open. The setup miss is the
bank queue's read select: ``u_queue/head[0]`` drives a buffer tree with a
fanout of 72 and then 20 to 36 a stage into ``u_pipe/e3_name``. The flow's
repair met it at global route (+17.8 ps), and detailed routing lost it.
The hold miss is the input ``fill_valid`` into
``u_pipe/u_fill/expect_high``, whose port delay counts from the mean clock
arrival, against a register clocked late on its leaf.

.. code-block:: text

   setup/func/SS  -0.019501 ns, u_queue/head[0]$_SDFFE_PN0P_/QN to u_pipe/e3_name[69]$_DFF_P_/D;
                  9 of 17438 endpoints miss, by 0.1024 ns in all
   hold/func/FF   -0.006788 ns, fill_valid to u_pipe/u_fill/expect_high$_SDFFE_PN0P_/D;
                  6 of 17181 endpoints miss, by 0.01899 ns in all

2 Fix
=====

The stage reads ``6_final.odb`` of the base run, which is the database that
sign-off judged. ``5_route.odb`` holds the same routing and would need the
final report's ``global_connect`` again. The parasitics are the finishing
stage's own ``6_final.spef``, read once for each corner. It is extracted
with the same rules and via resistances as sign-off's, and differs from
sign-off's ``SS.spef`` only in its ``*DIVIDER`` line, so make rebuilds it
with the bank. The session then read -19.50 ps of setup (TNS -99.9 ps,
8 endpoints), as sign-off did. It read hold 6.7 ps worse than sign-off
(-13.4 ps at ``expect_high``), because with both corners loaded the port
delay of ``fill_valid`` counts from a clock arrival of 156.9 ps at FF
against sign-off's 163.6 ps. The session is therefore pessimistic for hold
at the inputs.

The fixes come from ``repair_timing`` with 10 ps of margin for setup and for
hold. The setup repair made 5 resizes, and 4 instances end with a new
master: ``u_queue/place4103``, ``place4105`` and ``place4107`` of the head
pointer's buffer tree and one Vt swap in ``u_out``. The hold repair found
1,388 endpoints under the margin. The database afterwards holds 835 new
``BUFx2_ASAP7_75t_R`` (the tool's own summary line reads ``Inserted 698
hold buffers``).

All 34,362 cells that the repair left alone were set LOCKED for
``detailed_placement`` and given back their status after it. The legalizer
moved the 839 new and resized cells by at most 9.2 um and no other cell.
``repair_timing`` itself drops the wires of every net that it edits (35,141
routed nets before, 34,293 after), so the stage's own pass over the 1,676
touched nets found none left with wires.

The first start of the stage stopped in the incremental global route:

.. code-block:: text

   Total          1252575         23510            1.88%             0 /  1 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

Started on a routed database, the global router sees no wire of the
untouched nets (1.88% usage) and still reported one overflow on M3. The
stage now takes its guides with ``-allow_congestion`` and requires the
detailed route to end with no marker. No pin lost its access point, so the
retry on DRT-1231 was not needed.

The detailed router did not keep to the touched nets. It swept the whole
die in every pass, as in a full route, and its markers fell as follows.

=====  ========  =====================
pass   markers   time (4 threads)
=====  ========  =====================
0      3,052     16 min 27 s
1      641       16 min 47 s
2      637       7 min 46 s
3      14        6 min 15 s
4      0         13 s
=====  ========  =====================

The passes took 47 min 31 s after 5 min of pin access, at a peak of
14.3 GB, and the whole stage 57 min. Against the base DEF, the routing of 1,288
of the 35,141 earlier nets changed. That is the 841 touched earlier nets
and about 450 untouched ones, 171 of them clock nets. The wire length grew
from 258,927 to 260,366 um and the vias from 363,441 to 370,313. Fill,
``global_connect`` and ``check_placement`` followed, and the flow's final
report and GDS were written as the variant ``eco``. That final report reads
+15.68 ps of setup.

3 Result
========

Sign-off of the ECO'd bank passed every timing item. The table below
compares it with run signoff_1, as worst slack in ps and the number of
failing endpoints in parentheses.

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup before    setup after     hold before     hold after
=====  ======  ==============  ==============  ==============  ==============
func   SS      -19.5 (9)       +8.4 (0)        +19.9 (0)       +28.9 (0)
func   TT      +120.8 (0)      +113.6 (0)      +6.1 (0)        +16.8 (0)
func   FF      +155.7 (0)      +156.2 (0)      -6.8 (6)        +3.6 (0)
shift  SS      +766.1 (0)      +766.0 (0)      +19.9 (0)       +28.9 (0)
shift  TT      +821.7 (0)      +821.6 (0)      +6.1 (0)        +16.8 (0)
shift  FF      +851.4 (0)      +851.3 (0)      -6.8 (5)        +3.6 (0)
=====  ======  ==============  ==============  ==============  ==============

The other figures moved little, as the next table shows.

=======================  =============  =============
figure                   signoff_1      bank_eco_1
=======================  =============  =============
placed cells             34,366         35,201
cell area (um2)          5,638.3        5,699.2
SLVT share               16.5%          16.1%
clock skew (ps)          58.5           57.8
port skew (ps)           30.4           30.5
clock slew (ps)          38.4           38.7
power, virus (mW)        53.4           53.6
IR drop                  0.69%          0.69%
routing markers, DRC     0, 0           0, 0
=======================  =============  =============

The tightest setup path is now ``req_inv_valid`` into the enable of
``u_queue/g_entry[0].u_payload_gate`` (+8.4 ps). The tightest hold path is
``u_pipe/u_fill/g_entry[0].child[26]`` into ``wd_in[26]`` of the way-1 child
array at FF (+3.6 ps). It rests on the SRAM's typical-only view, so it is
an estimate. The session had left that path at +10.0 ps, so the final wires
and the extraction took 6.4 ps from it.

The first sign-off run failed only on the pending row of the bank's slack,
under which nothing failed any more. With the row removed, the repeated run
ended in SIGNOFF PASS with 28 checks passed and the same figures, in
19 min 22 s.

4 Open
======

- Hold at the SRAM write data ends 3.6 ps inside the limit, not the 10 ps
  aimed for. Flat timing across the hierarchy reads hold inside a bank 4 to
  6 ps worse than the bank alone, so this path can fail there. Flat timing
  was not run, because the top has not been rebuilt with these views.
- The detailed router reroutes untouched nets, clock nets included, so an
  ECO costs about as much routing time as a full route. Sign-off's clock
  checks passed on the result.
- The top's sign-off configuration still names the base bank's LEF, GDS and
  timing views. The top was neither rebuilt nor signed off with the ECO'd
  bank.
- The finishing stage ran once more before the ECO, because the new ECO
  section of the bank's ``config.mk`` adds a blank line to the hashed
  Finishing section. It rebuilt base ``6_final`` from the same
  ``5_route.odb``, and its SPEF still equals sign-off's.
