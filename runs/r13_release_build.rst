Run r13: one make signoff from an empty build folder, keyed by content
======================================================================

Run r13 is ``make signoff`` from an empty build folder at commit a01054d,
the build meant for release 1.1: the base flow, its repair stage, the late
changes eco1 and eco2 made on the repaired base, and the checks, views and
sign-off runs of all three revisions. Every step is keyed by the content of
its inputs (scripts/stage.sh), so that a stop of the session ends only the
step that was running and the next ``make signoff`` at a commit with the
same inputs resumes there. Times, keys and peak memory are in
``build/signoff_times.txt``; this record copies them.

Changes to the base flow before the run
---------------------------------------

Each mends at its cause what the repair stage had to mend in r11 with a
second route of the whole block.

Far registers (589dec2). The clock-tree hook (cts_post.tcl) moves every
register more than 30 um from its leaf's driver to the leaf of the same
subtree whose driver is at most half as far, before the gated/free balance.
On r11's placed database (the same placement as r10's) the hook reported:

.. list-table::
   :header-rows: 1

   * - distance from the leaf's driver
     - 0-10 um
     - 10-20
     - 20-30
     - 30-45
     - 45-60
     - 60-90
     - over 90
     - worst
   * - as built by the tree builder
     - 12,331
     - 1,371
     - 130
     - 97
     - 16
     - 3
     - 2
     - 132.3 um
   * - after the move (19 registers moved)
     - 12,347
     - 1,373
     - 133
     - 89
     - 10
     - 0
     - 0
     - 49.6 um

The 99 registers still over 30 um sit in small gated trees (tracker entries
with two to four leaves) with no leaf half as far.

Macros' clock lead. The hook aims the macros' clock 60 ps ahead of the
registers' mean on placement estimates; it read 56 ps in r10, and
extraction 81 ps, against the design's window of 40 to 80 ps. Aiming at 35
ps from that 25 ps offset was tried twice in this run and dropped (see
"Three builds of the clock tree" below); the lead stays with the repair
stage's threshold-voltage step, which trims a lead over 70 ps.

Hold after extraction. OpenRCX's values fitted on r11's base SPEF (50,663
signal nets) match the flow's within 8% in capacitance on M2 to M6; the
flow's M2 to M4 resistance is 56%, 16% and 13% above the extractor's. With
the fitted values, estimated setup became up to 45 ps optimistic and slew
estimates lower, with no gain in hold, so the per-layer values stay. The
estimate's hold error over the endpoints under 15 ps has its 99th
percentile at 6.2 ps and its worst at 17.7 ps; the margin stays at 5 ps,
and the tail is left to the repair stage's threshold-voltage swaps, which
need no route (232e45b): run first on r10's base, they took hold from
-7.46 to +4.03 ps with 87 swaps and the macros' clock lead from 80.7 to
77.2 ps, with setup at +34.5 ps. A 14 ps margin would have cost 5,580
buffers and still left 11 endpoints below zero.

Data slew (a01054d). The worst pins sit on straight runs of 120 to 165 um
on M3 or M5 behind placement's repeaters. OpenRCX writes such a run as one
resistor with 79 to 85% of the net's coupling on its far node, so the
extracted slew is up to 1.9 times the estimate (``_77831_/B1``: 333 ps
extracted, 232 estimated), beyond any margin; no wire under 100 um read
over 281 ps. Wires over 100 um are now split after placement's resize
(resize_post.tcl) and again after the global route's setup repair, which
had merged 43 loads onto one read-buffer select net
(global_route_post.tcl). Trials on r11's databases: 728 and 754 buffers
(+0.6% and +0.7% of area), estimated setup +15.1 ps after the hook's own
setup repair.

Repair stage (232e45b). The threshold-voltage step runs first, on a copy
of the base's final database and parasitics; the edit then reads the flow
constraints without the estimate's input-hold margin, adds hold buffers
only when something else changed or an endpoint is still below zero, and
the route runs only when a net changed.

Route memory at 6 threads
-------------------------

