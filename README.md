# Ceduna-HAI

Ceduna-HAI is the I/O home-agent interleaver of one I/O stack of a 40-tile mesh
server processor. It splits requests of up to 256 bytes from the I/O agent into
64-byte lines, hashes each line to a home slice (one of 40) and a DDR5 channel
(one of 8), issues the lines into the mesh under slice and channel credits,
re-merges read data in eight SRAM macros and returns it to the I/O agent, at
one line a cycle each way (51.2 GB/s at 800 MHz). It is one flat ASAP7 block,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed block](runs/r19_base_routed.png)

The base revision's final database from run r19, filler cells left out: the
four read buffer macro columns with their channels, the two register files
at the centre, the M7 stripes kept for the mesh, and the 78 spare islands in
green (`make layout-image FLOW_RESULTS=build/orfs/results/asap7/hai/repair
LAYOUT_STAGE=6_final LAYOUT_IMAGE=runs/r19_base_routed.png`).

The specification is doc/spec.rst, the ports, packets and registers are in
doc/interface.rst, the plan review's findings are in doc/design_review.rst,
and the four revisions are described in doc/revisions.rst.

## Targets and results

The RTL is that of commit 2953804. Every column below comes from run r19
(runs/r19_loop_budget_build.rst): one `make signoff` from an empty build
folder in a clean clone of commit 252f50b, which built the base flow with
its spare islands and the issue loop's budget in every repair, its repair
stage, eco1 with new cells on the repaired base, eco2 from the base's
spares and eco12 from eco1's spares, and for each revision the project's
checks, the views, `signoff run ... -j 10 --record` and `signoff run ... -j
10 --release`, from 09:23 to 14:19 (4 h 56 min) on one machine. Figures marked (sign-off) are from the record runs, the
others from the flow's reports or the project's checks on the same
database. Every path through a macro rests on its typical-only Liberty
view, so those figures are estimates.

| target | specification | base (r19) | eco1 (r19) | eco2 (r19) | eco12 (r19) |
|---|---|---|---|---|---|
| clock, `func` at SS 0.63 V 100 C | 1250 ps, 35/10 ps uncertainty, 5% OCV | setup +25.6 ps (sign-off; a read buffer macro's address, on its typical-only view) | +25.4 ps (sign-off) | +23.8 ps (sign-off) | +24.0 ps (sign-off) |
| hold, both modes | not negative at any corner | +4.0 ps at FF, +8.4 at TT, +9.7 at SS (sign-off) | +4.0 ps at FF, +8.3 at TT, +9.7 at SS (sign-off) | +3.5 ps at FF, +8.4 at TT, +9.7 at SS (sign-off) | +3.6 ps at FF, +8.5 at TT, +9.9 at SS (sign-off) |
| scan shift | 10 ns | setup +453.3 ps (sign-off); hold as `func`; 16 chains, SCAN PASS (`make check-scan`) | setup +453.3 ps (sign-off); chains as the base, SCAN PASS | setup +453.3 ps (sign-off); chains as the base, SCAN PASS (`make eco2-scan`) | setup +453.3 ps (sign-off); 3 chains of 878 flops and 13 of 879, SCAN PASS (`make eco12-scan`) |
| issue loop margin for strict ordering | 40 ps | +81.3 ps (`make check-design`) | +77.4 ps with the ordering term (`make check-design`) | +79.3 ps (`make check-design`) | +76.8 ps with the ordering term (`make check-design`) |
| request throughput | 1000 lines per 1000 cycles | 1000, also with each line's latency spread by +-40 cycles (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of both patches) |
| response throughput | 1000 lines per 1000 cycles | 1000, and 1000 with the +-40 spread (sign-off bench) | 1000, and 1000 with the spread | 1000, and 1000 with the spread | 1000, and 1000 with the spread |
| tracker entries | 40 to 64, nearest 50,000 placed cells | 40; 52,820 synthesized cells, 49,165 at sign-off with buffers and ties aside (planned 50,000, at most 75,000), 63,704 after routing with the spares, the tree and repairs | 40; 49,235 at sign-off (`size`), 63,774 after routing | 40; 49,215 at sign-off, 63,704 after routing, the base's cells with 65 spare gates and 5 spare flops connected | 40; 49,285 at sign-off, 63,774 after routing, eco1's cells with 65 spare gates and 5 spare flops connected |
| late change size | at most 150 cells added and 400 moved | not a late change | 70 added, 0 moved (sign-off goals); 11 cells swapped by its final step for hold | 0 added, 0 moved (sign-off goals); no cell resized or swapped | 0 added, 0 moved (sign-off goals); no cell resized or swapped |
| base layers | a metal-only change keeps its start's | not a late change | new cells: not metal-only | kept: `frozen` base_layers, clock_tree, pins, outline and ports, 0 changes each against the base (sign-off) | kept: `frozen` base_layers, clock_tree, pins, outline and ports, 0 changes each against eco1's final database (sign-off) |
| outline | 1.6:1 at 46% starting utilization | die 277.44 x 173.40 um (48,108 um2); 50.2% of the core after routing (sign-off) | same outline (sign-off `frozen`) | same outline (sign-off `frozen`) | same outline (sign-off `frozen`) |
| SLVT share | at most 25% of cells | 9.4% of 63,704 (`make check-design`) | 9.5% of 63,774 | 9.4% of 63,704 | 9.5% of 63,774 |
| M7 kept free | a third of the tracks | 34.0% kept by the floorplan, 80.1% free of any M7 shape after routing (`make check-design`) | 79.2% free after routing | 80.1% free after routing | 79.2% free after routing |
| macros' clock lead at FF | about 60 ps, 40 to 80 | 68 ps (`make check-design`) | 68 ps | 68 ps | 68 ps |
| clock skew at the registers | reported | 61 ps at FF, 102 ps at SS (`make check-design`); clock slew at most 42.4 ps (sign-off) | 61 ps at FF, 102 ps at SS; clock slew at most 42.4 ps (sign-off) | the same | the same |
| data slew | 320 ps at SS | no pin over at any corner, worst 289.8 ps (sign-off) | no pin over, worst 289.8 ps (sign-off) | no pin over, worst 289.8 ps (sign-off) | no pin over, worst 289.8 ps (sign-off) |
| static IR drop | 3% per rail | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) |
| power | reported | 101.7 mW on the workload (sign-off) | 101.7 mW (sign-off) | 101.7 mW (sign-off) | 101.7 mW (sign-off) |
| DRC, LVS, routing | no error class beyond a stock block's | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) |
| equivalence, gate simulation | pass | pass, 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) | pass against the base netlist with both changes; 24 gate-level runs (sign-off) |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | 100% and 100% of the patched RTL (sign-off) | 100% and 100% of the patched RTL (sign-off) | 100% and 100% of the RTL with both patches (sign-off) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`signoff run signoff/hai.toml -j 10 --record`); release run SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco1.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco2.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (`signoff run signoff/hai_eco12.toml -j 10 --record`); release run SIGNOFF PASS, 30 passed |

