# Ceduna-HAI

Ceduna-HAI is the I/O home-agent interleaver of one I/O stack of a 40-tile mesh
server processor. It splits requests of up to 256 bytes from the I/O agent into
64-byte lines, hashes each line to a home slice (one of 40) and a DDR5 channel
(one of 8), issues the lines into the mesh under slice and channel credits,
re-merges read data in eight SRAM macros and returns it to the I/O agent, at
one line a cycle each way (51.2 GB/s at 800 MHz). It is one flat ASAP7 block,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed block](runs/r16_base_routed.png)

The base revision's final database from run r16 (release 1.2; run r17 made
the same database byte for byte, sha256 7a56e8b1), filler cells left out: the four read buffer macro columns with their channels, the two
register files at the centre, the M7 stripes kept for the mesh, and the 78
spare islands in green (`make layout-image
FLOW_RESULTS=build/orfs/results/asap7/hai/repair LAYOUT_STAGE=6_final
LAYOUT_IMAGE=runs/r16_base_routed.png`).

The specification is doc/spec.rst, the ports, packets and registers are in
doc/interface.rst, the plan review's findings are in doc/design_review.rst,
and the four revisions are described in doc/revisions.rst.

## Targets and results

The RTL is frozen at commit 3f64ce2. Every column below comes from run r17
(runs/r17_release_build.rst): one `make signoff` from an empty build folder
at commit 52c838a, run through without a restart, which built the base flow with its spare islands, its
repair stage (threshold-voltage swaps only, no second route), eco1 with new
cells on the repaired base, eco2 from the base's spares and eco12 from
eco1's spares, and for each revision the project's checks, the views,
`signoff run ... -j 10 --record` and then `signoff run ... -j 10 --release`.
Figures marked (sign-off) are from the record runs, the others from the
flow's reports or the project's checks on the same database. Every path
through a macro rests on its typical-only Liberty view, so those figures are
estimates.

