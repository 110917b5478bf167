Run r11: the repair stage on r10's base, with a fresh route
===========================================================

Run r11 takes run r10's routed final database of the base revision (built
by ``make signoff`` from an empty build folder at commit 9c3a62c, kept in
the build folder) through the repair stage as changed at commit ebb2b8b,
signs it off, and then takes the repaired database through the
threshold-voltage step once more as changed at commit 3b64d52, and signs
it off again. Both sign-offs end in SIGNOFF PASS. The second database is the
base revision's database from here on (see "What stands" below).

Why
---

r10's repair stage stopped twice on DRT-1231 and had no database, and its
partial sign-off of the unrepaired base failed on a clock slew of 100.2 ps
at TT on 2 register clock pins that the repair stage would not have mended
(runs/r10_clean_rebuild.rst).

The clock-slew pins
-------------------

Read from r10's final database with OpenROAD: the leaf net
``clknet_leaf_43_u_rdbuf.g_bank[0].second_clk`` (BUFx12 at x = 74.9 um)
held five registers at x = 45 to 50 um, a dummy load, and one register,
``u_rdbuf.g_bank[0].second_data[263]``, at x = 204.6 um, 132 um from its
driver, beside the drivers of other leaves of the same gated tree (leaf 42
at 8 um). Its wire was 165 um long, where the other leaves of that tree
have 6 to 52 um. The register stands at the same place in the placed
database (3_place) as in the final one, and is on leaf 43 from the tree's
database (4_cts) on: the tree builder put a far register into that leaf.

Over every leaf of the design, five registers stood more than 60 um from
their leaf's driver (79 to 132 um), and 118 more than 30 um, most of those
on subtrees with no nearer leaf. ``move_stray_sinks`` (flow/scripts/
clock_sinks.tcl), called by the repair stage's edit with a limit of 60 um,
moves a register that far to the leaf of the same subtree (below the same
gate) whose driver is nearest, when that is at most half as far. In r11 it
moved those five (132.1 to 8.1 um, 132.3 to 6.9 um, and three skid-buffer
registers from about 80 to about 22 um). The same move in the tree hook
(cts_post.tcl) would change the base flow and needs a rebuild of the base;
it was not made.

The DRT-1231 stops
------------------

As read in OpenROAD's source (the detailed router's set-up of a routing
window), DRT-1231 is raised when a net of the window has a pin, found
through a kept wire's end on the pin's shape, none of whose access points
lies inside the window. Read from r10's base
database, the second stop's pin (``block_q[22]`` SE, an M1 pin with an M2
bar) was joined by a kept M2 wire ending at x = 140.805 um, while its
preferred access point stood at x = 141.777 um; the access points are
computed again on the edited database before the repair route, and the
stops came in the third pass, whose windows are shifted. That the new
access points no longer hold the kept wire's end was not shown here: the
database stores each pin's preferred point only, and the lists of access
points could not be read through OpenROAD's Tcl or Python interface (the
call returns an unwrapped vector).

The repair route is now a fresh one (``REPAIR_ROUTE = fresh``, the default;
flow/scripts/repair_route.tcl): every signal net loses its wires and the
whole block is routed from the guides that the edit's incremental global
route leaves, at the base route's pass limit of 64. The base's own route,
which starts without wires, has not stopped on DRT-1231 in any run. The
restart on DRT-1231 stays in place.

Steps and times
---------------