## Status

All four revisions of Release 1.4 are signed off. One `make signoff` from
an empty build folder at commit 252f50b (run r19) ended with status 0: each
revision got SIGNOFF PASS on its record and its release run, and the
project's checks pass on each final database, the issue loop check among
them (+76.8 to +81.3 ps against 40 ps). signoff/pending is empty.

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
placement and after global route, and the issue loop's budget in every
setup and hold repair); the repair stage on the routed database
(threshold-voltage swaps for hold and for the macros' clock lead first,
then edits and a fresh route only when something is left); `make signoff`
keyed step by step; the spare islands in the base and the metal-only change
flow; the four revisions of Release 1.4 (below).

The issue loop's budget. The specification (Timing budget, Late changes)
keeps 40 ps of the issue loop for the strict-ordering change, and `make
check-design` fails below it at SS. The tree clocks the tracker entries'
clock gates about 120 ps ahead of the issue stage's registers (the gated
registers behind them are balanced against the free ones), and the flow's
setup repairs mend only negative slack, so on their own they leave the
loop's data path as placed. The flow therefore times the loop's 88
endpoints (the entries' clock-gate enables and the credit room flags) with
`LOOP_BUDGET` = 50 ps more setup uncertainty than the clock's 35 ps while
its repairs run: the tree's setup and hold repair, the global route's
repairs, the repair stage's hold buffers and threshold-voltage hold swaps
(flow/scripts/loop_budget.tcl). The 50 ps are the specification's 40 and
10 for the late changes' routes. The figure is taken off before a stage
writes its constraints, so the written SDCs and the sign-off hold the
clock's own uncertainty.

Open:

- The held route (`ECO_ROUTE = held`, `REPAIR_ROUTE = held`, review finding
  S3) routes only the changed nets, with every other net held as fixed
  special wiring, at 5 to 15 GB instead of 32 GB, but not faster (eco2: 1 h
  49 min at 6 threads). Its results fail the sign-off's routing rules: its
  router does not judge corner spacing between new and held wires (245
  corner-spacing markers in r09's trial), nor held wires that cross a new
  cell (two LVS shorts at a new flop in r08 and r09). Held nets over new
  cells are released (commit f0dca74), which no route has run yet. Every
  late change, the metal-only ones too, routes the whole block from its
  kept wires. Its own checks' bad inputs fail as they should (`make
  case-held-markers case-held-splice`).
- DRT-1231 on the routes from kept wires. A route of the whole block from an
  edited database can stop in an early pass on a pin (SE, once D) of an
  SDFHx1 that the change did not touch. The route then strips the named
  flop's nets and tries again, up to five attempts, and the flops named in
  flow/route_strip.txt and flow/route_strip_eco2.txt are stripped ahead of
  the first. In run r19 each of the three late changes' routes ended clean in its
  first attempt (markers of eco1's: 1,289, 647, 583, 17, 2, 2, 0). Why the router finds no access point on those pins
  was not worked out: the pin reports (flow/scripts/route_stuck.tcl) show
  pins with a single access point, the same in the database and as found
  again on the edited database.
- The macros' clock lead is not mended at its cause. The tree hook aims the
  ten macros' clock at 60 ps ahead of the registers, but their clock
  buffers stand up to 180 um from them and the placement estimate reads
  those long branches about twice as slow as extraction, so the routed lead
  reads about 76 to 85 ps until the repair stage's threshold-voltage step
  trims it (68 ps in r19). Buffers near the macros, or a delay element
  in their branches, were not tried.
- The repair stage's route, when it has one, is a fresh route of the whole
  block from the global route's guides (`REPAIR_ROUTE = fresh`), since the
  route from kept wires stopped on DRT-1231 there too. The late changes
  route from the kept wires, since their sign-off freezes the clock tree
  and, for eco2 and eco12, the base layers against their start; whether a
  fresh route keeps those checks has not been tried.
- `make check-scan` writes its flush to `build/checks/scan` whatever the
  revision's `CHECK_WORK`, so two revisions' checks run side by side would
  overwrite each other's flush; `make signoff` never runs two `checks`
  steps at once.
- A build folder does not outlive its machine, and a build has to end
  within the session that starts it. The second start of run r19 was lost
  that way (runs/r19_loop_budget_build.rst).
- Time and memory. Run r19's third start ran from 09:23 to 14:19 on one
  machine (15 cores, 48 GiB): the base to its repaired final database in
  1 h 29 min (detailed route 44 min 49 s at 31.5 GB; the repair stage
  routed nothing), the late changes' routes of the whole block 25 to 30 min
  each at 31.6 to 31.9 GB, the record runs at 10 jobs 14 to 16 min each
  and the release runs 13 to 14 min each, at 10.1 to 11.5 GB. The
  machine's whole memory in use, sampled every 60 s, peaked at 33.0 GB,
  during eco12's route. A route and a sign-off run take one lock, so the
  routes and the sign-off runs, not the cores, set the run's length.

`hai` is one flat level, so the requirement of flat timing across a hierarchy
does not apply to it.

## Release 1.4

Release 1.4 is tagged `v1.4`: the RTL of commit 2953804, the base with
spare cells, strict ordering as a change with new cells (eco1), and poison
reporting as a change on metal and via layers only, made from the spares on
each database that the first stepping can be cut from: eco2 on the base,
and eco12 on eco1's final database. All four were built by run r19 (above
and runs/r19_loop_budget_build.rst) at commit 252f50b, with the issue
loop's budget in the flow's repairs. Each got SIGNOFF PASS from `signoff
run ... -j 10 --record` (base 28 checks passed, eco1, eco2 and eco12 29
each) and from `--release` (base 29, the others 30 each); on each final
database the project's checks pass, and the views were built into
`build/views/base`, `eco1`, `eco2` and `eco12`, each timing model in a
session of its own corner. The tagged commit carries only the run's
records and documents beyond 252f50b.

With the RTL of commit 2953804, synthesis spreads the tracker's hazard over
the issue's gates, so that no net carries it for eco1's ordering term.
eco1's edit gates the free-entry flag instead (`u_tracker.free_any`, which
the issue reads only beside the hazard's complement), located on the
netlist and proved equal to the RTL's flag before the edit; `make
eco1-check` proves the registers that the hazard reaches against the
patched RTL on the final database.

The spare plan (Ceduna-HAI integration notes, Spare cells): 78 islands, 58
on a 25 um grid over the standard-cell area outside the macros with one
SDFHx1 each, and 20 with two beside the tracker's hazard logic and the issue
stage, the configuration block and the response output registers. Each
island holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1,
one XOR2x1, one BUFx4, its flops and one TIELOx1 that ties every spare
input, all of the low threshold: 956 cells, of which 98 SDFHx1; the 858
gates and ties are dont_touch, and the spare flops stand in the scan chains
by place.

| | eco2 (on the base) | eco12 (on eco1) |
|---|---|---|
| spares used | 18 INVx2, 25 NAND2x1, 17 NOR2x1, 3 AOI22x1, 2 XOR2x1 and 5 SDFHx1 (65 gates, 10.3 um on average from their estimated places) | the same kinds and counts (65 gates, 10.3 um on average) |
| cells of the start changed | none added, removed, moved, resized or swapped; the OA21x2 that drove the error bit stays in place, its output open and its inputs tied | none of eco1's cells changed; the same OA21x2 left open with its inputs tied; 17 fillers given back their eco1 masters by the final step |
| nets routed again | 128, then the whole block from its kept wires, in one attempt | 128, then the whole block from its kept wires, in one attempt (markers 919, 324, 306, 0) |
| layers whose shapes changed against the start's GDS | M1 drawing (0.10 um2 of XOR), M2 (15.6), M3 (29.1), M4 (30.7), M5 (15.3), M6 (2.5), M7 (0.06); V1 to V6 (build/masks/eco2.rpt) | M1 (0.09 um2 of XOR), M2 (13.8), M3 (23.2), M4 (25.0), M5 (12.1), M6 (3.3), M7 (0.03); V1 to V6 (build/masks/eco12.rpt) |
| layers the same as the start's | every base layer (well, fin, gate, GCut, active, select, LIG, LISD, V0 and the threshold layers), the M1 and M2 pin layers, V7, M8, V8, M9 and their labels and pins | the same as eco2's |
| frozen against the start (sign-off) | base_layers, clock_tree, pins, outline, ports: 0 changes each (SIGNOFF PASS, 29 passed) | base_layers, clock_tree, pins, outline, ports: 0 changes each against eco1 (SIGNOFF PASS, 29 passed) |
| proof of the changed registers against the patched RTL | PROVED (`make eco2-check`) | PROVED (`make eco12-check`) |

![eco12 routed](runs/r19_eco12_routed.png)

eco12's final database from run r19, filler cells left out: the spare
islands in green, and the spares that the poison change connected in
magenta (`make layout-image FLOW_RESULTS=build/orfs/results/asap7/hai/eco12
LAYOUT_STAGE=6_final LAYOUT_IMAGE=runs/r19_eco12_routed.png`).

The mask lists come from `make eco2-masks` and `make eco12-masks`
(scripts/mask_layers.py: each layer of the revision's GDS against its
start's, by XOR), run in the late changes' final steps; `make
case-mask-layers` sees the comparison fail on a file that is not GDS and on
a GDS with two top cells. Every late change's script and patch in the tree
(eco/, flow/route_strip.txt, flow/route_strip_eco2.txt,
flow/scripts/restore_fill.tcl and keep_fill.tcl) runs in r19's build.

## Earlier releases

- Release 1.3 (`v1.3`, run r18 at commits 3519f16 to 3ba3f1a, the RTL of
  2953804): not signed off. Each revision got SIGNOFF PASS on its record
  and release runs, but the project's issue loop check fails on eco1, eco2
  and eco12 (+38.9, +38.0 and +38.1 ps against 40 ps; the base +41.1 ps),
  so its `make signoff` ended with a failing status. Release 1.4 replaces
  it.
- Release 1.2 (`v1.2`, run r17 at commit 52c838a, the RTL frozen at commit
  3f64ce2): the four revisions, each with SIGNOFF PASS on its record and
  release runs and every project check passing (issue loop +111.9 to
  +114.4 ps). Its RTL takes a completion that arrives in its entry's
  allocation cycle as the new request's own, and a credit return at zero as
  taken when a line of its slice or channel issues in its arrival cycle;
  release 1.3 dropped both.
- Release 1.1 (`v1.1`, run r14 at commit 089b685): the base, eco1 and eco2
  with new cells, each with SIGNOFF PASS on its record and release runs. A
  clean clone of 7d1c69b rebuilt its base byte for byte.
- Release 1.0 (`v1.0`, commit fa3560a): the base and eco1 (run r07) and
  eco2 (run r09), signed off on databases built in stages over several
  commits, which are gone and do not rebuild exactly; Release 1.1 replaces
  it.

Each release's run record (runs/) holds its figures, steps and times.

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
floorplan and scan check. `env -i PATH=$PATH nice -n 10 bash .ci/run`
passed (5 passed, 0 failed, 731 s, empty HOME) on a clean clone of commit
0bcf546, which differs from 252f50b, the commit of run r19, only in run
records, documents, runs/signoff.csv and signoff/pending; it passed on
252f50b itself before (620 s).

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
`build/signoff_times.txt`. It is outside CI. Run r19 (runs/r19_loop_budget_build.rst), at 252f50b, made Release 1.4 from
an empty folder in 4 h 56 min, every step in one go.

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
