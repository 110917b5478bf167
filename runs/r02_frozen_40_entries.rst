Run r02: the frozen 40-entry netlist through global and detailed routing
==========================================================================

The RTL frozen at 40 entries (commit 4e46b5e) was taken through the flow at
NUM_CORES 12 with the outline sized from its own netlist, the M7 stripes
widened to a third of the tracks, the scan chains stitched after global
placement, and the macros clocked ahead of the registers. Figures are from the
flow's own reports and from ``make timing-report`` at each stage (commits
c74a31c, 8ba9686 and 9dbef86).

Outline
-------

At 47,369 synthesized cells the standard cells take 7,766 um2 with scan, and
the macros 12,917 um2. At 46% of the core that is a core of about 44,500 um2,
and the 1.6:1 die is 272.28 x 170.175 um with the core 2 um inside it
(268.22 x 165.78 um after row snapping).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``func`` setup at SS (ps)
     - ``func`` hold at FF (ps)
     - ``shift`` setup / hold (ps)
     - other
   * - detailed placement
     - +153.0, TNS 0
     - -13.4 (before the tree)
     - +448.7 / -13.4
     - 49,263 cells, 47%
   * - clock tree and repair
     - +31.9, TNS 0
     - +4.8
     - +24.5 / +5.0
     - 6,291 hold cells, 48%
   * - global route
     - +20.5, TNS 0
     - +1.7
     - +14.9 / +5.0
     - no overflow, 680,409 um
   * - detailed route, first pass
     - 
     - 
     - 
     - 17,906 violations after 34 min

The tree is built from BUFx12 with the macros' clock pins taken off the clock
first. Each macro then hangs on its own BUFx4 from the tree net whose loads
see the clock nearest 60 ps ahead of the registers' mean at FF::

    [INFO FLW-0931] Macro clock pins see the clock 138 to 155 ps, 60 ps ahead
    of the registers' mean of 206 ps at the fast corner.

Hold repair used the HB delay cells at a 5 ps margin. With BUFx2 at 15 ps it
had stalled past 8,000 cells. The global route has no overflow on any layer,
and M2 is the busiest at 26% of its resource.

The worst ``func`` endpoint at global route is the reset bound
(``rst_n`` to the synchronizer, +20.5 ps against its 500 ps ``set_max_delay``).
The issue loop follows at +49.8 ps (``u_issue.line_q[0]`` to an entry's clock
gate), so the 40 ps kept for the strict-ordering term still stands.

Detailed routing
----------------

The first pass ended with 17,906 violations, most of them on M2 (end-of-line
keep-out 4,254, rechecks 4,204, shorts 1,828) around the cells' M1 pins::

    [INFO DRT-0199]   Number of violations = 17906.
    [INFO DRT-0267] cpu time = 05:47:06, elapsed time = 00:34:12, memory = 24937.03 (MB), peak = 27485.00 (MB)

The second pass took about 40 minutes and left 1,839. The third had reached
1,497 when the run was ended with the shell that had started it, 85 minutes
into detailed routing, before any database of that stage was written. No
routed database, GDS or sign-off figure exists from this run.

The passes are slow because of M2 pin access in the densest regions (local
density up to 69%), not because of global congestion: global route used 26% of
M2 and 36% of M3, with no overflow. The next run should start from
``5_1_grt.odb`` of this run in a session that keeps it to the end, and is
worth judging at the first pass with M2 taken down in global route
(a layer adjustment in ``PRE_GLOBAL_ROUTE_TCL``) so that fewer wires meet the
pins there.

A constraint fix landed while the router ran (commit 10e4127). The zero input
delay of ``rst_n`` had carried the tree's reference-pin latency, about 420 ps
at SS, into its 500 ps bound. Timed again at global route with the fix, the
bound has +453 ps, ``func`` setup at SS is +49.8 ps (the issue loop, which
keeps the 40 ps for the strict-ordering term), and ``shift`` setup is
+453 ps.

The scan shift simulation (``make check-scan`` on ``5_1_grt.odb``) flushed
ones, zeros and a pattern through all 16 chains and found every length (741
or 742) and inversion parity as the stitch table gives them::

    chain 15 length  742 parity 0 ok
    SCAN PASS

Not run in this record: the full sign-off, DRC and LVS by the kit's decks,
static IR drop and power.
