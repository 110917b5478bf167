Run r16: Release 1.2 build
==========================

Run r16 is ``make signoff`` from an empty build folder, in a clean clone, on
a new machine of the same kind as r14's and r15's (15 cores, 48 GiB): it
makes the four revisions of release 1.2, the base with its spare islands,
eco1 (strict ordering, new cells) and the two metal-only changes, eco2
(poison reporting from the base's spares) and eco12 (poison reporting from
eco1's spares). Run r15 (runs/r15_release_build.rst) reached eco1's route
and was lost with its machine. Steps, times and peak memory come from the
run's ``build/signoff_times.txt``; the machine's whole memory in use was
sampled every 30 s (``free -m``) beside the run.

Starts and restarts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - time (UTC)
     - commit
     - what happened
   * - 02:37:18
     - 97e2f76
     - started from an empty build folder.
   * - 02:38:16
     - 9f94046
     - stopped one minute into synthesis, the build folder emptied, and
       started again at the commit that lists r15's stuck flop for eco1's
       first route attempt (flow/route_strip.txt).
   * - 02:51:13
     - 9f94046
     - the clock tree step was stopped 2 min in by a kill by process group
       that was meant for the demonstration below (another checkout's
       ``make signoff-flow``, found by the same command line) and took this
       run's; started again, synthesis, floorplan and placement kept by
       their keys.
   * - 06:09:21
     - c34f51e
     - stopped 2 min into eco2's third route attempt, and started again at
       the commit that lists, for eco2's route alone, the three flops that
       stopped routes on this base (flow/route_strip_eco2.txt) and allows
       five attempts: eco2's first two attempts had stopped on the two pins
       that stopped eco1's first two, and its third would have been its
       last. Every step up to eco2's edit and eco1's release run was kept
       by its key; eco2's route started again from its first attempt.
   * - 07:22:55
     - f1f6fe9
     - stopped 1 min into eco2's release run and started again at the
       commit whose eco12 final step keeps eco1's fill
       (flow/scripts/keep_fill.tcl): eco12's first final step had made a
       GDS whose LVT layer differed from eco1's by three fillers (below).
       Every step up to eco12's route and eco2's record run was kept;
       eco2's release run and eco12's final step ran again.
   * - about 07:53
     - f1f6fe9
     - the machine was shut down while eco12's record run (started
       07:39:23) was running; eco12's release run had not started. The
       build folder under /var/cache was lost with the machine, so eco12
       has no sign-off verdict from r16, and release 1.2 is built again as
       run r17 from an empty folder. The clone's runs/signoff.csv, which
       was kept, holds eco12's figures from that record run (setup +23.2
       ps, hold +3.5 ps, 100.48 mW, cell area 10,138.8 um2), so the run got
       as far as writing them; its verdict and report were in the lost
       folder.

Steps
-----

