# Ceduna-HAI

Ceduna-HAI is the I/O home-agent interleaver of one I/O stack of a 40-tile mesh
server processor. It splits requests of up to 256 bytes from the I/O agent into
64-byte lines, hashes each line to a home slice (one of 40) and a DDR5 channel
(one of 8), issues the lines into the mesh under slice and channel credits,
re-merges read data in eight SRAM macros and returns it to the I/O agent, at
one line a cycle each way (51.2 GB/s at 800 MHz). It is one flat ASAP7 block,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed block](runs/r18_base_routed.png)

The base revision's final database from run r18, filler cells left out: the
four read buffer macro columns with their channels, the two register files
at the centre, the M7 stripes kept for the mesh, and the 78 spare islands in
green (`make layout-image FLOW_RESULTS=build/orfs/results/asap7/hai/repair
LAYOUT_STAGE=6_final LAYOUT_IMAGE=runs/r18_base_routed.png`).

The specification is doc/spec.rst, the ports, packets and registers are in
doc/interface.rst, the plan review's findings are in doc/design_review.rst,
and the four revisions are described in doc/revisions.rst.

## Targets and results

The RTL is that of commit 2953804: the RTL frozen at commit 3f64ce2, with
every completion and credit return judged against the state of its arrival
cycle. Every column below comes from run r18 (runs/r18_arrival_build.rst):
`make signoff` from an empty build folder in a clean clone, started at
commit 3519f16 and resumed in the same folder at 27adaf7, after eco1's edit
stopped, and at 3ba3f1a, after eco2's first record run failed on its fill,
which built the base flow with its spare islands, its
repair stage (one slew driver upsized, 13 hold buffers and a fresh route),
eco1 with new cells on the repaired base, eco2 from the base's spares and
eco12 from eco1's spares, and for each revision the project's checks, the
views and `signoff run ... -j 10 --record`. Every step that ran before a
resumption and was not made again has the same inputs at 3ba3f1a and was
kept by its key. Figures
marked (sign-off) are from the record runs, the others from the flow's
reports or the project's checks on the same database. Every path through a
macro rests on its typical-only Liberty view, so those figures are
estimates.

