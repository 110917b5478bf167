Run r15: spare cells on a copy of the routed base
=================================================

Before the base was rebuilt with spare cells, the islands of
``flow/scripts/spares.tcl`` were added by ``make spare-trial`` to a copy of
run r14's repaired base (final database sha256 20aab2b2), in a variant of its
own (``spare_trial``). The edit (``eco/spare_trial.tcl``) removed the fill,
placed 78 islands in free sites on the 25 um grid and at the 20 sites beside
the issue logic, the configuration block and the response output registers,
hung each of the 98 spare flops on the ungated clock leaf of the nearest
register and put it after that register in its scan chain, and tied every
spare input. The block was then routed again from its kept wires, and the
final report and stream were made without threshold-voltage swaps. The
trial stitched no chain and built no clock tree, so those steps were read in
the base's own build (run r15's release build).

Edit and route
--------------

::

   [INFO FLW-0961] Placed 78 spare islands, 956 cells of which 98 are flops.
   [INFO UKN-0060] 2550 registers sit on ungated clock leaves.
   cells moved: 0
   nets routed again: 327
       Completing 100% with 0 violations.
   Total wire length = 689336 um.

The route took 35 min 11 s at 12 threads and about 32 GB, with no stop. The
chains grew unevenly (872 to 894 flops), since each spare flop joined the
chain of its nearest register. The base's own flow stitches them by place.

What the sign-off says of spares
--------------------------------

``signoff run signoff/hai_spare_trial.toml --only
structure,equiv,rtl,gatesim,lvs,frozen --out build/signoff/spare_trial``,
with ``[frozen]`` keeping logic, placement, clock_tree, pins, outline and
ports against the repaired base::

   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 96 s
   FAIL  frozen       4 of 6 items passed, 150 s
           fail logic: 155 changes: spare_0_flop_0 (added), spare_10_flop_0 (added), ... and 150 more
           fail clock_tree: 98 changes: spare_0_flop_0 (added), spare_10_flop_0 (added), ... and 93 more
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 223 s
   PASS  rtl          7 of 7 items passed, 291 s
           note: not a full proof: 23 of 45501 compare points rest on 20000 random cycles

``make spare-trial-scan`` shifted every chain at its new length and gave
SCAN PASS.

The structure check names no spare: open spare outputs and tied inputs are
not among its findings, so no configuration lists spares. Equivalence
against the synthesized netlist and against the RTL, gate-level simulation
and LVS pass with the spares in place, so the sign-off reads spare flops and
no 'tool:' row was needed. The frozen check's failures are the additions
themselves: the 98 flops are new sinks of the clock tree, and the logic item
counts new registers. A base that carries its spares from the start has
them in the start database of both metal-only changes, whose frozen checks
keep base_layers and clock_tree against it.

Two further trials on this database fixed how a metal-only change uses a
spare flop:

- The eco2 edit (``eco/eco2_spares.tcl``, ``ECO_BASE`` at the trial's
  placed database) used 65 spare gates (18 INVx2, 25 NAND2x1, 17 NOR2x1,
  3 AOI22x1, 2 XOR2x1) and 5 spare flops, 5.5 to 10.4 um from the read data
  flop, and changed no cell of its start.
- One spare flop renamed to ``u_cfg.poisoned_q$_SDFF_PP0_`` and checked with
  ``--only frozen`` against the trial's database, keeping base_layers and
  clock_tree: base_layers passed, and clock_tree failed with ``2 changes:
  spare_65_flop_0 (removed), u_cfg.poisoned_q$_SDFF_PP0_ (added)``. Spare
  flops therefore keep their names in the database. The equivalence check
  matches renamed registers by itself, and the project's own proofs read a
  netlist in which each spare flop takes its register's name from a list
  that the edit writes (``6_0_spare_registers.txt``).

Where spares enter the flow
---------------------------

The islands are placed once the taps and the grid stand, in ``POST_PDN_TCL``,
before global placement. Two faults of that hook were found on the way:

- ``global_connect`` skips a dont_touch instance (ODB-0383, once for each
  spare gate and tie in the first edit), which would have left their supply
  pins open.
  The hook connects the supplies first and sets dont_touch after.
- In the first place step of the release build (at bd52628), the
  detailed placement's padding check failed 419 spares that stood one site
  apart (DPL-0033, ``Padding check failed (419)``), since every cell is
  padded by a site each side. Spares now keep two free sites from any
  placed cell. The trial's islands were placed with one free site, which
  the routed copy's check without padding accepted.

Not run in the trial: scan stitching, the scan-enable tree, the clock tree,
timing, and the routing, antenna and DRC checks.
