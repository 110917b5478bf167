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