| target | specification | base (r17) | eco1 (r17) | eco2 (r17) | eco12 (r17) |
|---|---|---|---|---|---|
| clock, `func` at SS 0.63 V 100 C | 1250 ps, 35/10 ps uncertainty, 5% OCV | setup +31.6 ps (sign-off) | +31.4 ps (sign-off) | +22.6 ps (sign-off; `ioa_rsp_ready` to `u_tracker.free_any`, through spare gates) | +23.2 ps (sign-off; `ioa_rsp_ready` to `u_tracker.free_any`, through spare gates) |
| hold, both modes | not negative at any corner | +3.7 ps at FF, +8.0 at TT, +16.4 at SS (sign-off) | +3.5 ps at FF, +9.6 at TT, +17.0 at SS (sign-off) | +3.4 ps at FF, +7.5 at TT, +15.6 at SS (sign-off) | +3.5 ps at FF, +9.8 at TT, +16.8 at SS (sign-off) |
| scan shift | 10 ns | setup +453.2 ps (sign-off); hold as `func`; 14 chains of 878 flops and 2 of 879, SCAN PASS (`make check-scan`) | setup +453.2 ps (sign-off); chains as the base, SCAN PASS (`make check-scan`) | setup +453.2 ps (sign-off); 14 chains of 878 and 2 of 879 as the base, SCAN PASS (`make eco2-scan`) | setup +453.2 ps (sign-off); 14 chains of 878 and 2 of 879 as eco1, SCAN PASS (`make eco12-scan`) |
| issue loop margin for strict ordering | 40 ps | +114.4 ps (`make check-design`) | +112.3 ps with the ordering term (`make check-design`) | +114.1 ps (`make check-design`) | +111.9 ps with the ordering term (`make check-design`) |
| request throughput | 1000 lines per 1000 cycles | 1000, also with each line's latency spread by +-40 cycles (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of both patches) |
| response throughput | 1000 lines per 1000 cycles | 1000, and 1000 with the +-40 spread (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of both patches) |
| tracker entries | 40 to 64, nearest 50,000 placed cells | 40; 52,464 synthesized cells, 63,740 after routing with the spares, the tree and repairs (`make check-design`) | 40; 63,810 after routing (`make check-design`) | 40; 63,740 after routing, the base's cells with 65 spare gates and 5 spare flops connected (`make check-design`) | 40; 63,810 after routing, eco1's cells with 65 spare gates and 5 spare flops connected (`make check-design`) |
| late change size | at most 150 cells added and 400 moved | not a late change | 70 added, 0 moved (sign-off goals); 2 cells swapped by its final step for hold | 0 added, 0 moved (sign-off goals); 65 spare gates and 5 spare flops connected, no cell resized or swapped | 0 added, 0 moved (sign-off goals); 65 spare gates and 5 spare flops connected, no cell resized or swapped |
| base layers | a metal-only change keeps its start's | not a late change | new cells: not metal-only | kept: `frozen` base_layers, clock_tree, pins, outline and ports, 0 changes each against the base (sign-off) | kept: `frozen` base_layers, clock_tree, pins, outline and ports, 0 changes each against eco1's final database (sign-off) |
| outline | 1.6:1 at 46% starting utilization | die 277.44 x 173.40 um (48,108 um2), 47.9% at placement with the spares | same outline (sign-off frozen check: clock tree, pins, outline and ports) | same outline (sign-off frozen check) | same outline (sign-off frozen check) |
| SLVT share | at most 25% of cells | 7.1% of 63,740 (`make check-design`) | 7.2% of 63,810 (`make check-design`) | 7.1% of 63,740 (`make check-design`) | 7.2% of 63,810 (`make check-design`) |
| M7 kept free | a third of the tracks | 34.0% kept by the floorplan, 81.6% free of any M7 shape after routing | 81.4% free after routing (`make check-design`) | 81.3% free after routing (`make check-design`) | 81.1% free after routing (`make check-design`) |
| macros' clock lead at FF | about 60 ps, 40 to 80 | 73 ps (`make check-design`) | 73 ps (`make check-design`) | 73 ps (`make check-design`) | 73 ps (`make check-design`) |
| clock skew at the registers | reported | 60 ps at FF, 85 ps at SS (`make check-design`); clock slew at most 45.4 ps (sign-off) | 60 ps at FF, 85 ps at SS; clock slew at most 46.2 ps (sign-off) | 60 ps at FF, 86 ps at SS (`make check-design`); clock slew at most 45.6 ps (sign-off) | 60 ps at FF, 85 ps at SS (`make check-design`); clock slew at most 46.3 ps (sign-off) |
| data slew | 320 ps at SS | no pin over, worst 308.6 ps (sign-off) | no pin over, worst 308.6 ps (sign-off) | no pin over, worst 308.6 ps (sign-off) | no pin over, worst 308.6 ps (sign-off) |
| static IR drop | 3% per rail | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) |
| power | reported | 100.5 mW on the workload (sign-off) | 100.5 mW (sign-off) | 100.5 mW (sign-off) | 100.5 mW (sign-off) |
| DRC, LVS, routing | no error class beyond a stock block's | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) |
| equivalence, gate simulation | pass | pass, 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) | pass against the base netlist with both changes; 24 gate-level runs (sign-off) |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | 100% and 100% of the patched RTL (sign-off) | 100% and 100% of the patched RTL (sign-off) | 100% and 100% of the RTL with both patches (sign-off) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`signoff run signoff/hai.toml -j 10 --record`); release run SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco1.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco2.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco12.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed |

## Status

Closed: specification, interface with every timing rule that the bench
checks exactly, and review table (R1 to R14, S1 to S4); the Murphi models of
the messages and of the issue pipeline with the commit register, the
ingress enable and (in the message model) `mesh_hold`, within five minutes
each (`make model`); the RTL with the fixes of R11 to R14; the
self-checking testbench with twelve runs, coverage and mutants in CI; the
flow's closure fixes (register-file grid, scan order by clock branch,
scan_out buffers at stitching, a built scan-enable tree, x4 clock gates and
a gated/free balance, input-port hold margin, registers moved off clock
trunks, a 15% slew margin, far registers moved by the tree hook, long wires
split at placement and after global route); the repair stage on the routed
database (threshold-voltage swaps for hold and for the macros' clock lead
first, then edits and a route only when something is left); `make signoff`
keyed step by step, with a written SDC's derate lines hashed in sorted
order; the spare islands in the base and the metal-only change flow (spare
trial in run r15, runs/r15_spare_trial.rst); **Release 1.2** (below): the base with 78 spare islands,
**eco1** (strict ordering, 70 cells added, 0 moved) and poison reporting on
metal and via layers only, from the spares, as **eco2** on the base and
**eco12** on eco1, built by one `make signoff` from an empty build folder
at commit 52c838a (run r17, run through without a restart in 4 h 31 min):
all four with SIGNOFF PASS on `--record` and on `--release`, their
project's checks passing and their views built; eco2 and eco12 with the
base layers, clock tree, pins, outline and ports frozen against their
starts. signoff/pending lists nothing.

