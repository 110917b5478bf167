Run r15: Release 1.2 build
==========================

Run r15 is ``make signoff`` from an empty build folder, in a clean clone,
making the four revisions of release 1.2: the base with its spare islands,
eco1 (strict ordering, new cells) and the two metal-only changes, eco2
(poison reporting from the base's spares) and eco12 (poison reporting from
eco1's spares). Steps, times and peak memory come from the run's
``build/signoff_times.txt``.

Starts and restarts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - time (UTC)
     - commit
     - what happened
   * - 00:21
     - bd52628
     - started from an empty build folder. Synthesis (1 min 20 s) and the
       floorplan with the spare islands (1 min 41 s) passed. The place step
       failed after 11 min 19 s in detailed placement's padding check
       (``[WARNING DPL-0011] Padding check failed (419)``, then DPL-0033):
       the flow pads every cell by a site each side, and spares stood one
       site apart. Spares now keep two free sites (a4eb359).
   * - 00:39
     - a4eb359
     - started again from an emptied build folder. Synthesis, floorplan,
       place (11 min 07 s) and clock tree (4 min 49 s) passed; the global
       route was stopped after 2 min 41 s to take the next commit.
   * - 01:01
     - 1040be5
     - restarted: synthesis to the clock tree kept by their keys; the global
       route ran again (7 min 47 s) and the detailed route started at 01:09.
   * - 01:11
     - 1040be5
     - the detailed route was stopped two minutes in by a ``pkill`` by
       pattern that was meant for another build folder's processes and
       matched this run's ``make``.
   * - 01:14:49
     - 2b7c65e
     - restarted: synthesis to the global route kept by their keys (the
       commits after 1040be5 changed documents and the stuck-pin report of
       the late routes only). The detailed route ran from 01:14:57 to
       01:54:57 (40 min 08 s, 32.2 GB; markers after each pass 11,970,
       1,397, 776, 20, 2, 2, 0), then the final report, the repair stage and
       the base's checks and views; eco1's edit and route and the base's
       record run followed.
   * - about 02:35
     - 2b7c65e
     - the machine was stopped with the session, while the base's record
       run held the routes' lock and eco1's second route attempt waited for
       it. The build folder was under the stopped machine's /var/cache and
       did not come back with the new one, so no revision of r15 was signed
       off; run r16 (runs/r16_release_build.rst) started again from an empty
       build folder.

What r15 showed
---------------

- The base with spares places and routes: placed utilization 47.9%
  (the floorplan check's band is 44 to 48%), 63,740 cells after routing,
  SLVT 7.1% of them, the issue loop +114.4 ps, the macros' clock lead 73 ps
  after the repair stage's threshold-voltage step (76.4 ps before it; that
  step also took hold from -9.45 ps to above zero with swaps alone, and
  routed nothing: its route step took 14 s for the fill), clock skew 85 ps
  at SS and 60 ps at FF, chains of 878 flops (14 chains) and 879 (2). The
  project's checks (``make checks``) passed, with SCAN PASS and the
  four-state reset simulation passing; the views were written. No sign-off
  run ended.
- The spares on the repaired base's final database, counted by an
  OpenROAD script on the database: 78 TIELO, 156 INVx2, 156 NAND2x1, 156
  NOR2x1, 78 AOI22, 78 OAI22, 78 XOR2, 78 BUFx4 and 98 SDFHx1 (97 at the
  low threshold, 1 given the regular threshold by the repair stage's hold
  step). All 98 flops hang on ungated clock leaves and none is dont_touch;
  the 858 gates and ties are dont_touch; 1,736 spare inputs are tied and
  none floats.
- eco1's route from the kept wires stopped in its first attempt on
  DRT-1231 at ``u_rsp.g_skid[2].slot_beat[460]$_DFF_P_/SE``, a flop that
  the edit did not touch. Its ``_stuck`` log (flow/scripts/route_stuck.tcl)
  read: the SE pin of SDFHx1 is one M2 bar from x 251.365 to 252.383 um at
  y 158.80 um, with one access point, on M1 at (252.369, 158.805), at the
  bar's east end; the access point kept in the database and the one found
  again by ``pin_access`` on the edited database are the same point; the
  net's kept M2 wire ends on the bar at x 251.370 and 251.397 um, at its
  west end, 1 um from the access point. The same pattern as r14's stop at
  ``u_issue.line_q[0]/SE``: the kept wire meets the pin away from its only
  access point, which both the kept and the new pin access agree on. That
  the router rejects the pin for that reason was not shown. Run r16 lists
  the flop in flow/route_strip.txt, so that eco1's first attempt strips its
  nets, as the second attempt would.

The SDC's derate lines
----------------------

The floorplan's SDC may list its ``set_timing_derate`` lines in another
order from one run to the next (r14), and a written SDC is the next step's
input. Since bd52628 scripts/stage.sh hashes every ``build/*.sdc`` input with
its ``set_timing_derate`` lines sorted, so that their order alone does not
re-key a step. Shown on a copy of r15's build folder
(/var/cache/hai/sdcdemo, since lost with the machine): with the floorplan's
key removed, ``make signoff-flow`` made the floorplan again; its
2_floorplan.odb came out the same (sha256 5b1ff196) and its SDC the same,
and placement was kept. The derate lines of that SDC were then put in
reverse order by hand (its raw sha256 from 98f84b24 to 56963572), and
``make signoff-flow`` again kept placement.
