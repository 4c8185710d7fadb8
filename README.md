# Murau-DNLC

Murau-DNLC is the directory-name lookup cache of one file-serving engine of a
DPU. It maps a key (parent object ID, name of up to 32 bytes) to a 64-bit child
entry, keeps negative entries, sends misses to the table walker, caches its
fills and drops entries on remove and rename invalidations. It is built in
ASAP7 for 1.066 GHz as the top level `dnlc_top`, which holds four copies of the
hardened bank partition `dnlc_bank` (six SRAMs each) and two SRAMs of its own.

![Routed top](doc/images/dnlc_top_route.png)

The picture shows the routed `dnlc_top` of run top_route_10 (its route
stage, without a marker, before the finishing and ECO stages): the four
bank partitions two by two, drawn as their abstracts, each with its pin
edge to the 72 um spine, the top's wiring in the spine, with the miss name
store and the fill queue at its south end, and the channel between the
bank rows that carries the ring and scan wires from the east edge. It is
made by `make -f flow/flow.mk image-top-route`.
`doc/images/dnlc_top_route_3_congestion.png` is the global-route congestion
map of the same run, and `doc/images/dnlc_bank_route.png` the routed bank of
run bank_route_3. The layout pictures were made by
`scripts/layout_image.tcl` and the map by `scripts/congestion_probe.tcl`
(OpenROAD `save_image`), then reduced to 600 pixels and 64 colours with
ImageMagick's `convert`.

## Status

The design is not signed off. The bank partition is: run bank_eco_2 (the
routed bank of run bank_route_6, commit 8e2beb0, with its clock cells on M5
pairs, after the ECO stage of commit 1cf01ca sized up one slew driver and
added 22 hold buffers, `runs/bank_eco_2.rst`) gives SIGNOFF PASS at
`dnlc_bank` with 28 checks passed, setup +31.4 ps at SS, hold +1.8 ps at FF
and its worst clock cell at 0.32% of the supply.

