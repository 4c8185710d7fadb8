# Murau-DNLC

Murau-DNLC is the directory-name lookup cache of one file-serving engine of a
DPU. It maps a key (parent object ID, name of up to 32 bytes) to a 64-bit child
entry, keeps negative entries, sends misses to the table walker, caches its
fills and drops entries on remove and rename invalidations. It is built in
ASAP7 for 1.066 GHz as the top level `dnlc_top`, which holds four copies of the
hardened bank partition `dnlc_bank` (six SRAMs each) and two SRAMs of its own.

![Routed top](doc/images/dnlc_top_route.png)

The picture shows the routed `dnlc_top` of run signoff_1: the four bank
partitions two by two, drawn as their abstracts, each with its pin edge to
the 72 um spine, the top's wiring in the spine, with the miss name store and
the fill queue at its south end, and the channel between the bank rows that
carries the ring and scan wires from the east edge.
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

The top is not signed off. Its last routed database with a `signoff`
verdict is that of run signoff_1 (commit 0bfcdff): SIGNOFF FAIL with 20 checks passed,
and the project's checks across the hierarchy fail on it too
(`runs/signoff_1.rst`, section 3). Every cause found there has a change
committed since: the RTL of the miss, response, invalidation and fill ports
(five changes after the freeze, specification section 13), scan-port
exceptions, the top's clock steps, and a new bump plan and grid (re-solved
to 1.18% of VDD and 1.14% of VSS against the top's share of 1.3%, runs
top_grid_2 and top_route_7). No top of the current RTL has been judged, so
no top or cross-hierarchy figure below is of the current design, and each
names the run that made it.

The top of the current RTL (run top_route_9, stages of commit 13fe130) got
through its global route without overflow, with the flow's estimate at
-24.6 ps of setup (43 endpoints, the invalidation hash copies behind
`inv_data`) and hold met. Its detailed route stalled at 23 markers in the
channel between the bank rows and was stopped after nine passes, to free
the machine for the bank of the new grid (`runs/top_route_9.rst`). Since then the flow has changed for the
next top run, which has not run yet, and for the bank: the top's SRAM clocks
move to the root of the register tree and the clock-gate balance takes up
to three passes (tree trials on top_route_9's placement: hold met at the
tree, hold buffers 5,328 to 3,580, setup -26.5 to -24.3 ps), and the bank
gets an M5 pair over its SRAM clock buffers with its upper clock tree
centred on M5 pairs (runs bank_grid_1 and bank_route_6). The top now has
a scripted ECO stage (`make eco-top`, variant `eco`, which sign-off, the
views and the own checks read) and `make ir-maps` draws the combined IR
maps; neither has run on a routed top of the current RTL.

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
| top die area | at most 95,000 um2 | 296.32 x 320.32 um, 94,917 um2 | signoff_1 |
| top channel between the rows, and gaps | at most 10 um | channel 9.46 um, gaps 2.00 to 2.11 um | signoff_1 (`make own-checks-top`) |
| top setup and hold (`signoff`, bank views) | no violation | setup -88.7 ps (SS), hold -9.2 ps (FF); the flow's estimate at global route -12.4 ps of setup and +7.1 ps of hold in run top_route_6 | signoff_1; top_route_6 |
| flat timing across the hierarchy | no violation | setup -77.2 ps (SS), hold -69.2 ps (SS) and -46.9 ps (FF) | signoff_1 (`make flat-timing`) |
| clock skew across the hierarchy | 100 ps | 211.1 ps at SS | signoff_1 (`make clock-skew`) |
| top clock slew (TT) | 60 ps | 118.5 ps (47 pins); 29.8 ps at SS in the flow's estimate of the new tree steps on signoff_1's placement | signoff_1; top_route_4 record |
| top static IR at the virus power | 1.3% (its share) | 6.85% VDD, 6.02% VSS; 1.18% VDD and 1.14% VSS with the flow's grid re-solved on the same load | signoff_1; top_route_7 |
| combined IR at 1.25 times the virus power | 3% a rail, 2% at clock cells | 8.4%; 8.1% (signoff_1); about 1.85% at the bank's worst clock cell from the re-solved top (1.16% at the bank pins) and the bank of the current flow (0.32%), not measured on an assembled top | signoff_1 (`make ir-combined`); bank_route_6, top_route_7 |
| top routing, DRC, LVS | clean | no marker, DRC and LVS passed | signoff_1 |
| SLVT share of instances | at most 25% | bank 14.6% of 38,132; top's own 2.3% of 56,116 | bank_eco_2 (`make own-checks-bank`), signoff_1 (`own-checks-top`) |
| scan chains | at most 400 flops, one clock each | bank 24 of at most 353; top 32 of at most 359 | signoff_1 |
| scan shift through every chain at 100 MHz | every chain | bank 24 chains, 8,405 flops, passed; top 128 chains, 44,974 flops, passed | bank_eco_2 (`make scan-sim-bank`); signoff_1 |
| control outputs known after reset (four-state) | none unknown | 7 outputs (134 bits) known at 746 edges | `make xcheck`, 825b2bf |
| register map walked through the ring | every register, after each reset | 80 registers, 3 resets, passed | `test=ring`, ae6c361 |

## Open items

- No routed top of the current RTL has been judged, so every top and
  cross-hierarchy figure above is that of run signoff_1 or a flow estimate.
  The list of misses with their figures is `signoff/pending`.
- Top setup in the flow's estimate of run top_route_9 (-24.6 ps after the
  global route, TNS -535 ps): the invalidation hash copies behind
  `inv_data` (85 of the failing paths, their gated clock 27 ps ahead of the
  mean of the top's registers, which the port budget counts from) and the
  lookup port's bank hash behind `lkp_data`. The gate balance's further
  passes take the first class on at the next tree.
- The detailed route of run top_route_9 went down from 33,359 markers to
  23 in nine passes and then stalled in the channel between the bank rows
  (x about 145 um, y about 152 um) and at `u_bank1`'s corner, and was
  stopped in its tenth pass without a database.
- Top static IR: the flow's grid re-solves to 1.18% and 1.14% (share
  1.3%); sign-off on a layout built with it has not run.
- Combined drop at clock cells: the signed bank's worst clock cell reads
  0.32% of the bank's own drop (run bank_route_6, whose tree run
  bank_eco_2 kept), just above its clock share of 0.3%, so with the top's
  1.16% at the bank pins the sum is about 1.85% at 1.25 times the virus
  power, against 2%; a top built with this bank must show the combined
  figure.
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
- The top's ECO stage (`make eco-top`) is written on the bank's, whose
  repair and re-route steps it shares, but has not run on a routed top.
- The tree builder balances the top's register tree against its tree of
  clock gates and bank pins with `BUFx24_ASAP7_75t_L` delay buffers (132 on
  `clk` in run top_route_8, up to ten in series to the miss table's
  entries), which cost clock power and insertion delay, and one of them was
  the top's worst clock cell in the re-solved drop of run top_route_7. The
  flow's own steps then delay the bank pins to the raised mean again. The top's mean register arrival moved
  from 632 to 696 and 661 ps between runs top_route_6, 7 and 8.
- Hold buffers at the top's tree by class (run top_route_9, section 4):
  5,328 with the SRAM clocks a level up (2,686 at the spine SRAMs' write
  inputs, 1,794 from input ports, 544 between top registers, 304 on scan
  links), 3,580 with the SRAM clocks at the register tree's root. The input
  port class, whose minimum input delay of 0 counts from the mean clock
  arrival, is now the largest. The bank's tree took 6,261 (run
  bank_route_5) and 5,985 on the tree stage of run bank_grid_1.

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
