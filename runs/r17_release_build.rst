Run r17: Release 1.2 build
==========================

Run r17 is ``make signoff`` from an empty build folder, in a clean clone at
commit 52c838a, on a new machine of the same kind as r14's to r16's (15
cores, 48 GiB): it makes the four revisions of release 1.2, the base with
its spare islands, eco1 (strict ordering, new cells) and the two metal-only
changes, eco2 (poison reporting from the base's spares) and eco12 (poison
reporting from eco1's spares), with each revision's checks, views, record
and release runs. Run r16 (runs/r16_release_build.rst) signed off the base,
eco1 and eco2 and was lost with its machine during eco12's record run.
Against r16's last commit, 52c838a changes only flow/route_strip.txt, which
now lists for eco1's route the two flops that stopped r16's eco1 route, so
that its first attempt strips what r16's third and clean attempt stripped.
Steps, times and peak memory come from the run's
``build/signoff_times.txt``; the machine's whole memory in use was sampled
every 30 s (``free -m``) beside the run.

Starts and restarts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - time (UTC)
     - commit
     - what happened
   * - 08:03:28
     - 63b715d
     - started from an empty build folder, and stopped in synthesis 25 s
       later to list eco1's two r16 stops in flow/route_strip.txt.
   * - 08:03:52
     - 5ed26a5
     - started from an emptied folder and stopped in synthesis 20 s later:
       that commit had taken in uncommitted documents with the list; it was
       made again without them as 52c838a.
   * - 08:04:18
     - 52c838a
     - started from an emptied build folder.

Steps
-----

From ``build/signoff_times.txt``: each step's elapsed time and the largest
resident memory of any one of its processes. Times in the route rows include
the waits for the routes' lock between attempts.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - step
     - time
     - peak memory
     - figures
   * - synth
     - 1 min 18 s
     - 0.8 GB
     - 52,464 cells (as r16)
   * - floorplan
     - 1 min 30 s
     - 1.0 GB
     - 2_floorplan.odb sha256 5b1ff196, as in r15 and r16
   * - place
     - 9 min 16 s
     - 1.6 GB
     -
   * - cts
     - 4 min 09 s
     - 1.7 GB
     -
   * - grt
     - 5 min 47 s
     - 2.7 GB
     -
   * - route
     - 37 min 28 s
     - 31.8 GB
     - markers after each pass 19,527, 1,978, 1,023, 20, 2, 2, 0
   * - finish
     - 4 min 32 s
     - 3.0 GB
     -
   * - repair-edit
     - 3 min 20 s
     - 2.8 GB
     - threshold-voltage step; nothing to edit
   * - repair-route
     - 0 min 14 s
     - 1.1 GB
     - fill and supply connections only
   * - repair-finish
     - 9 min 53 s
     - 3.0 GB
     - final database sha256 7a56e8b1, as in r16
   * - eco1-edit
     - 2 min 14 s
     - 1.8 GB
     - 70 cells added, 0 moved, 192 nets to route again
   * - base-checks
     - 2 min 25 s
     - 2.0 GB
     - every check passes: 63,740 cells, SLVT 7.1%, issue loop +114.4 ps, lead 73 ps, skew 60 ps at FF and 85 ps at SS, SCAN PASS
   * - base-views
     - 2 min 40 s
     - 1.4 GB
     -
   * - eco1-route
     - 27 min 03 s
     - 32.0 GB
     - one attempt, 14 nets stripped on the 3 listed flops: 1,153, 606, 625, 3, 0
   * - eco1-finish
     - 11 min 21 s
     - 3.0 GB
     - final step; ``make eco1-check`` PROVED
   * - base-record
     - 14 min 24 s
     - 10.2 GB
     - SIGNOFF PASS, 28 passed
   * - base-release
     - 13 min 46 s
     - 10.2 GB
     - SIGNOFF PASS, 29 passed
   * - eco2-edit
     - 2 min 10 s
     - 1.6 GB
     - 65 spare gates (18 INVx2, 25 NAND2x1, 17 NOR2x1, 3 AOI22x1, 2 XOR2x1; 9.8 um on average) and 5 spare flops; 0 cells of the base changed; 127 nets
   * - eco1-checks
     - 2 min 22 s
     - 2.0 GB
     - every check passes: 63,810 cells, SLVT 7.2%, issue loop +112.3 ps, lead 73 ps, SCAN PASS
   * - eco1-views
     - 2 min 20 s
     - 1.4 GB
     -
   * - eco2-route
     - 23 min 55 s
     - 32.3 GB
     - one attempt, 15 nets stripped on the 3 listed flops: 980, 507, 491, 2, 0
   * - eco2-finish
     - 10 min 19 s
     - 3.0 GB
     - no threshold-voltage step; ``make eco2-check`` PROVED; ``make eco2-scan`` SCAN PASS; ``make eco2-masks``: M1 to M7 and V1 to V6 changed, every base layer the same
   * - eco1-record
     - 13 min 44 s
     - 11.3 GB
     - SIGNOFF PASS, 29 passed; ``frozen`` 4 of 4, 70 added and 0 moved
   * - eco1-release
     - 13 min 14 s
     - 11.5 GB
     - SIGNOFF PASS, 30 passed
   * - eco12-edit
     - 2 min 02 s
     - 1.6 GB
     - on eco1's final database: the same 65 spare gates by kind and 5 spare flops; 0 cells of eco1 changed; 127 nets
   * - eco2-checks
     - 2 min 34 s
     - 2.0 GB
     - every check passes: 63,740 cells, SLVT 7.1%, issue loop +114.1 ps, lead 73 ps, SCAN PASS
   * - eco2-views
     - 2 min 22 s
     - 1.4 GB
     -
   * - eco12-route
     - 22 min 57 s
     - 31.8 GB
     - one attempt, none listed: 762, 313, 308, 10, 0
   * - eco12-finish
     - 10 min 10 s
     - 3.0 GB
     - eco1's fill kept; ``make eco12-check`` PROVED; ``make eco12-scan`` SCAN PASS; ``make eco12-masks``: M1 to M7 and V1 to V6, every base layer the same as eco1's
   * - eco2-record
     - 13 min 10 s
     - 11.3 GB
     - SIGNOFF PASS, 29 passed; ``frozen`` 5 of 5 (0 changes each), 0 added and 0 moved
   * - eco2-release
     - 13 min 19 s
     - 11.3 GB
     - SIGNOFF PASS, 30 passed
   * - eco12-checks
     - 2 min 24 s
     - 2.0 GB
     - every check passes: 63,810 cells, SLVT 7.2%, issue loop +111.9 ps, lead 73 ps, skew 60 ps at FF and 85 ps at SS, SCAN PASS
   * - eco12-views
     - 2 min 13 s
     - 1.4 GB
     -
   * - eco12-record
     - 13 min 20 s
     - 11.7 GB
     - SIGNOFF PASS, 29 passed; ``frozen`` 5 of 5 against eco1 (0 changes each), 0 added and 0 moved; setup +23.2 ps, hold +3.5 ps
   * - eco12-release
     - 13 min 18 s
     - 11.6 GB
     - SIGNOFF PASS, 30 passed

The run ended at 12:35:27, 4 h 31 min after its start, with ``make
signoff``'s exit status 0. The machine's whole memory in use, sampled every
30 s from 08:40 (the sampler started with the first start was stopped
with it, and was started again 12 min into the base's detailed route), peaked at 33.3 GB, at 10:39 during eco2's route beside eco1's
record run. The base's, eco1's and eco2's record runs wrote to
runs/signoff.csv the same figures as r16's.

After the run, ``make signoff`` in the same clone and build folder at commit
9d28079 (52c838a with run records and documents added) kept every one of
the 35 steps by its key and ended in under a minute with exit status 0.

Masks that the metal-only changes remake
----------------------------------------

From ``build/masks/eco2.rpt`` and ``build/masks/eco12.rpt``
(scripts/mask_layers.py, each layer against the start's GDS by XOR), in um2
of XOR:

.. list-table::
   :header-rows: 1

   * - layer
     - eco2 against the base
     - eco12 against eco1
   * - M1 drawing
     - 0.1098
     - 0.0860
   * - M2 drawing
     - 15.0935
     - 13.2553
   * - M3 drawing
     - 24.1168
     - 18.0335
   * - M4 drawing
     - 26.4816
     - 23.1250
   * - M5 drawing
     - 10.7734
     - 7.6503
   * - M6 drawing
     - 11.6930
     - 10.8056
   * - M7 drawing
     - 11.8125
     - 12.4803
   * - V1 to V6
     - 0.4037, 1.1897, 0.6648, 0.3375, 0.0745, 0.0287
     - 0.3003, 0.8615, 0.4653, 0.1745, 0.0653, 0.0410

Every other layer, the base layers and the M1 and M2 pin layers among
them, is the same as the start's in both.