One pass of a fresh route of the whole block at 6 threads (r11's repair
stage's edited database, every signal wire removed, ``detailed_route
-droute_end_iter 0`` under ``/usr/bin/time -v``): pass 0 took 54 min 56 s,
and the process peaked at 28.2 GB (the router's own figure 27.5 GB),
against 33 min 19 s and 29.6 GB at 12 threads (r10's base route). The
memory follows the block's route data, not the threads. Two routes side by
side would need about 56 GB, more than the machine's 48, so eco1 and eco2
are made one after the other at 12 threads, and the base's checks, views
and sign-off runs beside them. The pass reproduced r11's 19,611 markers
exactly. (``-droute_end_iter 1`` runs two passes, 0 and 1.)

The first pass's markers
------------------------

Read from that pass's report (19,611 markers): 64% on M2 and 26% on M3;
58% between routes, 40% on a pin of one of their nets (within 20 nm of the
pin's shape), 2.5% on a cell's own blockage. Per 10 um bin the count
follows the cell area (correlation 0.83); only 178 markers lie within 2 um
of a macro and 17 over tap cells. Bins dense with scan flops have the
fewest markers per um2 of cells. One group is tied to cell type: OA211x2,
AO221x1, AO32x1 and OR5x1, about 4% of the cells, carry 2,150 pin-access
markers (11%), 77 to 163 per 100 cells against 6 to 14 for NAND2 or
OA21x2. Wider padding for those four would remove at most that share of
the first pass, which the second pass already clears by 90%, so placement
was left as it is: the markers are routing-bound and spread with the
logic.

Three builds of the clock tree
------------------------------

The run was started at a01054d, and stopped by hand twice in its global
route step to change the tree hook; each restart kept synthesis,
floorplan and placement by their keys and built the tree again
(``build/signoff_times.txt``):

.. list-table::
   :header-rows: 1

   * - commit
     - macros' clock (hook's estimate, FF)
     - what happened
   * - a01054d
     - 156 to 257 ps, lead 36 ps on the mean
     - aimed at 35 ps; the edge macros' buffers went 87 to 209 um from
       their pins, on trunk nets at the die's centre
   * - 03dc768
     - 160 to 260 ps, lead 23 ps
     - nets with a load within 60 um taken first: near the edge macros
       those are only the fifth level of the register tree (about 205 ps)
       and its leaves (about 224 ps), so two macros came 40 ps after the
       registers
   * - ece5e52
     - 133 to 220 ps, lead 53 ps
     - aimed at 60 ps with the original choice of net, as in r10 (144 to
       171 ps, lead 56 ps); the run went on from here

The tree's levels near the centre come at about 160 ps (second level) and
183 ps (third), so a target of 35 ps (183 ps) matches no level near the
read-buffer macros, which stand at the die's edges. A lead near 60 ps after
extraction would need a delay element in the macros' branch, which was not
tried. The far-register move gave the same counts in all three builds: 108
registers over 30 um before, 19 moved, 89 left over 30 um (worst 49.1 um,
in small gated trees with no leaf half as far), none over 60 um.

Steps and times
---------------

From ``build/signoff_times.txt`` (each step's elapsed time and the largest
resident memory of any one of its processes). All at the flow's 12 threads;
the CI run of 83a5f67 ran beside the first half of the route.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time
     - peak memory
     - figures
   * - synthesis
     - a01054d
     - 3 min 24 s
     - 0.8 GB
     - netlist identical to r10's (``cmp`` of ``1_2_yosys.v``)
   * - floorplan
     - a01054d
     - 3 min 34 s
     - 1.0 GB
     -
   * - placement
     - a01054d
     - 26 min 46 s
     - 1.7 GB
     - 711 wires over 100 um split with 728 buffers after the resize
   * - clock tree
     - ece5e52
     - 7 min 55 s
     - 1.7 GB
     - 19 far registers moved; macros' clock 133 to 220 ps, lead 53 ps
       (estimate); 4,115 hold buffers (r10: 3,553)
   * - global route
     - ece5e52
     - 16 min 47 s
     - 2.6 GB
     - 0 overflow; 792 hold buffers (r10: 1,387); the hook split 69 long
       wires with 72 buffers and found no setup miss after; setup +4.89
       ps, hold +4.24 ps, slew 48 ps under the limit (estimates)
   * - detailed route
     - ece5e52
     - 1 h 25 min 11 s
     - 33.1 GB
     - markers after each pass 20,048, 2,083, 1,088, 23, 2, 2, 0 (router's
       own time 1 h 22 min 12 s; r10: 1 h 50 min, 7 passes)
   * - final report and GDS
     - ece5e52
     - 9 min 28 s
     - 3.1 GB
     - flow's own report (flow constraints): setup +33.99 ps, hold -8.04
       ps, slew 29.9 ps under the limit; 68,262 instances, 10,177.9 um2 of
       cells
   * - **base to its final database**
     -
     - **2 h 33 min 5 s**
     -
     - r10: 3 h 10 min 39 s
   * - repair stage: threshold-voltage step, edit
     - 6d3b18e
     - 5 min 7 s
     - 2.7 GB
     - macros' clock lead 84.9 ps, 81.0 after their buffers' swap, 72.6
       after 1,566 register clock buffers took the super-low threshold;
       hold -7.42 to +3.71 ps with 74 swaps; setup +33.77 ps; the edit
       found no far register, no slew miss and no hold below zero, changed
       no cell and listed no net
   * - repair stage: route
     - 6d3b18e
     - 24 s
     - 1.1 GB
     - nothing routed; fill and supply connections only
   * - repair stage: final report, threshold-voltage step, final report,
       GDS
     - 6d3b18e
     - 17 min 38 s
     - 3.0 GB
     - lead 72.6 ps, nothing to trim; hold +3.71 to +3.81 ps with 9 swaps
   * - eco1's edit (resynthesis, reference, located nets and proof, edit)
     - 6d3b18e
     - 4 min 59 s
     - 1.8 GB
     - 70 cells added, 0 moved (r07: the same)
   * - base's sign-off (``signoff run signoff/hai.toml -j 12 --record``)
     - 1e4edca
     - 27 min 5 s
     - 10.1 GB
     - SIGNOFF PASS, 27 passed
   * - base's release run (``signoff run signoff/hai.toml -j 12 --release
       --out build/signoff/base_release``)
     - 1e4edca
     - 24 min 5 s
     - 10.1 GB
     - SIGNOFF PASS, 28 passed (the 27 and its 50 figures against
       runs/signoff.csv)
   * - base's project checks (``make checks`` with the repair stage's
       final files)
     - 1e4edca
     - 5 min 47 s
     - 2.0 GB
     - every check passes

