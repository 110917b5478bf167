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
