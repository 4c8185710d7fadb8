# Murau-DNLC

Murau-DNLC is the directory-name lookup cache of one file-serving engine of a
DPU. It maps a key (parent object ID, name of up to 32 bytes) to a 64-bit child
entry, keeps negative entries, sends misses to the table walker, caches its
fills and drops entries on remove and rename invalidations. It is built in
ASAP7 for 1.066 GHz as the top level `dnlc_top`, which holds four copies of the
hardened bank partition `dnlc_bank` (six SRAMs each) and two SRAMs of its own.

![Routed top](doc/images/dnlc_top_route.png)

The picture shows the routed `dnlc_top` of run top_route_13 after its
sixth ECO round (variant eco6, the top of release 1.0): the
four bank partitions two by two, drawn as their abstracts, each with its
pin edge to the 72 um spine, the top's wiring in the spine, with the miss
name store and the fill queue at its south end, and the channel between
the bank rows that carries the ring and scan wires from the east edge. It
is made by `make -f flow/flow.mk image-top-final`.
`doc/images/dnlc_top_route_3_congestion.png` is the global-route congestion
map of an earlier top (record signoff_1), and `doc/images/dnlc_bank_route.png` the routed bank of
run bank_route_3. The layout pictures were made by
`scripts/layout_image.tcl` and the map by `scripts/congestion_probe.tcl`
(OpenROAD `save_image`), then reduced to 600 pixels and 64 colours with
ImageMagick's `convert`.

## Status

Release 1.0 is commit 048fb35: both levels gave SIGNOFF PASS at a 938 ps
clock with the RTL of that commit (record release_1). The head of main is
not signed at both levels yet. Since the release it changes three things,
each of which needs a new layout:

- A bank's fill and lookup responses leave in the order in which the bank
  made them (interface specification, section 2.3): `dnlc_bank_out` serves
  its two response FIFOs through a one-bit order FIFO, where fill
  responses had strict priority and a hit could wait behind them for as
  long as misses kept coming. The bench's `hit_starve` test (run inside
  `test=backpressure`) bounds a hit's wait at 600 cycles under a steady
  load of misses with `rsp_ready` high at one edge in four: on the RTL of
  release 1.0 it fails (the slowest hit answered 15,578 cycles after its
  lookup, behind 961 later lookups of its bank), on the head it passes
  (202 cycles, seeds 1 to 5).
- `clk` is 937.5 ps (an eighth of the LPDDR5X-8533 data rate) in the
  constraints of both levels, the flow, the locked limits, the benches and
  the documents, with the bounds of one period that follow it.
- The `shift` constraints no longer hold `scan_en` by case analysis, so
  its paths to the scan-enable pins and the clock gates' test enables are
  timed there against its 4.5 ns budget; `func` holds it at 0.

The bank at the head is run bank_route_7 (`runs/bank_route_7.rst`): built
from synthesis at the content of commit f67cc68, with the ECO stage of
commit 5b25075 routing the whole bank again after its 29 hold buffers. It
gives SIGNOFF PASS at `dnlc_bank` (28 checks passed, the `--record` run
that renewed the bank's rows of runs/signoff.csv): setup +19.5 ps at SS,
hold +9.8 ps at FF, clock skew 58.5 ps, IR 0.69%, 54.03 mW.

The top at the head (run top_route_14, `runs/top_route_14.rst`, from its
floorplan on those views) is being laid out. Its route and first ECO
round are done: the round routed to no marker and its check `clocks`
passed (clock slew 57.6 ps at TT, port skew 38.9 ps at SS), but the flow's
final report of it reads setup -81.1 ps at SS through three miss-table
nets 160 to 178 um long, with up to 675 ps of slew at their far pins
against 320 ps. From the third round on, each such net gets a repeater
(commit 1484750). The second round routed to no marker, with setup -7.1
ps at one output in the flow's final report and its check `clocks`
passed. The third round, the first with the repeaters, routed to no
marker, and its flow's final report reads setup +2.9 ps at SS and no slew
violation; its check `clocks` and the later rounds, the
top's sign-off at 937.5 ps and the checks across the hierarchy (flat
timing, clock skew, combined IR) are open, so none of the top's or the
hierarchy's figures below is yet of the head.

The rest of this section and the table describe release 1.0 (938 ps, the
RTL before the response-order fix).

