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

The top is not signed off. Its last routed database with a `signoff`
verdict is that of run signoff_1 (commit 0bfcdff): SIGNOFF FAIL with 20 checks passed,
and the project's checks across the hierarchy fail on it too
(`runs/signoff_1.rst`, section 3). Every cause found there has a change
committed since: the RTL of the miss, response, invalidation and fill ports
(five changes after the freeze, specification section 13), scan-port
exceptions, the top's clock steps, and a new bump plan and grid (re-solved
to 1.18% of VDD and 1.14% of VSS against the top's share of 1.3%, runs
top_grid_2 and top_route_7). No top of the current RTL has a full
`signoff` verdict, so a top or cross-hierarchy figure below is of the
current design only where it names run top_route_10 (commits 8fba698 and
9f84515, a partial sign-off read), and each names the run that made it.

The top of the current RTL was laid out again in run top_route_10
(commit 8fba698) with one site of padding beside every cell and the tree
builder's buffers limited to `BUFx12f` and below, which took its 1,592
`BUFx24` off the tree and the crowding out of the miss table, where the
detailed route of run top_route_9 had stalled. Its tree met setup and
hold after its repair, and after its global route (no overflow) the flow's
estimate was -1.2 ps of setup and -1.9 ps of hold at one scan link, against
-24.6 ps of setup in top_route_9. Its 203 clock gates all have positive
enable slack (least +55.9 ps) and its hold buffers number 3,194 (5,328 at
top_route_9's tree). Its first detailed route went down to 42 markers in six passes, 23 of
them on the double-spaced root nets of gated clock trees in the miss
table, and was stopped, since the route writes its database only at its
end. Commit 9f84515 keeps that rule on the clock trunk only, and the route
stage, started again from the same tree, ended without a marker after six
passes in 47 minutes (`runs/top_route_10.rst`). Its finishing stage's
report reads -30.7 ps of setup at SS (TNS -262 ps, the miss table's
`bank_miss_ready` into its assembly registers and the invalidation hash
copies) and 13 pins over the slew limit, which the top's ECO stage is
there to repair; that stage has not run on it. A partial sign-off read of
this top without its ECO (`--only` layout and timing groups, record
section 7) passed placement, grid, macros, parasitics, corners and routing
(no open, short or rule violation) and read
setup -30.7 ps at SS (13 endpoints), hold -12.3 ps at SS and -5.4 ps at FF
(the invalidation hash copies' `inv_data` inputs, 18 endpoints at FF) and
13 to 32 slew pins over the limit; its clocks group read port skew of
78.1 ps at SS against 46.9 ps at the invalidation port register's copy 4,
which the ECO stage does not repair, and clock slew of 59.5 ps at TT
against 60 ps. The top's full sign-off and the checks across the
hierarchy have not run.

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
| top setup and hold (`signoff`, bank views) | no violation | setup -30.7 ps (SS), hold -12.3 ps (SS) and -5.4 ps (FF), before the top's ECO stage (partial read); -88.7 ps and -9.2 ps (FF) in signoff_1 | top_route_10; signoff_1 |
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
- The top of run top_route_10 is routed without a marker and finished,
  but its ECO stage, its full sign-off and the checks across the hierarchy
  (flat timing, skew, combined IR, IR maps, scan shift, own checks, views)
  have not run on it. Its finishing report reads -30.7 ps of setup at SS
  and 13 slew pins over the limit.
- Top port skew at `clk` in the partial read of run top_route_10: 78.1 ps
  at SS against 46.9 ps, 500 of 2,411 port registers over, the worst at
  the invalidation port register's copy 4 (`u_inv_in/g_copy[4]`), whose
  inputs from `inv_data` also hold the top's hold misses; a tree-level
  cause that the ECO stage does not reach.
- Hold buffers of run top_route_10 by class (its record, section 4): 3,194
  in all, 1,243 from input ports, 1,067 at the spine SRAMs' write inputs,
  626 between top registers and 258 on scan links. The input-port class,
  whose minimum input delay of 0 counts from the mean clock arrival, is the
  largest.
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
