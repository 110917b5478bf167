# Ceduna-HAI

Ceduna-HAI is the I/O home-agent interleaver of one I/O stack of a 40-tile mesh
server processor. It splits requests of up to 256 bytes from the I/O agent into
64-byte lines, hashes each line to a home slice (one of 40) and a DDR5 channel
(one of 8), issues the lines into the mesh under slice and channel credits,
re-merges read data in eight SRAM macros and returns it to the I/O agent, at
one line a cycle each way (51.2 GB/s at 800 MHz). It is one flat ASAP7 block,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed block](runs/r13_repair_routed.png)

The base revision's final database (run r13) with the filler cells left out:
the four read buffer macro columns with their channels, the two register
files at the centre, and the M7 stripes kept for the mesh (`make
layout-image FLOW_RESULTS=build/orfs/results/asap7/hai/repair
LAYOUT_STAGE=6_final LAYOUT_IMAGE=runs/r13_repair_routed.png`).

The specification is doc/spec.rst, the ports, packets and registers are in
doc/interface.rst, the plan review's findings are in doc/design_review.rst,
and the three revisions are described in doc/revisions.rst.

## Targets and results

The RTL is frozen at commit 3f64ce2. Run r13 rebuilt the base from an empty
build folder with `make signoff`, keyed step by step: the base flow (started
at commit a01054d, its clock tree built again at ece5e52) and its repair
stage (6d3b18e, its final step again at 6d96583), which needed no route,
then eco1 on that base (runs/r13_release_build.rst). **The base revision is
signed off** on that database: `signoff run signoff/hai.toml -j 12
--record` at commit 1e4edca gave SIGNOFF PASS with 27 checks passed and
nothing pending (the `lock` check is not applicable in that build's
checkout), and again at 6d96583 in the project checkout with 28 passed and
the same figures; its `--release` run passed at 1e4edca and again at
9827628, and the project's checks pass on it. **eco1 made by the same run
is signed off**: `signoff run signoff/hai_eco1.toml -j 10 --record` at
9827628 gave SIGNOFF PASS with 29 checks passed (70 cells added, 0 moved);
its `--release` run had not ended when this commit was made. eco2's
column still comes from run r09 on the older base database of run r07
(built in stages, gone with the machine it was on;
runs/r09_eco2_full_route.rst), `signoff run signoff/hai_eco2.toml -j 4
--record` at commit b53dfe7 giving SIGNOFF PASS with 29 checks passed. r13
has routed eco2 on its base (0 markers), but its final step and sign-off
runs have not run yet. Figures marked (sign-off)
are from those runs, the others from the flow's reports or the project's
scripts on the same database. Every path through a macro rests on its
typical-only Liberty view, so those figures are estimates.