The top is not signed off. Its current layout is run top_route_11 (the RTL
and placement of run top_route_10, with the tree stage of commit e1edb75,
which lifts the clock gates of late port registers), routed without a
marker and finished. Its ECO stage stopped: the setup repair crashed once
in buffer removal (commit d92c893 skips that move for the top), and the
second start's detailed route stayed at 6,544 markers, so there is no ECO
result of it. The full sign-off of its finished top without the ECO stage
(`signoff run signoff/dnlc_top.toml -D variant=base --record`, with the
sign-off configuration and pending list of commit d584a35,
`runs/top_route_11.rst`) gives SIGNOFF OPEN: 27 checks pass, and slack
and electrical stay open: setup
-33.6 ps and output setup -36.8 ps at SS (the miss table's assembly
registers and the miss port's outputs), hold -0.4 ps at SS and -5.0 ps at FF,
and 34 slew pins at SS. Port skew, 78.1 ps in top_route_10, is 41.7 ps
against 46.9 ps; clock slew at TT 58.6 ps against 60 ps; the top's static
drop 1.26% against its share of 1.3%; DRC, LVS, routing, equivalence,
gate-level simulation, crossings and power pass. The ECO stage on run
top_route_10's top repaired its class of misses to setup -1.7 ps and hold
+6.9 ps in a sign-off read (record section 8); on top_route_11 its larger
change set did not route.

Of the exit criteria, the combined static drop on the assembled top is met
at 1.25 times the virus power (`make ir-combined` on run top_route_11:
2.38% on VDD and 2.35% on VSS against 3%, 1.95% and 1.84% at the worst
clock cell against 2%); setup and hold are not met, in sign-off (above) nor
in flat timing across the hierarchy (setup -31.9 ps, hold -28.2 ps at SS
and -16.0 ps at FF, on `u_bank3`'s response outputs, which the bank's
Liberty view reads as met). Clock skew across the hierarchy is 142.6 ps on
`clk` and 192.9 ps on `ring_clk` at SS against 100 ps. Commit 67f526e mends
the ring's share of that (its gate balance against `clk`), tried at the
tree stage only.

The figures below come from run bank_eco_2 (bank, commit 1cf01ca) and run
top_route_11 (top layout of commit e1edb75, judged with the configuration
of commit d584a35), unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| lookups accepted per 1000 cycles | at least 1000 | 1000 | bank_route_5 (`test=throughput`) |
| uncontended hit latency | at most 13 cycles | 11 (10 for banks 0 and 1) | bank_route_5 (`test=latency`) |
| power virus load (`test=virus`, its window) | every bank reading and comparing | 999 lookups and 999 invalidations a kilocycle; each bank issuing in 0.625 of the cycles (the design's bound); name store and fill queue 1.0 access a cycle | bank_route_5 |
| bench mutants caught, bank and top | 85% and 70% | bank 93% and 95%; top 93% and 95% (control logic second) | mutants_2 |
| RTL coverage, lines and branches | at least 90% | 100% and 100% | bank_route_5, mutants_2 |
| partition outline and utilization | 1.4:1 at 56% | core 108.00 x 151.20 um (1.400), 56% placed (bank_route_5), 62.3% final | bank_eco_2 (`make own-checks-bank`) |
| partition die area | at most 17,000 um2 | 16,894 um2 | bank_eco_2 |
| bank setup and hold, both modes, SS and FF | no violation | setup +31.4 ps (SS), hold +1.8 ps (FF) | bank_eco_2 |
| bank clock skew and slew (TT) | 80 ps; 60 ps | 48.7 ps; 41.7 ps (`signoff`); 117.5 ps over registers and SRAM pins at SS in the project's flat check of signoff_1, before the SRAM clocks moved up | bank_eco_2; signoff_1 |
| bank routing, DRC, LVS | clean | no marker, DRC and LVS passed | bank_eco_2 |
| bank IR drop at the virus power | 1.1% (its share) | 0.69% (VSS) and 0.67% (VDD), at SRAMs; worst clock cell 0.32% (VDD) and 0.28% (VSS) against a clock share of 0.3%, read on bank_route_6, whose tree bank_eco_2 kept | bank_eco_2; bank_route_6 |
| bank power on the virus window at TT | .. | 53.78 mW | bank_eco_2 |
| top die area | at most 95,000 um2 | 296.32 x 320.32 um, 94,917 um2 | top_route_11 |
| top channel between the rows, and gaps | at most 10 um | channel 9.46 um, gaps 2.00 to 2.11 um | top_route_11 (`make own-checks-top`) |
| top setup and hold (`signoff`, bank views) | no violation | setup -33.6 ps, output setup -36.8 ps (SS), hold -0.4 ps (SS) and -5.0 ps (FF) without the ECO stage; -1.7 ps and +6.9 ps after top_route_10's ECO stage (partial read) | top_route_11; top_route_10 E |
| flat timing across the hierarchy | no violation | setup -31.9 ps (SS), hold -28.2 ps (SS) and -16.0 ps (FF) | top_route_11 (`make flat-timing`) |
| clock skew within a partition and across the hierarchy | 80 ps; 100 ps | partition 70.2 ps (SS); hierarchy clk 142.6 ps (SS), 91.1 ps (FF), ring_clk 192.9 ps (SS), 107.0 ps (FF) | top_route_11 (`make clock-skew`) |
| top clock slew (TT) | 60 ps | 58.6 ps | top_route_11 |
| top static IR at the virus power | 1.3% (its share) | 1.26% VDD, 1.19% VSS | top_route_11 |
| combined IR at 1.25 times the virus power | 3% a rail, 2% at clock cells | rails 2.38% VDD, 2.35% VSS; clock cells 1.95% VDD, 1.84% VSS (the bank's `clkbuf_leaf_12_clk_regs`) | top_route_11 (`make ir-combined`) |
| top routing, DRC, LVS | clean | no marker, DRC and LVS passed | top_route_11 |
| SLVT share of instances | at most 25% | bank 14.6% of 38,132; top's own 3.8% of 53,411; chip 11.8% of 205,939 | bank_eco_2 (`make own-checks-bank`), top_route_11 (`own-checks-top`) |
| scan chains | at most 400 flops, one clock each | bank 24 of at most 353; top 32 of its own, the longest chain 369 | bank_eco_2; top_route_11 |
| scan shift through every chain at 100 MHz | every chain | bank 24 chains, 8,405 flops, passed; top 128 chains, 45,292 flops, passed | bank_eco_2 (`make scan-sim-bank`); top_route_11 (`make scan-sim-top`) |
| control outputs known after reset (four-state) | none unknown | 7 outputs (134 bits) known at 746 edges | `make xcheck`, 825b2bf |
| register map walked through the ring | every register, after each reset | 80 registers, 3 resets, passed | `test=ring`, ae6c361 |

## Open items

- The top's timing (slack and electrical in `signoff/pending`): run
  top_route_11 has no ECO result, since that stage's detailed route on its
  change set (898 cells added, 1,537 resized or moved) stayed at 6,544
  markers, most of them shorts in the spine; why the router stopped
  improving has not been found. The stage's repair reached +9.9 ps of
  setup and +10 ps of hold in its own estimate, and on top_route_10 the
  same stage routed clean and left setup -1.7 ps and hold +6.9 ps.
- The stage's own timing session reads the miss port's output budgets
  about 34 ps tighter than sign-off (-70.8 ps against -36.8 ps on
  `miss_data[9]`), with both corners loaded in one session, and so
  over-repairs them.
- Flat hold across the hierarchy: -28.2 ps at SS and -16.0 ps at FF on
  `u_bank3`'s `rsp_data` outputs into the response arbiter's channel 3,
  met through the bank's Liberty view; the top's repairs aim at the view.
- Clock skew across the hierarchy (100 ps): `clk` 142.6 ps at SS, the
  top's own registers spanning 522 to 741 ps around the banks' 550 to
  714 ps, the latest the miss table's entry groups behind their gates;
  `ring_clk` 192.9 ps, of which the ring's gate balance against `clk` is
  mended in commit 67f526e and not yet routed.
- Clock slew at TT is 58.6 ps against 60 ps and port skew at SS 41.7 ps
  against 46.9 ps: little margin for the next tree.
- The README picture is the route of run top_route_10; top_route_11's
  differs from it in its clock tree and repairs.
- Hold buffers of run top_route_10 by class (its record, section 4): 3,194
  in all, 1,243 from input ports, 1,067 at the spine SRAMs' write inputs,
  626 between top registers and 258 on scan links. The input-port class,
  whose minimum input delay of 0 counts from the mean clock arrival, is the
  largest.
- The combined drop at the worst clock cell is 1.95% against 2% (the
  bank's leaf buffer, 0.32% of the bank's own drop against its clock share
  of 0.3%, plus the top's 1.24% at the bank's pins).
- The IR maps and worst-instance table, the hand-off views of a signed
  design and release 1.0 wait for a signed top.
- The interface specification gives the invalidation no response (section
  4.3), where the plan answers it with status invalidated; its tag field is
  listed as an unread input in the top's sign-off configuration.
- The miss port's rate (756 short misses a kilocycle with `miss_ready`
  high) and the rate at which held responses drain are printed by the bench
  but not bounded by the interface specification, so a mutant that only
  slows them survives (runs mutants_1 and mutants_2).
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
| `signoff/` | `signoff` configurations, the locked limits, the top's bump feed points (generated by `scripts/bump_sources.py`) and the pending list |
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
`eco-bank`, `abstract-bank`, `synth-top` to `finish-top`, `eco-top`). Both
ECO stages write the variant `eco`. The chain signs the bank's base run
unless `BANK_ABSTRACT_VARIANT=eco` is given, and then the `[files]` of
`signoff/dnlc_bank.toml` must name the variant too. The top is signed from
its ECO variant (`TOP_VARIANT=eco`, the sign-off variable `variant`), and
`TOP_VARIANT=base` signs the routed top without it.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
and OpenSTA with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with numpy and ImageMagick
(the IR maps, installed by `.ci/run` when missing), and rumur (Murphi) for
`make model`. Only `signoff`'s SIGNOFF PASS is a sign-off.
