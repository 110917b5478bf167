# Ceduna-HAI

Ceduna-HAI is the I/O home-agent interleaver of one I/O stack of a 40-tile mesh
server processor. It splits requests of up to 256 bytes from the I/O agent into
64-byte lines, hashes each line to a home slice (one of 40) and a DDR5 channel
(one of 8), issues the lines into the mesh under slice and channel credits,
re-merges read data in eight SRAM macros and returns it to the I/O agent, at
one line a cycle each way (51.2 GB/s at 800 MHz). It is one flat ASAP7 block,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed block](runs/hai_placed.png)

The placed block of run r02: the four macro columns with their channels, the
register files in the tracker region, and the M7 stripes kept for the mesh.

The specification is doc/spec.rst, the ports, packets and registers are in
doc/interface.rst, and the plan review's findings are in doc/design_review.rst.

## Targets and results

The RTL is frozen at commit 4e46b5e with `TRACKER_ENTRIES` at 40. Timing
figures are the flow's own (`make timing-report`), not sign-off's, and every
path through a macro rests on its typical-only Liberty view, so those are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, `func` at SS 0.63 V 100 C | 1250 ps, 35/10 ps uncertainty, 5% OCV | setup +49.8 ps, TNS 0 at global route | r02, 10e4127 |
| hold, `func` at FF | not negative | +1.7 ps at global route | r02, 9dbef86 |
| scan shift | 10 ns | setup +453 ps, hold +5.0 ps at global route | r02, 10e4127 |
| issue loop margin for strict ordering | 40 ps | +49.8 ps at global route | r02, 10e4127 |
| placed timing | within 5% of the period (-62 ps) | +153.0 ps | r02, c74a31c |
| request throughput | 1000 lines per 1000 cycles | 1000 at a 160-cycle round trip | bench, 4e46b5e |
| response throughput | 1000 lines per 1000 cycles | 1000 at a 160-cycle round trip | bench, 4e46b5e |
| tracker entries | 40 to 64, nearest 50,000 placed cells | 40, with 49,263 placed cells | r01 and r02, c74a31c |
| outline | 1.6:1 at 46% starting utilization | die 272.28 x 170.175 um, core 268.22 x 165.78 um | r02, c74a31c |
| SLVT share | at most 25% of cells | 6.3% after placement | r02, c74a31c |
| M7 kept free | a third of the tracks | 33.8% | r02, c74a31c |
| macros' clock lead at FF | about 60 ps | 60 ps (138 to 155 ps against 206) | r02, 8ba9686 |
| static IR drop | 3% per rail | not measured yet | |
| coverage | 90% of lines and branches | 100% and 100% | signoff --only coverage, d400157 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | signoff --only mutants, d400157 |

## Status

Closed: specification, interface and review table; the Murphi models of the
messages and of the issue pipeline (`make model`); the RTL, frozen at
`TRACKER_ENTRIES` 40; the self-checking testbench with twelve runs, all
passing on the RTL, with coverage and mutants in CI; the flow through global
route with the scan chains, the early macro clock and hold repair in both
modes; the project's own checks (floorplan and scan, scan shift, four-state
reset, final-database targets).

Open: the design is not signed off. Detailed routing of r02 was ended at its
third pass with 1,497 violations, before a routed database was written, so no
GDS, no full sign-off run and no IR, power, DRC or LVS figure exists yet
(runs/r02_frozen_40_entries.rst). The hand-off views (`make views`) have been
written only from a placed database. The two late changes (strict ordering
and poison reporting) have not started.

`hai` is one flat level, so the requirement of flat timing across a hierarchy
does not apply to it.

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
floorplan and scan check. `make signoff` rebuilds the block to GDS and runs the
whole sign-off and the project's own checks, outside CI.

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
| runs/ | runs table and run records |
