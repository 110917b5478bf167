Run r08: held routes for the late changes, and their sign-off
=============================================================

Run r08 makes both late changes again from the base revision's frozen final
database (``build/orfs/results/asap7/hai/repair`` of run r07, after its
threshold-voltage step) and runs their sign-off, which both fail. Their
detailed routes no longer
route the whole block: every net that keeps its wires is held as fixed
special wiring, and only the changed nets, and the held nets found in their
way, are routed.

Why
---

In run r07 each detailed route after an edit visited the whole die in every
pass: 1 h 22 min for the repair stage and 1 h 24 min for eco1 at 12
threads, with about 33 GB each, so that no two could run side by side and
eco2's route was stopped by the kernel's out-of-memory killer when other
steps ran beside it. OpenROAD's ``detailed_route`` has no mode that keeps the
existing wires, and it rips up and reroutes every net in the regions that
it visits.

eco2 on the whole die, again
----------------------------

``make eco2-edit`` at commit fe8f101, alone on the machine, started from the
frozen database (r07 had started both late changes before the repair stage's
threshold-voltage step existed). The edit gave the same cells as in r07::

    scan chain 6: 5 flops after u_cfg.cfg_rsp_data\[3\]$_DFFE_PP_
    cells added: 54 (55 new, 1 removed)
    cells moved: 0

Its route of the whole block at 12 threads had 799, 412 and 399 markers
after its first three passes (26 min for the first) at a peak of 33.3 GB.
It was stopped by hand after 1 h 03 min, once the held route below had
routed eco1's trial with no marker of its own router, to free the memory and cores for the held routes
of both revisions.

The held route
--------------

Three scripts, run by the ``held_route`` macro of ``flow/flow.mk``:

- ``flow/scripts/route_hold.py`` reads the edited database and turns every
  signal net that kept its wires into a special net whose shapes are the
  wire's own rectangles and vias (63,580 nets and 1,207,387 shapes on eco1),
  lists the nets without wires, and writes a DEF.
- ``flow/scripts/route_held.tcl`` reads that DEF in a session of its own,
  routes the listed nets globally (the held shapes count against the
  capacity) and in detail, and writes the router's violation report. The
  held wiring is fixed for the detailed router, which checks its new wires
  against it, though not for every rule (see the sign-off below).
- ``flow/scripts/route_splice.py`` copies the new wires into the edited
  database, whose held nets keep their regular wiring, and compares each
  copied wire's rectangles and vias with the route's.
  ``flow/scripts/repair_route.tcl`` then adds the fill.

A round that ends with violations names the nets of each marker. The next
round releases those nets, and every held net with a shape within 1 um of a
marker, destroys their wires and routes them with the changed nets, up to
three rounds. Clock nets and nets with a non-default rule are never
released.

Trial on eco1
~~~~~~~~~~~~~

On eco1's edited database of run r07 (192 nets without wires), at 4 threads
beside eco2's route of the whole die:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - markers after each pass
     - time, peak memory
   * - 1
     - 192
     - 805, 329, 289, 161, 127, 126, 126, 125, 113, 113, 113, 95, 94
     - 19 min 31 s, 4.6 GB
   * - 2 (95 nets named, 510 near the markers)
     - 702
     - 2655, 341, 213, 3, 0
     - 34 min 15 s, 10.1 GB

The 94 markers of the first round (53 shorts, 30 end-of-line keep-outs, 7
end-of-line spacings, 2 cut spacings, 2 metal spacings; 81 on M2, 11 on M3,
2 on V3) all lie in one strip, x 144 to 165 um and y 52 to 54 um, where the
new OA33 cells stand between the tracker's entry flip-flops: the held nets
left the changed nets no way through, and the second round, which may move
them, routed clean. ``route_splice.py`` copied the 192 wires of the first
round with every rectangle and via equal to the route's.

