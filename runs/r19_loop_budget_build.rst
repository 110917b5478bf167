Run r19: the four revisions with the issue loop's budget
========================================================

Run r19 is ``make signoff`` from an empty build folder, in a clean clone, on
the same kind of machine as r14's to r18's (15 cores, 48 GiB), with the RTL
of commit 2953804 as in r18. It lays the base, eco1, eco2 and eco12 out
again with the flow's repairs keeping the issue loop's budget, after run
r18's late changes missed the project's issue loop check. It was started
three times from an empty folder: at commit 7d884a9, stopped by hand after
the base's record run failed; at commit 252f50b, lost with its machine
during eco1's route; and at 252f50b again on a new machine, the start
whose databases and figures stand (Third start, below). Steps, times and
peak memory come from the run's ``build/signoff_times.txt``; the machine's
whole memory in use was sampled every 60 s (``free -m``) beside the third
start.

Where r18's loop margin went
----------------------------

Run r18's base ended with the issue loop at +41.1 ps at SS, 1.1 ps above
the 40 ps that the specification keeps for strict ordering, and the late
changes at +38.0 to +38.9 ps. The loop was timed again on r18's base
databases at each stage (OpenROAD, slow corner, the stage's own SDC; the
placement stages with placement parasitics, global route with its
parasitics, the routed databases with their SPEF), once with the clock as
built and once with ideal clocks. The worst endpoint is a tracker entry's
clock-gate enable from ``u_issue.line_q[0]`` at every stage:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - database
     - ideal clocks
     - clock as built
     - what changed
   * - ``3_place`` (placed)
     - +248.5 ps
     - –
     - gates ICGx1, setup 64.9 ps
   * - ``4_cts`` (tree built)
     - +187.1 ps
     - +60.3 ps
     - gates ICGx4 (setup 85.2 ps); the tree clocks the entry's gate at
       317 ps and ``line_q[0]`` at 438 ps
   * - ``5_1_grt`` (global route)
     - +156.7 ps
     - +32.5 ps
     - global-route wires on the loop's high-fanout nets
   * - repair stage's ``6_final``
     - +155.6 ps
     - +41.1 ps
     - gate at 259 ps, ``line_q[0]`` at 380 ps (extracted)

So the margin goes to the clock gates, by design of the gated/free balance:
an entry's gate sees the clock about 120 ps before the issue stage's
registers, since the gated registers behind it are balanced against the
free ones, and the x4 gates' setup is about 85 ps. What is left is the
data path, and the flow's setup repairs mend only negative slack, so they
never touched it: on r18's base the loop's path keeps ``line_q[0]``
(SDFHx1) driving 13 loads at 167 ps of slew, an AND3x1 driving 16 at 196
ps and a BUFx5 driving 39. On r18's global-route database, one
``repair_timing -setup`` with the loop's endpoints given 50 ps more setup
uncertainty made one threshold-voltage swap in 13 s and took the loop from
+32.5 to +59.2 ps once the budget was taken off again. r17's databases are
gone, so how its tree and repairs left +114.4 ps was not measured.

The budget
----------

Commit 7d884a9 gives the flow's repairs the loop's budget
(flow/scripts/loop_budget.tcl, ``LOOP_BUDGET = 50`` in flow/config.mk):
while the tree's setup and hold repair, the global route's design and
timing repairs (from a new ``PRE_GLOBAL_ROUTE_TCL`` hook to the end of
global_route_post.tcl), the repair stage's hold buffers and the
threshold-voltage hold swaps run, the loop's 88 endpoints are timed with
50 ps more setup uncertainty than the clock's 35 ps: the specification's
40 ps for the strict-ordering change and 10 ps for the late changes' routes
and hold repairs. It is taken off before a stage writes its constraints.

First start (7d884a9)
---------------------

