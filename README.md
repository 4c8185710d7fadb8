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

The design is not signed off. Both levels were laid out at full size from
the frozen RTL (commit 51ba797) through scan, clock trees, routing and GDS
in run signoff_1, a `make signoff` run from a clean checkout with 12
threads, recorded in `runs/signoff_1.rst`. The bank's `signoff` verdict of
that run is SIGNOFF FAIL with 26 checks passed, setup and hold of 19.5 and
6.8 ps open. The routed top's own `signoff` verdict, run afterwards on the
same database at commit d7b6e4c, is SIGNOFF FAIL with 20 checks passed:
static IR (6.85% of VDD against the top's share of 1.3%), clock slew and
port skew, data slew, setup and hold, the gate-level runs (a bank check
armed before the first reset) and three configuration entries fail, and
the levels check follows the bank. The causes and the changes made since
are in the record of run signoff_1; the next full run of both levels
carries them.

The table compares the targets of the specification with what has been
measured. Every figure names its run; the runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| lookups accepted per 1000 cycles | at least 1000 | 1000 | signoff_1 (`test=throughput`) |
| uncontended hit latency | at most 13 cycles | 11 (10 for banks 0 and 1) | signoff_1 (`test=latency`) |
| power virus load (`test=virus`, its window) | every bank reading and comparing | 999 lookups and 999 invalidations a kilocycle; each bank issuing in 0.625 of the cycles (the design's bound); per way, tag array 0.687, name array 0.625, child array 0.312 accesses a cycle; name store and fill queue 1.0 | signoff_1 |
| bench mutants caught, bank and top | 85% and 70% | bank 93% and 95%; top 90% and 95% | signoff_1, ae6c361 (`make mutants`) |
| RTL coverage, lines and branches | at least 90% | 100% and 100% | signoff_1 |
| partition outline and utilization | 1.4:1 at 56% | core 108.00 x 151.20 um (1.400), 55.9% placed, 60.6% final | signoff_1 |
| partition die area | at most 17,000 um2 | 16,894 um2 | signoff_1 |
| bank setup, both modes, SS and FF | no violation | -19.5 ps at SS in `func` (9 endpoints), met elsewhere | signoff_1 |
| bank hold, both modes, SS and FF | no violation | -6.8 ps at FF (6 endpoints, from `fill_valid`), met at SS | signoff_1 |
| bank clock skew and slew (TT) | 80 ps; 60 ps | 58.5 ps; 38.4 ps | signoff_1 |
| bank routing, DRC, LVS | clean | no marker, DRC and LVS passed | signoff_1 |
| bank IR drop at the virus power | 1.1% (its share) | 0.69% | signoff_1 |
| bank power on the virus window at TT | .. | 53.4 mW | signoff_1 |
| top die area | at most 95,000 um2 | 296.32 x 320.32 um, 94,917 um2 | signoff_1 |
| top channel between the rows, and gaps | at most 10 um | channel 9.46 um, gaps 2.00 to 2.11 um | signoff_1 (`make own-checks-top`) |
| top global route | no overflow | 0 overflows, 35.8% of the tracks | signoff_1 |
| top detailed route | no marker | 0 markers after 7 passes (flow's router) | signoff_1 |
| SLVT share of instances | at most 25% | bank 16.5%; top's own 2.3% of 56,116; chip 12.4% of 193,580 | signoff_1 (`make own-checks-bank`, `own-checks-top`) |
| scan chains | at most 400 flops, one clock each | bank 24 of at most 353; top 32 of at most 359 | signoff_1 |
| scan shift through every chain at 100 MHz | every chain | bank: 24 chains, 8,405 flops, passed; top: not yet run on signoff_1 | signoff_1 (`make scan-sim-bank`, `scan-sim-top`) |
| control outputs known after reset (four-state) | none unknown | 7 outputs (134 bits) known at 746 edges | signoff_1 (`make xcheck`) |
| register map walked through the ring | every register, after each reset | 80 registers, 3 resets, passed | `test=ring`, ae6c361 |

## Open items

- Bank (run signoff_1): setup misses by 19.5 ps at SS on the bank queue's
  head pointer into `e3_name` (9 endpoints) and hold by 6.8 ps at FF from
  `fill_valid` (6 endpoints). Both are left to an ECO on the routed
  database; the flow's own repair met them at global route (+17.8 ps of
  setup in run bank_route_3), and the detailed route lost the margin.
- Top clock gates (runs top_route_2 and signoff_1): the tree builder puts
  every clock gate on its macro tree, ahead of the registers, so a gate's
  clock arrives its subtree's latency (100 to 180 ps) before its registers.
  The miss table's skid and port gates take their enables from `miss_ready`
  and miss setup by up to 94 ps in the flow's estimate after the tree.
  Registering those enables a cycle earlier is an RTL change after the
  freeze, with `runs/top_route_2.rst` as its reason; cloning the gates by
  register group is the layout-only alternative and covers only part of it.
- `miss_ready` into the banks: the top's path reaches the bank pins 20 to
  32 ps after the bank's input budget allows (flow estimate, run
  top_route_2). The budget and the path are to be set from flat timing.
- Not done from the floorplan plan: placement guides that hold the logic of
  each partition's pins (miss-beat assembly, fill dispatch, request copies)
  near those pins, and an M5 and M7 strap pitch over the spine set from the
  top's own IR figure. The straps keep the partitions' 5.4 um pitch.
- The four-state check seeds the miss entries' generation counts, which
  have no reset by design (interface specification, section 2.4), with
  random values as the reset ends; every other register starts unknown.
- The four bank reset registers of the top merge into one flop in
  synthesis; no timing report calls for keeping them apart.
- The SRAM powers that sign-off adds are those of an access in every cycle
  (108 mW for the block), while the virus reaches 0.625 to 1.0 accesses a
  cycle per array: the IR load is overstated there, on the safe side.
- Three mutant survivors at each level are argued without effect at the
  ports (`runs/mutants_1.rst`); a fourth top survivor (the response
  arbiter's round-robin pointer) also survived the bench of run
  mutants_1.
- Misses of `signoff` and the project's own open checks are listed in
  `signoff/pending`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dnlc_pkg.sv` holds the sizes and the hash matrix |
| `tb/` | the self-checking testbench, its reference model, the register table (generated from the register map by `scripts/register_map.py`), the SRAM models and the four-state reset bench |
| `model/` | Murphi models of the protocol and of the bank pipeline (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the ORFS flow: a Tcl library (macros, pins, scan, clock, views) and, per level, setup, floorplan, pins, grid, scan and clock files |
| `scripts/` | the project's own checks (setup, floorplan, outline, SLVT, channels, scan shift, four-state reset, flat timing, skew, combined IR, register table), the hand-off views and their manifest (`make views`), the bump feed points, the layout picture and the congestion map |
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
cores. The goals are judged only in full runs, since the die area needs a
layout.

`make signoff` rebuilds both levels from the RTL to GDS (bank, its views one
corner a session, then the top), runs `signoff` in full on each level,
builds the hand-off views with their manifest (`make views`), and then the
project's own checks: the scan shift simulation through every chain
of both levels, flat timing and clock skew across the hierarchy, the
combined IR drop of both levels at 1.25 times the virus power, and the
outline, utilization, SLVT share and channel checks on the final databases.
It prints a line for each step and fails if any step fails. The flow's
results depend on its thread count: the recorded run used `make signoff
NUM_CORES=12 SIGNOFF_JOBS=12`.

Other targets: `make bench`, `make mutants`, `make model` (Murphi, outside
CI), and the stage targets of `flow/flow.mk` (`synth-bank` to `finish-bank`,
`abstract-bank`, `synth-top` to `finish-top`).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
and OpenSTA with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and rumur (Murphi) for `make model`.
