Run r18: the four revisions with the arrival-cycle checks
==========================================================

Run r18 is ``make signoff`` from an empty build folder, in a clean clone, on
the same kind of machine as r14's to r17's (15 cores, 48 GiB). It lays out
again the base, eco1, eco2 and eco12 with the RTL of commit 2953804, in
which a completion and a credit return are judged against the state of
their arrival cycle (``hai_cpl``: a completion that arrives in its entry's
allocation cycle is dropped; ``hai_credit``: a return is judged without the
line that the arrival cycle's issue puts on ``mesh_req_*`` in the next
cycle). The limits are the locked file with the planned size at 50,000
cells. The late changes' patches were written again onto the new sources
(``eco/rebase_patch.sh``) and apply with no offset and no fuzz. Steps,
times and peak memory come from the run's ``build/signoff_times.txt``; the
machine's whole memory in use was sampled every 30 s (``free -m``) beside
the run.

The fault and its test
----------------------

``hai_cpl`` registers a completion at the port and checks it in the next
cycle against the tracker's valid, write, length and done vectors. By then
those hold a request allocated in the arrival cycle, so a duplicate that
arrives in its entry's allocation cycle was taken as the new request's
completion. The same held for ``hai_credit``, whose return, checked a cycle
after arrival, saw in used the line issued in the arrival cycle. Each now
registers beside its input register what changed the state in the arrival
cycle (the allocation and its entry; the issue and its slice and channel)
and leaves it out of the check: 11 flip-flops, 52,830 synthesized cells
against 52,464.

The bench's test ``arrival`` (in the run ``+test=errors,config,entry_reads,arrival``)
drives both cases of the completion check and a slice and a channel return
beside an issue, and fails if a case is not reached at its cycle. On the
RTL without the mend (``make bench`` with each half taken out in turn):

.. code-block:: text

   ERROR edge 6187: entry 0 allocated to request 474 while request 473 holds it
   ERROR edge 6187: request 474 ( read) issued while request 473 (write) to the same block has not retired
   ERROR cycle 6196: unexpected_cpl clear after a duplicate acknowledge in its entry's allocation cycle
   ERROR edge 8416: read of tag 204 line 0 returned data other than the latest earlier write
   BENCH FAIL: 8 errors in test errors,config,entry_reads,arrival

   ERROR cycle 6536: status 0000000000000000 after a return to slice 33 in the cycle before its line
   ERROR cycle 6635: status 0000000000000002 after the line's own return to slice 33
   BENCH FAIL: 4 bench, 4 scoreboard and 0 mesh errors in test errors,config,entry_reads,arrival

With the mend, ``signoff run signoff/hai.toml --only lock,design,bench``
passed 15 of 15 bench items, coverage 3 of 3 and mutants 2 of 2, and the
benches of the three patched source sets passed (``make eco1-bench
eco2-bench eco12-bench``).

Starts and restarts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - time (UTC)
     - commit
     - what happened
   * - 20:47:00
     - 3519f16
     - started from an empty build folder.
   * - 20:51:40
     - 53523cb
     - the clone was moved on during placement. The commit changes only
       the specification's measured sizes and the index lines of the three
       patches, which no step had read yet (the late changes read them).
   * - 22:38:02
     - 8e5b4e0
     - the clone was moved on during the repair stage's route, before any
       revision's sign-off started. The commit moves the four release runs
       out of the rounds into ``signoff-releases``, after every revision is
       recorded, because the repair stage had found work (one slew driver
       and 13 hold buffers) and its fresh route had added 53 min.
   * - 23:18:42
     - 8e5b4e0
     - eco1's edit stopped: the locator found no net carrying the
       tracker's hazard and no one part of it that every load reads (its
       cone becomes whole at 114 nets). The top-level ``make`` was stopped
       by hand with the base's record run left to end.
   * - 23:21:55
     - 27adaf7
     - ``make signoff`` started again in the same folder, with eco1's
       change point falling back to the free-entry flag. Every step up to
       the base's views was kept by its key; the base's record run, then
       running, ended in SIGNOFF PASS and was kept too.
   * - 01:41:35
     - 27adaf7
     - eco2's record run ended in SIGNOFF FAIL on ``frozen`` ``base_layers``
       (12 fillers, below). The top-level ``make`` was stopped by hand at
       01:41:56 with eco12's checks, views and record left to end.
   * - 01:42:40
     - 3ba3f1a
     - ``make signoff`` started again in the same folder, with eco2's final
       step putting the base's fill back. It made eco2's final step,
       checks, views and record again, ran the failed checks steps again,
       and kept every other step. eco12's checks, run by the stopped
       ``make`` beside this one's eco1 and eco2 checks, failed on the scan
       flush, whose working folder the three share; run again alone, they gave SCAN PASS
       and the issue loop miss alone.