Open:

- The held route (`ECO_ROUTE = held`, `REPAIR_ROUTE = held`, review finding
  S3) routes only the changed nets, with every other net held as fixed
  special wiring, at 5 to 15 GB instead of 32 GB, but not faster (eco2: 1 h
  49 min at 6 threads). Its results fail the sign-off's routing rules: its
  router does not judge corner spacing between new and held wires (r08; r09's
  trial, 245 corner-spacing markers), nor held wires that cross a new cell
  (two LVS shorts at a new flop in r08 and in r09's trial). Held nets over
  new cells are now released (commit f0dca74, not yet run in a route). The
  corner-spacing class still needs a rule check of the spliced result that
  feeds the next round; until then every late change, the metal-only ones
  too, routes the whole block from its kept wires. Its own checks' bad
  inputs fail as they should (`make case-held-markers case-held-splice`).
- DRT-1231 on the late changes' routes from kept wires. A route of the
  whole block from the edited database can stop in an early pass on a pin
  (SE, once D) of an SDFHx1 that the change did not touch: eco2 at
  `u_issue.line_q[0]$_SDFFE_PP0P_/SE` in r13 and r14, eco1 at
  `u_rsp.g_skid[2].slot_beat[460]$_DFF_P_/SE` in r15, and, with that flop's
  nets stripped ahead of the first attempt (flow/route_strip.txt), at
  `u_issue.hdr_rf_wdata[52]$_DFF_P_/SE` in r16's first attempt, then at
  `u_tracker.g_entry[2].g_live.write_q$_DFF_P_/D` in its second; the third,
  with the three flops' 14 nets stripped, routed clean. eco2's route on the same base stopped in turn on r15's pin
  and on eco1's first, and with all three flops listed
  (flow/route_strip_eco2.txt) routed clean in one attempt, as eco12's did
  on eco1's database with none listed. In r17, with the three flops listed
  for eco1's route too, each of the three late changes routed clean in its
  first attempt (eco1: 14 nets stripped on 3 flops, markers 1,153, 606,
  625, 3, 0). The stops are worked round, not understood. An attempt
  with the named flops' nets stripped of their wires has so far always got
  past the pin that stopped the one before; each stop costs 7 to 25 minutes
  and a turn at the routes' lock (r16's eco1 route took 80 min with two
  stops and two waits). The pin reports
  (flow/scripts/route_stuck.tcl; r15 and r16 records) show pins with a
  single access point, the same in the database and as found again on the
  edited database. At r15's SE pin and r16's first the net's kept M2 wire
  ends on the pin's M2 bar over its own via, away from the access point
  (1 um away at r15's, 72 nm above it on M1 at r16's); at r16's D pin the
  kept wire ends on the access point itself. So the wire's end alone does
  not explain the stop, and why the router finds no access point was not
  worked out.
- The macros' clock lead is not mended at its cause. The tree hook aims the
  ten macros' clock at 60 ps ahead of the registers, but their clock
  buffers stand up to 180 um from them and the placement estimate reads
  those long branches about twice as slow as extraction, so the routed lead
  reads about 76 to 85 ps until the repair stage's threshold-voltage step
  trims it (73 ps in r16 and r17). Buffers near the macros, or a delay element in
  their branches, were not tried.
- The repair stage's route, when it has one, is a fresh route of the whole
  block from the global route's guides (`REPAIR_ROUTE = fresh`), since the
  route from kept wires stopped on DRT-1231 there too (r05, r10); in r13 to
  r17 the stage routed nothing. The late changes still route from the kept
  wires, since their sign-off freezes the clock tree and, for eco2 and
  eco12, the base layers against their start; whether a fresh route keeps
  those checks has not been tried.
