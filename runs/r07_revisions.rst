Run r07: the base revision's repair stage and sign-off, and the late changes
==========================================================================

Run r07 starts from r05's final database (the frozen RTL, routed with no
router marker; run record r05) and takes it through the repair stage on the
routed database, the base revision's sign-off, and the two late changes,
each started from the base revision's final database. Every detailed route
ran at NUM_CORES 12, one at a time (``flow/flow.mk``, ``route_attempts``).

Repair stage
------------

``make repair`` at commit d989673 (edit and route), ``make repair-finish`` at
commit 98c6060 (threshold-voltage step, final report, stream).

The edit step reads r05's final parasitics once for each corner. It moved
the registers that the tree had left on trunk nets (the three clock-slew
misses of r05 among them), upsized the drivers of the extracted-slew misses
and repaired hold to its 4 ps margin::

    [INFO FLW-0941] Register u_rsp.g_skid\[2\].slot_beat\[526\]$_DFF_P_ moves from trunk net clknet_2_2_0_u_rsp.g_skid\[2\].slot_clk to leaf net clknet_leaf_51_u_rsp.g_skid\[2\].slot_clk, 13.0 um from its driver.
    [INFO FLW-0941] Register u_rsp.g_skid\[0\].slot_beat\[526\]$_DFF_P_ moves from trunk net clknet_2_2_0_u_rsp.g_skid\[0\].slot_clk to leaf net clknet_leaf_48_u_rsp.g_skid\[0\].slot_clk, 2.3 um from its driver.
    [INFO FLW-0941] Register u_rsp.ioa_rsp_hdr\[14\]$_DFF_P_ moves from trunk net clknet_2_3_0_u_rsp.output_clk to leaf net clknet_leaf_42_u_rsp.output_clk, 14.9 um from its driver.
    slew drivers upsized: 2
    [INFO RSZ-0046] Found 151 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    new or changed instances: 148
    nets routed again: 302

(The trunk move's codes were FLW-0941 and 0942 at that commit; they are
FLW-0946 and 0947 since commit fa530fb.)

Its first route attempt stopped 6 minutes into the first pass on a pin that
the edit had not touched, and the second attempt, with that flop's 5 nets
stripped, routed clean::

    [ERROR DRT-1231] Pin u_cfg.channel_mask\[59\]$_SDFF_PP1_/SE does not have access point
    nets stripped after a stop: 5, on 1 instances

The second attempt took 7 passes and 1 h 22 min at a peak of 32.8 GB
(markers after each pass: 866, 506, 485, 4, 2, 2, 0). A route on the whole
block after a change of 300 nets thus costs about as much memory as the
first detailed route and two thirds of its time, because every pass visits
the whole die.

Sign-off of that database (``signoff run signoff/hai.toml -j 6 --record`` at
commit d0f778f, before the threshold-voltage step existed) passed every
clock-slew and data-slew item: the only misses left were one hold path, and
the clock and electrical checks failed only on their stale pending rows::

    fail hold/func/FF: -0.012619 ns (at least 0), u_rsp.rsp_retire_entry[5]$_DFF_P_/QN to u_tracker.g_entry[17].g_live.length_q[0]$_DFF_P_/SI; 1 of 30310 endpoints miss
    SIGNOFF FAIL hai (not signed off): 25 passed; failed: clocks, electrical; open: slack

The missing path is a scan hop launched from the leaf that took the port
register moved off its trunk. That leaf and its trunk were routed again
after the edit's hold repair, which had read r05's parasitics, and the
launching register now sees its clock 12.6 ps too early for the hop.

The threshold-voltage step (``flow/scripts/repair_vt.tcl``) reads the new
parasitics once for each corner and the sign-off's functional constraints,
and swaps cells to their next slower twin, which needs no routing. It kept
17 swaps, each of which raised the worst hold slack and left setup as it
was::

    before: worst hold -12.62 ps, worst setup 33.22 ps
    [INFO FLW-0948] u_rsp.rsp_retire_entry\[5\]$_DFF_P_: SDFHx1_ASAP7_75t_L becomes SDFHx1_ASAP7_75t_R for u_tracker.g_entry[17].g_live.length_q[0]$_DFF_P_/SI; worst hold -2.86 ps, worst setup 33.22 ps.
    [INFO FLW-0948] clkbuf_leaf_42_u_rsp.output_clk: BUFx12_ASAP7_75t_L becomes BUFx12_ASAP7_75t_R for u_tracker.g_entry[17].g_live.length_q[0]$_DFF_P_/SI; worst hold 0.51 ps, worst setup 33.22 ps.
    ...
    after: worst hold 4.01 ps, worst setup 33.22 ps, 17 cells swapped

The project's checks on the final database (``make checks`` on the
database before the step, ``make check-design check-scan`` after it) all
passed: four-state reset, floorplan and scan (13 of 13), scan shift through
16 chains of 872 (SCAN PASS), SLVT 7.4% of 61,536 cells, utilization 49.6%,
skew 60 ps at FF and 87 ps at SS (r05: 60 and 102), clock insertion 206 and
395 ps, macro clock lead 78 ps, issue loop +74.0 ps, 81.6% of M7 tracks free.