Steps
-----

From ``build/signoff_times.txt``: each step that ran (kept steps left out),
the time it ended, its elapsed time and the largest resident memory of any
one of its processes. A route's time includes its wait for the lock.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 52

   * - step
     - ended
     - time
     - peak memory
     - figures
   * - synth
     - 20:48:21
     - 1 min 20 s
     - 0.8 GB
     - 52,820 cells at sign-off count (52,830 in synth_stat.txt with the macros)
   * - floorplan
     - 20:49:56
     - 1 min 34 s
     - 1.0 GB
     - 
   * - place
     - 21:01:40
     - 11 min 43 s
     - 1.7 GB
     - 
   * - cts
     - 21:06:33
     - 4 min 53 s
     - 1.7 GB
     - 
   * - grt
     - 21:13:57
     - 7 min 24 s
     - 2.7 GB
     - 
   * - route
     - 22:05:42
     - 51 min 44 s
     - 32.1 GB
     - markers after each pass 20,147, 2,242, 1,249, 42, 3, 3, 2, 2, 0
   * - finish
     - 22:10:17
     - 4 min 34 s
     - 3.0 GB
     - 
   * - repair-edit
     - 22:13:36
     - 3 min 19 s
     - 2.8 GB
     - 81 threshold-voltage swaps; 1 slew driver upsized, 13 hold buffers
   * - repair-route
     - 23:06:53
     - 53 min 16 s
     - 31.5 GB
     - fresh route of the whole block: 20,477, 2,319, 1,286, 33, 7, 7, 2 (ten passes), 0
   * - repair-finish
     - 23:16:48
     - 9 min 54 s
     - 3.0 GB
     - 
   * - eco1-edit
     - 23:18:42
     - 1 min 52 s
     - 1.6 GB
     - stopped: no net carries the hazard (commit 8e5b4e0)
   * - base-checks
     - 23:19:16
     - 2 min 26 s
     - 2.0 GB
     - every check passes: 63,717 cells, SLVT 9.4%, issue loop +41.1 ps, lead 69 ps, skew 62 ps at FF and 103 ps at SS, SCAN PASS
   * - base-views
     - 23:21:37
     - 2 min 20 s
     - 1.4 GB
     - 
   * - eco1-edit
     - 23:24:53
     - 2 min 55 s
     - 1.8 GB
     - free-entry flag gated: 70 cells added, 0 moved, 192 nets
   * - base-record
     - 23:36:46
     - 15 min 08 s
     - 10.1 GB
     - SIGNOFF PASS, 28 passed; setup +29.3 ps, hold +4.0 ps
   * - eco1-route
     - 00:04:30
     - 39 min 36 s
     - 32.1 GB
     - includes 11 min 53 s waiting for the lock; one attempt, 14 nets stripped on the 3 listed flops: 1,355, 653, 600, 9, 2, 2, 0
   * - eco1-finish
     - 00:14:44
     - 10 min 13 s
     - 3.0 GB
     - 3 cells swapped for hold; ``make eco1-check`` PROVED
   * - eco2-edit
     - 00:17:14
     - 2 min 27 s
     - 1.6 GB
     - 65 spare gates (10.3 um on average) and 5 spare flops; 0 cells of the base changed; 128 nets
   * - eco1-checks
     - 00:17:47
     - 3 min 00 s
     - 2.0 GB
     - issue loop +38.9 ps: FAIL; every other check passes (63,787 cells, SLVT 9.5%, SCAN PASS)
   * - eco1-views
     - 00:20:19
     - 2 min 32 s
     - 1.4 GB
     - 
   * - eco2-route
     - 00:45:17
     - 28 min 03 s
     - 31.3 GB
     - one attempt, 15 nets stripped on the 3 listed flops: 1,183, 494, 486, 7, 2, 2, 0
   * - eco2-finish
     - 00:57:59
     - 12 min 40 s
     - 3.0 GB
     - proved, SCAN PASS, masks M1 to M7 and V1 to V6; the route's fill kept
   * - eco1-record
     - 00:59:27
     - 14 min 09 s
     - 11.4 GB
     - SIGNOFF PASS, 29 passed; setup +29.2 ps, hold +4.0 ps, 70 added, 0 moved
   * - eco12-edit
     - 01:01:52
     - 2 min 21 s
     - 1.6 GB
     - the same spares by kind on eco1; 0 cells of eco1 changed; 128 nets
   * - eco2-checks
     - 01:02:50
     - 3 min 19 s
     - 2.0 GB
     - issue loop +38.0 ps: FAIL
   * - eco2-views
     - 01:05:20
     - 2 min 30 s
     - 1.4 GB
     - 
   * - eco12-route
     - 01:26:14
     - 24 min 22 s
     - 31.3 GB
     - one attempt, none listed: 971, 306, 288, 4, 0
   * - eco12-finish
     - 01:39:08
     - 12 min 52 s
     - 3.0 GB
     - 9 fillers given eco1's masters; proved, SCAN PASS, masks M1 to M7 and V1 to V6
   * - eco2-record
     - 01:41:35
     - 15 min 19 s
     - 10.6 GB
     - SIGNOFF FAIL: ``frozen`` base_layers, 12 fillers
   * - eco12-checks
     - 01:43:43
     - 2 min 05 s
     - 1.4 GB
     - beside eco1's and eco2's checks: scan flush FAIL in the shared folder; issue loop +38.1 ps
   * - eco1-checks
     - 01:45:30
     - 2 min 47 s
     - 2.0 GB
     - run again by the third start: issue loop +38.9 ps, FAIL
   * - eco12-views
     - 01:46:03
     - 2 min 20 s
     - 1.4 GB
     - 
   * - eco2-finish
     - 01:54:22
     - 11 min 38 s
     - 3.0 GB
     - base fill put back (149,222 fillers); proved, SCAN PASS, masks M1 to M7 and V1 to V6
   * - eco2-checks
     - 01:57:19
     - 2 min 54 s
     - 2.0 GB
     - issue loop +38.0 ps: FAIL; every other check passes (63,717 cells, SCAN PASS)
   * - eco2-views
     - 01:59:24
     - 2 min 05 s
     - 1.4 GB
     - 
   * - eco12-record
     - 02:00:22
     - 14 min 17 s
     - 11.6 GB
     - SIGNOFF PASS, 29 passed; setup +28.9 ps, hold +3.9 ps, ``frozen`` 5 of 5 against eco1
   * - eco2-record
     - 02:14:57
     - 14 min 35 s
     - 11.3 GB
     - SIGNOFF PASS, 29 passed; setup +27.1 ps, hold +4.1 ps, ``frozen`` 5 of 5
   * - eco12-checks
     - 02:17:44
     - 2 min 44 s
     - 2.0 GB
     - alone: SCAN PASS; issue loop +38.1 ps, FAIL