| target | specification | base (r13, 1e4edca) | eco1 (r13, 9827628) | eco2 (r09, b53dfe7) |
|---|---|---|---|---|
| clock, `func` at SS 0.63 V 100 C | 1250 ps, 35/10 ps uncertainty, 5% OCV | setup +38.3 ps (sign-off) | +37.9 ps (sign-off) | setup +49.6 ps (sign-off) |
| hold, both modes | not negative at any corner | +3.8 ps at FF, +8.2 at TT, +15.2 at SS (sign-off) | +3.9 ps at FF, +8.0 at TT, +15.0 at SS (sign-off) | +4.0 ps at FF, +10.6 at TT, +16.8 at SS (sign-off) |
| scan shift | 10 ns | setup +453.1 ps (sign-off); hold as `func` | setup +453.1 ps (sign-off) | setup +453.7 ps (sign-off); chain 6 at 877 flops, SCAN PASS (`make eco2-scan`) |
| issue loop margin for strict ordering | 40 ps | +94.1 ps (`make check-design`) | +94.7 ps with the ordering term (`make check-design`) | +73.1 ps (`make check-design`) |
| request throughput | 1000 lines per 1000 cycles | 1000, also with each line's latency spread by +-40 cycles (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) |
| response throughput | 1000 lines per 1000 cycles | 1000, and 1000 with the +-40 spread (sign-off bench) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) | 1000, and 1000 with the spread (sign-off bench of the patched RTL) |
| tracker entries | 40 to 64, nearest 50,000 placed cells | 40; 52,464 synthesized cells, 62,966 after routing with the tree and repairs (sign-off) | 40; 52,534 in the patched base netlist, 63,036 after routing (sign-off) | 40; 52,518 in the patched base netlist, 61,590 after routing (sign-off) |
| late change size | at most 150 cells added and 400 moved | not a late change | 70 added, 0 moved, 0 removed; 1 resized by its threshold-voltage step (sign-off) | 55 added, 1 removed, 0 moved (sign-off); 3 resized by its threshold-voltage step |
| outline | 1.6:1 at 46% starting utilization | die 277.44 x 173.40 um (48,108 um2), 47.6% at placement | same outline (sign-off frozen check) | same outline (sign-off frozen check, 5 of 5) |
| SLVT share | at most 25% of cells | 9.7% of 62,966 (`make check-design`) | 9.8% of 63,036 (`make check-design`) | 7.4% of 61,590 (`make check-design`) |
| M7 kept free | a third of the tracks | 34.0% kept by the floorplan, 80.6% free of any M7 shape after routing | 80.4% free after routing (`make check-design`) | 81.6% free after routing (`make check-design`) |
| macros' clock lead at FF | about 60 ps, 40 to 80 | 73 ps (`make check-design`; 84.9 ps before the repair stage's threshold-voltage step) | 73 ps (`make check-design`) | 78 ps (`make check-design`) |
| clock skew at the registers | reported | 48 ps at FF, 82 ps at SS (`make check-design`); clock slew at most 40.8 ps (sign-off) | 48 ps at FF, 82 ps at SS; clock slew at most 41.0 ps (sign-off) | 60 ps at FF, 87 ps at SS; clock slew at most 44.4 ps (sign-off) |
| data slew | 320 ps at SS | no pin over, worst 290.1 ps (sign-off) | no pin over, worst 290.1 ps (sign-off) | no pin over (sign-off) |
| static IR drop | 3% per rail | 1.77% (sign-off) | 1.77% (sign-off) | 1.77% VDD, 1.68% VSS (sign-off) |
| power | reported | 101.1 mW on the workload (sign-off) | 101.1 mW (sign-off) | 99.6 mW (sign-off) |
| DRC, LVS, routing | no error class beyond a stock block's | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) | all pass, 0 router markers (sign-off) |
| equivalence, gate simulation | pass | pass, 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) | pass against the base netlist with the same change; 24 gate-level runs (sign-off) |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | 100% and 100% of the patched RTL (sign-off) | 100% and 100% of the patched RTL (sign-off) |
| mutants | 85% of 30, 70% of 20 in control | 100% and 100% in control (sign-off) | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 27 passed (r13, `signoff run signoff/hai.toml --record` at commit 1e4edca) | SIGNOFF PASS, 29 passed (r13, `signoff run signoff/hai_eco1.toml --record` at commit 9827628) | SIGNOFF PASS, 29 passed (r09, `signoff run signoff/hai_eco2.toml` at commit b53dfe7) |

The base revision's final database, `build/orfs/results/asap7/hai/repair`
as built in r13, is the one the late changes start from; eco1's column
comes from r13's eco1 on it. The database of the eco2 column was started
from r07's frozen base database instead, which the old machine took with
it (runs/r09_eco2_full_route.rst).

## Status

