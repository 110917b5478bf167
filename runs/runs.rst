Runs
====

Each row is one run of the flow. Setup slack is ``func`` at SS, hold is
``func`` at FF, both from the flow's own reports unless the row or the record
says sign-off. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - 21ebbd8
     - detailed placement
     - +145.3
     - 0
     - -17.3 (before the tree)
     - not routed
     - not routed
     - 8,650
   * - r02
     - 10e4127
     - detailed route, third pass, ended
     - +49.8 at global route
     - 0
     - +1.7 at global route
     - 0
     - 1,497 when ended (17,906 after the first pass)
     - 7,766 placed (49,263 cells)
   * - r03
     - 7ac9d38
     - detailed route, fill, GDS, full sign-off
     - +64.9 (sign-off), +7.9 (flow)
     - 0
     - -5.6 (sign-off, 14 endpoints)
     - 0
     - 4 routing markers; DRC deck clean
     - 8,811 (sign-off)
   * - r03 ECO
     - a6c0d8d
     - detailed route, third pass, stopped (DRT-1231)
     - not timed
     -
     - not timed
     - 0
     - 493 after the second pass
     - 127 cells changed
   * - r04
     - c92cc73
     - global route
     - +5.7 at global route
     - 0
     - +5.0 at global route
     - 0
     - not routed
     - 10,244 (65,884 cells)
   * - r05
     - 6127d8f
     - detailed route, final report, GDS, full sign-off of the flow's database
     - +35.2 (sign-off), +36.9 (flow), +14.5 at global route
     - 0
     - -6.4 (sign-off, 17 endpoints), +5.0 at global route
     - 0
     - 0 routing markers; DRC deck clean
     - 9,808 (sign-off, 61,390 cells)
   * - r06
     - d989673
     - global route (clean rebuild, stopped before detailed routing)
     - +3.3 at global route
     - 0
     - 1,387 hold buffers at global route
     - 0
     - not routed
     - not measured
   * - r07 base
     - d989673, 98c6060
     - repair stage on r05's final database, final report, GDS, full sign-off
     - +32.6 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 routing markers; DRC deck clean; SIGNOFF PASS
     - 9,823 (sign-off, 61,536 cells)
   * - r07 eco1
     - 133d934, 98c6060
     - eco1 on the repair stage's database, final report, GDS, full sign-off
     - +32.2 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 routing markers; DRC deck clean; SIGNOFF PASS
     - 9,829 (sign-off, 61,606 cells; 70 added, 0 moved)
   * - r07 eco2
     - 133d934
     - eco2 edit; detailed route stopped by the out-of-memory killer
     - not timed
     -
     - not timed
     - 0
     - not routed
     - 54 cells added
   * - r08 eco1
     - cf88fd5
     - eco1 on the frozen base, held route (two rounds), final report, GDS,
       full sign-off
     - +24.0 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 181 router markers, 49 DRC deck markers (corner spacing); SIGNOFF FAIL
     - 9,829 (sign-off, 61,606 cells; 70 added, 0 moved)
   * - r08 eco2
     - fe8f101, cf88fd5
     - eco2 on the frozen base; whole-die route stopped by hand after 3
       passes; held route (two rounds), final report, GDS, full sign-off
     - +29.1 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 310 router markers, 108 DRC deck markers, 2 LVS shorts; SIGNOFF FAIL
     - 9,830 (sign-off, 61,590 cells; 55 added, 1 removed, 0 moved)
   * - r09 eco2
     - 3b5ee1b, b53dfe7
     - eco2 on the frozen base, route of the whole block (1 h 21 min, 32.7
       GB), final report, GDS, full sign-off
     - +49.6 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS
     - 9,830 (sign-off: 9,829.6; 61,590 cells; 55 added, 1 removed, 0 moved)
   * - r10 base
     - 9c3a62c
     - ``make signoff`` from an empty build folder: synthesis to the final
       report and GDS (3 h 10 min 39 s)
     - +18.50 (flow), +3.29 at global route
     - 0
     - -10.12 (flow, against the flow constraints' 10 ps input margin)
     - 0
     - 0 router markers after the 7th pass (1 h 50 min, 33.3 GB); no
       sign-off
     - 9,868 (flow, 62,185 cells)
   * - r10 repair
     - 9c3a62c
     - repair stage on r10's final database: edit (84 hold buffers, 1 slew
       driver upsized); detailed route stopped twice on DRT-1231, third
       attempt stopped by hand
     - not reached
     -
     - +4.04 (the edit's own, per-corner parasitics)
     - 0
     - not routed to the end
     - not measured
   * - r11 repair
     - ebb2b8b (sign-off at 16dff7b)
     - repair stage on r10's final database with a fresh route of the
       whole block (1 h 33 min, 32.6 GB, 0 markers after the 8th pass, no
       DRT-1231); 85 hold buffers, 5 registers to a nearer clock leaf;
       full sign-off
     - +22.0 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS; macros'
       clock lead 81 ps (project check, 40 to 80)
     - 9,877 (sign-off: 9,876.5; 62,270 cells)
   * - r11 lead
     - 3b64d52
     - r11's repaired database through the threshold-voltage step again:
       the ten macros' clock buffers to the regular threshold (lead 77.1
       ps); final report, GDS, full sign-off
     - +38.0 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS; every project check passes
     - 9,877 (sign-off: 9,876.5; 62,270 cells)
   * - r13 base
     - a01054d (tree at ece5e52)
     - ``make signoff`` from an empty build folder, keyed by step:
       synthesis to the final report and GDS in 2 h 33 min (route 1 h 25
       min, 33.1 GB, 7 passes); long wires split at 100 um; far registers
       moved by the tree hook
     - +33.99 (flow), +4.89 at global route
     - 0
     - -8.04 (flow, against the flow constraints' 10 ps input margin)
     - 0
     - 0 router markers after the 7th pass
     - 10,178 (flow, 68,262 instances)
   * - r13 repair
     - 6d3b18e (sign-off at 1e4edca)
     - repair stage on r13's final database without a route:
       threshold-voltage swaps only (macros' clock buffers, 1,566 register
       clock buffers, 83 hold swaps); the edit changed nothing; full
       sign-off
     - +38.3 (sign-off)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 27 passed;
       every project check passes (macros' clock lead 73 ps)
     - 10,023 (sign-off: 10,023.5; 62,966 cells)
   * - r13 eco1
     - 34ff69f (edit at 6d96583; sign-off at 9827628 and later)
     - eco1 on r13's repaired base by ``make signoff``: edit (70 added, 0
       moved), route of the whole block from the kept wires (1 h 7 min,
       32.4 GB, 5 passes), threshold-voltage step (1 swap), ``make
       eco1-check`` proved; full sign-off
     - +37.9 (sign-off)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed;
       every project check passes (issue loop +94.7 ps)
     - 10,029 (sign-off; 63,036 cells)
   * - r14 base and repair
     - 089b685 (sign-off at cd0c43d, same inputs)
     - ``make signoff`` from an empty build folder, run through: the base
       flow in 1 h 8 min (route 36 min 53 s, 31.6 GB, the same 7 passes as
       r13), the repair stage without a route; byte for byte r13's final
       database; record and release runs
     - +38.3 (sign-off)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 28 passed,
       release run 29; every project check passes
     - 10,023 (sign-off; 62,966 cells)
   * - r14 eco1
     - 089b685 (sign-off at cd0c43d)
     - eco1 on r14's repaired base: edit (70 added, 0 moved), route from
       the kept wires (32 min 30 s, 32.6 GB), 1 swap, ``make eco1-check``
       proved; record and release runs
     - +37.9 (sign-off)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed,
       release run 30; every project check passes (issue loop +94.7 ps)
     - 10,029 (sign-off; 63,036 cells)
   * - r14 eco2
     - 089b685 (sign-off at cd0c43d)
     - eco2 on r14's repaired base: edit (55 new, 1 removed, 0 moved),
       route from the kept wires (one DRT-1231 stop, second attempt clean;
       66 min 30 s with the wait, 31.8 GB), no swap, ``make eco2-check``
       proved, ``make eco2-scan`` SCAN PASS; record and release runs
     - +35.2 (sign-off)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed,
       release run 30; every project check passes (issue loop +90.2 ps)
     - 10,030 (sign-off; 63,020 cells)
   * - r15 trial
     - bd52628
     - 78 spare islands (956 cells) added to a copy of r14's repaired
       base, route from the kept wires (35 min 11 s, about 32 GB), final
       report and GDS; no threshold-voltage swap. Sign-off structure,
       equiv, rtl, gatesim and lvs pass, frozen names the added flops
       (runs/r15_spare_trial.rst); SCAN PASS
     - +40.5
     - 0
     - not read
     - 0
     - 0 router markers
     - not read
   * - r15 trial eco2
     - 3ee47d8 (edit), held route
     - eco2 from spares on the trial's database (65 spare gates, 5 spare
       flops, 0 cells changed), the changed nets alone by the held route,
       final report and GDS, to read the sign-off's frozen, equivalence and
       timing checks before the release build
     - +9.1 (sign-off; ``ioa_rsp_ready`` to ``u_tracker.free_any``)
     - 0
     - -23.3 (sign-off, FF; a trial spare flop's scan input, not hold-repaired)
     - 0
     - not checked (held route); frozen (base_layers, clock_tree, pins,
       outline, ports) and equiv pass
     - not read
   * - r15
     - bd52628 to 2b7c65e
     - release 1.2 build from an empty build folder: base with 78 spare
       islands routed (40 min 08 s, 32.2 GB), repaired without a route,
       project's checks and views; eco1's first route attempt stopped on
       DRT-1231; lost with its machine before any sign-off run ended
       (runs/r15_release_build.rst)
     - not read
     - not read
     - not read
     - 0
     - 0 router markers at the base
     - not read (63,740 cells)
   * - r16
     - 9f94046
     - release 1.2 build, base: spare islands (956 cells, 98 flops), route
       38 min 21 s at 31.9 GB, repair stage with threshold-voltage swaps
       only; record and release runs (runs/r16_release_build.rst)
     - +31.6 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 28 passed,
       release run 29; every project check passes (issue loop +114.4 ps)
     - 10,133 (sign-off; 63,740 cells)
   * - r16 eco1
     - 9f94046
     - eco1 on r16's repaired base: edit (70 added, 0 moved), route from
       the kept wires (three attempts, two DRT-1231 stops; 80 min 19 s with
       the waits, 31.9 GB), 2 swaps, ``make eco1-check`` proved; record and
       release runs
     - +31.4 (sign-off)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed,
       release run 30; every project check passes (issue loop +112.3 ps)
     - 10,139 (sign-off; 63,810 cells)
   * - r16 eco2
     - 9f94046 to c34f51e
     - eco2 from the spares of r16's base: 65 spare gates and 5 spare flops
       connected, 0 cells changed, route of the whole block from the kept
       wires (two DRT-1231 stops in its first start; one clean attempt at
       c34f51e, 24 min 47 s, 31.8 GB), no threshold-voltage step, ``make
       eco2-check`` proved, ``make eco2-scan`` SCAN PASS; changed layers M1
       to M7 and V1 to V6; record and release runs
     - +22.6 (sign-off)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed,
       release run 30; ``frozen`` 5 of 5 against the base; every project
       check passes (issue loop +114.1 ps)
     - 10,133 (sign-off; 63,740 cells)
   * - r16 eco12
     - c34f51e to f1f6fe9
     - eco12 from eco1's spares on r16's eco1: 65 spare gates and 5 spare
       flops connected, 0 cells changed, route from the kept wires (one
       attempt, 23 min 37 s, 32.0 GB), final step with eco1's fill kept,
       ``make eco12-check`` proved, ``make eco12-scan`` SCAN PASS, changed
       layers M1 to M7 and V1 to V6, project's checks pass; the machine
       stopped during its record run, so no sign-off verdict
     - not read
     - 0
     - not read
     - 0
     - 0 router markers in the route's last pass; no sign-off run ended
     - not read (63,810 cells)
   * - r17
     - 52c838a
     - release 1.2 build from an empty folder, run through in 4 h 31 min
       (runs/r17_release_build.rst); base: route 37 min 28 s at 31.8 GB,
       repair stage with threshold-voltage swaps only, final database as
       r16's (sha256 7a56e8b1); record and release runs
     - +31.6 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 28 passed,
       release run 29; every project check passes (issue loop +114.4 ps)
     - 10,133 (sign-off; 63,740 cells)
   * - r17 eco1
     - 52c838a
     - eco1 on r17's base: 70 added, 0 moved; route from the kept wires in
       one attempt with the three listed flops stripped (27 min 03 s, 32.0
       GB); ``make eco1-check`` proved; record and release runs
     - +31.4 (sign-off)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed,
       release run 30; every project check passes (issue loop +112.3 ps)
     - 10,139 (sign-off; 63,810 cells)
   * - r17 eco2
     - 52c838a
     - eco2 from r17's base's spares: 65 spare gates, 5 spare flops, 0
       cells changed; route in one attempt (23 min 55 s, 32.3 GB); proved,
       SCAN PASS; changed layers M1 to M7 and V1 to V6; record and release
       runs
     - +22.6 (sign-off)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed,
       release run 30; ``frozen`` 5 of 5 against the base; every project
       check passes (issue loop +114.1 ps)
     - 10,133 (sign-off; 63,740 cells)
   * - r17 eco12
     - 52c838a
     - eco12 from r17's eco1's spares: 65 spare gates, 5 spare flops, 0
       cells changed; route in one attempt (22 min 57 s, 31.8 GB); eco1's
       fill kept; proved, SCAN PASS; changed layers M1 to M7 and V1 to V6;
       record and release runs
     - +23.2 (sign-off)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed,
       release run 30; ``frozen`` 5 of 5 against eco1; every project check
       passes (issue loop +111.9 ps)
     - 10,139 (sign-off; 63,810 cells)
   * - r18
     - 3519f16 to 3ba3f1a
     - the four revisions with the arrival-cycle checks (RTL 2953804), from
       an empty folder, resumed twice in the same folder
       (runs/r18_arrival_build.rst); base: route 51 min 44 s at 32.1 GB,
       repair stage with 1 slew driver, 13 hold buffers and a fresh route
       (53 min 16 s); record run
     - +29.3 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 28 passed;
       every project check passes (issue loop +41.1 ps)
     - 10,139 (sign-off; 63,717 cells)
   * - r18 eco1
     - 27adaf7
     - eco1 on r18's base with the free-entry flag as change point: 70
       added, 0 moved; route in one attempt with the three listed flops
       stripped; ``make eco1-check`` proved; record run
     - +29.2 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed;
       issue loop check fails (+38.9 ps)
     - 10,144 (sign-off; 63,787 cells)
   * - r18 eco2
     - 3ba3f1a
     - eco2 from r18's base's spares: 65 spare gates, 5 spare flops, 0
       cells changed; route in one attempt; the base's fill put back by the
       final step; proved, SCAN PASS; changed layers M1 to M7 and V1 to V6;
       record run
     - +27.1 (sign-off)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed
       (the first record run, before the fill was put back, failed
       ``frozen`` base_layers); issue loop check fails (+38.0 ps)
     - 10,139 (sign-off; 63,717 cells)
   * - r18 eco12
     - 27adaf7
     - eco12 from r18's eco1's spares: 65 spare gates, 5 spare flops, 0
       cells changed; route in one attempt; proved, SCAN PASS; changed
       layers M1 to M7 and V1 to V6; record run
     - +28.9 (sign-off)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 passed;
       ``frozen`` 5 of 5 against eco1; issue loop check fails (+38.1 ps)
     - 10,144 (sign-off; 63,787 cells)
   * - r19a
     - 7d884a9
     - the four revisions with the issue loop's budget, first start from an
       empty folder (runs/r19_loop_budget_build.rst); base repaired with 12
       hold buffers and a fresh route; record run; stopped by hand
     - +55.9 (sign-off)
     - 0
     - -4.9 (sign-off, FF)
     - 0
     - SIGNOFF FAIL, 26 passed (hold behind the entries' clock gates, 4
       pins over the slew limit); issue loop +64.1 ps
     - not recorded
   * - r19
     - 252f50b
     - the four revisions with the issue loop's budget, third start from an
       empty folder, run through in one go, 09:23 to 14:19
       (runs/r19_loop_budget_build.rst); base: route 44 min 49 s at 31.5
       GB, repair stage with 40 swaps and no route; record and release runs
     - +25.6 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 28 and 29
       passed; every project check passes (issue loop +81.3 ps)
     - 10,137 (sign-off; 63,704 cells)
   * - r19 eco1
     - 252f50b
     - eco1 on r19's base: 70 added, 0 moved; route in one attempt; 11
       swaps for hold; proved; record and release runs
     - +25.4 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 and 30
       passed; issue loop +77.4 ps
     - 10,142 (sign-off; 63,774 cells)
   * - r19 eco2
     - 252f50b
     - eco2 from r19's base's spares: 65 spare gates, 5 spare flops, 0
       cells changed; route in one attempt; the base's fill put back;
       proved, SCAN PASS; changed layers M1 to M7 and V1 to V6
     - +23.8 (sign-off)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 and 30
       passed; ``frozen`` 5 of 5; issue loop +79.3 ps
     - 10,137 (sign-off; 63,704 cells)
   * - r19 eco12
     - 252f50b
     - eco12 from r19's eco1's spares: 65 spare gates, 5 spare flops, 0
       cells changed; route in one attempt; proved, SCAN PASS; changed
       layers M1 to M7 and V1 to V6
     - +24.0 (sign-off)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 router markers, DRC deck and LVS clean; SIGNOFF PASS, 29 and 30
       passed; ``frozen`` 5 of 5 against eco1; issue loop +76.8 ps
     - 10,142 (sign-off; 63,774 cells)