The repair stage at ece5e52 had found the same (lead 84.9 and 81.0 ps,
hold -8.80 to +1.90 ps, nothing to edit or route), and was stopped in its
final report to add the register-tree step: the lead of 81.0 ps is over
the design's 80.

The repaired base needed no second route of the whole block: every repair
was a threshold-voltage swap, which keeps each cell's footprint and pins.

Resume
------

The keyed steps were seen both ways in this run. Each restart after a
change of the tree hook kept synthesis, floorplan and placement (``kept``)
and built the tree again, its key having changed with cts_post.tcl; the
restart at 6d3b18e after the change of repair_vt.tcl kept every step of the
base flow, down to its final report, and ran the repair stage again.
eco1's route was started at 02:56 beside the base's sign-off at 4 cores and
stopped by hand two minutes in, since it could not end within the session;
the sign-off was started again alone at 12 cores. The sign-off run's
``lock`` check is not applicable in this build, whose checkout has no
locked limits beside it, so 27 checks passed where r11's run counted 28.

The base's sign-off
-------------------

``signoff run signoff/hai.toml -j 12 --record`` on the repair stage's final
database (``build/stages/base-record.log``)::

    PASS  slack        36 of 36 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 241 s
    PASS  routing      5 of 5 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 1337 s
    PASS  clocks       10 of 10 items passed, 1610 s
    SIGNOFF PASS hai: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r11
   * - setup, ``func``, SS / TT / FF (ps)
     - +38.3 / +220.4 / +318.6
     - +38.0 / +231.4 / +323.4
   * - hold, SS / TT / FF (ps)
     - +15.2 / +8.2 / +3.8
     - +17.4 / +9.7 / +4.0
   * - setup, ``shift``, SS (ps)
     - +453.1
     - +453.2
   * - data slew, worst at SS (ps, limit 320)
     - 290.1 (``_49157_/A``)
     - 316.4
   * - clock slew, worst (ps, limit 60)
     - 40.8
     - 43.0
   * - clock skew / port skew (ps)
     - 77.2 / 33.4
     - 34.1 (port)
   * - IR drop (%)
     - 1.77
     - 1.77
   * - power on the workload (mW)
     - 101.1
     - 100
   * - cells, cell area (um2)
     - 62,966, 10,023.5
     - 62,270, 9,876.5
   * - wire length (um)
     - 683,678
     - 680,019

