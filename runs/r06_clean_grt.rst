Run r06: a clean rebuild to global route with the flow's later fixes
==================================================================

Run r06 rebuilt the frozen RTL (commit 3f64ce2) from a clean clone of commit
d989673 in a build folder of its own, at NUM_CORES 12, through global route
(``make grt``). It judges two flow fixes made after r05 at global route:

* ``SLEW_MARGIN = 15`` for the repairs at placement and global route, since
  r05's one data-slew miss (a 97-load net, 343 ps against 320 at SS) had
  passed both repairs on estimated wires;
* registers that the tree builder leaves on a trunk net move to the nearest
  leaf net of the same subtree (``flow/scripts/clock_sinks.tcl``), since
  r05's three clock-slew misses at TT were such registers.

The run was stopped after global route and not routed: the repair stage and
the late changes on r05 each needed a detailed route of about 32 GB at the
same time, and two of those do not fit in the machine's 48 GB. The log lines
below carry the message codes FLW-0941 and FLW-0942 that the trunk move used
at that commit; they are FLW-0946 and FLW-0947 since commit fa530fb, since
the scan-enable tree had the same codes.

Tool lines
----------

Placement's repair with the margin::

    [INFO RSZ-0034] Found 30 slew violations.
    [INFO RSZ-0038] Inserted 59 buffers in 30 nets.

The clock tree's trunk move, before the gated/free balance::

    [INFO FLW-0941] Register u_tracker.g_entry\[11\].g_live.error_q$_SDFFE_PP0P_ moves from trunk net clknet_5_29_0_clk_regs to leaf net clknet_leaf_76_clk_regs, 2.0 um from its driver.
    [INFO FLW-0941] Register u_egress.mesh_req_data\[0\]$_DFFE_PP_ moves from trunk net clknet_5_2_0_clk_regs to leaf net clknet_leaf_165_clk_regs, 6.1 um from its driver.
    [INFO FLW-0942] Registers moved from clock trunk nets to leaf nets: 2.
    [INFO FLW-0932] Gated registers lead the free ones by 0.5 ps at the fast corner, gates -4.8 to 5.6 ps.
    [INFO FLW-0933] 77 delay buffers balance the gated and free registers.

Global route's repairs::

    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
    [INFO RSZ-0046] Found 2168 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1387 hold buffers.

Before and after
----------------

Both columns are the flow's own reports at global route on the same RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (commit 2114541 to 31c5e46)
     - r06 (commit d989673)
   * - slew repairs at placement
     - 4 nets, 8 buffers
     - 30 nets, 59 buffers
   * - slew repairs at global route
     - none reported
     - 9 nets, 11 buffers
   * - registers moved off trunk nets
     - (no such step)
     - 2
   * - gated against free registers at FF after the balance
     - gates -2.6 to +11.0 ps
     - gates -4.8 to +5.6 ps
   * - scan chain branch changes
     - 1,188
     - 1,157
   * - hold buffers after the tree
     - 3,896
     - 3,553
   * - hold buffers at global route
     - 415
     - 1,387
   * - setup at global route, ``func`` at SS
     - +10.2 ps
     - +3.3 ps
   * - global-route overflow
     - 0
     - 0

The margin did what it was set for, and the trunk move found two other
registers in this placement, so a move is not a property of one net but of
the tree builder. The rebuild is not better at global route: setup fell by
7 ps and hold repair at global route inserted three times as many buffers.
Placement differs from r05's in three ways at once (the scan_en budget and
input-hold margin that r05's placement did not read, the slew margin and the
trunk move), and r06 does not separate them. Whether the routed and extracted
figures follow was not measured.
