Run r16: Release 1.2 build
==========================

Run r16 is ``make signoff`` from an empty build folder, in a clean clone, on
a new machine of the same kind as r14's and r15's (15 cores, 48 GiB): it
makes the four revisions of release 1.2, the base with its spare islands,
eco1 (strict ordering, new cells) and the two metal-only changes, eco2
(poison reporting from the base's spares) and eco12 (poison reporting from
eco1's spares). Run r15 (runs/r15_release_build.rst) reached eco1's route
and was lost with its machine. Steps, times and peak memory come from the
run's ``build/signoff_times.txt``; the machine's whole memory in use was
sampled every 30 s (``free -m``) beside the run.

Starts and restarts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - time (UTC)
     - commit
     - what happened
   * - 02:37:18
     - 97e2f76
     - started from an empty build folder.
   * - 02:38:16
     - 9f94046
     - stopped one minute into synthesis, the build folder emptied, and
       started again at the commit that lists r15's stuck flop for eco1's
       first route attempt (flow/route_strip.txt).
   * - 02:51:13
     - 9f94046
     - the clock tree step was stopped 2 min in by a kill by process group
       that was meant for the demonstration below (another checkout's
       ``make signoff-flow``, found by the same command line) and took this
       run's; started again, synthesis, floorplan and placement kept by
       their keys.

The SDC's derate lines
----------------------

scripts/stage.sh hashes an SDC that a step wrote with its
``set_timing_derate`` lines sorted, so that their order alone does not
re-key the next step. Shown on a copy of this run's build folder after
placement, in another checkout at c28de3c (the same flow inputs): with the
floorplan's key removed, ``make signoff-flow`` made the floorplan again
(1 min 20 s); 2_floorplan.odb came out the same (sha256 5b1ff196, as in
r15) and so did its SDC (98f84b24), and placement was kept. The SDC's ten
derate lines were then put in reverse order by hand (raw sha256 56963572),
and ``make signoff-flow`` kept synthesis, the floorplan and placement. Both
times the copy's clock tree step, which started next, was stopped.