The first start ran from 04:04 to 07:12 and was stopped by hand:

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 52

   * - step
     - ended
     - time
     - peak memory
     - figures
   * - synth to grt
     - 04:31:20
     - 27 min 04 s
     - 2.7 GB
     - loop +60.3 ps at 4_cts, as in r18; the global route's setup
       repair found 26 endpoints to mend (r18: 18) and took the loop to
       +69.2 ps (r18: +32.5 ps)
   * - route
     - 05:13:21
     - 42 min 00 s
     - 31.9 GB
     - markers 20,296, 2,318, 1,208, 46, 5, 5, 0; loop +59.7 ps on the
       routed base
   * - repair-edit
     - 05:21:09
     - 2 min 49 s
     - 2.8 GB
     - 28 threshold-voltage swaps left hold at -1.06 ps; 12 hold buffers
   * - repair-route
     - 06:17:56
     - 56 min 47 s
     - 31.2 GB
     - fresh route: 20,665, 2,299, 1,262, 35, 6, 6, 3, then 1 to 4 until
       the last pass, 0
   * - repair-finish
     - 06:29:37
     - 11 min 40 s
     - 3.0 GB
     - 11 swaps for hold
   * - base-checks
     - 06:32:58
     - 3 min 18 s
     - 2.0 GB
     - every check passes: issue loop +64.1 ps, 63,680 cells, SLVT 9.4%,
       lead 69 ps, skew 59 ps at FF and 99 ps at SS
   * - base-record
     - 07:07:45
     - 14 min 14 s
     - 10.1 GB
     - SIGNOFF FAIL, 26 passed: ``slack`` (hold -4.9 ps at FF on 15
       endpoints, -1.1 ps at TT on 2) and ``electrical`` (4 pins over the
       slew limit, worst 324.7 ps); setup +55.9 ps at SS

eco1's edit (70 cells added, 0 moved, 192 nets, the free-entry flag as in
r18) was made, and its route's first attempt stopped on DRT-1231 at
``u_credit.used_q[90]$_SDFFE_PP0P_/SE``, a pin that the change did not
touch (markers 1,329 and 638 before the stop); its second attempt, with
that flop's nets stripped, was stopped with the run.

The hold misses all lie behind the tracker entries' clock gates, for
example ``u_tracker.g_entry[14].g_live.block_q[8]`` to
``u_tracker.g_entry[17].g_live.block_q[8]/SI`` at -4.89 ps at FF. An
uncertainty set on a pin of the clock network holds for every register
below it, and the budget's setup-only figure on the gates' CLK pins left
those registers with no hold uncertainty: timed on this base, that
endpoint read +5.11 ps with the budget on and -4.89 ps without, and the
worst hold +4.06 ps against -4.89 ps, which is what the repair stage's last
swap step read. So every hold repair of the run saw the gated registers
10 ps optimistic. The slew misses are the inputs of four buffers on one
net, which read 306.6 ps on the base route and 324.7 ps after the repair
stage's fresh route.

Commit 252f50b mends both. The budget now sets the clock's hold figure
beside the budgeted setup figure on the endpoints' clock pins, and gives the
gates' GCLK pins the clock's own figures back; on this run's repaired base,
with the budget on, every hold figure equals that without it and the loop's
setup drops by exactly 50 ps (+64.07 to +14.07 ps). When the repair stage
routes anyway, it also upsizes the drivers of nets over 300 ps (20 ps under
the limit); ``make repair-edit`` with the new scripts on this run's base
upsized that one net's driver and added 20 hold buffers at 107 endpoints
(against 12 at 54 before).

Second start (252f50b)
----------------------

The second start ran from 07:14 at commit 252f50b, in a new clone and an
empty build folder, and its steps to the base's views gave:

.. list-table::
   :header-rows: 1
   :widths: 16 12 60

   * - step
     - time
     - figures
   * - synth, floorplan, place
     - 1 min 11 s, 1 min 31 s, 9 min 25 s
     -
   * - cts
     - 3 min 45 s
     - 3,954 hold buffers; loop +60.3 ps, as in r18 and the first start
   * - grt
     - 6 min 29 s
     - loop +73.6 ps; the written 4_cts.sdc and 5_1_grt.sdc hold only the
       clock's uncertainty
   * - route
     - 42 min 17 s
     - 31.5 GB; markers 20,832, 2,319, 1,233, 32, 5, 5, 2, 0
   * - finish, repair-edit
     - 5 min 00 s, 2 min 41 s
     - 40 threshold-voltage swaps (macros' lead 80.0 to 76.6 to 68.2 ps;
       hold -4.35 to +4.01 ps); no slew driver, no hold buffer, 0 nets
   * - repair-route, repair-finish
     - 18 s, 11 min 31 s
     - nothing routed; no swap left to make
   * - base-checks
     - not kept
     - every check passes: issue loop +81.3 ps (``u_issue.line_q[1]`` to
       ``u_tracker.g_entry[26]``'s clock-gate enable), 63,704 cells, SLVT
       9.4%, lead 68 ps, skew 61 ps at FF and 102 ps at SS, M7 80.1% free

eco1's edit (70 added, 0 moved, 192 nets) was made and its route had begun
when its machine was shut down, between 08:50 and 09:19, and the build
folder with it;
neither the base's record run nor any later step had run.

Third start (252f50b)
---------------------

The third start ran from 09:23:37 to 14:19:08 at commit 252f50b, on a new
machine, in a new clone and an empty build folder, and made every step in
one go; ``make signoff`` ended with status 0. Every step of the base up to
its checks gave the same figures as the second start (the same 3,954 hold
buffers at the tree, router markers 20,832, 2,319, 1,233, 32, 5, 5, 2, 0,
the same 40 swaps, and a layout picture equal byte for byte).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 52

   * - step
     - ended
     - time
     - peak memory
     - figures
   * - synth, floorplan, place, cts, grt
     - 09:49:22
     - 25 min 44 s
     - 2.7 GB
     - loop +60.3 ps after the tree
   * - route
     - 10:34:12
     - 44 min 49 s
     - 31.5 GB
     - markers as above, 0 at the end
   * - finish, repair-edit, repair-route, repair-finish
     - 10:52:28
     - 18 min 16 s
     - 3.0 GB
     - 40 threshold-voltage swaps (hold -4.35 to +4.01 ps); nothing routed
   * - base-checks, base-views
     - 10:58:22
     - 5 min 49 s
     - 2.0 GB
     - every check passes: issue loop +81.3 ps, 63,704 cells, SLVT 9.4%,
       lead 68 ps, skew 61 ps at FF and 102 ps at SS, M7 80.1% free
   * - eco1-edit, eco1-route
     - 11:25:01
     - 32 min 30 s
     - 31.6 GB
     - 70 added, 0 moved, 192 nets; one attempt, markers 1,289, 647, 583,
       17, 2, 2, 0
   * - base-record
     - 11:40:51
     - 15 min 49 s
     - 10.1 GB
     - SIGNOFF PASS, 28 passed: setup +25.6 ps at SS, hold +4.0 ps at FF,
       worst data slew 289.8 ps, IR drop 1.77%, 101.7 mW
   * - eco1-finish, checks, views
     - 11:46:40
     - –
     - 3.0 GB
     - 11 swaps for hold; every check passes, issue loop +77.4 ps
   * - eco2-edit, eco2-route
     - 12:10:15
     - 29 min 22 s
     - 31.6 GB
     - 65 spare gates, 5 spare flops, 128 nets; one attempt, markers
       1,210, 493, 484, 7, 2, 2, 0
   * - eco1-record
     - 12:25:11
     - 14 min 55 s
     - 11.4 GB
     - SIGNOFF PASS, 29 passed: setup +25.4 ps, hold +4.0 ps
   * - eco12-edit, eco12-route
     - 12:52:31
     - 27 min 16 s
     - 31.9 GB
     - the same spares on eco1; one attempt, markers 919, 324, 306, 0
   * - eco2-finish, checks, views
     - 12:30:35
     - –
     - 3.0 GB
     - the base's 149,219 fillers put back; every check passes, issue
       loop +79.3 ps
   * - eco2-record
     - 13:07:00
     - 14 min 28 s
     - 11.3 GB
     - SIGNOFF PASS, 29 passed: setup +23.8 ps, hold +3.5 ps, ``frozen``
       5 of 5
   * - eco12-finish, checks, views
     - 13:11:49
     - –
     - 3.0 GB
     - 17 fillers given eco1's master; every check passes, issue loop
       +76.8 ps
   * - eco12-record
     - 13:25:50
     - 14 min 00 s
     - 11.5 GB
     - SIGNOFF PASS, 29 passed: setup +24.0 ps, hold +3.6 ps, ``frozen``
       5 of 5 against eco1
   * - base-, eco1-, eco2-, eco12-release
     - 14:19:08
     - 12 min 56 s to 13 min 56 s each
     - 10.1 to 11.5 GB
     - SIGNOFF PASS: 29, 30, 30 and 30 passed

The machine's whole memory in use peaked at 33.0 GB (12:48, eco12's
route). The late changes' routes needed no second attempt: no DRT-1231
stop in this start.

Results
-------

Every revision is signed off: SIGNOFF PASS on the record and release runs,
and every project check passing, with the issue loop at +81.3 ps (base),
+77.4 ps (eco1), +79.3 ps (eco2) and +76.8 ps (eco12) against 40 ps, from
+41.1, +38.9, +38.0 and +38.1 ps in r18. The budget cost setup elsewhere:
the worst setup at SS is a read buffer macro's address (+25.6 ps at the
base, on the macro's typical-only view) against r18's +29.3 ps. The
project's check logs its own multi-corner hold figure beside the loop
(``worst slack min -7.39`` at the base, reported, not judged); the
sign-off's hold, one corner at a time, is +4.0 ps at FF.
