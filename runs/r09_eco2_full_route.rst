Run r09: eco2 routed on the whole block, and its sign-off
=========================================================

Run r09 makes the late change eco2 (poison reporting) again from the base
revision's frozen final database (``build/orfs/results/asap7/hai/repair`` of
run r07, after its threshold-voltage step), routes the whole block, and signs
it off. The sign-off passes. It also tries the held route once more, after a
fault in it was found.

Why
---

Run r08 routed eco2 with the held route, and its sign-off failed on the
routing rules, the DRC deck and LVS. The route of the whole block, the flow's
default (``ECO_ROUTE = full``), had never run to its end on eco2: r07's was
stopped by the out-of-memory killer with other steps beside it, and r08's was
stopped by hand. This run gave it the machine alone.

eco2 on the whole block
-----------------------

``make eco2-edit`` at commit 3b5ee1b, alone on the machine (12 threads):

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - edit on the frozen database
     - 55 new cells and 1 removed (54 added), 0 moved, 82 nets routed again;
       the five new flops after the flop of read-data bit 3 in chain 6
       (877 flops)
     - about 2 min
   * - detailed route of the whole block (``route_attempts``, first attempt)
     - markers after each pass 799, 412, 399, 23, 0
     - 1 h 21 min 11 s, peak 32.7 GB
   * - threshold-voltage step (margin 4 ps), final report, GDS
     - worst hold 3.75 to 4.03 ps in the flow, 3 swaps; setup 49.91 ps
     - 23 min
   * - whole target
     - 
     - 1 h 47 min 20 s, peak 33.5 GB

Then ``make eco2-check`` (the 14 changed registers' next states against the
patched RTL: ``PROVED differ is 0 on every input``) and ``make eco2-scan``
(SCAN PASS, chain 6 at 877 flops), and ``make signoff-eco2`` at commit
b53dfe7: the project's checks, the views into ``build/views/eco2`` and
``signoff run signoff/hai_eco2.toml -j 4 --record``, 1 h 20 min 32 s in all,
beside the held-route trial below.

The project's checks on the final database::

    CHECK issue_loop_slack PASS 73.1ps 40ps
    CHECK slvt_share PASS 7.4%_of_61590 25%
    CHECK clock_skew_fast PASS 60ps report
    CHECK clock_skew_slow PASS 87ps report
    CHECK macro_clock_lead_fast PASS 78ps 60+-20ps
    CHECK m7_tracks_free PASS 81.6%_of_4335 33.3%
    CHECK scan_chains PASS 16_chains_0_flops_outside_872_long 16_balanced_chains
    FOURSTATE PASS
    SCAN PASS

Sign-off: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS hai_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, ``func`` at SS
     - +49.6 ps, ``ioa_rsp_ready`` to ``u_tracker.free_any``
   * - hold, ``func`` at FF / TT / SS
     - +4.0 / +10.6 / +16.8 ps (the same in ``shift``)
   * - setup, ``shift`` at SS
     - +453.7 ps
   * - slew and capacitance
     - no pin over, worst slew 315.8 ps at SS against 320 ps
   * - routing
     - 0 violations, 0 shorts, 0 of 63,846 nets open
   * - DRC deck and LVS
     - pass (the deck on 101 of 504 windows, as the command draws them)
   * - frozen layout, goals
     - clock tree, pins, outline and ports unchanged; 55 cells added, 0
       moved
   * - static IR drop
     - VDD 1.77%, VSS 1.68%
   * - power
     - 99.59 mW on the workload at TT
   * - equivalence to the base netlist with the same change
     - 13,957 of 13,957 registers and 1,158 of 1,158 outputs proved
   * - bench, coverage, mutants, gate-level runs
     - 1000 request and 1000 response lines per 1000 cycles; 372 of 372
       lines and 187 of 187 branches; 30 of 30 and 20 of 20 mutants; 24 of
       24 gate-level runs

Against r08's failing database of the same edit, setup rose from +29.1 to
+49.6 ps and the threshold-voltage step made 3 swaps instead of 26. The two
databases differ in their wires only; the cause was not traced path by
path.

The held route, again
---------------------