Late changes
------------

eco1's edit stopped in its first start: with the new RTL, synthesis spreads
the tracker's hazard over the issue's gates, so that no net carries it and
no part of it is read by every load:

.. code-block:: text

   u_tracker.hazard: 1 in 437 of 4096 patterns
   u_tracker.hazard: no net carries it; its cone becomes whole at 114 nets: _34185_ ...
   no net of the netlist carries u_tracker.hazard

The issue reads the free-entry flag only in ``free_any & ~hazard``, so
``free_any & ~ordered`` holds a read exactly as ``hazard | ordered`` does.
Commit 27adaf7 lets the locator fall back to ``u_tracker.free_any_q`` and
the edit gate that net:

.. code-block:: text

   u_tracker.free_any_q: 1 in 2051 of 4096 patterns
     _00603_ inverted equal u_tracker.free_any$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
   hazard: u_tracker.free_any_q at _00603_ (inverted, equal)
   hazard loads moved to the new net: 1
   cells added: 70
   cells moved: 0
   nets routed again: 192

The flop's scan-in load stays on the flag's own net. ``make eco1-check``
then proved the registers that the hazard reaches against the patched RTL
on the final database.

eco2's first record run failed ``frozen`` ``base_layers`` with 12 changes:
its route had filled the free sites again and split 12 gaps other than the
base's fill did.

.. code-block:: text

   frozen base_layers: fail 12 changes: FILLER_379_4303 (FILLERxp5_ASAP7_75t_L gone from 234.414 104.49 MX),
   FILLER_379_4297 (DECAPx2_ASAP7_75t_L gone from 234.09 104.49 MX), FILLER_116_1118 (FILLER_ASAP7_75t_L gone
   from 62.424 33.48 R0), FILLER_116_1104 (DECAPx6_ASAP7_75t_L gone from 61.668 33.48 R0), ... and 7 more

