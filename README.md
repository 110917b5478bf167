# Ceduna-HAI

Ceduna-HAI is the I/O home-agent interleaver of one I/O stack of a 40-tile mesh
server processor. It splits requests of up to 256 bytes from the I/O agent into
64-byte lines, hashes each line to a home slice (one of 40) and a DDR5 channel
(one of 8), issues the lines into the mesh under slice and channel credits,
re-merges read data in eight SRAM macros and returns it to the I/O agent, at
one line a cycle each way (51.2 GB/s at 800 MHz). It is one flat ASAP7 block,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed block](runs/hai_placed.png)

The specification is doc/spec.rst, the ports, packets and registers are in
doc/interface.rst, and the plan review's findings are in doc/design_review.rst.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, `func` at SS 0.63 V 100 C | 1250 ps, 35/10 ps uncertainty, 5% OCV | placed WNS +145.3 ps, TNS 0 (64 entries, ideal clock) | r01, 21ebbd8 |
| scan shift | 10 ns | placed setup +448.9 ps (64 entries) | r01, 21ebbd8 |
| request throughput | 1000 lines per 1000 cycles | 1000 at a 160-cycle round trip, 40 entries | bench, 4e46b5e |
| response throughput | 1000 lines per 1000 cycles | 1000 at a 160-cycle round trip, 40 entries | bench, 4e46b5e |
| tracker entries | 40 to 64, nearest 50,000 placed cells | 40 (54,355 placed cells at 64) | r01, 4e46b5e |
| placed utilization | 46% at the start | 47% (64 entries) | r01, 21ebbd8 |
| SLVT share | at most 25% of cells | 6.3% after placement (64 entries) | r01, 21ebbd8 |
| static IR drop | 3% per rail | not yet measured | |
| routing | M1 to M7, a third of M7 kept free | not yet routed | |

Figures that rest on the macros' typical-only Liberty view are estimates.

## Status

Closed: specification, interface and review table; the Murphi models of the
messages and of the issue pipeline (`make model`); the RTL at
`TRACKER_ENTRIES` 40; the self-checking testbench with twelve runs, all
passing on the RTL; the flow through detailed placement with the scan swap,
the floorplan, pin and power-grid scripts.

Open: clock tree, routing, GDS and the full sign-off run; coverage and mutants
in CI are measured but the figures are not yet recorded here; the hand-off
views (LEF, Liberty, SPEF) are not yet written by the Makefile.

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