In release 1.0 both levels give SIGNOFF PASS, and every check across the
hierarchy meets its limit, in the clean-checkout `make signoff` of commit
048fb35 (record release_1), which finished with every step passed: SIGNOFF
PASS at `dnlc_bank` (28 passed) and at `dnlc_top` (30 passed; setup +10.9
ps at SS, hold +3.9 ps at FF), the hand-off views with their manifest,
both scan simulations, flat timing, clock skew, the combined IR drop and
its maps and the own checks of both levels. `signoff run --release` in the
same clone gave SIGNOFF PASS at `dnlc_bank` (29 passed) and at `dnlc_top`
(30 passed, the checks `lock`, `levels` and `record` among them). No item
is open in `signoff/pending`. At the head the top's rows of
runs/signoff.csv are still release 1.0's, so the top's check `record` can
pass only after the new top's `--record` run.

The bank partition: run bank_eco_2 (the routed bank of run bank_route_6,
commit 8e2beb0, with its clock cells on M5 pairs, after the ECO stage of
commit 1cf01ca sized up one slew driver and added 22 hold buffers,
`runs/bank_eco_2.rst`) gives SIGNOFF PASS at `dnlc_bank` with 28 checks
passed, setup +31.4 ps at SS, hold +1.8 ps at FF and its worst clock cell
at 0.32% of the supply. Its timing views were written again at commit
c1c600f (outputs unloaded, so that the load is not counted twice); its
layout and sign-off are unchanged.

The top gives SIGNOFF PASS at `dnlc_top` with 29 checks passed: setup
+10.9 ps at SS, hold +3.9 ps at FF, port skew 41.5 ps against 46.9 ps,
clock slew 59.8 ps against 60 ps, IR 1.26% against the top's 1.3%, with
DRC, LVS, routing, equivalence, gate-level simulation, crossings and power
passed. Its layout is run top_route_13 (`runs/top_route_13.rst`): the
routed top of run top_route_12 (built from synthesis at commit c1c600f with
those views and the tree stage of commit 67f526e, first ECO round of commit
a9c3481) with five more ECO rounds on its routed database. Rounds 2 to 5
repair on the previous round's extracted parasitics and sign-off report
and route only their own changed nets (`make -f flow/flow.mk eco2-top` to
`eco5-top`); round 6 (`eco6-top`, commit fb4b19f) swaps the clock buffers
of the nine latest miss-table entries to their SLVT twins, which have the
same outline and pins, so that no cell moves and no wire changes, and
brings `clk`'s spread across the hierarchy from 107.6 to 94.7 ps. The
sign-off is `signoff run signoff/dnlc_top.toml --record` (variant eco6)
with the configuration of commit fb4b19f.

The project's own checks on the same layout all pass. Flat timing across
the hierarchy meets setup and hold in both modes at SS and FF (setup
+0.4 ps at SS, hold +10.4 ps at SS and +9.3 ps at FF); clock skew is
70.2 ps within each partition and 94.7 ps across the hierarchy at SS
(86.5 ps at FF; `ring_clk` 72.7 ps); the combined static drop is met at
1.25 times the virus power (`make ir-combined`: 2.38% on VDD and 2.35% on
VSS against 3%, 1.95% and 1.84% at the worst clock cell against 2%), with
its maps in `doc/images/dnlc_top_ir_vdd.png` and `_vss.png` and the worst
instances in `runs/top_route_13.rst` (sections 6, 9 and 11).
`signoff/pending` is gone: no item is open.

The clean-checkout `make signoff` ran in seven starts across working
sessions, the fifth and sixth from synthesis with an empty build cache; make keeps
each finished stage by the content hash of its inputs, and every stage
repeated the working build's figures (record release_1).

The figures below come from record release_1: the clean-checkout `make
signoff NUM_CORES=12 SIGNOFF_JOBS=12` at commit 048fb35 (every step passed,
both levels SIGNOFF PASS), with `signoff run --release` in the same clone
at both levels (bank: SIGNOFF PASS, 29 passed; top: SIGNOFF PASS, 30 passed). Its
layout repeats the working build's runs bank_eco_2 and top_route_13 figure
for figure. A row that names another run took its figure there: the
bench's throughput, latency and virus runs, the mutant campaigns and the
bank's clock share read on bank_route_6.

