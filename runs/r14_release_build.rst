Run r14: make signoff again from an empty build folder
======================================================

Run r13's build folder was lost with the machine it ran on, before eco1's
release run and eco2's final steps ended (runs/r13_release_build.rst).
Run r14 is ``make signoff`` from an empty build folder at commit 089b685,
with the same flow, repair stage and late changes as r13 (the commits after
9827628 change only the run records and the README). It runs on a machine
of the same size (15 cores, 48 GiB) under Debian 13. Times, keys and peak
memory are in ``build/signoff_times.txt``; this record copies them.

The views are written one corner a session (``make views`` runs
scripts/views.tcl once for ``slow`` and once for ``fast``, each loading
only that corner's Liberty), so the fast view carries the fast corner's
delays.

The same build again
--------------------

Every step of the base flow and its repair stage gave what r13's gave: the
detailed route's markers after each pass (20,048, 2,083, 1,088, 23, 2, 2,
0), the clock tree hook's far-register counts (108 over 30 um, 19 moved,
worst 110.8 um as built and 49.1 um after), the repair stage's
threshold-voltage step (lead 84.9, 81.0 and 72.6 ps; hold -7.42 ps before
it), and the key of the repair stage's final step (83b36610ffe693f1, r13's
first key for it, which hashes the routed database byte by byte). eco1's
edit handed its route r13's key (4ba7f8663ccec7f4). The base's record run
rewrote runs/signoff.csv with the same figures (no line changed).

This machine runs the flow about 2.5 times as fast as r13's at the same
12 threads: placement 9 min 36 s against 26 min 46 s, the base's detailed
route 36 min 53 s against 1 h 25 min.

Steps and times
---------------