- A build folder does not outlive its machine: r13's and r15's were lost
  with theirs, each before its last revision was signed off, and so was
  r16's during eco12's record run; a release build has to end within the
  session that starts it (r17: 4 h 31 min).
- Time and memory. r17's `make signoff` ran from 08:04 to 12:35 on one
  machine (15 cores, 48 GiB) without a restart (runs/r17_release_build.rst):
  the base to its repaired final database in 1 h 18 min, its detailed route
  37 min 28 s; the late changes' routes of the whole block, one attempt
  each, took 22 min 57 s (eco12) to 27 min 03 s (eco1) and peaked at 31.8 to
  32.3 GB; the eight sign-off runs at 10 jobs took 13 to 14.5 min each at
  10.2 to 11.7 GB. The machine's whole memory in use, sampled every 30 s,
  peaked at 33.3 GB. A route and a sign-off run take one lock, so the
  routes and the eight sign-off runs, not the cores, set the run's length.

`hai` is one flat level, so the requirement of flat timing across a hierarchy
does not apply to it.

## Release 1.2

Release 1.2 is tagged `v1.2`: the frozen RTL (3f64ce2), the
base with spare cells, strict ordering as a change with new cells (eco1),
and poison reporting as a change on metal and via layers only, made from the
spares on each database that the first stepping can be cut from: eco2 on the
base, and eco12 on eco1's final database. All four were built by run r17,
one `make signoff` from an empty build folder at commit 52c838a, run
through without a restart (runs/r17_release_build.rst); later commits
change only the run records and the documents. Signed off, each with
SIGNOFF PASS on `signoff run ... -j 10 --record` and then on `signoff run
... -j 10 --release`: the base (28 and 29 checks passed), eco1 (29 and 30),
eco2 (29 and 30) and eco12 (29 and 30), with nothing pending. On each final
database the project's checks pass, and the views were built into
`build/views/base`, `eco1`, `eco2` and `eco12`, each timing model in a
session of its own corner. r17's base final database came out byte for
byte as run r16's (sha256 7a56e8b1), and every figure that the record runs
of the base, eco1 and eco2 wrote to runs/signoff.csv equals r16's; the
table's other figures for those three were read again from r17's reports
and checks and are r16's too.