| target | specification | base (r18) | eco1 (r18) | eco2 (r18) | eco12 (r18) |
|---|---|---|---|---|---|
| clock, `func` at SS 0.63 V 100 C | 1250 ps, 35/10 ps uncertainty, 5% OCV | setup +29.3 ps (sign-off) | +29.2 ps (sign-off) | +27.1 ps (sign-off) | +28.9 ps (sign-off) |
| hold, both modes | not negative at any corner | +4.0 ps at FF, +9.0 at TT, +10.4 at SS (sign-off) | +4.0 ps at FF, +9.0 at TT, +10.4 at SS (sign-off) | +4.1 ps at FF, +8.9 at TT, +10.3 at SS (sign-off) | +3.9 ps at FF, +9.0 at TT, +10.5 at SS (sign-off) |
| scan shift | 10 ns | setup +453.5 ps (sign-off); hold as `func`; 14 chains of 878 flops and 2 of 879, SCAN PASS (`make check-scan`) | setup +453.5 ps (sign-off); chains as the base, SCAN PASS (`make check-scan`) | setup +453.5 ps (sign-off); 14 chains of 878 and 2 of 879 as the base, SCAN PASS (`make eco2-scan`) | setup +453.5 ps (sign-off); 14 chains of 878 and 2 of 879 as eco1, SCAN PASS (`make eco12-scan`, and `make check-scan` run again alone) |
| issue loop margin for strict ordering | 40 ps | +41.1 ps (`make check-design`) | **+38.9 ps with the ordering term: the check fails** (`make check-design`) | **+38.0 ps: the check fails** (`make check-design`) | **+38.1 ps with the ordering term: the check fails** (`make check-design`) |
| request throughput | 1000 lines per 1000 cycles | 1000, also with each line's latency spread by +-40 cycles (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of both patches) |
| response throughput | 1000 lines per 1000 cycles | 1000, and 1000 with the +-40 spread (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of both patches) |
| tracker entries | 40 to 64, nearest 50,000 placed cells | 40; 52,820 synthesized cells, 49,165 at sign-off with buffers and ties aside (planned 50,000, at most 75,000), 63,717 after routing with the spares, the tree and repairs (`make check-design`) | 40; 49,235 at sign-off (sign-off `size`), 63,787 after routing (`make check-design`) | 40; 49,215 at sign-off, 63,717 after routing, the base's cells with 65 spare gates and 5 spare flops connected (`make check-design`) | 40; 49,285 at sign-off, 63,787 after routing, eco1's cells with 65 spare gates and 5 spare flops connected (`make check-design`) |
| late change size | at most 150 cells added and 400 moved | not a late change | 70 added, 0 moved (sign-off goals); 3 cells swapped by its final step for hold | 0 added, 0 moved (sign-off goals); 65 spare gates and 5 spare flops connected, no cell resized or swapped | 0 added, 0 moved (sign-off goals); 65 spare gates and 5 spare flops connected, no cell resized or swapped |
| base layers | a metal-only change keeps its start's | not a late change | new cells: not metal-only | kept: `frozen` base_layers, clock_tree, pins, outline and ports, 0 changes each against the base (sign-off), with the base's fill put back by the final step | kept: `frozen` base_layers, clock_tree, pins, outline and ports, 0 changes each against eco1's final database (sign-off) |
| outline | 1.6:1 at 46% starting utilization | die 277.44 x 173.40 um (48,108 um2), 47.9% at placement with the spares | same outline (sign-off frozen check: clock tree, pins, outline and ports) | same outline (sign-off frozen check) | same outline (sign-off frozen check) |
| SLVT share | at most 25% of cells | 9.4% of 63,717 (`make check-design`) | 9.5% of 63,787 (`make check-design`) | 9.4% of 63,717 (`make check-design`) | 9.5% of 63,787 (`make check-design`) |
| M7 kept free | a third of the tracks | 34.0% kept by the floorplan, 79.9% free of any M7 shape after routing | 79.3% free after routing (`make check-design`) | 79.9% free after routing (`make check-design`) | 79.3% free after routing (`make check-design`) |
| macros' clock lead at FF | about 60 ps, 40 to 80 | 69 ps (`make check-design`) | 69 ps (`make check-design`) | 69 ps (`make check-design`) | 69 ps (`make check-design`) |
| clock skew at the registers | reported | 62 ps at FF, 103 ps at SS (`make check-design`); clock slew at most 41.1 ps (sign-off) | 62 ps at FF, 103 ps at SS; clock slew at most 41.1 ps (sign-off) | 62 ps at FF, 103 ps at SS (`make check-design`); clock slew at most 41.1 ps (sign-off) | 62 ps at FF, 103 ps at SS (`make check-design`); clock slew at most 41.1 ps (sign-off) |
| data slew | 320 ps at SS | no pin over at any corner, worst 307.8 ps (sign-off) | no pin over, worst 307.8 ps (sign-off) | no pin over, worst 307.8 ps (sign-off) | no pin over, worst 307.8 ps (sign-off) |
| static IR drop | 3% per rail | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) |
| power | reported | 101.7 mW on the workload (sign-off) | 101.7 mW (sign-off) | 101.7 mW (sign-off) | 101.7 mW (sign-off) |
| DRC, LVS, routing | no error class beyond a stock block's | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) |
| equivalence, gate simulation | pass | pass, 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) | pass against the base netlist with both changes; 24 gate-level runs (sign-off) |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | 100% and 100% of the patched RTL (sign-off) | 100% and 100% of the patched RTL (sign-off) | 100% and 100% of the RTL with both patches (sign-off) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`signoff run signoff/hai.toml -j 10 --record`); release run SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco1.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco2.toml -j 10 --record`; the first record run, before the fill was put back, failed on `frozen` base_layers); release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco12.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed |

## Status

No revision is signed off. The signoff command gives each of the four
revisions SIGNOFF PASS, but the project's issue loop check fails on eco1,
eco2 and eco12 (+38.9, +38.0 and +38.1 ps against 40 ps, under Open), so
`make signoff` ends with a failing status; signoff/pending lists the three
misses with their figures and cause.

Closed: specification, interface with every timing rule that the bench
checks exactly, and review table (R1 to R14, S1 to S4); the Murphi models of
the messages and of the issue pipeline with the commit register, the
ingress enable and (in the message model) `mesh_hold`, within five minutes
each (`make model`); the RTL with the fixes of R11 to R14 and with every
completion and credit return judged against the state of its arrival cycle
(commit 2953804, the bench's test `arrival`); the self-checking testbench
with twelve runs, coverage and mutants in CI; the flow's closure fixes
(register-file grid, scan order by clock branch, scan_out buffers at
stitching, a built scan-enable tree, x4 clock gates and a gated/free
balance, input-port hold margin, registers moved off clock trunks, a 15%
slew margin, far registers moved by the tree hook, long wires split at
placement and after global route); the repair stage on the routed database
(threshold-voltage swaps for hold and for the macros' clock lead first,
then edits and a fresh route only when something is left); `make signoff`
keyed step by step, with a written SDC's derate lines hashed in sorted
order; the spare islands in the base and the metal-only change flow (spare
trial in run r15, runs/r15_spare_trial.rst); the four revisions of
**Release 1.3** (below): the base with 78 spare islands, **eco1** (strict
ordering, 70 cells added, 0 moved) and poison reporting on metal and via
layers only, from the spares, as **eco2** on the base and **eco12** on
eco1, built by `make signoff` from an empty build folder in run r18: all four
with SIGNOFF PASS from the signoff command on `--record`, the project's checks
passing but for the late changes' issue loop margin (below), and their views
built, and the release runs as listed under Release 1.3; eco2 and
eco12 with the base layers, clock tree, pins, outline and ports frozen
against their starts. The
planned size of the locked limits (50,000 cells, at most 75,000) holds every
revision (base: 49,165 cells with buffers and ties aside, sign-off `size`).

Open:

- The late changes miss the project's issue loop check: `make
  check-design` on their final databases in r18 reads +38.9 ps (eco1),
  +38.0 ps (eco2) and +38.1 ps (eco12) at the tracker entries' clock-gate
  enables (`u_issue.line_q[0]` to `u_tracker.g_entry[27]`'s gate), against
  the 40 ps that the specification keeps in the loop for strict ordering.
  The base reads +41.1 ps (+114.4 ps in r17, before the arrival-cycle
  checks, whose new flops take the allocation and the issue fire; the path's
  loss of 73 ps was not traced further), and each late change's route of
  the whole block from the kept wires moves it by 2 to 3 ps. Every revision
  meets timing (setup +27.1 to +29.3 ps at SS, sign-off); the three checks
  steps fail in `make signoff`, as runs/r18_arrival_build.rst lists. Not
  mended: it needs the base laid out again with more room in the loop.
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
  on eco1's database with none listed. In r17 and r18, with the three flops
  listed for eco1's route too, each of the three late changes routed clean
  in its first attempt (r18's eco1: 14 nets stripped on 3 flops, markers
  1,355, 653, 600, 9, 2, 2, 0). The stops are worked round, not understood. An attempt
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
  trims it (73 ps in r16 and r17, 69 ps in r18). Buffers near the macros, or a delay element in
  their branches, were not tried.
- The repair stage's route, when it has one, is a fresh route of the whole
  block from the global route's guides (`REPAIR_ROUTE = fresh`), since the
  route from kept wires stopped on DRT-1231 there too (r05, r10). In r13 to
  r17 the stage routed nothing. In r18 it upsized one driver whose slew was
  over the limit on the extracted wires, which let its hold step add 13
  buffers, and its fresh route took 53 min 16 s. The late changes still route from the kept
  wires, since their sign-off freezes the clock tree and, for eco2 and
  eco12, the base layers against their start; whether a fresh route keeps
  those checks has not been tried.
- A build folder does not outlive its machine: r13's and r15's were lost
  with theirs, each before its last revision was signed off, and so was
  r16's during eco12's record run; a build has to end within the session
  that starts it (r17: 4 h 31 min; r18: 20:47 to 02:17 for the build and the four record runs, 5 h 30 min with two restarts).
- Time and memory. r18's `make signoff` ran from 20:47 to 02:17 for the build
  and the four record runs on one machine (15 cores, 48 GiB), with its
  top-level make stopped and started again twice
  (runs/r18_arrival_build.rst): the base to its repaired final database in
  2 h 30 min (detailed route 51 min 44 s, the repair stage's fresh route 53
  min 16 s); the late changes' routes of the whole block, one attempt each,
  24 to 28 min at 31.3 to 32.1 GB; the record runs at 10 jobs 14 to 15.5
  min each at 10.1 to 11.6 GB. The machine's whole memory in use, sampled
  every 30 s, peaked at 34.2 GB, during eco1's route beside a CI run. A
  route and a sign-off run take one lock, so the routes and the sign-off
  runs, not the cores, set the run's length.

`hai` is one flat level, so the requirement of flat timing across a hierarchy
does not apply to it.

## Release 1.3

Release 1.3 is tagged `v1.3`: the RTL of commit 2953804, the base with
spare cells, strict ordering as a change with new cells (eco1), and poison
reporting as a change on metal and via layers only, made from the spares on
each database that the first stepping can be cut from: eco2 on the base,
and eco12 on eco1's final database. All four were built by run r18 (above
and runs/r18_arrival_build.rst), each with SIGNOFF PASS from
`signoff run ... -j 10 --record`: the base (28 checks passed), eco1 (29),
eco2 (29) and eco12 (29). eco1, eco2 and eco12 fail the project's issue
loop check, so the release is not signed off (signoff/pending). The release runs (`make signoff-releases`, `signoff run ... -j 10
--release`) started after the record runs at 02:17: the base's gave SIGNOFF
PASS with 29 checks passed, and eco1's, eco2's and eco12's each with 30. On each final
database the project's checks pass but for the late changes' issue loop
margin (above, under Open), and the views were built into `build/views/base`,
`eco1`, `eco2` and `eco12`, each timing model in a session of its own
corner.

With the new RTL, synthesis spreads the tracker's hazard over the issue's
gates, so that no net carries it for eco1's ordering term. eco1's edit then
gates the free-entry flag instead (`u_tracker.free_any`, which the issue
reads only beside the hazard's complement), located on the netlist and
proved equal to the RTL's flag before the edit; `make eco1-check` proved
the registers that the hazard reaches against the patched RTL on the final
database.

The spare plan (Ceduna-HAI integration notes, Spare cells): 78 islands, 58
on a 25 um grid over the standard-cell area outside the macros with one
SDFHx1 each, and 20 with two beside the tracker's hazard logic and the issue
stage, the configuration block and the response output registers. Each
island holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1,
one XOR2x1, one BUFx4, its flops and one TIELOx1 that ties every spare
input, all of the low threshold. On r18's base (`make spare-report`): 956
cells, of which 98 SDFHx1, 156 each of INVx2, NAND2x1 and NOR2x1, and 78
each of AOI22x1, OAI22x1, XOR2x1, BUFx4 and TIELOx1, all of the low
threshold; the 858 gates and ties are dont_touch, no flop is, all 98 flops
are clocked from the clock port through the tree's buffers alone, and all
1,736 spare inputs are tied. Placed utilization 47.9%
with the outline unchanged; the spare flops stand in the scan chains by
place, 14 chains of 878 flops and 2 of 879; 63,717 cells after routing.

| | eco2 (on the base) | eco12 (on eco1) |
|---|---|---|
| spares used | 18 INVx2, 25 NAND2x1, 17 NOR2x1, 3 AOI22x1, 2 XOR2x1 and 5 SDFHx1 (65 gates, 10.3 um on average from their estimated places) | the same: 18 INVx2, 25 NAND2x1, 17 NOR2x1, 3 AOI22x1, 2 XOR2x1 and 5 SDFHx1 (65 gates, 10.3 um on average) |
| cells of the start changed | none added, removed, moved, resized or swapped; the OA21x2 that drove the error bit stays in place, its output open and its inputs tied | none of eco1's cells added, removed, moved, resized or swapped; the same OA21x2 left open with its inputs tied; 9 fillers given back their eco1 masters by the final step |
| nets routed again | 128, then the whole block from its kept wires | 128, then the whole block from its kept wires |
| layers whose shapes changed against the start's GDS (the masks the stepping remakes) | M1 to M7 and V1 to V6: M1 drawing (0.11 um2 of XOR), M2 (13.9), M3 (26.1), M4 (33.3), M5 (19.7), M6 (2.7), M7 (0.02); V1 to V6 (build/masks/eco2.rpt) | the same thirteen: M1 (0.10 um2 of XOR), M2 (12.7), M3 (23.1), M4 (28.3), M5 (11.3), M6 (2.2), M7 (0.12); V1 to V6 (build/masks/eco12.rpt) |
| layers the same as the start's | every base layer (well, fin, gate, GCut, active, select, LIG, LISD, V0, SDT, SLVT, LVT, boundary), the M1 and M2 pin layers, V7, M8, V8, M9 and their labels and pins | the same as eco2's |
| frozen against the start (sign-off) | base_layers, clock_tree, pins, outline, ports: 0 changes each (SIGNOFF PASS, 29 passed) | base_layers, clock_tree, pins, outline, ports: 0 changes each against eco1 (SIGNOFF PASS, 29 passed) |
| proof of the changed registers against the patched RTL | PROVED (`make eco2-check`) | PROVED (`make eco12-check`) |

![eco12 routed](runs/r18_eco12_routed.png)

eco12's final database from run r18, filler cells left out: the spare
islands in green, and the spares that the poison change connected in
magenta (`make layout-image FLOW_RESULTS=build/orfs/results/asap7/hai/eco12
LAYOUT_STAGE=6_final LAYOUT_IMAGE=runs/r18_eco12_routed.png`).

The mask lists come from `make eco2-masks` and `make eco12-masks`
(scripts/mask_layers.py: each layer of the revision's GDS against its
start's, by XOR), run in the late changes' final steps;
`make case-mask-layers` sees the comparison fail on a file that is not GDS
and on a GDS with two top cells.

Not in the release, and open: the late changes' issue loop margin, the held route
(review finding S3; every late change routes the whole block from its kept
wires), the DRT-1231 stops, worked round by stripping the named flops' nets
ahead of the first attempt (flow/route_strip.txt,
flow/route_strip_eco2.txt) with their cause not worked out, and the macros'
clock lead mended only by threshold-voltage swaps (all under Status,
above). eco2's final step has no fill-keeping step as eco12's has; r18's
eco2 mask report shows no base layer changed.

## Release 1.2

Release 1.2 is tagged `v1.2`. It is the RTL frozen at commit 3f64ce2 in the
same four revisions, built by run r17, one `make signoff` from an empty
build folder at commit 52c838a, run through without a restart in 4 h 31 min
(runs/r17_release_build.rst). Each revision got SIGNOFF PASS on `signoff
run ... -j 10 --record` and on `--release`: the base (28 and 29 checks
passed; setup +31.6 ps, hold +3.7 ps), eco1 (29 and 30; +31.4, +3.5), eco2
(29 and 30; +22.6, +3.4) and eco12 (29 and 30; +23.2, +3.5). Its RTL, like
that of releases 1.1 and 1.0, takes a completion that arrives in its
entry's allocation cycle as the new request's own, and a credit return at
zero as taken when a line of its slice or channel issues in its arrival
cycle; release 1.3 drops both.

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
floorplan and scan check. `env -i PATH=$PATH bash .ci/run` passed, with
an empty HOME and at nice 10 beside run r18, on clean clones of commit
3519f16 (5 passed, 0 failed, 780 s), 53523cb (912 s) and 27adaf7 (846 s),
the last commit that changes code; later commits change only the run
records and the documents. It passed before on a095129 (603 s) and
52c838a (633 s). It passed again on d434cc3, the commit of r18's record
(840 s).

`make signoff` rebuilds everything from the sources: the base flow stage by
stage (synthesis, floorplan with the spare islands, placement, clock tree,
global route, detailed route, final report and GDS), its repair stage, the
late changes (eco1 on the repaired base, eco2 from the base's spares, eco12
from eco1's spares), and for each of the four revisions the project's
checks, the views and the record run (`--record`), in four rounds: the
base's beside eco1's edit and route, eco1's beside eco2's, eco2's beside
eco12's, and eco12's; then the four release runs (`--release`, target
`signoff-releases`), which compare each revision's figures with those that
its record run wrote to runs/signoff.csv. A route of the whole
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
52c838a, made Release 1.2 in 4 h 31 min; run r18
(runs/r18_arrival_build.rst) made Release 1.3 (20:47 to 02:17 for the build and the four record runs, 5 h 30 min with two restarts).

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