From ``build/signoff_times.txt``: each step's elapsed time and the largest
resident memory of any one of its processes. Times in the route rows include
the waits for the routes' lock between attempts.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - step
     - time
     - peak memory
     - figures
   * - synthesis
     - 1 min 03 s
     - 0.8 GB
     - 52,464 cells
   * - floorplan with the spare islands
     - 1 min 12 s
     - 1.0 GB
     - 2_floorplan.odb sha256 5b1ff196, as in r15
   * - placement
     - 8 min 12 s
     - 1.6 GB
     - placed utilization 47.9%
   * - clock tree (after its restart)
     - 3 min 39 s
     - 1.7 GB
     - the 98 spare flops on ungated leaves (``make spare-report``)
   * - global route
     - 6 min 57 s
     - 2.7 GB
     -
   * - detailed route
     - 38 min 21 s
     - 31.9 GB
     - markers after each pass 11,970, 1,397, 776, 20, 2, 2, 0, as in r15
   * - final report and GDS
     - 3 min 58 s
     - 3.0 GB
     -
   * - repair stage: threshold-voltage step, edit
     - 2 min 44 s
     - 2.8 GB
     - macros' clock lead 76.4 to 72.7 ps (10 macro clock buffers to the
       regular threshold); hold to +3.72 ps with 116 swaps; nothing to edit
   * - repair stage: route
     - 11 s
     - 1.1 GB
     - fill and supply connections only
   * - repair stage: final steps
     - 7 min 51 s
     - 3.0 GB
     - no swap (hold +3.72 ps, setup +34.52 ps at that step's view); final
       database sha256 7a56e8b1
   * - base: project's checks, views
     - 1 min 57 s, 2 min 02 s
     - 2.0, 1.4 GB
     - every check passes: utilization 47.9%, 63,740 cells, SLVT 7.1%,
       issue loop +114.4 ps, macros' clock lead 73 ps, skew 60 ps at FF
       and 85 ps at SS, 14 chains of 878 flops and 2 of 879, SCAN PASS,
       FOURSTATE PASS
   * - eco1: edit
     - 1 min 57 s
     - 1.8 GB
     - 70 cells added, 0 moved, 192 nets to route again
   * - eco1: route (three attempts and the waits between them)
     - 80 min 19 s
     - 31.9 GB
     - attempt 1 (03:57 to 04:04), with r15's flop's 5 nets stripped,
       stopped in its first pass on DRT-1231 at
       ``u_issue.hdr_rf_wdata[52]$_DFF_P_/SE``; the base's record run took
       the lock until 04:16; attempt 2 (04:16 to 04:38), 10 nets stripped
       on 2 flops, stopped in its third pass (after 1,077 and 604 markers)
       at ``u_tracker.g_entry[2].g_live.write_q$_DFF_P_/D``; the base's
       release run took the lock until 04:51; attempt 3 (04:51 to 05:17),
       14 nets stripped on 3 flops: 1,095, 604, 623, 1, 0
   * - base: record run (``-j 10``)
     - 12 min 03 s
     - 10.2 GB
     - SIGNOFF PASS, 28 passed
   * - base: release run (``-j 10``)
     - 12 min 36 s
     - 10.5 GB
     - SIGNOFF PASS, 29 passed
   * - eco1: final steps and ``make eco1-check``
     - 9 min 46 s
     - 3.0 GB
     - 2 swaps (hold +3.27 to +3.54 ps, setup +34.76 ps at that step's
       view); PROVED
   * - eco2: edit
     - 2 min 04 s
     - 1.6 GB
     - 65 spare gates (18 INVx2, 25 NAND2x1, 17 NOR2x1, 3 AOI22x1, 2
       XOR2x1), 9.8 um on average from their estimated places, and 5 spare
       flops; 0 cells of the base added, removed, moved or resized; the
       OA21x2 ``_53781_`` left with its output open and its inputs tied;
       127 nets to route again
   * - eco1: project's checks, views
     - 2 min 28 s, 2 min 12 s
     - 2.0, 1.4 GB
     - every check passes: 63,810 cells, SLVT 7.2%, issue loop +112.3 ps,
       lead 73 ps, chains as the base's, SCAN PASS
   * - eco1: record run (``-j 10``)
     - 13 min 10 s
     - 11.4 GB
     - SIGNOFF PASS, 29 passed; ``frozen`` 4 of 4, 70 added and 0 moved
   * - eco2: route, first start (two attempts and a wait)
     - 40 min (05:29 to 06:09, stopped)
     - 31.9 GB
     - attempt 1 (05:29 to 05:34) with no flop listed stopped in its first
       pass on DRT-1231 at ``u_rsp.g_skid[2].slot_beat[460]$_DFF_P_/SE``,
       r15's eco1 pin (the same readings); eco1's record run took the lock
       until 05:47; attempt 2 (05:47 to 05:54) stopped at
       ``u_issue.hdr_rf_wdata[52]$_DFF_P_/SE``, eco1's first pin in r16;
       eco1's release run took the lock until 06:07; attempt 3 was stopped
       with the run
   * - eco1: release run (``-j 10``)
     - 12 min 57 s
     - 11.3 GB
     - SIGNOFF PASS, 30 passed
   * - eco2: route, second start
     - 24 min 47 s
     - 31.8 GB
     - one attempt, with the three listed flops' 15 nets stripped: 886,
       505, 491, 0, 0
   * - eco2: final steps, ``make eco2-check``, ``make eco2-scan``, ``make
       eco2-masks``
     - 8 min 40 s
     - 3.0 GB
     - no threshold-voltage step; PROVED; SCAN PASS, 14 chains of 878 and
       2 of 879; changed layers M1 to M7 and V1 to V6 (the XOR areas in
       the README's Release 1.2 section), every base layer the same
   * - eco12: edit
     - 1 min 52 s
     - 1.6 GB
     - on eco1's final database: the same 65 spare gates by kind (18
       INVx2, 25 NAND2x1, 17 NOR2x1, 3 AOI22x1, 2 XOR2x1, 9.8 um on
       average) and 5 spare flops; 0 cells of eco1 changed; 127 nets
   * - eco2: project's checks, views
     - 1 min 56 s, 2 min 00 s
     - 2.0, 1.4 GB
     - every check passes: 63,740 cells, SLVT 7.1%, issue loop +114.1 ps,
       lead 73 ps, SCAN PASS
   * - eco12: route
     - 23 min 37 s
     - 32.0 GB
     - one attempt, no flop listed: 674, 313, 308, 0, 0
   * - eco2: record run (``-j 10``)
     - 13 min 00 s
     - 11.3 GB
     - SIGNOFF PASS, 29 passed; ``frozen`` 5 of 5 (base_layers, clock_tree,
       pins, outline, ports: 0 changes each), 0 added and 0 moved
   * - eco12: final steps, first run (at c34f51e)
     - 10 min 45 s
     - 3.0 GB
     - PROVED; SCAN PASS at the chains' lengths; ``make eco12-masks``:
       M1 to M7, V1 to V6, and the LVT layer (3 shapes fewer, 0.073 um2 of
       XOR). The three fillers ``FILLER_232_1113``, ``FILLER_99_3926`` and
       ``FILLER_99_3928`` are of the low threshold in eco1's final database,
       where its final step had swapped 2 cells for hold beside them, and of
       the regular threshold in eco12's, whose edit took the fill out and
       whose route filled the free sites again. The same comparison of eco1
       against the base (a change with new cells) lists the base layers too
       (Active, GCut, LIG, LISD, V0, SDT, SLVT, LVT and the well and
       substrate pins).
   * - eco2: release run (``-j 10``), after the restart
     - 12 min 33 s
     - 11.5 GB
     - SIGNOFF PASS, 30 passed
   * - eco12: final steps, ``make eco12-check``, ``make eco12-scan``,
       ``make eco12-masks``, at f1f6fe9
     - 9 min 20 s
     - 3.0 GB
     - three fillers given eco1's masters (149,366 as in eco1); PROVED;
       SCAN PASS, 14 chains of 878 and 2 of 879; changed layers M1 to M7
       and V1 to V6, every base layer the same as eco1's
   * - eco12: project's checks
     - 1 min 52 s
     - 2.0 GB
     - every check passes: 63,810 cells, SLVT 7.2%, issue loop +111.9 ps,
       lead 73 ps, skew 60 ps at FF and 85 ps at SS, SCAN PASS

The SDC's derate lines
----------------------

scripts/stage.sh hashes an SDC that a step wrote with its
``set_timing_derate`` lines sorted, so that their order alone does not
re-key the next step. Shown on a copy of this run's build folder after
placement, in another checkout at c28de3c (the same flow inputs): with the
floorplan's key removed, ``make signoff-flow`` made the floorplan again
(1 min 20 s); 2_floorplan.odb came out the same (sha256 5b1ff196, as in
r15) and so did its SDC (98f84b24), and placement was kept. The SDC's ten
derate lines were then put in reverse order by hand (raw sha256 56963572),
and ``make signoff-flow`` kept synthesis, the floorplan and placement. Both
times the copy's clock tree step, which started next, was stopped.

Pins that stopped a route
-------------------------

Each stop's pin report (``eco1_route_<n>_stuck.log``, flow/scripts/
route_stuck.tcl) was read before the next attempt. The report placed the
access points as a master's points, mirrored for MX cells, which set them 9
and 27 nm off the pins' shapes; since commit e5e15ae the report adds only
the cell's location, and the figures below are from that version run again
on eco1's edited database (6_0_repair_placed.odb).

