Run r04: the RTL with the second review's fixes, through global route
=====================================================================

The fixes of review findings R11 to R14 (the ingress enable, the commit
register, ``mesh_hold`` behind a five-cycle reset delay, and a second write
holding slot per read-buffer bank) were synthesized from the RTL of commit
0867da0 and taken through global route with the flow of commit c92cc73. The
run used NUM_CORES 3 for floorplan and placement and 6 from the clock tree on,
next to the detailed routing of r03, so its placement may differ from a run
at the project's 12 threads.

Outline
-------

The fixes add 2,083 flip-flops, 2,076 of them in the holding slots, and the
netlist grows from 47,369 to 52,433 cells. On the outline of r03 the placed
utilization was 49.4%, outside the floorplan check's 46 +- 2%:

    CHECK utilization FAIL 49.4% 46+-2%

The outline was therefore derived again from this netlist in the same way as
at the freeze. 7,374 um2 of cells, 1,017 um2 for scan (13,952 flops) and
12,917 um2 of macros at 46% give a core of 46,322 um2, and a 1.6:1 die of
277.44 x 173.40 um with the core 2 um inside it. The two macros of each
read-buffer column now stand 1.08 um apart, because the abutted pair left the
4 M4 spacing markers of r03.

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
     - +66.4, TNS 0
     - before the tree
     -
     - 47.5% at global placement
   * - global route
     - +5.7, TNS 0
     - +5.0
     - +445.9 / +5.1
     - no overflow, 763,554 um, 65,884 cells, SLVT 7.4%

The figures at global route come from ``make timing-report`` on the flow's
database. The worst setup path now ends at the clock-gate enable of a bank's
second holding slot (+5.7 ps), ahead of the write-data FIFO's gates
(+10.0 ps), and the issue loop is no longer the worst path. Hold repair
inserted 8,205 buffers after the tree and 936 at global route, against 6,291
in r02, most of them on the scan paths between gated and free clock branches.

Not run
-------

Detailed routing, the final report, GDS and sign-off were not run on r04. In
r02 and r03, setup went from +49.8 ps at global route to +7.9 ps in the flow's
final report, and sign-off read +64.9 ps on the same database. The same
shifts would leave r04 near +20 ps at sign-off, which is the thinnest margin
so far.