Commit 3ba3f1a gives eco2's final step the base's fill back
(flow/scripts/restore_fill.tcl: 149,222 fillers removed and restored), and
``make signoff`` started again at 01:42:40 made eco2's final step, checks,
views and record again and kept every other step that had passed. eco12's
final step keeps eco1's fill by masters alone (flow/scripts/keep_fill.tcl:
149,273 as in the start, 9 given the start's master, 0 problems), which was
enough.

Each of the three late changes routed the whole block from its kept wires
in one attempt: eco1 with the three listed flops' 14 nets stripped (markers
1,355, 653, 600, 9, 2, 2, 0), eco2 with their 15 nets stripped (1,183, 494,
486, 7, 2, 2, 0) and eco12 with none (971, 306, 288, 4, 0).

Results
-------

Each revision's record run, with run r17's at the RTL before the mend:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (r17, then r18)
     - base
     - eco1
     - eco2
     - eco12
   * - verdict, checks passed
     - PASS 28, PASS 28
     - PASS 29, PASS 29
     - PASS 29, PASS 29 (FAIL 28 before the fill was put back)
     - PASS 29, PASS 29
   * - setup at SS (ps)
     - +31.6, +29.3
     - +31.4, +29.2
     - +22.6, +27.1
     - +23.2, +28.9
   * - hold at FF (ps)
     - +3.7, +4.0
     - +3.5, +4.0
     - +3.4, +4.1
     - +3.5, +3.9
   * - cells after routing
     - 63,740, 63,717
     - 63,810, 63,787
     - 63,740, 63,717
     - 63,810, 63,787
   * - issue loop (ps, at least 40)
     - +114.4, +41.1
     - +112.3, **+38.9**
     - +114.1, **+38.0**
     - +111.9, **+38.1**

The issue loop check is the project's, in ``make check-design``. It failed
on eco1 and eco2 and eco12, so their ``checks`` steps ended with
status 2 and ``make signoff`` with a failing status; every other project
check passed. The worst loop path is the same in every revision,
``u_issue.line_q[0]`` to the clock-gate enable of ``u_tracker.g_entry[27]``;
the base keeps 1.1 ps above the limit, and a late change's route of the
whole block from the kept wires moves it by 2 to 3 ps. The loss from r17
(73 ps) does not come from the arrival-cycle checks' new flops: traced
afterwards on this run's databases (Run r19: the four revisions with the
issue loop's budget, section Where r18's loop margin went), the loop reads
about +250 ps with ideal clocks after placement, and its margin goes to the
entries' clock gates, which see the clock about 120 ps before the issue
stage's registers, while the flow's setup repairs, which mend only negative
slack, left the loop's data path as placed.

The repair stage found work that r13 to r17 did not: one driver of a net
over the slew limit on the extracted wires (``place8680`` and three more
pins at 326 to 329 ps at SS) was upsized, and since a cell changed, the
hold step added 13 buffers at a 4 ps margin. Its fresh route of the whole
block took 53 min 16 s (markers 20,477, 2,319, 1,286, 33, 7, then 2 until
the last pass, 0).

Memory and time
---------------

The machine's whole memory in use, sampled every 30 s from 20:43, peaked
at 34.2 GB at 23:48, during eco1's route beside a CI run at nice 10. The
build and the four record runs ended at 02:17:45, 5 h 30 min after the
first start. The release runs (``signoff-releases``) started at 02:17:48:
the base's ended at 02:34:22 in SIGNOFF PASS with 29 checks passed (16 min
34 s, 10.1 GB), eco1's at 02:49:51 with 30 (15 min 27 s, 11.2 GB) eco2's at 03:05:05
with 30 (15 min 13 s, 11.2 GB) and eco12's at 03:21:06 with 30 (16 min 00
s, 11.5 GB).

Not done or not clean
---------------------

- The project's issue loop check fails on eco1, eco2 and eco12 (+38.9,
  +38.0 and +38.1 ps against 40 ps), so their ``checks`` steps failed and
  ``make signoff`` cannot end with status 0 at this RTL and layout. The
  revisions of this run are therefore not signed off.
- ``make check-scan`` writes its flush to ``build/checks/scan`` whatever
  the revision, so two revisions' checks run side by side overwrite each
  other's flush; a single ``make signoff`` never runs two ``checks`` steps
  at once, but the two overlapping ``make`` runs of this record did.