- ``u_issue.hdr_rf_wdata[52]$_DFF_P_/SE`` (SDFHx1, MX at 143.424, 48.330;
  net ``scan_en_net_l1_109``): an M2 bar from x 143.635 to 144.653 um at
  y 48.55 um, with an M1 foot and a V1 at each end; one access point, on M1
  at (143.649, 48.483), in the database and as found again. The net's kept
  M2 wire ends on the bar at (143.649, 48.555), over the west V1, 72 nm
  above the access point.
- ``u_tracker.g_entry[2].g_live.write_q$_DFF_P_/D`` (SDFHx1, MX at 172.422,
  49.410; net ``net8320``): an M2 stub from x 172.706 to 172.858 um with an
  M1 foot and a V1; one access point, on M2 at (172.737, 49.563), in the
  database and as found again. The kept M2 wire ends on that point.
- r15's ``u_rsp.g_skid[2].slot_beat[460]$_DFF_P_/SE`` (R0, so its reading
  in r15 stands): one access point on M1 at (252.369, 158.805), at the
  bar's east end; the kept M2 wire ends at x 251.370 and 251.397 um, at the
  west end.

Neither net was among the 192 that the edit changed. The kept wire's end
does not explain the stop, since at the D pin it is the access point
itself; the cause was not worked out, and each next attempt strips the
named flop's nets.