From ``build/signoff_times.txt``: each step's elapsed time and the largest
resident memory of any one of its processes. The machine's whole memory in
use was sampled every 20 s (``free -m``) beside the run.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
     - r13 (same step)
     - figures
   * - synthesis
     - 1 min 12 s
     - 0.8 GB
     - 3 min 24 s
     -
   * - floorplan
     - 1 min 17 s
     - 1.0 GB
     - 3 min 34 s
     -
   * - placement
     - 9 min 36 s
     - 1.7 GB
     - 26 min 46 s
     - 711 wires over 100 um split with 728 buffers
   * - clock tree
     - 4 min 53 s
     - 1.7 GB
     - 7 min 55 s
     - 19 far registers moved; macros' clock 133 to 220 ps, lead 53 ps
       (estimate)
   * - global route
     - 9 min 04 s
     - 2.6 GB
     - 16 min 47 s
     -
   * - detailed route
     - 36 min 53 s
     - 31.6 GB
     - 1 h 25 min 11 s
     - markers after each pass 20,048, 2,083, 1,088, 23, 2, 2, 0
   * - final report and GDS
     - 5 min 10 s
     - 3.0 GB
     - 9 min 28 s
     -
   * - **base to its final database**
     - **1 h 08 min 8 s**
     -
     - 2 h 33 min 5 s
     -
   * - repair stage: threshold-voltage step, edit
     - 3 min 02 s
     - 2.7 GB
     - 5 min 7 s
     - lead 84.9, 81.0, 72.6 ps; hold -7.42 to +3.71 ps with 74 swaps;
       nothing to edit or route
   * - repair stage: route
     - 14 s
     - 1.1 GB
     - 24 s
     - fill and supply connections only
   * - repair stage: final steps
     - 10 min 17 s
     - 3.0 GB
     - 17 min 38 s
     - key 83b36610ffe693f1 as in r13
   * - base: project's checks, views
     - 2 min 52 s, 2 min 56 s
     - 2.0, 1.4 GB
     - 4 min 47 s, 3 min 9 s
     - every check passes
   * - eco1: edit
     - 2 min 22 s
     - 1.8 GB
     - 4 min 59 s
     - 70 cells added, 0 moved
   * - eco1: route
     - 32 min 30 s
     - 32.6 GB
     - 67 min 13 s
     - markers 1,204, 583, 566, 43, 0
   * - base: record run (``-j 10``)
     - 15 min 43 s
     - 10.1 GB
     - 38 min 4 s (``-j 6``)
     - SIGNOFF PASS, 28 passed
   * - eco1: final steps and ``make eco1-check``
     - 12 min 52 s
     - 3.0 GB
     - 21 min 25 s
     - 1 swap; hold +3.85 ps, setup +40.05 ps at that step's view; PROVED
   * - base: release run (``-j 10``)
     - 15 min 45 s
     - 10.1 GB
     - 28 min 6 s
     - SIGNOFF PASS, 29 passed
   * - eco2: edit
     - 3 min 02 s
     - 1.8 GB
     - 4 min 26 s
     - 55 cells new, 1 removed, 0 moved
   * - eco1: project's checks, views
     - 4 min 00 s, 3 min 11 s
     - 2.0, 1.4 GB
     - 5 min 18 s, 5 min 15 s
     - every check passes
   * - eco1: record run (``-j 10``)
     - 15 min 28 s
     - 11.4 GB
     - 29 min 39 s
     - SIGNOFF PASS, 29 passed
   * - eco2: route (two attempts and the wait between them)
     - 66 min 30 s
     - 31.8 GB
     - 167 min 43 s
     - attempt 1 (17:41 to 18:05) stopped on DRT-1231 at
       ``u_issue.line_q[0]$_SDFFE_PP0P_/SE`` after markers 845 and 488, as
       in r13; eco1's record run took the lock until 18:20; attempt 2 with
       that flop's 5 nets stripped (18:20 to 18:48): 856, 494, 484, 5, 2,
       2, 0
   * - eco2: final steps, ``make eco2-check``, ``make eco2-scan``
     - 13 min 40 s
     - 3.0 GB
     - not run
     - no swap needed (hold +3.60 ps, setup +37.21 ps at that step's view);
       PROVED; SCAN PASS, chain 5 at 877 flops, the other 15 at 872
   * - eco1: release run (``-j 10``)
     - 15 min 05 s
     - 11.3 GB
     - not run
     - SIGNOFF PASS, 30 passed
   * - eco2: project's checks, views
     - 3 min 15 s, 2 min 24 s
     - 2.0, 1.4 GB
     - not run
     - every check passes
   * - eco2: record run (``-j 10``)
     - 14 min 09 s
     - 11.1 GB
     - not run
     - SIGNOFF PASS, 29 passed; eco2's rows of runs/signoff.csv renewed
       (they held r09's figures)
   * - eco2: release run (``-j 10``)
     - 15 min 23 s
     - 11.3 GB
     - not run
     - SIGNOFF PASS, 30 passed
   * - **whole run**
     - **4 h 28 min 11 s** (15:10:31 to 19:38:42)
     -
     - about 8 h with its stop
     -

The machine's whole memory in use, sampled every 20 s, peaked at 34.0 GB
during the routes; a sign-off run at 10 jobs with a final step beside it
took it to 22.8 GB. Steps waited for the routes' lock about 1 h 30 min in
all: the base's record run 29 min behind eco1's route, eco1's record run
19 min behind eco2's first route attempt, eco2's second attempt 15 min
behind eco1's record run, and eco1's release run 28 min behind that second
attempt.

The sign-off runs
-----------------

Each ran with HEAD at cd0c43d, whose keyed inputs are those of 089b685.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - eco1
     - eco2
   * - record run / release run
     - SIGNOFF PASS, 28 / 29 passed
     - SIGNOFF PASS, 29 / 30 passed
     - SIGNOFF PASS, 29 / 30 passed
   * - setup, ``func``, SS / TT / FF (ps)
     - +38.3 / +220.4 / +318.6
     - +37.9 / +220.4 / +320.5
     - +35.2 / +220.1 / +320.4
   * - hold, SS / TT / FF (ps)
     - +15.2 / +8.2 / +3.8
     - +15.0 / +8.0 / +3.9
     - +14.9 / +8.0 / +3.6
   * - setup, ``shift``, SS (ps)
     - +453.1
     - +453.1
     - +453.1
   * - data slew, worst at SS (ps, limit 320)
     - 290.1 (``_49157_/A``)
     - 290.1
     - 290.1
   * - clock slew (ps, limit 60); clock skew / port skew (ps)
     - 40.8; 77.2 / 33.4
     - 41.0; 77.4 / 33.6
     - 41.0; 77.4 / 33.6
   * - IR drop VDD / VSS (%)
     - 1.77 / 1.69
     - 1.77 / 1.69
     - 1.77 / 1.69
   * - power on the workload (mW)
     - 101.1
     - 101.1
     - 101.1
   * - cells, cell area (um2), wire (um)
     - 62,966, 10,023.5, 683,678
     - 63,036, 10,029.1, 684,635
     - 63,020, 10,029.8, 685,346
   * - late change: added / removed / moved / resized
     - not a late change
     - 70 / 0 / 0 / 1
     - 55 / 1 / 0 / 0

The project's checks on the three final databases (``make checks``):

.. list-table::
   :header-rows: 1

   * - check
     - base
     - eco1
     - eco2
   * - SLVT share
     - 9.7% of 62,966
     - 9.8% of 63,036
     - 9.7% of 63,020
   * - clock skew FF / SS; macros' clock lead
     - 48 / 82 ps; 73 ps
     - 48 / 82 ps; 73 ps
     - 48 / 82 ps; 73 ps
   * - issue loop margin (40 ps asked)
     - +94.1 ps
     - +94.7 ps
     - +90.2 ps
   * - M7 free after routing
     - 80.6%
     - 80.4%
     - 80.6%
   * - scan
     - 16 chains of 872, SCAN PASS
     - as the base, SCAN PASS
     - chain 5 at 877, the others at 872, SCAN PASS

The views of each revision are in ``build/views/base``, ``eco1`` and
``eco2``. In the base's, the fast model's clock-to-output of
``ioa_rsp_valid`` at the smallest load is 384 ps against 651 ps in the slow
model, so the fast model carries the fast corner's delays.

eco2's final database, filler cells left out: ``runs/r14_eco2_routed.png``.
The base's and eco1's pictures, made again from r14's databases, are byte
for byte those of r13 (``runs/r13_repair_routed.png``,
``runs/r13_eco1_routed.png``).

Resume
------

Both ways, after the run (``build/signoff_times.txt`` of the copies and of
the run's own folder):

- A new checkout at 0272d9b (a header comment added to
  flow/scripts/repair_edit.tcl), with a copy of the build folder: synthesis
  to the base's final step ``kept``; the repair stage's edit ran again under
  a new key (e4801c73e824e0da) and gave the same edited database, so its
  route was ``kept``; the repair stage's final step then had a new key
  (bfee6449459478f3 against 83b36610ffe693f1) and started again. Cause: the
  make target of the edit copies the base's final database and parasitics
  into the repair stage's folder as ``6_1_fill.odb`` and ``6_final.spef``
  and runs the threshold-voltage step on them, names that are the route's
  output and the final step's parasitics, so an edit made again overwrote
  the kept route's output. That restart was stopped (in the copy).
- 426c7d8: the edit and its threshold-voltage step work in a variant folder
  of their own (``repair_edit``), and only the edit's two outputs are copied
  into the repair stage's folder. A new checkout at 426c7d8 with a fresh
  copy of the build folder: the edit ran again (3 min 19 s) and every one
  of the other 27 steps was ``kept``.
- The same ``make signoff`` at 426c7d8 in the run's own build folder, 19:59
  to 20:03: the edit again (3 min 19 s), every other step ``kept``.
- ``make signoff`` at e44ad84 (tagged ``v1.1``) in the run's own build
  folder, 20:23: all 28 steps ``kept``.

Not made to show: that a redone step whose written SDC feeds the next
keeps that next step. A floorplan made again from r14's synthesis in a
scratch folder gave the same database byte for byte, but its SDC listed the
register files' two derate lines in another place, so a redone floorplan
would re-key placement and everything after it.

Open after this run
-------------------

- eco2's DRT-1231 stop at ``u_issue.line_q[0]$_SDFFE_PP0P_/SE`` repeats
  exactly (r13, r14); its cause was not worked out.
- The macros' clock lead is mended by threshold-voltage swaps, not at its
  cause (84.9 ps after routing, 72.6 ps after the swaps).
- The SDC order of the keys (above).
- The held route stays as it is, and is not the release's route.
