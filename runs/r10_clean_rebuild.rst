Run r10: ``make signoff`` from a clean checkout, through the base revision
==========================================================================

Run r10 starts ``make signoff`` at commit 9c3a62c on a machine whose build
folder was empty (a new machine: nothing of r05 to r09 was left), so every
step of the base revision is rebuilt from committed files alone, at the
flow's pinned 12 threads. It was to be stopped after the repair stage, before the
late changes, and the base revision signed off on the repair stage's final
database. The repair stage's detailed route stopped twice on DRT-1231, each time at
an untouched flop's scan pin, and its third and last attempt was stopped
by hand in its first pass, since it could not end within the working
session. The repair
stage therefore has no final database, and nothing of this run is signed
off.

Why
---

The base revision's signed-off database (r07) was built in stages at several
commits, and r06 showed that today's flow places differently from r05, so
the frozen database cannot be made again from committed files. This run asks
whether ``make signoff`` rebuilds a base database that passes sign-off, and
measures how long its steps take when run through from the start.

Why it stopped after the repair stage: each late change needs a detailed
route of the whole block (about 1 h 50 min and 33 GB each, r07 and r09), and
the two cannot run side by side on 48 GB; with their sign-offs they would
have run past the end of the working session.

Steps and times
---------------

From ``build/signoff_times.txt`` and the flow's logs. ``make ci`` ran in a
clean clone beside the first 30 minutes (synthesis to placement).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figures
   * - synthesis
     - 2 min 50 s
     - 52,474 cells (r05: 52,464, synthesized with the flow constraints from
       before commit 06c290c)
   * - floorplan, macros, taps, grid
     - 2 min 28 s
     -
   * - global placement with scan stitching and the scan-enable tree
     - 17 min 20 s
     - 1,157 clock branch changes in the chains, 16 scan_out buffers;
       scan_en to 14,027 pins through 585 leaf buffers
   * - placement's repairs, detailed placement
     - 10 min 36 s
     - 30 slew violations, 59 buffers in 30 nets
   * - clock tree
     - 11 min 27 s
     - 2 registers moved off trunk nets; gates -4.8 to +5.6 ps of the free
       registers at FF after 77 balance buffers; 3,553 hold buffers
   * - global route
     - 23 min 35 s
     - 0 overflow; 11 slew buffers in 9 nets; 1,387 hold buffers; setup
       +3.29 ps in the flow
   * - detailed route
     - 1 h 50 min 26 s, peak 33.3 GB
     - violations after each pass 19,624, 2,119, 1,055, 36, 8, 5, 5, 0
   * - fill, final report, GDS
     - 9 min 59 s
     - flow setup +18.50 ps; flow hold -10.12 ps at an input port, 42
       endpoints, against the flow constraints' 10 ps input margin
   * - **synthesis to the final database**
     - **3 h 10 min 39 s** (09:33:53 to 12:44:32 UTC)
     -
   * - repair stage: edit
     - about 3 min
     - hold -7.65 ps at FF on the per-corner parasitics, 86 endpoints, 84
       hold buffers to +4.04 ps; 1 slew driver upsized (332.97 ps against
       320); 85 instances new or changed, 170 nets routed again, largest
       move 1.3 um
   * - repair stage: detailed route, first attempt
     - 52 min (12:47 to 13:39 UTC)
     - violations after each pass 663, 473; in the third pass
       ``[ERROR DRT-1231] Pin u_cfg.channel_mask\[44\]$_SDFF_PP0_/SI does
       not have access point``, an untouched flop, as on r05 in r07
   * - repair stage: detailed route, second attempt (the flop's 5 nets
       stripped)
     - 63 min (13:39 to 14:42 UTC)
     - violations after each pass 675, 474; in the third pass
       ``[ERROR DRT-1231] Pin
       u_tracker.g_entry\[4\].g_live.block_q\[22\]$_DFF_P_/SE does not
       have access point``, another untouched flop
   * - repair stage: detailed route, third and last attempt (10 nets of the
       two flops stripped)
     - from 14:42 UTC; stopped by hand in its first pass at 14:47, since it
       could not end within the session
     - not finished
   * - repair stage: threshold-voltage step, final report, GDS
     - not reached
     -
   * - **repair stage**
     - **not finished after 1 h 58 min** (12:44:32 to 14:42 UTC, edit and
       two stopped attempts)
     -

The routed final database (before the repair stage), filler cells left
out: ``runs/r10_base_routed.png`` (``make layout-image
FLOW_RESULTS=build/orfs/results/asap7/hai/base LAYOUT_STAGE=6_final
LAYOUT_IMAGE=runs/r10_base_routed.png``).

Up to global route, every figure equals r06's, the clean rebuild of commit
d989673 that was stopped there: the flow commits since then changed only
message codes in the base flow.

Sign-off
--------

Not run. ``signoff run signoff/hai.toml`` judges the repair stage's final
database (its ``repair`` variant), and the repair stage did not finish. The
base revision's signed-off database therefore stays r07's, and this run's
database is neither signed off nor declared frozen. With this flow, the base and its repair stage need
3 h 10 min and then 1 h 50 min for a repair route that passes at its first
attempt (r07), and about an hour more for each DRT-1231 stop, before the
sign-off (about 35 minutes at 8 jobs, r05) can start.

