# Ceduna-HAI

Ceduna-HAI is the I/O home-agent interleaver of one I/O stack of a 40-tile mesh
server processor. It splits requests of up to 256 bytes from the I/O agent into
64-byte lines, hashes each line to a home slice (one of 40) and a DDR5 channel
(one of 8), issues the lines into the mesh under slice and channel credits,
re-merges read data in eight SRAM macros and returns it to the I/O agent, at
one line a cycle each way (51.2 GB/s at 800 MHz). It is one flat ASAP7 block,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed block](runs/r16_base_routed.png)

The base revision's final database from run r16 (release 1.2), filler cells
left out: the four read buffer macro columns with their channels, the two
register files at the centre, the M7 stripes kept for the mesh, and the 78
spare islands in green (`make layout-image
FLOW_RESULTS=build/orfs/results/asap7/hai/repair LAYOUT_STAGE=6_final
LAYOUT_IMAGE=runs/r16_base_routed.png`).

The specification is doc/spec.rst, the ports, packets and registers are in
doc/interface.rst, the plan review's findings are in doc/design_review.rst,
and the four revisions are described in doc/revisions.rst.

## Targets and results

The RTL is frozen at commit 3f64ce2. Every column below comes from run r14
(runs/r14_release_build.rst): one `make signoff` from an empty build folder,
started at commit 089b685 and run through without a stop in 4 h 28 min. It
built the base flow, its repair stage (threshold-voltage swaps only, no
second route), eco1 and eco2 on the repaired base, and for each revision the
project's checks, the views, `signoff run ... -j 10 --record` and then
`signoff run ... -j 10 --release`. The sign-off runs ran with HEAD at
cd0c43d, whose inputs are those of 089b685 (only the run records and the
README differ). **All three revisions are signed off**: each record and
each release run gave SIGNOFF PASS. Figures marked (sign-off) are from the
record runs, the others from the flow's reports or the project's checks on
the same database. Every path through a macro rests on its typical-only
Liberty view, so those figures are estimates.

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

The base and eco1 came out of r14 byte for byte as in run r13 (the same
final database, sha256 20aab2b2 for the base, and the same figures), so
their rows of runs/signoff.csv did not change. eco2's rows were renewed: its
earlier column came from run r09 on run r07's base (setup +49.6 ps, 61,590
cells), a database that is gone.

![eco2's routed database](runs/r14_eco2_routed.png)

eco2's final database in r14, filler cells left out (`make layout-image
FLOW_RESULTS=build/orfs/results/asap7/hai/eco2 LAYOUT_STAGE=6_final
LAYOUT_IMAGE=runs/r14_eco2_routed.png`). The picture at the top is the base
of r13, made again from r14's base database byte for byte the same, as is
runs/r13_eco1_routed.png for eco1.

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
it resumes over a session's end; **Release 1.1** (below): the base, **eco1**
(strict ordering, 70 cells added, 0 moved) and **eco2** (poison reporting,
55 added, 1 removed, 0 moved) built by one `make signoff` from an empty
build folder (run r14) and each signed off there with SIGNOFF PASS on its
record and its release run, `make eco1-check` and `make eco2-check` proved,
SCAN PASS at eco2's chain length, the project's checks passing on every
final database and every revision's views built.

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
- Resume, seen both ways in r14 (runs/r14_release_build.rst). A restart in
  a new checkout at 0272d9b, with a copy of the build folder and a comment
  added to flow/scripts/repair_edit.tcl, kept every step of the base flow
  and made the repair stage's edit again, which gave the same edited
  database, so its route was kept; but the edit's working copies bore the
  names of the route's output and of the final step's parasitics, so the
  edit overwrote the kept route's output and the final step was re-keyed.
  Fixed at 426c7d8 (the edit works in a variant folder of its own): the
  same restart in a new checkout at 426c7d8 with a fresh copy made the edit
  again and kept all 27 other steps, and so did `make signoff` at 426c7d8
  in the run's own build folder (3 min 19 s for the edit, then 13 s). Left
  open: the SDC that a step writes may list its derates in another order
  from one run to the next (seen on the floorplan's), so a redone step
  whose SDC is the next step's input re-keys every later step; the keys do
  not sort SDC lines.
- eco2's route stops once on DRT-1231 at `u_issue.line_q[0]$_SDFFE_PP0P_/SE`,
  a flop that the edit does not touch, in r13 and r14 alike (the run is
  repeatable); the second attempt with that flop's nets stripped routes
  clean. The cause was not worked out; it costs about 23 minutes a run.
- Release 1.0's signed-off databases (r07, r09) were built in stages and
  are gone (Release 1.0, below).
- What r11's repair stage mended is now mended at its cause in the base
  flow, as r13 and r14 show: registers over 30 um from their clock
  leaf's driver move to a nearer leaf in the tree hook (none over 60 um
  after it, worst 49.1 um, against 110.8 um as built); wires over 100 um
  are split after placement's resize and after the global route's setup
  repair, since extraction lumps a long run's coupling at its far end (r11's
  worst data slew, 333 ps on a 148 um run estimated at 232); and the repair
  stage runs its threshold-voltage swaps first, which need no route (on
  r10's base they took hold from -7.46 to +4.03 ps), then edits and routes
  only when something is left; in r13 and r14 it found nothing to edit or
  route.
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
- Time and memory. r14's whole `make signoff` took 4 h 28 min from an
  empty build folder on this machine (15 cores, 48 GiB), within one
  session; the same steps took about 2.5 times as long on r13's machine
  (about 8 hours with its stop, from r13's measured steps). Its three
  detailed routes of the whole block (36 min 53 s, 32 min 30 s, and 66 min
  30 s for eco2's with one DRT-1231 stop and a 15 minute wait) peak at 31.6
  to 32.6 GB, at 6 threads as at 12 (r13: pass 0 at 6 threads, 28.2 GB);
  the memory grows within the first pass from 3 to 23 GB as the router's
  workers run, and stays. A sign-off run at 10 jobs took the machine to
  about 21 GB in all, so a route and a sign-off run do not fit side by side
  and share a lock; steps waited for it about 1 h 30 min in all, while
  other work ran beside.
  The first pass's markers follow the cell area and sit mostly on M2 and
  M3, between routes or at pins, so placement was left as it is (r13).

`hai` is one flat level, so the requirement of flat timing across a hierarchy
does not apply to it.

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
clean clone of commit 426c7d8 (5 passed, 0 failed, 682 s) with an empty
HOME, and before that on 6d96583 (21 min 30 s on r13's machine). Later
commits change only the run records and the documents.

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
(runs/r13_release_build.rst) was the first such run, from an empty build
folder at commit a01054d, carried over three sessions and lost with its
machine; run r14 (runs/r14_release_build.rst), from an empty build folder
at 089b685, ran through in 4 h 28 min and made Release 1.1.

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