The spare plan (Ceduna-HAI integration notes, Spare cells): 78 islands, 58
on a 25 um grid over the standard-cell area outside the macros with one
SDFHx1 each, and 20 with two beside the tracker's hazard logic and the issue
stage, the configuration block and the response output registers. Each
island holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1,
one XOR2x1, one BUFx4, its flops and one TIELOx1 that ties every spare
input, all of the low threshold. On r16's base (`make spare-report`; r17's
base is the same database): 956
cells (119.9 um2 by the integration notes' count), of which 98 SDFHx1 (one given the regular threshold by
the repair stage's hold step), 156 each of INVx2, NAND2x1 and NOR2x1, and
78 each of AOI22x1, OAI22x1, XOR2x1, BUFx4 and TIELOx1; the 858 gates and
ties are dont_touch, no flop is, all 98 flops are clocked from the clock
port through the tree's buffers alone, and all 1,736 spare inputs are tied.
Placed utilization 47.9% (47.6% in r14, without spares) with the outline unchanged;
the spare flops stand in the scan chains by place, 14 chains of 878 flops
and 2 of 879; 63,740 cells after routing.

| | eco2 (on the base) | eco12 (on eco1) |
|---|---|---|
| spares used | 18 INVx2, 25 NAND2x1, 17 NOR2x1, 3 AOI22x1, 2 XOR2x1 and 5 SDFHx1 (65 gates, 9.8 um on average from their estimated places) | the same: 18 INVx2, 25 NAND2x1, 17 NOR2x1, 3 AOI22x1, 2 XOR2x1 and 5 SDFHx1 (65 gates, 9.8 um on average) |
| cells of the start changed | none added, removed, moved, resized or swapped; the OA21x2 that drove the error bit stays in place, its output open and its inputs tied | none of eco1's cells added, removed, moved, resized or swapped; the same OA21x2 left open with its inputs tied |
| nets routed again | 127, then the whole block from its kept wires | 127, then the whole block from its kept wires |
| layers whose shapes changed against the start's GDS (the masks the stepping remakes) | M1 to M7 and V1 to V6: M1 drawing (0.11 um2 of XOR), M2 (15.1), M3 (24.1), M4 (26.5), M5 (10.8), M6 (11.7), M7 (11.8); V1, V2, V3, V4, V5, V6 (r17, build/masks/eco2.rpt; the same in r16) | the same thirteen: M1 (0.09 um2 of XOR), M2 (13.3), M3 (18.0), M4 (23.1), M5 (7.7), M6 (10.8), M7 (12.5); V1 to V6 (r17, build/masks/eco12.rpt; the same in r16, after the final step gave three fillers back their eco1 masters) |
| layers the same as the start's | every base layer (well, fin, gate, GCut, active, select, LIG, LISD, V0, SDT, SLVT, LVT, boundary), the M1 and M2 pin layers, V7, M8, V8, M9 and their labels and pins | the same as eco2's |
| frozen against the start (sign-off) | base_layers, clock_tree, pins, outline, ports: 0 changes each (SIGNOFF PASS, 29 passed) | base_layers, clock_tree, pins, outline, ports: 0 changes each against eco1 (SIGNOFF PASS, 29 passed) |
| proof of the changed registers against the patched RTL | PROVED (`make eco2-check`) | PROVED (`make eco12-check`) |

![eco12 routed](runs/r17_eco12_routed.png)

eco12's final database from run r17, filler cells left out: the spare
islands in green, and the spares that the poison change connected in
magenta, most of them below the register files at the centre
(`make layout-image FLOW_RESULTS=build/orfs/results/asap7/hai/eco12
LAYOUT_STAGE=6_final LAYOUT_IMAGE=runs/r17_eco12_routed.png`).

The mask lists come from `make eco2-masks` and `make eco12-masks`
(scripts/mask_layers.py: each layer of the revision's GDS against its
start's, by XOR), run in the late changes' final steps;
`make case-mask-layers` sees the comparison fail on a file that is not GDS
and on a GDS with two top cells.

Not in the release, and open: the held route (review finding S3; every
late change routes the whole block from its kept wires), the DRT-1231
stops, worked round by stripping the named flops' nets ahead of the first
attempt (flow/route_strip.txt, flow/route_strip_eco2.txt) with their cause
not worked out, and the macros' clock lead mended only by
threshold-voltage swaps (all under Status, above). eco2's final step has no
fill-keeping step as eco12's has; run by hand on r16's routed eco2 it
changed nothing, and r17's eco2 mask report shows no base layer changed.

## Release 1.1

Release 1.1 is tagged `v1.1`. It is the frozen RTL (3f64ce2) and the two
late changes, built and signed off by run r14: one `make signoff` from an
empty build folder, started at commit 089b685 and run through in one go
(runs/r14_release_build.rst). Signed off, each with SIGNOFF PASS on
`signoff run ... -j 10 --record` and then on `signoff run ... -j 10
--release`: the base (28 and 29 checks passed), eco1 (29 and 30) and eco2
(29 and 30), with nothing pending. On each final database the project's
checks pass (`make checks`), and `make views` built the views into
`build/views/base`, `eco1` and `eco2`, each timing model in a session of
its own corner. `make eco1-check` and `make eco2-check` proved the changed
registers against the patched RTL, and `make eco2-scan` gave SCAN PASS at
eco2's chain length. The base needed no second route of the whole block:
its repair stage made threshold-voltage swaps only and routed nothing.

Release 1.1's figures, from the record runs of r14 and the project's checks
on the same databases (the targets as in the table above):

| target | specification | base (r14) | eco1 (r14) | eco2 (r14) |
|---|---|---|---|---|
| clock, `func` at SS 0.63 V 100 C | 1250 ps, 35/10 ps uncertainty, 5% OCV | setup +38.3 ps (sign-off) | +37.9 ps (sign-off) | +35.2 ps (sign-off) |
| hold, both modes | not negative at any corner | +3.8 ps at FF, +8.2 at TT, +15.2 at SS (sign-off) | +3.9 ps at FF, +8.0 at TT, +15.0 at SS (sign-off) | +3.6 ps at FF, +8.0 at TT, +14.9 at SS (sign-off) |
| scan shift | 10 ns | setup +453.1 ps (sign-off); hold as `func` | setup +453.1 ps (sign-off) | setup +453.1 ps (sign-off); chain 5 at 877 flops, the others at 872, SCAN PASS (`make eco2-scan`) |
| issue loop margin for strict ordering | 40 ps | +94.1 ps (`make check-design`) | +94.7 ps with the ordering term (`make check-design`) | +90.2 ps (`make check-design`) |
| request throughput | 1000 lines per 1000 cycles | 1000, also with each line's latency spread by +-40 cycles (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) |
| response throughput | 1000 lines per 1000 cycles | 1000, and 1000 with the +-40 spread (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) |
| tracker entries | 40 to 64, nearest 50,000 placed cells | 40; 52,464 synthesized cells, 62,966 after routing with the tree and repairs (sign-off) | 40; 52,534 in the patched base netlist, 63,036 after routing (sign-off) | 40; 52,518 in the patched base netlist, 63,020 after routing (sign-off) |
| late change size | at most 150 cells added and 400 moved | not a late change | 70 added, 0 moved, 0 removed; 1 resized by its threshold-voltage step (sign-off) | 55 added, 1 removed, 0 moved, 0 resized (sign-off) |
| outline | 1.6:1 at 46% starting utilization | die 277.44 x 173.40 um (48,108 um2), 47.6% at placement | same outline (sign-off frozen check, 4 of 4) | same outline (sign-off frozen check, 5 of 5) |
| SLVT share | at most 25% of cells | 9.7% of 62,966 (`make check-design`) | 9.8% of 63,036 (`make check-design`) | 9.7% of 63,020 (`make check-design`) |
| M7 kept free | a third of the tracks | 34.0% kept by the floorplan, 80.6% free of any M7 shape after routing | 80.4% free after routing (`make check-design`) | 80.6% free after routing (`make check-design`) |
| macros' clock lead at FF | about 60 ps, 40 to 80 | 73 ps (`make check-design`; 84.9 ps before the repair stage's threshold-voltage step) | 73 ps (`make check-design`) | 73 ps (`make check-design`) |
| clock skew at the registers | reported | 48 ps at FF, 82 ps at SS (`make check-design`); clock slew at most 40.8 ps (sign-off) | 48 ps at FF, 82 ps at SS; clock slew at most 41.0 ps (sign-off) | 48 ps at FF, 82 ps at SS; clock slew at most 41.0 ps (sign-off) |
| data slew | 320 ps at SS | no pin over, worst 290.1 ps (sign-off) | no pin over, worst 290.1 ps (sign-off) | no pin over, worst 290.1 ps (sign-off) |
| static IR drop | 3% per rail | 1.77% VDD, 1.69% VSS (sign-off) | 1.77% VDD, 1.69% VSS (sign-off) | 1.77% VDD, 1.69% VSS (sign-off) |
| power | reported | 101.1 mW on the workload (sign-off) | 101.1 mW (sign-off) | 101.1 mW (sign-off) |
| DRC, LVS, routing | no error class beyond a stock block's | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) |
| equivalence, gate simulation | pass | pass, 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | 100% and 100% of the patched RTL (sign-off) | 100% and 100% of the patched RTL (sign-off) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`signoff run signoff/hai.toml -j 10 --record`); release run SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco1.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco2.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed |

The build folder is not committed; `make signoff` at the tag rebuilds the
same databases from an empty folder (the base and eco1 came out of r14 byte
for byte as in r13). After the run's start, two commits changed a step's
inputs or recipe: a comment in flow/scripts/repair_edit.tcl (0272d9b) and
the edit's working folder (426c7d8). `make signoff` at 426c7d8 in r14's
build folder made the repair stage's edit again, with the same output, and
kept every other step, so the release databases are those that the run
made, and they stand for the tagged commit.

Not in the release, and open: the held route (above), the macros' clock
lead mended only by threshold-voltage swaps, eco2's DRT-1231 stop and
restart, and the derate order of a written SDC (above).

Release 1.1 rebuilds. A clean clone of 7d1c69b (Release 1.1's flow),
built from an empty folder on a machine about half as fast as r14's, made
the base byte for byte as r14 did (final database sha256 20aab2b2, the same
router markers and step keys; 2 h 34 min to the repaired base, the detailed
route 74 min 49 s at 32.4 GB), and `signoff run signoff/hai.toml --release`
on it gave SIGNOFF PASS with 29 checks passed. That build is not in the
runs table.

## Release 1.0

Release 1.0 is commit fa3560a, tagged `v1.0`. It does not rebuild: its
databases were built in stages over several commits and are gone (below),
and Release 1.1 replaces it. Signed off, each with SIGNOFF PASS
on `signoff run ... --record`: the base (run r07, commit fa2fb3e, 28
checks), eco1 (run r07, commit fa2fb3e, 29 checks) and eco2 (run r09, commit
b53dfe7, 29 checks). Their views were built by `make views` from each one's
final database, into `build/views/base`, `eco1` and `eco2`; the build folder
is not committed, so they are rebuilt from the final databases. Not part of
the release, and open: a clean-checkout `make signoff` (not run through;
its estimate, about 10 hours, is over the six hours asked), the base built by that target rather
than in stages, eco1's database started before the base's threshold-voltage
step, and the held route (above). `signoff run --release` was not run on
the release's databases. The
release's databases were built in stages (r05, r07, r09) and the build
folder that held them is gone with the machine it was on; a clean rebuild places differently (r06, r10), so they
cannot be made again exactly from committed files.

After the release, `signoff run signoff/hai.toml --release -j 8 --out
build/signoff/hai_release`, started at commit 3a9320e on run r11's base
database, gave SIGNOFF PASS with 29 checks passed (the 28 of the recorded
run and the comparison of its 50 figures with runs/signoff.csv); no release
has been made from r11's database, as the late changes have not been made
on it.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
OpenROAD, Yosys with its built-in SystemVerilog front end, Verilator, Icarus
Verilog, KLayout, jq (read by the late changes' make targets), and Rumur for
`make model` (Debian package `rumur`).

## Test command

`.ci/run` installs what is missing and runs:

    make ci

It runs `signoff run signoff/hai.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation, the flow through global placement with its
checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, and the
floorplan and scan check. `env -i PATH=$PATH bash .ci/run` passed on a
clean clone of commit a095129 (5 passed, 0 failed, 603 s) and of commit
52c838a, run r17's (633 s, at nice 10 beside that run's placement), with an
empty HOME, and before that on 6aa209d (727 s)
and afee5fc (608 s). Later commits change only the run records and the
documents.

`make signoff` rebuilds everything from the sources: the base flow stage by
stage (synthesis, floorplan with the spare islands, placement, clock tree,
global route, detailed route, final report and GDS), its repair stage, the
late changes (eco1 on the repaired base, eco2 from the base's spares, eco12
from eco1's spares), and for each of the four revisions the project's
checks, the views and both sign-off runs (`--record`, then `--release`),
in four rounds: the base's sign-off beside eco1's edit and route, eco1's
beside eco2's, eco2's beside eco12's, and eco12's. A route of the whole
block (about 32 GB) and a sign-off run never run side by side: they take
one lock, and the checks, views, edits and final steps run beside either.
Each step is keyed by the content of its inputs (`scripts/stage.sh`; an SDC
that a step wrote is hashed with its derate lines sorted): a step whose
inputs equal those of its last success is kept, so a `make signoff` in a
new checkout with the build folder kept resumes at the step that did not
end. The steps' keys, times and peak memory go to
`build/signoff_times.txt`. It is outside CI. Run r14
(runs/r14_release_build.rst), from an empty build folder at 089b685, made
Release 1.1 in 4 h 28 min; run r17 (runs/r17_release_build.rst), at
52c838a, made Release 1.2 in 4 h 31 min.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the two kit macros |
| tb/ | testbench and reference model |
| model/ | Murphi models |
| constraints/ | SDC by mode |
| flow/ | ORFS configuration and Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, review, integration notes |
| eco/ | late changes: RTL patches, their scripts on the database and the net locator |
| runs/ | runs table and run records |