A partial run judged the flow's own final database instead, with the
machine free once the repair route had been stopped:
``signoff run signoff/hai.toml -D variant=base --only
timing,clocks,electrical --out build/signoff/hai_r10_base -j 12`` at commit
9c3a62c (not a sign-off)::

    PASS  parasitics   3 of 3 items passed, 221 s
    FAIL  electrical   11 of 13 items passed, 222 s
            fail slew/func/SS: 1 pins over; worst _77831_/B1 0.333 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 225 s
            fail hold/func/FF: -0.007653 ns (at least 0), u_cpl.rdbuf_write_data[271]$_DFF_P_/QN to u_rdbuf.g_bank[2].second_data[271]$_DFF_P_/D; 12 of 30310 endpoints miss, by 0.03837 ns in all
    PASS  corners      11 of 11 items passed, 225 s
    FAIL  clocks       8 of 10 items passed, 1505 s
            fail slew/func/TT: 100.2 ps (at most 60), u_rdbuf.g_bank[0].second_data[263]$_DFF_P_/CLK; 2 of 13952 pins over
    SIGNOFF FAIL hai (not signed off): 5 passed; failed: slack, clocks, electrical; not run: ...

(the ``shift`` lines repeat the ``func`` ones). Worst slack per mode and
corner from its reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``func``
     - +18.5 / +229.6 / +325.0
     - +6.5 / +4.4 / -7.7
   * - ``shift``
     - +453.2 / +467.6 / +474.6
     - +6.5 / +4.4 / -7.7

The sign-off reads the same misses as the repair stage's edit did on the
same parasitics (hold -7.65 ps at the same read-buffer slot register, the
one 333 ps slew pin), so the edit aimed at the right endpoints; had its
route ended, its 84 hold buffers and the upsized driver were meant to close
both. Setup at SS is +18.5 ps, from a read-buffer slot-valid register into
a read-buffer macro (a path through a typical-only macro view, so an
estimate), against r05's +35.2 ps.

The clock-slew miss (100.2 ps at TT on 2 register clock pins, 25 minutes
into the run) is the class that r05 had (108 ps on 3 pins), but the repair
stage's edit moved no register off a trunk net here ("Registers moved from
clock trunk nets to leaf nets: 0"), so these two pins are not on trunk nets
and the repair stage, had its route ended, would not have mended them. The
named pin sits on a leaf net of a gated subtree,
``clknet_leaf_43_u_rdbuf.g_bank[0].second_clk``, 8 clock pins driven by a
BUFx12 (read from r10's final database with OpenROAD); why that leaf's slew
is 100 ps (wire length, placement of its loads) was not traced.

The flow's own figures point to less setup margin than r05 (flow final
report +18.50 ps against +36.9 ps, global route +3.29 ps against +10.2 ps),
as r06 had shown at global route, and the repair stage's hold edit had
more to do (84 hold buffers against 27).

The DRT-1231 stops
------------------

Both stops came in the third pass, at a scan pin of a flop that the repair
edit neither moved nor connected to anything new, as r05's one stop did in
r07's repair stage. A public OpenROAD bug report with the same message ("DRT: [ERROR
DRT-1231] Pin _22197_/B does not have access point") reports an access point
that pin access found and detailed routing then lacked. Here the cause was
not traced; the restart that strips the named flop's nets works, but each
stop costs the attempt's first passes again (52 and 63 minutes).

Time of a whole ``make signoff``
--------------------------------

Measured here: synthesis to the final database 3 h 10 min 39 s; the repair
stage had not finished after 1 h 58 min, two of its three route attempts
having stopped on DRT-1231. With a repair route that passes at its first
attempt, the stage takes about 1 h 50 min (r07). Measured in r09 for eco2 alone on the machine: 1 h 47 min
20 s for the edit, route of the whole block and final steps; r07's eco1 took
1 h 55 min. The three sign-offs side by side at 4 jobs each took about 1 h 20
min (r09: eco2's alone 1 h 20 min 32 s). A whole ``make signoff`` is
therefore about 10 hours when no route stops, and about an hour more for
each DRT-1231 stop, against the six hours asked. The four detailed
routes of the whole block (base 1 h 50 min here, the repair stage's 1 h 22
min in r07, eco1's 1 h 24 min in r07, eco2's 1 h 21 min in r09) take about
6 hours of it, one after another at 33 GB each.

Also measured before this run
-----------------------------

* The allocator: the idea that the routes' 33 GB was memory kept by the C
  library's allocator was tried with jemalloc preloaded
  (``LD_PRELOAD`` of ``libjemalloc.so.2``) on eco2's edited database of r09
  at 12 threads, stopped at half of the first pass. Memory fell between
  batches (8.6 GB at 30%), but the peak was still 24.7 GB against 28.9 to
  31.7 GB, and the pass was not faster (50% at 15 min 37 s against 14 min
  12 s, with a job of 4 threads beside it). The memory is the batches' live
  data, so two whole-block routes still do not fit side by side. Not
  adopted; that run's logs did not survive the machine's replacement.
* The input-port hold that the flow's final report shows (-3.6 to -3.9 ps
  at ``mesh_cpl_hdr[2]`` in r07 to r09, -10.12 ps here) is measured against
  the flow constraints, which move every input's minimum delay 10 ps earlier
  (``set_input_delay -min -10`` in flow/hai_flow.sdc) so that the flow's
  hold repair keeps that margin. Against the sign-off's constraints the same
  path is about 10 ps better.