Base revision's sign-off
------------------------

``signoff run signoff/hai.toml -j 6 --record`` at commit fa2fb3e, on the
repair stage's final database after its threshold-voltage step, with nothing
pending (58 min 51 s)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS hai: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (flow's final database)
     - r07 base (repair stage's final database)
   * - ``func`` setup at SS
     - +35.2 ps
     - +32.6 ps
   * - hold at FF, TT, SS (both modes)
     - -6.4, -1.5, positive
     - +4.0, +10.6, +17.1 ps
   * - clock slew at TT, worst
     - 108.4 ps (3 pins over 60)
     - 44.4 ps
   * - data slew at SS
     - 54 pins over 320 ps
     - none over
   * - register skew at FF and SS (``make check-design``)
     - 60 and 102 ps
     - 60 and 87 ps
   * - cells (sign-off's ``placed_cells``)
     - 61,390
     - 61,536
   * - static IR drop, power
     - 1.77%, 99.6 mW
     - 1.77%, 99.6 mW

``make views`` then wrote the base's views into ``build/views/base`` (GDS,
LEF, Liberty at slow and fast, each in a session of its own corner, netlist,
SPEF, and each mode's constraints with the port budgets resolved). In the
two Liberty files the clock-to-output of ``ioa_rsp_valid`` at the smallest
load is 558.0 ps at slow and 356.4 ps at fast, and the hold of
``ioa_req_valid`` 149.2 and 115.3 ps, so the fast view carries its own
corner's delays. The views were not compared against flat timing.

This database is the base revision's final database, declared frozen for the
late changes.

Late changes
------------

``make eco1`` and ``make eco2`` were started at commit 133d934 on the repair
stage's final database as it stood before the threshold-voltage step, which
was written after their edits had run. Each edit legalized its new cells with
the flow's one-site padding, every existing cell locked. Their detailed
routes waited for each other; each late change then took the
threshold-voltage step on its own wires (``make eco1-finish``, commit
98c6060). A rebuild from the frozen database runs the same steps on the
database with the base's 17 swaps already made.

eco1 (strict ordering)::

    hazard: _33736_ (true, implies)
    hazard loads moved to the new net: 3
    cells added: 70
    max displacement            1.2 u
    cells moved: 0
    nets routed again: 192

Its route took one attempt of 1 h 24 min at a peak of 33.0 GB (markers after
each pass: 1,064, 534, 472, 5, 0). The threshold-voltage step found the
base's miss again (-12.58 ps) and kept 11 swaps, to +4.02 ps::

    before: worst hold -12.58 ps, worst setup 32.18 ps
    after: worst hold 4.02 ps, worst setup 32.18 ps, 11 cells swapped

Six cells that the base swapped therefore keep their first threshold voltage
in eco1. ``make eco1-check`` proved the next state of the registers that the
hazard reaches against the patched RTL on the final database. The project's
checks on it all passed: four-state reset, floorplan and scan (13 of 13),
scan shift (SCAN PASS), SLVT 7.4% of 61,606 cells, skew 60 and 87 ps, macro
clock lead 78 ps, issue loop +71.9 ps (base: +74.0 ps) and 81.3% of M7 tracks
free.

``signoff run signoff/hai_eco1.toml -j 6 --record`` at commit fa2fb3e, with
equivalence against the base's synthesized netlist with the same change
(48 min 7 s)::

    PASS  frozen       4 of 4 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS hai_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: 70 cells added, 0 moved, 0 removed, 6 resized (the swaps that
differ from the base's), setup +32.2 ps at SS, hold +4.0 ps at FF, 61,606
cells, power 99.6 mW, IR drop 1.77%, DRC and LVS passing, 24 gate-level runs
passing. ``make views`` wrote its views into ``build/views/eco1``.

eco2 (poison reporting)::

    scan chain 6: 5 flops after u_cfg.cfg_rsp_data\[3\]$_DFFE_PP_
    cells added: 54 (55 new, 1 removed)
    max displacement            6.8 u
    cells moved: 0
    nets routed again: 82

Its route waited for eco1's and then ran beside eco1's final report and the
base's sign-off. 20 minutes into its first pass, at 30 GB, the kernel's
out-of-memory killer stopped it::

    Out of memory: Killed process 1138 (openroad.bin) total-vm:32105708kB, anon-rss:31271236kB

The route did not run again in this run: a new attempt takes about 1 h 25
min, then the final report, the threshold-voltage step and a sign-off of
about an hour. eco2 therefore has no routed database, sign-off or views.
``make signoff`` now makes the late changes one after the other before any
sign-off starts.

Time of a whole rebuild
-----------------------

``make signoff`` was not run through from a clean checkout. From the steps'
measured times at 12 threads, it would take about 9 h 40 min: synthesis to
GDS about 3 h (r05), the repair stage 1 h 50 min (edit, route 1 h 22 min,
final steps 22 min), each late change about 1 h 55 min (edit, route
1 h 24 min, final steps 29 min), and the sign-offs side by side about 1 h.
Every detailed route visits the whole die in every pass and takes about
33 GB, so the routes cannot run beside each other on this machine, and the
three full-die routes after the first are half of the total.