Closed: specification, interface with every timing rule that the bench
checks exactly, and review table (R1 to R14); the Murphi models of the
messages and of the issue pipeline with the commit register, the ingress
enable and (in the message model) `mesh_hold`, within five minutes each
(`make model`); the RTL with the fixes of R11 to R14; the self-checking
testbench with twelve runs, coverage and mutants in CI; the flow's closure
fixes (register-file grid, scan order by clock branch, scan_out buffers at
stitching, a built scan-enable tree, x4 clock gates and a gated/free balance,
input-port hold margin, registers moved off clock trunks, a 15% slew margin);
the repair stage on the routed database (hold, slew and clock connections,
registers far from their clock leaf moved to a nearer leaf, a fresh route of
the whole block, then threshold-voltage swaps for hold and for the macros'
clock lead on the new wires); the base flow's own fixes for what that
stage mended (far registers moved by the tree hook, long wires split at
placement and after global route, threshold-voltage swaps before any edit,
a route only for changed nets); `make signoff` keyed step by step, so that
it resumes over a session's end; **the base revision, signed off**
(SIGNOFF PASS, run r13, commit 1e4edca) on a database built by that target
from an empty build folder without a second route, with the project's own
checks passing on it, its release run passing and its views built; the
late changes' RTL patches, benches, coverage and mutants (eco1 strict
ordering, eco2 poison reporting); **eco1, signed off** (SIGNOFF PASS, run
r13 on the base above, commit 9827628: 70 cells added, 0 moved; before that
run r07) with `make eco1-check` proved, the project's checks passing on its
final database and its views built; **eco2, signed off** (SIGNOFF PASS, run r09:
55 cells added, 1 removed, 0 moved, routed on the whole block from the
frozen database) with `make eco2-check` proved, SCAN PASS at the new chain
length, the project's checks passing and its views built.

Open:

- The held route (`ECO_ROUTE = held`, `REPAIR_ROUTE = held`) routes only the
  changed nets, with every other net held as fixed special wiring, at 5 to
  15 GB instead of 33 GB, but not faster (eco2: 1 h 49 min at 6 threads).
  Its results fail the sign-off's routing rules: its router does not judge
  corner spacing between new and held wires (r08; again in r09's trial with
  the router's patches now held, 245 corner-spacing markers), nor held
  wires that cross a new cell (two LVS shorts at a new flop in r08 and in
  r09's trial). Held nets over new cells are now released (commit f0dca74,
  not yet run in a route). The corner-spacing class still needs a rule
  check of the spliced result that feeds the next round; until then the flow
  routes the whole block by default. Its own checks' bad inputs fail as
  they should (`make case-held-markers case-held-splice`).
- Release 1.1 is not made. Run r13's build folder was lost with the
  machine it ran on, before eco1's release run and eco2's final steps
  ended, so its databases (the base's, eco1's and eco2's) are gone and its
  sign-offs stand on a build that no longer exists. Run r14
  (runs/r14_release_build.rst) is `make signoff` again from an empty build
  folder, started at 089b685. Run r13 was the first one-run build meant for
  it:
  `make signoff` from an empty build folder, keyed step by step, started at
  a01054d and resumed over session ends (runs/r13_release_build.rst). At
  this commit it had made and signed off the base (record and release
  runs, checks, views) and eco1 (record run, checks, views; its release run
  was running), and routed eco2 on the same base (0 markers after one
  DRT-1231 stop). eco1's release run, eco2's final step, its checks, views
  and both sign-off runs remain (about 1 h 30 min); `make signoff` resumes
  them. Restarts in the project checkout found one fault of the keyed
  steps, fixed at 6d96583: a finish step wrote its threshold-voltage swaps
  into its own keyed input, so a restart redid it; and one of memory,
  fixed at 6cd0929: a route beside a sign-off run at six jobs went over
  the machine's 48 GB, so the two now share a lock.
- Release 1.0's signed-off databases (r07, r09) were built in stages and
  are gone; eco2's column is still r09's.
- What r11's repair stage mended is now mended at its cause in the base
  flow, as far as r13 shows so far: registers over 30 um from their clock
  leaf's driver move to a nearer leaf in the tree hook (none over 60 um
  after it, worst 49.1 um, against 110.8 um as built); wires over 100 um
  are split after placement's resize and after the global route's setup
  repair, since extraction lumps a long run's coupling at its far end (r11's
  worst data slew, 333 ps on a 148 um run estimated at 232); and the repair
  stage runs its threshold-voltage swaps first, which need no route (on
  r10's base they took hold from -7.46 to +4.03 ps), then edits and routes
  only when something is left; in r13 it found nothing to edit or route.
  The macros' clock lead is not mended at its cause. Aimed at 35 ps on
  estimates (extraction had added 25 ps in r10), the edge macros found no
  tree net of that time near them and their clock spread over 156 to 260
  ps, so the hook aims at 60 ps again. Its macros' clock buffers stand up
  to 180 um from their macros, and the placement estimate reads those long
  branches about twice as slow as extraction (160 against 75 ps for 162
  um), so the routed lead read 84.9 ps in r13. The repair stage's
  threshold-voltage step trims it without a route: the macros' buffers take
  the regular threshold (81.0 ps), and then 1,566 register clock buffers
  the super-low threshold (72.6 ps, setup +40.0 to +33.8 ps at that step's
  view). Buffers near the macros, or a delay element in their branches,
  were not tried.
- The repair stage's route is now a fresh route of the whole block from the
  global route's guides (`REPAIR_ROUTE = fresh`): the route from the kept
  wires stopped on DRT-1231 at untouched flops' scan pins in r05 and twice
  in r10. On the second r10 stop's pin, the kept wire ended 0.97 um from
  the pin's preferred access point; that the access points computed again
  on the edited database no longer held the wire's end was not shown, since
  the database keeps only each pin's preferred point
  (runs/r11_repair_fresh_route.rst). The late changes' routes still start
  from the kept wires (`ECO_ROUTE = full`); their sign-off freezes the
  clock tree against the base, and whether a fresh route keeps that check
  has not been tried.
- The whole `make signoff` is longer than one session. Its three detailed
  routes of the whole block (the base's, eco1's and eco2's) need 28 to 33
  GB each, at 6 threads as at 12 (r13's record: pass 0 at 6 threads took 54
  min 56 s and 28.2 GB), so they cannot run side by side in 48 GB; one
  revision's sign-off runs beside each late change's route instead. The
  first pass's 19,611 markers follow the cell area and sit mostly on M2 and
  M3, between routes or at pins, so placement was left as it is. From
  r13's measured steps (base 2 h 33 min, repair stage 23 min, eco1's edit
  5 min, the repair stage's final steps 18 min), the late changes' earlier
  routes (1 h 21 min and 1 h 24 min, r07 and r09) and eco2's sign-off
  alone at the end (about 1 h 30 min), a whole run is about 8 hours
  against the seven hours aimed at, an hour over, set by the three routes
  one after another.
  The keyed steps carry the run over a session's end.

`hai` is one flat level, so the requirement of flat timing across a hierarchy
does not apply to it.

## Release 1.0

Release 1.0 is commit fa3560a, tagged `v1.0`. Signed off, each with SIGNOFF PASS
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
Verilog, KLayout, and Rumur for `make model` (Debian package `rumur`).

## Test command

`.ci/run` installs what is missing and runs:

    make ci

It runs `signoff run signoff/hai.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation, the flow through global placement with its
checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, and the
floorplan and scan check. `env -i PATH=$PATH bash .ci/run` passed on a
clean clone of commit 6d96583 (5 passed, 0 failed, 21 min 30 s) with an
empty HOME, beside run r13's repair stage, and before that on 83a5f67 (25
min 40 s) and a01054d (30 min 45 s). Later commits change the order and
locking of `make signoff`'s sign-off steps, which CI does not run, and the
run records.

`make signoff` rebuilds everything from the sources: the base flow stage by
stage (synthesis, floorplan, placement, clock tree, global route, detailed
route, final report and GDS), its repair stage, the two late changes on the
repaired base one after the other, and both sign-off runs (`--record`, then
`--release`), the project's checks and the views of each revision, the
base's beside eco1's edit and route and eco1's beside eco2's. A route of
the whole block (28 to 33 GB) and a sign-off run never run side by side:
they take one lock, and the checks, views, edits and final steps run beside
either. Each step is keyed by the content of its
inputs (`scripts/stage.sh`): a step whose inputs equal those of its last
success is kept, so a `make signoff` in a new checkout with the build folder
kept resumes at the step that did not end. The steps' keys, times and peak
memory go to `build/signoff_times.txt`. It is outside CI. Run r13
(runs/r13_release_build.rst) is the first such run, from an empty build
folder at commit a01054d.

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