All at the flow's 12 threads, nothing else heavy beside the route. Times
from ``build/signoff_times.txt`` and the logs.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figures
   * - edit (ebb2b8b)
     - 3 min (15:44:51 to 15:47:33 UTC)
     - hold -7.65 ps at FF on the base's per-corner parasitics, 87
       endpoints; 85 hold buffers to +4.04 ps (the edit's own view); 1 slew
       driver upsized (332.97 ps against 320); 0 registers off trunk nets;
       5 registers moved to a nearer leaf; 86 instances new or changed,
       largest move 1.3 um; 182 nets to route again
   * - fresh detailed route, first attempt
     - 1 h 33 min 27 s (router's own figure), peak 32.6 GB
     - 64,270 nets' wires removed; violations after each pass 19,611,
       1,967, 1,074, 10, 8, 1, 1, 0 (the base route in r10: 19,624, 2,119,
       1,055, 36, 8, 5, 5, 0); no DRT-1231
   * - fill, final report, threshold-voltage step, final report, GDS
     - 19 min
     - flow setup +22.03 ps; threshold-voltage step: hold +1.28 ps at its
       view before, 70 registers to their regular-threshold twin, +4.01 ps
       after
   * - **repair stage**
     - **1 h 56 min 31 s** (15:44:51 to 17:41:22 UTC)
     -
   * - project checks (``make checks`` with the repair stage's final files)
     - about 10 min
     - every check passes but ``macro_clock_lead_fast``: 81 ps against
       40 to 80
   * - sign-off (``signoff run signoff/hai.toml --record -j 10`` at
       16dff7b)
     - 27 min 45 s
     - SIGNOFF PASS, 28 passed
   * - threshold-voltage step again (3b64d52), final report, GDS
     - 10 min 13 s (18:25:49 to 18:36:02 UTC)
     - macros' clock lead 80.7 to 77.1 ps; 0 hold swaps; flow setup
       +38.04 ps
   * - project checks (3b64d52)
     - 6 min
     - every check passes; ``macro_clock_lead_fast`` 77 ps
   * - sign-off again (``signoff run signoff/hai.toml --record -j 10`` at
       3b64d52)
     - 34 min 56 s (18:36:06 to 19:11:02 UTC)
     - SIGNOFF PASS, 28 passed; setup +38.0 ps at SS

Commit 16dff7b, at which the first sign-off ran, differs from ebb2b8b only
in three message codes of the far-register move.

The routed database after the repair stage, filler cells left out:
``runs/r11_repair_routed.png`` (``make layout-image
FLOW_RESULTS=build/orfs/results/asap7/hai/repair LAYOUT_STAGE=6_final
LAYOUT_IMAGE=runs/r11_repair_routed.png``, made before the second
threshold-voltage step, which swaps ten cells for twins of the same
footprint).

The first sign-off
------------------

``signoff run signoff/hai.toml --record -j 10`` on the repair stage's final
database, as built by ebb2b8b::

    PASS  slack        36 of 36 items passed, 270 s
    PASS  clocks       ...
    PASS  electrical   13 of 13 items passed, 256 s
    PASS  routing      5 of 5 items passed, 1171 s
    SIGNOFF PASS hai: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, ``func``, SS / TT / FF
     - +22.0 ps (``u_rdbuf.slot_valid[0]`` into a read-buffer macro's
       ``wd_in[62]``, an estimate on the macro's typical-only view) /
       +230.7 / +321.5 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +17.4 / +9.7 / +4.0 ps
   * - setup, ``shift``, SS
     - +453.3 ps
   * - clock slew at TT
     - 43.0 ps at most (limit 60), 0 of 13,952 pins over
   * - port skew, SS / TT / FF
     - 34.0 / 25.1 / 19.9 ps (limit 62.5)
   * - data slew at SS
     - 316.4 ps at most (limit 320), 0 pins over
   * - IR drop
     - VDD 1.77%, VSS 1.68%
   * - power
     - 100 mW on the workload at TT
   * - routing, DRC deck, LVS
     - 0 violations, deck clean, 0 cells differ
   * - cells, area
     - 62,270 standard cells without taps and fill (7.3% SLVT); 9,876.5 um2

The macros' clock lead
----------------------

``make checks`` on the same database passed every check but one:
``CHECK macro_clock_lead_fast FAIL 81ps 60+-20ps`` (registers' mean clock
arrival at FF 212 ps, the macros' 131 ps). The same check on r10's base
database before the repair stage read 81 ps as well (``make check-design
CHECK_WORK=build/checks/r10base``), so the repair stage did not cause it.
The tree hook aims the macros' buffers at 60 ps on placement estimates and
reported 56 ps after the tree in r10; extracted, the lead is 25 ps longer.
r07's database read 78 ps.

The repair stage's threshold-voltage step (flow/scripts/repair_vt.tcl) now
measures the lead as the check does and, over 70 ps, gives the ten macros'
clock buffers (BUFx12, low threshold) their regular-threshold twin, which
has the same footprint and needs no routing. A probe on this database
before the change read 77.1 ps and setup +38.0 ps (from +22.0, whose worst
path ended at a macro). The step was run once more on the repaired
database (its hold swaps of the first session stay; it found no hold to
mend). A ``make repair`` from the start at 3b64d52 would take the lead step
before the hold swaps in one session; that order has not been run.

The tree hook's target would be the place to mend the lead at its cause (by
allowing for the 25 ps that extraction adds); that changes the base flow
and needs a rebuild, and was not made.

The second sign-off
-------------------

``signoff run signoff/hai.toml --record -j 10`` at commit 3b64d52 on the
database after the second threshold-voltage step::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS hai: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It differs from the first in setup alone: +38.0 ps at SS (the same
read-buffer path into the macro, now 16 ps better), +231.4 at TT, +323.4
at FF; hold +17.4 / +9.7 / +4.0 ps at SS / TT / FF in both modes, clock slew
43.0 ps at most, port skew 34.1 / 25.1 / 19.9 ps, data slew 316.4 ps at
most, IR drop 1.77% and 1.68%, 100 mW, 0 routing violations, DRC deck and
LVS clean, 62,270 cells, 9,876.5 um2, as in the first. ``make checks``
with the repair stage's final files passed every check (issue loop
+66.1 ps, skew 56 ps at FF and 83 ps at SS, SLVT 7.3%, M7 81.8% free,
SCAN PASS), and ``make views`` wrote the base's views to
``build/views/base``.

The release bars
----------------

``signoff run signoff/hai.toml --release -j 8 --out
build/signoff/hai_release``, started at commit 3a9320e on the same database
(49 min 36 s, beside a CI run and a repair-stage route)::

    PASS  record       50 of 50 items passed, 0 s
    SIGNOFF PASS hai: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make repair`` from the start at 3a9320e (variant ``repair_h``)
--------------------------------------------------------------------

To see whether the committed repair stage builds this database again in
one session, ``make repair REPAIR_VARIANT=repair_h`` ran from r10's base at
commit 3a9320e (its flow scripts as at 3b64d52), from 19:12 UTC, beside the
release sign-off and a CI run for its first 50 minutes. Its edit and fresh
route repeated r11's: violations after each pass 19,611, 1,967, 1,074, 10,
8, 1, 1, 0, and the final report before the threshold-voltage step read
setup +22.03 ps as r11's did. Its threshold-voltage step took the clock-lead
swap first (80.7 to 77.1 ps) and then read hold +1.22 ps and setup
+38.04 ps (r11's first session: +1.28 ps before its hold swaps). The run was
stopped by hand at 21:29 UTC inside the hold swaps, to end the working
session, so it has no final database and no sign-off, and whether its hold
swaps give r11's result was not seen.

What stands
-----------

The repair stage's final database after the second threshold-voltage step
(``build/orfs/results/asap7/hai/repair``, this run) is the base revision's
database from here on, in place of r07's, which was built in stages and is
gone with the old machine. It was built from committed files: r10's base at
9c3a62c, the repair stage at ebb2b8b, its threshold-voltage step again at
3b64d52. A single ``make signoff`` from a clean checkout has still not run
through, and the late changes have not been made on this database.
