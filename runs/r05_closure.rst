Run r05: the frozen RTL routed, with the closure fixes in the flow
=================================================================

Run r05 took the RTL frozen at commit 3f64ce2 from synthesis to GDS at
NUM_CORES 12 from a clean build folder, with the flow as it stood at each
stage: placement with the scripts of commit 2114541, the clock tree and
global route with those of commit 31c5e46, and the final report with those
of commit 6127d8f. Synthesis, floorplan and placement read the flow
constraints as they stood before commit 06c290c, since a stage reads the
constraints that the floorplan wrote; the input-port hold margin and the
scan_en budget entered at the clock tree, which reads them again. A rebuild
from a clean checkout therefore gives the timing-driven placement a
different scan_en budget and can place differently. The other flow commits
up to 6127d8f change a rebuild only in names and supply connections: the
scan-enable and balance nets take names of their own (which r05's final
report gave them by renaming), and placement connects the new buffers'
supplies at once (which r05's final report did). Each class of miss that r03 and r04 left was
fixed where it arises, and judged at placement or global route before
detailed routing started.

Placement and scan
------------------

The netlist has 52,474 cells (``synth_stat.txt``) and placed at 47.6%
(``make check-floorplan``, every check passing). The placed database holds
54,327 cells without taps and fill, against the specification's estimate of
about 50,000. Setup after detailed placement was +104.2 ps.

The chains are now stitched so that the flops of one clock branch follow each
other within bands 20 um tall, and the chain changes branch only where the
branches meet in a band::

    [INFO FLW-0929] The chains change clock branch 1188 times, and 16 scan_out ports got a buffer.

On the same placement the earlier column serpentine changed branch 8,036
times. The scan wire, as the sum of the Manhattan distances between
neighbours, grows from 21.4 mm to 41.3 mm, 5% of the routed wire. Each
scan_out port now gets its buffer where the chains are stitched.

The scan enable is distributed by a tree built by location after stitching:
at most 24 pins on a BUFx4f leaf, 16 leaves on a BUFx6f and 8 of those on a
BUFx12f. It replaces the 391 buffers that timing-driven placement had put on
scan_en::

    [INFO FLW-0940] scan_en reaches 14027 pins through 585 leaf, 37 middle and 5 top buffers, in place of 391.

Clock tree
----------

Each clock gate now takes the x4 cell in place of synthesis's x1. After the
tree is built, the registers behind each gate are compared with the free
registers at the fast corner. The free tree takes buffers at its root until
it meets the median lagging gate, and each gate whose registers still lead
takes buffers at its clock pin::

    [INFO FLW-0932] Gated registers lead the free ones by 1.3 ps at the fast corner, gates -15.3 to 17.1 ps.
    [INFO FLW-0935] The free tree's root takes 1 buffers of 8.1 ps, for the lagging gates' median of -11.2 ps.
    [INFO FLW-0932] Gated registers lead the free ones by -0.1 ps at the fast corner, gates -6.2 to 5.8 ps.
    [INFO FLW-0933] 58 delay buffers balance the gated and free registers.

The first tree of this run then put a macro's clock buffer on the net at the
root of the free tree. Its long wire to the macro slowed all 2,550 free
registers by 26 ps, which undid the balance and raised the hold repair. The
macros' buffers now stand at the chosen tree net's load nearest the macro and
drive that wire themselves. The figures below are from ``make clock-report``,
which loads one corner a session, on the tree's database (``4_cts``) and on
the global-route database (placement parasitics in both).

.. list-table::
   :header-rows: 1

   * - figure
     - r04 or r03
     - r05 tree
     - r05 global route
   * - hold buffers (``RSZ-0032``), after the tree
     - 8,205 (r04)
     - 3,896
     - 3,896
   * - hold buffers, at global route
     - 936 (r04)
     -
     - 415
   * - cells without taps and fill
     - 65,884 (r04, global route)
     - 60,976
     - 61,390
   * - register skew at FF
     - 61 ps (r03, routed)
     - 52.1 ps
     - 62.1 ps
   * - register skew at SS
     - 119 ps (r03, routed)
     - 93.9 ps
     - 98.3 ps
   * - gate branches against the free registers, FF
     -
     - -2.6 to +11.0 ps
     - -3.9 to +14.5 ps
   * - gate branches against the free registers, SS
     -
     - -17.4 to +21.3 ps
     - -14.6 to +23.0 ps
   * - register insertion, FF and SS (mean)
     -
     - 218.8 and 423.7 ps
     - 227.0 and 436.7 ps
   * - macro clock lead at FF
     - 63 ps (r03, routed)
     - 54.6 ps
     - 88.1 ps

The gate's own delay grows faster from FF to SS than a buffer's, so a
balance at the fast corner leaves the gated branches up to about 20 ps apart
at the slow one. The fast corner is where hold is judged, and setup keeps its
margin.

Most of the remaining hold repair is on input ports. An input's delay counts
from a register near the mean clock arrival, and that register shares no
clock path with the register that captures the input, so the 5% derate on
both trees and the 10 ps uncertainty are paid in full. The ingress FIFO's
registers, behind their own gates, took about 40 ps each at the fast corner
before repair::

     200.7  clkbuf_leaf_100_clk_regs/Y ... u_cpl.rdbuf_write_data[338]/CLK  (reference)
     -10.0  input external delay
     205.5  u_ingress.g_fifo[0].slot_data_q[43]/D  data arrival
     230.2  u_ingress.g_fifo[0].slot_data_q[43]/CLK
     -39.6  slack (VIOLATED)

The same paths explain why the flow's hold figure and the extracted one
differed by 7.3 ps on the input ports in r03. The two clock trees' latencies
are estimated separately, and a few percent of error on about 200 ps moves
these paths, which have no common clock path, by that much. The flow's
constraints now repair input ports with 10 ps more margin than the rest.

Global route
------------

Global route had no overflow on any layer, with 781,349 um of wire, and its
repair fixed 25 setup endpoints (worst -43.1 ps at a read-buffer write-data
pin) and 415 hold endpoints. On the global-route database with the
functional constraints (``make timing-report``'s method):

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - ``func`` setup at SS
     - +5.7 ps
     - +14.5 ps (``u_cpl.entry_select[30]``)
   * - ``func`` hold at FF
     - +5.0 ps
     - +5.0 ps
   * - issue loop at SS
     -
     - +77.2 ps (``u_issue.line_q[0]`` to tracker entry 6's gate enable)
   * - wire
     - 763,554 um
     - 781,349 um
   * - SLVT share
     - 7.4%
     - 7.4%

The clock-gate SE pins of the scan enable took setup repair at the first
global route of this run, since the flow timed scan_en with the scan ports'
500 ps budget and the gates see the clock early. Both signed-off modes hold
scan_en constant, so the flow now times it from the clock edge.

The grid over the two register files now has M5 straps at 1.08 um from a
macro grid of their own, in place of the one or two straps at 5.4 um that
crossed each of them.

The flow's own static analysis on the placed database, with the same power
for both grids (95.8 mW at default activity, sources on the M9 pins), shows
what the register files' straps gained. These are relative figures for the
grid change, from ``make ir-maps IR_IMAGES=runs/r05_ir`` (pictures
``runs/r05_ir_vss_before.png`` and ``runs/r05_ir_vss_after.png``, and the
same for VDD); sign-off's own figure on the routed database is below.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop, earlier grid
     - worst drop, r05 grid
     - at ``u_hdr_rf``, earlier and r05
   * - VSS
     - 20.74 mV (2.96%)
     - 10.13 mV (1.45%)
     - 2.91% and 1.42%
   * - VDD
     - 20.86 mV (2.98%)
     - 10.94 mV (1.56%)
     - 2.90% and 1.54%

The global-route congestion over the macro channels is drawn per layer in
``runs/r05_congestion.png`` (``make congestion-image``). The two channels
between the read-buffer columns carry a mean of 71% of the free M3 tracks and
61% of the free M5 tracks, against 33% and 15% in the open core, with 9.5%
and 11.6% of their gcells full and none over.

Detailed routing
----------------

Detailed routing (``make route``) took 2 h 01 min at 12 threads and peaked
at 32 GB. It shared the machine with two runs of ``make ci`` during its first
two passes, so its times are not a clean comparison with r03's. It ended with
no violation in its seventh pass::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 663585 um.

.. list-table::
   :header-rows: 1

   * - pass
     - r03 violations
     - r05 violations
     - r05 time
   * - 0
     - 17,906
     - 19,689
     - 40 min
   * - 1
     - 1,839
     - 2,059
     - 45 min
   * - 2
     - 1,024
     - 1,019
     - 22 min
   * - 3
     - 20
     - 31
     - 13 min
   * - 4 to 6
     - 10, 9, 9
     - 1, 1, 0
     - 1 min
   * - after
     - 4 to the 64th pass
     - none
     -

The 4 M4 markers that r03 kept at the abutted read-buffer macros are gone
with the 1.08 um gap. The first passes still find about 20,000 violations,
mostly M2 pin access in the register banks, as in r03: the hold buffers and
the scan-enable tree that this run cut or rebuilt are a small share of the
cells in those banks, so the count did not fall with them.

Final report and sign-off
-------------------------

``make final`` wrote the final database, its parasitics and the GDS in
9 min; its own report read setup +36.9 ps. The final report renamed the 685
nets that shared their buffers' names (627 of the scan enable tree, 58 of
the clock balance), without which neither Yosys nor Icarus reads the written
netlist.

``signoff run signoff/hai.toml -D variant=base --record -j 8`` then judged
the flow's own final database, at commit d0d0b67 (flow files as at 6127d8f),
in 34 min. The repair stage did not run on r05, so its ``repair`` variant,
which the configuration names by default, does not exist yet. Verdict::

    SIGNOFF FAIL hai (not signed off): 23 passed; failed: routing, ir, clocks, electrical; open: slack

Routing, IR and ``port_buffers`` failed only because their pending rows from
r03 found nothing to excuse: each of those misses is gone. With those rows
taken out, a partial run on the same database
(``--only timing,clocks,electrical,routing,ir --out build/signoff/pending_check``)
read every remaining miss as listed::

    SIGNOFF PARTIAL hai (not signed off): 7 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - r03 (old RTL)
     - r05
   * - ``func`` setup at SS
     - +64.9 ps
     - +35.2 ps (``ioa_rsp_ready`` to ``u_tracker.free_any``)
   * - issue loop at SS (``make check-design``)
     -
     - +74.7 ps
   * - ``shift`` setup at SS
     - +454.7 ps
     - +453.7 ps
   * - hold at FF, both modes
     - -5.6 ps, 14 input-port endpoints
     - -6.4 ps, 17 register endpoints (-1.5 ps on 1 at TT)
   * - clock slew at TT
     - passed
     - 3 of 13,952 pins over 60 ps, worst 108.4 ps
   * - data slew at SS
     - 174 pins, worst 449 ps (scan-enable leaves)
     - 54 pins, worst 343 ps, all on one 97-load net
   * - scan_out port buffers
     - 13 missing
     - none missing
   * - routing markers
     - 4 (M4, abutted macros)
     - 0
   * - static IR drop
     - VSS 3.03%
     - VDD 1.77%, VSS 1.68%
   * - power on the workload
     - 97.6 mW
     - 99.6 mW
   * - DRC, LVS, equivalence, gate simulation (24 runs)
     - pass
     - pass
   * - register skew at FF and SS (``make check-design``)
     - 61 and 119 ps
     - 60 and 102 ps
   * - macro clock lead at FF (``make check-design``)
     - 63 ps
     - 79 ps
   * - cells (sign-off's ``placed_cells``)
     - 58,005 after routing
     - 61,390

The hold misses are register paths from the completion unit's write-data
register into the read buffer's holding slots. The flow repaired them to its
5 ps margin on global-route parasitics, and extraction took about 11 ps more.
The 54 slew pins hang on one read-buffer select net of 97 loads that
placement's repair drives with a BUFx5; it passed on estimated wires. The
clock slew misses are 3 pins on one leaf of the response skid buffer's gated
tree. All three are what the repair stage on the routed database is for, and
none of them was mended in r05.

Skew at the fast corner stayed near r03's: the balance brings the gated and
free branches together, but the spread within the large gated trees (the
response skid and read-buffer slots, 518 to 550 registers behind one gate)
sets the figure.

The project's checks on the same database: ``make check-fourstate``,
``check-floorplan`` (13 of 13), ``check-scan`` (16 chains of 872, SCAN PASS),
``check-design`` (SLVT 7.4% of 61,390, utilization 49.5%, issue loop
+74.7 ps, 81.7% of M7 tracks free) and ``check-cases`` all passed.

Repair stage
------------

``make repair`` was started on r05's final database at the end of the
session. Its edit step reads the final parasitics once for each corner, and
on them its hold figure matched sign-off's to the picosecond::

    worst slack min -6.41

It upsized the 2 drivers of the extracted-slew misses, found 149 endpoints
under its 4 ps hold margin and inserted 27 hold buffers, changing 146
instances and 292 nets. Its detailed route then stopped on a pin that the
repairs had not touched::

    [ERROR DRT-1231] Pin u_cfg.channel_mask\[59\]$_SDFF_PP1_/SE does not have access point

The restart found no instance to strip, because the error that the script
catches holds only the message's code, so the second attempt stopped the
same way. The make target now reads the stopped attempt's log for the pins
that DRT-1231 names (``make repair-route``). Its second attempt stripped the
5 nets of that flop and routed on past the point of the stop; it was still in
its first pass when the session ended, so the repair stage has no database
and no sign-off.

The repair stage was run again on r05's final database, with the trunk move
added, in run record r07, which also holds the base revision's sign-off, its
views and the late changes.