Cause found
~~~~~~~~~~~

``route_hold.py`` built each held net's special wiring from the path
iterator of the database's Python interface, which gives no patches (the
router's small rectangles at vias and line ends). On eco2's edited database,
63,673 held nets carry 99,391 patches, and none reached the held session, so
its router could place new wires into or next to them. That fits r08's
markers: corner spacing and end-of-line rules on M2 and M3, where the
patches are, and shorts. The patches are now decoded from each wire's words
and held as boxes on their layer (commit b53dfe7). The decoded patches of
r08's final database were compared with the ones in its DEF: every patch of
a net without a non-default rule matched, and 505 patches on clock nets were
not matched because the comparison's DEF parser does not read their lines.

Trial on eco2
~~~~~~~~~~~~~

``make eco2-route ECO_ROUTE=held`` in a separate checkout at commit b53dfe7,
on a copy of r08's edited eco2 database (the same edit), at 6 threads beside
eco2's final steps and sign-off:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - markers of the held session's router after each pass
     - time, peak memory
   * - 1 (every wired net held, patches included)
     - 83
     - 434, 79, 55, 39, 39, 30, 30, 24, 24, 23, 23, 23
     - 46 min 10 s, 14.8 GB
   * - 2 (38 nets named, 691 released)
     - 754
     - 3451, 418, 270, 18, 10, 10, 7, 7, 7, 7, 7
     - 31 min 51 s, 12.2 GB
   * - 3 (4 nets named, 778 released)
     - 841
     - 3624, 432, 281, 11, 1, 1, 0
     - 25 min 49 s, 12.7 GB

Round 1 ended much as r08's had (442 down to 29), so the held patches
changed little in the router's own count. The splice copied 841 wires (211,686 wire operations), and the whole target
took 1 h 49 min at 6 threads and 15.1 GB, against 1 h 21 min at 12 threads
and 32.7 GB for the route of the whole block above. ``make eco2-finish``:
worst hold 1.86 to 4.03 ps with 20 swaps, setup 31.4 ps in the flow.

``signoff run signoff/hai_eco2.toml -j 4 --only routing,drc,lvs`` on it
(a partial run, no sign-off)::

    FAIL  lvs          6 of 7 items passed, 300 s
            fail shorts: 2 shorts: net8202 to the inside of u_cfg.poisoned_count_q[0]$_SDFFE_PP0P_, _14941_ to _37285_ to scan_en_l1_97_net
    FAIL  routing      3 of 9 items passed, 1855 s
            fail rules/Corner_Spacing/M2: 72 ...
            fail rules/Corner_Spacing/M3: 171 ...
            fail rules/Corner_Spacing/M4: 2 ...
            fail rules/Lef58EolKeepOut/M2: 6 ... inst:u_cfg.poisoned_count_q[0]$_SDFFE_PP0P_ and net8202 ...
            fail rules/Short/M2: 3 ... _14941_ and scan_en_l1_97_net at 118.719 46.395 um, _37285_ and scan_en_l1_97_net ...
    FAIL  drc          3 of 5 items passed, 3190 s
            fail rule/M2.S.6: 24 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 83 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The DRC deck's figures are close to r08's (M2.S.6 24, M3.S.6 80).

So the missing patches were not the cause of the corner-spacing class: it
stays, between routed and held nets, and the held session's router does not
judge corner spacing against the held special wiring even with the patches
there. The two LVS shorts are r08's two, at the new flop
``u_cfg.poisoned_count_q[0]``: held nets ``net8202`` and ``_37285_`` have M2
wires across it, and the flop's master has M2 obstructions. The cell and
the held shapes are both fixed in the held session, so its router did not
judge them either.

``route_hold.py`` now releases every held net with a wire or via within 40
units of a new cell's obstruction, or of a pin of another net, on the same
layer (commit f0dca74). On r08's edited eco2 database it finds the 55 new
cells and releases 44 held nets for them, ``net8202``, ``_14941_`` and
``_37285_`` among them, and names three clock nets that lie within the
margin. The held route has not run with this change, and the corner-spacing
class still needs a rule check of the spliced result that feeds the next
round. The flow keeps routing the whole block by default.