The project's checks on the same database: utilization 47.6% at placement,
1.600 ratio, M7 34.0% kept, 16 chains of 872 flops (SCAN PASS), SLVT 9.7% of
62,966, insertion 205 ps at FF and 375 ps at SS, skew 48 ps at FF and 82 ps
at SS, macros' clock lead 73 ps, issue loop +94.1 ps (r11: +66.1), M7 80.6%
free.

The routed base after its repair stage, filler cells left out:
``runs/r13_repair_routed.png`` (``make layout-image
FLOW_RESULTS=build/orfs/results/asap7/hai/repair LAYOUT_STAGE=6_final
LAYOUT_IMAGE=runs/r13_repair_routed.png``).

Resumed in the project checkout
-------------------------------

The next session ran ``make signoff`` in a new checkout of the project at
d6bd335, with the build folder kept (events from
``build/signoff_times.txt``).

- 04:20, d6bd335: every step of the base flow, the repair stage's edit and
  its route were ``kept``; the repair stage's finish step started again
  under a new key (b666fd35e31d7199 against 83b36610ffe693f1). Cause: that
  step's threshold-voltage swaps (9 cells) were written into the routed
  database that the flow's final report reads, ``6_1_fill.odb``, which is
  also the step's keyed input, so its key changed once it had run. It was
  stopped by hand a minute in. It had already written the final database
  again, byte for byte the same (sha256 20aab2b2...), and the SPEF, the
  same but for its ``*DATE`` line: putting back the first run's date
  (02:44:21) gives the first SPEF's hash again.