| target | limit | measured | run |
|---|---|---|---|
| lookups accepted per 1000 cycles | at least 1000 | 1000 | bank_route_5 (`test=throughput`) |
| uncontended hit latency | at most 13 cycles | 11 (10 for banks 0 and 1) | bank_route_5 (`test=latency`) |
| power virus load (`test=virus`, its window) | every bank reading and comparing | 999 lookups and 999 invalidations a kilocycle; each bank issuing in 0.625 of the cycles (the design's bound); name store and fill queue 1.0 access a cycle | bank_route_5 |
| bench mutants caught, bank and top | 85% and 70% | bank 93% and 95%; top 93% and 95% (control logic second) | mutants_2 |
| RTL coverage, lines and branches | at least 90% | 100% and 100% | bank_route_5, mutants_2 |
| partition outline and utilization | 1.4:1 at 56% | core 108.00 x 151.20 um (1.400), 56% placed (bank_route_5), 62.3% final | release_1 (`make own-checks-bank`) |
| partition die area | at most 17,000 um2 | 16,894 um2 | release_1 |
| bank setup and hold, both modes, SS and FF | no violation | setup +31.4 ps (SS), hold +1.8 ps (FF) | release_1 |
| bank clock skew and slew (TT) | 80 ps; 60 ps | 48.7 ps; 41.7 ps (`signoff`); 117.5 ps over registers and SRAM pins at SS in the project's flat check of signoff_1, before the SRAM clocks moved up | release_1; signoff_1 |
| bank routing, DRC, LVS | clean | no marker, DRC and LVS passed | release_1 |
| bank IR drop at the virus power | 1.1% (its share) | 0.69% (VSS) and 0.67% (VDD), at SRAMs; worst clock cell 0.32% (VDD) and 0.28% (VSS) against a clock share of 0.3%, read on bank_route_6, whose tree bank_eco_2 kept | release_1; bank_route_6 |
| bank power on the virus window at TT | .. | 53.78 mW | release_1 |
| top die area | at most 95,000 um2 | 296.32 x 320.32 um, 94,917 um2 | release_1 |
| top channel between the rows, and gaps | at most 10 um | channel 9.46 um, gaps 2.00 to 2.11 um | release_1 (`make own-checks-top`) |
| top setup and hold (`signoff`, bank views) | no violation | setup +10.9 ps (SS), +150.4 ps (TT), +213.5 ps (FF), +735.8 ps in `shift`; hold +3.9 ps (FF), +8.4 ps (SS) | release_1 |
| flat timing across the hierarchy | no violation | setup +0.4 ps (SS), +173.2 ps (FF), met in `shift`; hold +10.4 ps (SS), +9.3 ps (FF) | release_1 (`make flat-timing`) |
| clock skew within a partition and across the hierarchy | 80 ps; 100 ps | partition 70.2 ps (SS); hierarchy clk 94.7 ps (SS), 86.5 ps (FF), ring_clk 72.7 ps (SS), 70.6 ps (FF) | release_1 (`make clock-skew`) |
| top clock slew (TT) and port skew | 60 ps; 46.9 ps | 59.8 ps; port skew 41.5 ps (SS) | release_1 |
| top static IR at the virus power | 1.3% (its share) | 1.26% VDD, 1.19% VSS (at the banks' pins) | release_1 |
| combined IR at 1.25 times the virus power | 3% a rail, 2% at clock cells | rails 2.38% VDD, 2.35% VSS; clock cells 1.95% VDD, 1.84% VSS (the bank's `clkbuf_leaf_12_clk_regs`) | release_1 (`make ir-combined`, maps by `make ir-maps`) |
| top routing, DRC, LVS | clean | no marker, DRC and LVS passed | release_1 |
| SLVT share of instances | at most 25% | bank 14.6% of 38,132; top's own 6.6% of 56,025; chip 12.4% of 208,553 | release_1 (`make own-checks-bank`, `own-checks-top`) |
| scan chains | at most 400 flops, one clock each | bank 24 of at most 353; top 32 of its own, the longest chain 369 | release_1 |
| scan shift through every chain at 100 MHz | every chain | bank 24 chains, 8,405 flops, passed; top 128 chains, 45,292 flops, passed | release_1 (`make scan-sim-bank`, `scan-sim-top`) |
| control outputs known after reset (four-state) | none unknown | 7 outputs (134 bits) known at 746 edges | release_1 (`make xcheck`) |
| register map walked through the ring | every register, after each reset | 80 registers, 3 resets, passed | `test=ring`, ae6c361 |

## Open items

- The top at the head (937.5 ps, the bank of run bank_route_7) has no
  sign-off yet, nor do the checks across the hierarchy (Status). Whether
  it needs the ECO rounds 2 to 6 that release 1.0's top needed
  (`flow/dnlc_top/eco2.tcl` to `eco6.tcl`, run at commit 048fb35) is for
  its run to show; `make signoff` runs them all, as for the release.
- The `hit_starve` test's bound of 600 cycles is an estimate above the
  slowest wait seen (202 cycles at seeds 1 to 5) and below the failure
  (15,578), not a figure derived from the interface specification. The
  other arbiters of the design were checked for the same kind of
  starvation by reading the RTL only, with no bench test of each: the bank
  pipe's issue favours fills, bounded by the outstanding misses; the name
  store favours allocation, bounded by the miss table's entries (at most
  three grants in four); the response port and the miss port's grant are
  round robin.
- The bank's ECO stage routes the whole bank again, since the route of its
  changed nets alone stopped with DRT-1231 (run bank_route_7, section 2);
  the whole route cost setup: +42.0 ps at the finishing stage, +19.5 ps in
  sign-off after the stage.
- The bench mutants that survive are those of release 1.0's campaigns
  (bank survivors 5, 6 and 109, the last in the response-free logic of
  `dnlc_bank_out`; run bank_route_7's sign-off); no new survivor in the
  order FIFO.
- The ECO rounds' own timing read every input 23.8 ps better and every
  output 23.8 ps worse than sign-off until the third round: the port
  budgets' reference register is picked when the constraints are read, and
  they were read ahead of the parasitics (record top_route_13, section 3).
  The third to fifth rounds read them again after the parasitics; the
  first and second rounds' scripts (`eco.tcl`, `eco2.tcl`) stay as they
  ran, so a run from synthesis repeats their gap and the later rounds
  repair it.
- An ECO route that DRT-1231 stops is started again in a session of its
  own with the named net's wires dropped (`eco2_route.tcl`; rounds 2 to 5
  of the top). The top's first round and the bank's ECO stage route the
  whole level again instead: the bank's route of its changed nets alone
  stopped on one scan-enable pin after another (run bank_route_7), and
  the cause was not found. Round 2 of run top_route_14 needed three
  sessions, each stop at a scan-enable or data pin of an unchanged flop.
- The banks' views give each output one delay, the late one, so that hold
  through them reads about 10 ps better than flat timing at FF even with
  the views of commit c1c600f; the top's ECO stage repairs the 1,411
  registers that capture from a bank with 15 ps more hold uncertainty, and
  flat hold is met on top_route_12. The views' input setup and hold arcs
  are written without the derate too (`write_timing_model` sets the derates
  aside), so sign-off through them leaves out the bank's own 5% on paths
  into the banks; only flat timing counts it.
- Clock skew across the hierarchy is met at 94.7 ps against 100 ps by the
  sixth round's threshold-voltage swap on the late side; the early side
  (the miss table's queue entries, 633.3 ps) is where the tree stage left
  it. The tree stage itself still balances the top's gated groups only
  gate by gate (record top_route_13, sections 10 and 11): a run from the
  tree on would have to repeat the swap or balance leaf by leaf.
- Clock slew at TT (59.8 ps against 60 ps), flat setup at SS (+0.4 ps) and
  sign-off's hold at FF (+3.9 ps) are met with little to spare.
- The ECO rounds' own timing sees a new cell's nets without wires until
  the route, so a hold buffer on a shared input net read about 40 ps
  faster than routed (the fifth round's first start, record top_route_13,
  section 8.1); the fifth round holds its hold repair to a 50 ps setup
  margin for that reason. Its removal of hold buffers judges each one with
  the others in place, so two in series can both go; its hold repair then
  mended that (section 8.2).
- A clean-checkout `make signoff` runs the bank, the top, six top ECO
  rounds with a sign-off of the check `clocks` after each of the first
  four, and the full sign-off of both levels: about 7.5 hours on this
  machine, longer than one working session, so the release's run was
  resumed in the same build folder (record release_1). A top sign-off and
  a top detailed route together need more than the machine's 47 GB.
- Hold buffers of run top_route_10 by class (its record, section 4): 3,194
  in all, 1,243 from input ports, 1,067 at the spine SRAMs' write inputs,
  626 between top registers and 258 on scan links. The input-port class,
  whose minimum input delay of 0 counts from the mean clock arrival, is the
  largest.
- The combined drop at the worst clock cell is 1.95% against 2% (the
  bank's leaf buffer, 0.32% of the bank's own drop against its clock share
  of 0.3%, plus the top's 1.24% at the bank's pins).
- The IR maps and the worst-instance table are drawn from the signed
  layout; the release run's `make ir-maps` redrew them unchanged (record
  release_1, section 4).
- The interface specification gives the invalidation no response (section
  4.3), and its tag field is listed as an unread input in the top's sign-off
  configuration.
- The miss port's burst rate (31 short misses in 41 cycles with
  `miss_ready` high and no fill leaving the fill queue) and the rate at
  which held responses drain are printed by the bench but not bounded by
  the interface specification, so a mutant that only slows them survives
  (runs mutants_1 and mutants_2). With the walker answering each miss one
  cycle after it, the block sustains one short miss every two cycles,
  because a miss and its fill share the name store's one access a cycle
  (specification, section 3.3).
- The four-state check seeds the miss entries' generation counts, which
  have no reset by design (interface specification, section 2.4), with
  random values as the reset ends; every other register starts unknown.
- The SRAM powers that sign-off adds are those of an access in every cycle
  (108 mW for the block), while the virus reaches 0.31 to 1.0 accesses a
  cycle per array: the IR load is overstated there, on the safe side.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dnlc_pkg.sv` holds the sizes and the hash matrix |
| `tb/` | the self-checking testbench, its reference model, the register table (generated from the register map by `scripts/register_map.py`), the SRAM models and the four-state reset bench |
| `model/` | Murphi models of the protocol and of the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the ORFS flow: a Tcl library (macros, pins, scan, clock, the top's clock steps after the tree, views, ECO) and, per level, setup, floorplan, pins, grid, scan, clock and (bank) ECO files |
| `scripts/` | the project's own checks (setup, floorplan, outline, SLVT, channels, scan shift, four-state reset, flat timing, skew, combined IR, register table), the hand-off views and their manifest (`make views`), the bump feed points, the layout picture and the congestion map, and probes of the flow (wire estimate against extraction, hold buffers by class, clock gates with their enable slack, pin tables) |
| `signoff/` | `signoff` configurations, the locked limits, the top's bump feed points (generated by `scripts/bump_sources.py`) and, while an item is open, the pending list (`signoff/pending`) |
| `designs/` | the design descriptions that `signoff` reads |
| `tests/cases/` | hand-written planted faults for the project's own checks (small DEF, netlist, SPEF and CSV cases, none taken from the design) |
| `doc/` | specification, interface specification, integration notes, register map, design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff` compares with (`--record`) |

## Building and checking

The landing check is `bash .ci/run`, which runs `make ci`: the register
table against the register map, the testbench, coverage and mutants of both
levels through `signoff`, the bank's flow
through global placement with the setup and floorplan checks, `signoff run
--early` on the placed bank and on the synthesized top, the four-state reset
check (`make xcheck`), and the self-tests of the project's own checks, each
of which must reject its planted faults. It takes about 13 minutes on 15
cores (17 minutes beside a detailed route). The goals are judged only in full runs, since the die area needs a
layout.

`make signoff` rebuilds both levels from the RTL to GDS (bank, its views one
corner a session, then the top), runs `signoff` in full on each level,
builds the hand-off views with their manifest (`make views`), and then the
project's own checks: the scan shift simulation through every chain
of both levels, flat timing and clock skew across the hierarchy, the
combined IR drop of both levels at 1.25 times the virus power with its maps
(`make ir-maps`, `doc/images/dnlc_top_ir_vdd.png` and `_vss.png`, and the
worst instances in `build/signoff/ir_worst.txt`), and the outline,
utilization, SLVT share and channel checks on the final databases.
It prints a line for each step and fails if any step fails. The flow's
results depend on its thread count: the recorded run used `make signoff
NUM_CORES=12 SIGNOFF_JOBS=12`.

Other targets: `make bench`, `make mutants`, `make model` (Murphi, outside
CI), and the stage targets of `flow/flow.mk` (`synth-bank` to `finish-bank`,
`eco-bank`, `abstract-bank`, `synth-top` to `finish-top`, `eco-top`,
`eco2-top` to `eco6-top`). Both levels' ECO stages write the
variant `eco`; the top's rounds after it write `eco2` to `eco6`, rounds 2
to 5 each first signing the round before into
`build/signoff/dnlc_top_<variant>` to read its clock items (and, from the
third, reading the constraints again after the parasitics); round 6 reads
no report and changes only threshold voltages. The top reads the views of the bank's variant `eco`
(`BANK_ABSTRACT_VARIANT`), which is the bank that is signed. The top is
judged from its last round (`TOP_VARIANT=eco6`, the sign-off variable
`variant`); `TOP_VARIANT=eco` to `eco5` judges an earlier round, and
`TOP_VARIANT=base` the routed top without any.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
and OpenSTA with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with numpy and ImageMagick
(the IR maps, installed by `.ci/run` when missing), and rumur (Murphi) for
`make model`. Only `signoff`'s SIGNOFF PASS is a sign-off.