First production run: clock nets released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-edit`` and ``make eco2-edit`` then ran side by side at 6 threads
each. Their second rounds released every net near a marker, clock nets
among them (65 on eco1, 41 on eco2, all with the tree's non-default rule),
and eco1's splice stopped on the first of them::

    route_splice: net u_tracker.g_entry\[20\].g_live.entry_clk has a non-default rule, which this copy does not carry

The tree's wires are to stay as they are, so ``route_hold.py`` now never
releases a clock net or a net with a non-default rule, and eco2's second
round was stopped. Both revisions started again at round 2 from their own
first round's report (``make eco1-route HELD_FROM=2``): the first round holds
every wired net and releases none, so the fix does not change it.

The late changes
~~~~~~~~~~~~~~~~

Both at commit cf88fd5's scripts: the release rule above and the fill
step's structure were fixed before their second rounds ran, and the
splice's comparison of patches (see the bad inputs below) before eco2's
splice; a second splice of eco1 with it wrote a byte-identical database. Side by side at 6 threads
each, with the repair stage's trial below at 3 threads beside them:

.. list-table::
   :header-rows: 1

   * - step
     - eco1
     - eco2
   * - edit on the frozen database
     - 70 cells added, 0 moved; 192 nets without wires
     - 55 new and 1 removed (54 added), 0 moved; 83 nets without wires
   * - round 1 (every wired net held)
     - 805, 329, 289, ... 95, 94 markers, as in the trial; 17 min 11 s,
       4.8 GB
     - 442, 69, 57, 37, 35, 33, 33, 29, 29, 29, 29, 29 markers; 41 min 45 s,
       12.4 GB
   * - round 2
     - 95 nets named, 502 released (clock nets kept); 637 nets routed;
       2525, 405, 270, 22, 5, 5, 0; 20 min 41 s, 9.2 GB
     - 40 nets named, 693 released; 756 nets routed; 3659, 449, 231, 10, 0;
       28 min 13 s, 12.4 GB
   * - splice
     - 637 wires, 134,043 wire operations, every shape equal to the route's
     - 756 wires, 199,164 operations, every shape equal
   * - threshold-voltage step (margin 4 ps)
     - worst hold 3.35 to 3.71 ps, 2 swaps; setup 26.13 ps
     - worst hold 2.05 to 4.03 ps, 26 swaps; setup 30.77 ps
   * - ``make eco1-check`` / ``eco2-check``, ``eco2-scan``
     - proved
     - proved; SCAN PASS with chain 6 at 877

The times are the detailed router's own; each round adds about a minute of
reading, global routing and pin access. A first round that ends with markers
goes on to the last pass (``REPAIR_ROUTE_ITERATIONS`` = 12), though the
count stops falling after about five.

The repair stage, as a trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make repair-route REPAIR_VARIANT=repairheld HELD_CORES=3`` on a copy of
the repair stage's edited database of r07 (the same edit that the frozen
base was routed from, 303 nets without wires): one round, 164, 7, 6, 1, 1, 0
markers, 39 min 52 s at 3 threads beside the two late changes, 13.0 GB; the
splice copied 303 wires. The fill step then stopped on a ``return`` outside
a procedure after it had written its database, which is the fault fixed
above. This database was not taken further: the frozen base stays the one
that r07 routed on the whole die, and ``make repair`` now routes this way
(``REPAIR_ROUTE = held``; ``full`` gives r07's route).

Bad inputs of the held route's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make case-held-markers``: a violation report with one line in another
form stops ``route_hold.py``::

    route_hold: line not understood in tests/cases/held_markers_bad.rpt: '\tbox at 1.0 2.0 on M2'

``make case-held-splice``: the splice with every patch moved by one unit.
Its first run passed, because the path iterator that the comparison used
gives no patches; the comparison now also reads each patch's offsets from
the wire's words, and the case stops as it should::

    route_splice: net _00001_: the copied wire's shapes differ from the route's

Sign-off: both revisions fail on the routing rules
--------------------------------------------------

``make signoff-eco1`` and ``make signoff-eco2`` at commit cf88fd5 (the
project's checks, the views, then ``signoff run signoff/hai_eco1.toml`` and
``hai_eco2.toml`` with ``-j 4 --record``), side by side. The project's checks
passed on both databases (eco1: issue loop +70.1 ps, SLVT 7.4% of 61,606
cells, skew 60 ps at FF and 87 ps at SS, macro lead 78 ps, 81.5% of M7 free;
SCAN PASS). Every check of the sign-off passed but these::

    eco1: FAIL  routing      4 of 16 items passed
            fail rules/Corner_Spacing/M2: 32 ...
            fail rules/Corner_Spacing/M3: 105 ...
            fail rules/Corner_Spacing/M4: 8 ...
            fail rules/Lef58EolKeepOut/M2 to M5: 3, 9, 12, 3 ...
            fail rules/Lef58SpacingEndOfLine/M2 to M5: 1, 3, 3, 1 ...
            fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: clknet_2_3__leaf_u_cfg.g_shadow[1].shadow_clk and net7739 at 143.052 97.099 um
    eco1: FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (150.40, 70.34) in hai, ...
            fail rule/M3.S.6: 44 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (149.97, 70.84) in hai, ...
    eco2: FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: net8202 to the inside of u_cfg.poisoned_count_q[0]$_SDFFE_PP0P_, _14941_ to _37285_ to scan_en_l1_97_net
    eco2: FAIL  routing      3 of 16 items passed
            fail rules/Corner_Spacing/M2: 81, M3: 163, M4: 10 ...
            fail rules/Short/M2: 3 ... _14941_ and scan_en_l1_97_net at 118.719 46.395 um, ...
    eco2: FAIL  drc          3 of 6 items passed
            fail rule/M2.S.6: 24 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 80 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (131.77, 45.14) in hai, ...

    SIGNOFF FAIL hai_eco1 (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL hai_eco2 (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - eco1, r07 (whole-die route)
     - eco1, r08 (held route)
     - eco2, r08 (held route)
   * - ``func`` setup at SS
     - +32.2 ps
     - +24.0 ps
     - +29.1 ps
   * - hold at FF, TT, SS
     - +4.0, +10.6, +16.8 ps
     - +3.7, +10.4, +17.3 ps
     - +4.0, +10.6, +17.1 ps
   * - cells added, removed, moved, resized
     - 70, 0, 0, 6
     - 70, 0, 0, 2
     - 55, 1, 0, 26
   * - nets routed again
     - 192 (the edit's list)
     - 601 (sign-off's ``frozen``)
     - 722 (sign-off's ``frozen``)
   * - router markers, DRC deck markers
     - 0, 0
     - 181, 49
     - 310, 108
   * - LVS
     - pass
     - pass
     - 2 shorts

Slack (36 of 36 items in each), hold, clock and data slew, the frozen
layout (eco1 4 of 4, eco2 5 of 5), equivalence, bench, coverage, mutants, 24
gate-level runs, IR drop (1.77%) and power (99.6 mW) passed on both.

The markers lie round the new cells, and those checked below pair a net
that the held route drew with one that it held or with a cell. The router of
the held session ended its last round with no marker, so against the held
special wiring it did not judge corner spacing, the end-of-line rules and,
on eco2, three M2 shorts as the sign-off's router check
(``drt::check_drc`` on the final database) and the DRC deck (M2.S.6 and
M3.S.6) do. Which rules it leaves out against special wiring, and why eco2's
net8202 meets the inside of a new flop, were not worked out further. The
result of the held route is therefore not clean, and neither revision of
this run is signed off.

``drt::check_drc -box`` on eco1's final database over x 140 to 170 um and y
0 to 100 um took 133 s and 12.1 GB at 4 threads and found 245 markers, 183
of them on a net that the held route drew (129 corner spacings, 40
end-of-line keep-outs, 10 end-of-line spacings, 4 metal spacings), about the
sign-off's 181; the other 62 lie between held nets. The same check over the
whole die was stopped at 22 GB, beside eco2's sign-off.

What this run leaves
~~~~~~~~~~~~~~~~~~~~

- eco1's signed-off database stays the one of run r07 (routed on the whole
  die from the frozen database before its threshold-voltage step). eco2 is
  not signed off.
- ``make eco1`` and ``make eco2`` route the whole block again by default
  (``ECO_ROUTE = full``), and ``make repair`` too (``REPAIR_ROUTE = full``):
  that route gave the signed-off base and eco1. The held route stays as
  ``ECO_ROUTE = held`` and ``REPAIR_ROUTE = held``, with this run's fault
  open.
- The held route needs a check of its own result: ``drt::check_drc`` after
  the splice, counting the markers on a net that it drew, whose nets the next
  round releases. A first try over the box of the routed nets' cells and
  5 um (97 by 158 um on eco1, whose 502 released nets spread wide) passed
  34 GB within 5 minutes and was stopped; the sign-off runs the same check in
  strips, each in a session of its own, and the held route's check will have
  to do so too. It is not in the flow.
- ``make signoff`` makes the late changes one after the other again; its
  estimate from the measured steps stays about 9 h 40 min.