- 6d96583: the finish step (``report_with_vt`` in flow/flow.mk, for the
  repair stage and both late changes) sets the route's copy aside and puts
  it back at its end, also after a failure; after a stop inside the step,
  ``make signoff`` puts it back before computing the key. The late changes
  are keyed on the two documents their patches edit instead of the whole
  doc folder. The repair route's key was removed by hand so that the route
  wrote its output again: the finish step then had its first key again
  (83b36610ffe693f1), so the route's output was the same as at 6d3b18e,
  and it gave the same final database (9 swaps, hold +3.81 ps, setup +38.70
  ps at that step's view; 18 min 8 s, 3.0 GB). eco1's edit ran again (the
  SPEF's date and the doc folder had changed) and handed its route the same
  key as at 6d3b18e (4ba7f8663ccec7f4), that is the same edited database.
  The new GDS differs from the first in the times of writing in its header,
  so the base's sign-off runs, checks and views ran again at this commit.
- 04:46 to 05:24, 6d96583: ``signoff run signoff/hai.toml -j 6 --record``
  on the base: SIGNOFF PASS, 28 passed (the ``lock`` check applies in this
  checkout), 38 min 4 s, every figure as in the 1e4edca record
  (runs/signoff.csv unchanged). eco1's route, started beside it at 04:51,
  was killed by the kernel for memory at 05:04 (29.8 GB resident; the
  rest of the machine's 47 GB was taken by the sign-off at six jobs).
- 6cd0929 and 34ff69f: sign-off runs take the routes' lock, so that a
  route and a sign-off run never run side by side, and at 10 jobs; each
  revision's checks and views come before its sign-off runs, so that they
  run beside a route; the lock is taken outside the keyed step, so that a
  step's time is its own. The restarts at 05:25 and 05:27 kept every step
  down to the base's record, the repair stage's finish step included.
- 05:27, 34ff69f: eco1's route started; the base's checks (4 min 47 s, 2.0
  GB, every check passes as before) and views (3 min 9 s, 1.4 GB) ran
  beside it.

- 05:27 to 06:34: eco1's route of the whole block from the kept wires,
  alone with the lock: 67 min 13 s, 32.4 GB, markers after each pass
  1,204, 583, 566, 43, 0 (r07: 1 h 24 min).
- 06:34 to 07:02: the base's release run (``signoff run signoff/hai.toml
  -j 10 --release --out build/signoff/base_release``) beside eco1's finish
  step: SIGNOFF PASS, 28 min 6 s, 10.1 GB. eco1's finish step (final
  report, threshold-voltage step, final report again, GDS, then ``make
  eco1-check``): 21 min 25 s, 3.0 GB; 1 swap (hold +3.85 ps, setup +40.05
  ps at that step's view); the registers that the hazard reaches proved
  against the patched RTL.
- 07:03 to 07:13: eco2's edit (4 min 26 s, 1.8 GB) beside eco1's checks
  (5 min 18 s, every check passes) and views (5 min 15 s).
- 07:07 to 08:00: eco2's route, first attempt: markers 845 and 488 after
  passes 0 and 1, then the router stopped on DRT-1231 in its third pass
  (``u_issue.line_q[0]$_SDFFE_PP0P_/SE``, a flop that the edit did not
  touch, as in r10's repair routes). The route's rule started a second
  attempt with that instance's nets stripped.
- 08:00 to 08:30: eco1's sign-off (``signoff run signoff/hai_eco1.toml -j
  10 --record``, HEAD at 9827628) took the lock between the two attempts:
  **SIGNOFF PASS, 29 passed**, 29 min 39 s, 11.6 GB.
- 08:30: eco2's second route attempt started (markers 856, 494, 484 after
  its first three passes); eco1's release run waits for the lock.

eco1's sign-off, against the base in the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - eco1
     - base
   * - setup, ``func``, SS / TT / FF (ps)
     - +37.9 / +220.4 / +320.5
     - +38.3 / +220.4 / +318.6
   * - hold, SS / TT / FF (ps)
     - +15.0 / +8.0 / +3.9
     - +15.2 / +8.2 / +3.8
   * - setup, ``shift``, SS (ps)
     - +453.1
     - +453.1
   * - data slew, worst at SS (ps, limit 320)
     - 290.1 (``_49157_/A``)
     - 290.1 (``_49157_/A``)
   * - clock slew, worst (ps, limit 60)
     - 41.0
     - 40.8
   * - clock skew / port skew (ps)
     - 77.4 / 33.6
     - 77.2 / 33.4
   * - IR drop (%)
     - 1.77
     - 1.77
   * - power on the workload (mW)
     - 101.1
     - 101.1
   * - cells, cell area (um2)
     - 63,036, 10,029
     - 62,966, 10,023.5
   * - late change: added / removed / moved / resized
     - 70 / 0 / 0 / 1 (limits 150 added, 400 moved)
     - not a late change

The project's checks on eco1's final database: SLVT 9.8% of 63,036, skew
48 ps at FF and 82 ps at SS, macros' clock lead 73 ps, issue loop +94.7
ps, M7 80.4% free; every check passes.

eco1's routed database, filler cells left out: ``runs/r13_eco1_routed.png``
(``make layout-image FLOW_RESULTS=build/orfs/results/asap7/hai/eco1
LAYOUT_STAGE=6_final LAYOUT_IMAGE=runs/r13_eco1_routed.png``).

Where the run stands
--------------------

- 09:55: eco2's second attempt ended clean: markers 856, 494, 484, 5, 2,
  2, 0 after its seven passes, with the 5 nets of the stopped flop
  stripped; 167 min 43 s for the step, both attempts and the 30 minutes'
  wait for the lock between them included, 32.5 GB. eco2's edit: 55 cells
  new, 1 removed, 0 moved.
- 09:55: eco1's release run and eco2's finish step (with ``make
  eco2-check`` and ``make eco2-scan``) started side by side. The run was
  stopped at the session's end, before they finished; neither has a result
  here.

Not done: eco1's release run, eco2's finish step, checks, views and both
sign-off runs. ``make signoff`` at a commit with the same inputs resumes
there and keeps every step above (from 6d96583, the finish steps no longer
write into their keyed input). From here about 1 h 30 min remain: eco1's
release run and eco2's finish (about 30 min side by side), eco2's checks
and views (about 10 min), its record and release runs (about 30 min
each).

Time measured so far from an empty build folder: base flow 2 h 33 min,
repair stage 23 min, base's sign-off runs 38 and 28 min (record at six
jobs), eco1's edit, route and finish 1 h 33 min, its record run 30 min,
eco2's edit and route 2 h 52 min (one DRT-1231 stop, about 53 min lost).
