Ceduna-HAI ships in four revisions. The base is the RTL of commit 2953804,
built by the flow with its spare islands and taken through its repair
stage. That RTL is the one frozen at commit 3f64ce2 with every completion
and credit return judged against the state of its arrival cycle; releases
1.0 to 1.2 were built from 3f64ce2 and earlier. Revision eco1 (strict ordering) makes its late change on the
base's final database with new cells. Poison reporting is made from spare
cells on metal and via layers only, on each database that the first stepping
can be cut from: eco2 on the base, and eco12 on eco1's final database, so
that eco12 carries both changes. Each change is also an RTL patch that
``make eco1-src``, ``make eco2-src`` or ``make eco12-src`` applies to a copy
of the frozen sources (eco12's copy takes eco1's patch and then its own).
Every patch applies with no offset and no fuzz.

The revisions have the same ports, pin positions, outline, macro placement
and clock buffers. The sign-off configuration of each late change holds its
layout to its start's clock tree, pins, outline and ports in its ``frozen``
table, and to at most 150 added and 400 moved cells. The two metal-only
changes also keep ``base_layers`` (the same cells in the same places, fill
included) against their start: the base's final database for eco2, eco1's
for eco12. Each revision's own copy of Ceduna-HAI interface, written by
``make eco1-src``, ``make eco2-src`` or ``make eco12-src``, is the reference
for its behaviour at the ports and registers.

.. list-table::
   :header-rows: 1
   :widths: 10 18 32 40

   * - revision
     - change
     - database
     - status (run r19, release 1.4)
   * - base
     - none
     - the flow and ``make repair`` (variant ``repair``)
     - signed off: SIGNOFF PASS, 28 passed (record run) and 29
       (release run); every project check passes (issue loop +81.3 ps)
   * - eco1
     - strict ordering
     - ``make eco1`` on the base's final database (variant ``eco1``)
     - signed off: SIGNOFF PASS, 29 and 30 passed; 70 cells added, 0
       moved; issue loop +77.4 ps
   * - eco2
     - poison reporting
     - ``make eco2`` from the base's spares (variant ``eco2``)
     - signed off: SIGNOFF PASS, 29 and 30 passed; 65 spare gates and 5
       spare flops, no cell changed, base layers frozen; issue loop +79.3 ps
   * - eco12
     - strict ordering and poison reporting
     - ``make eco12`` from eco1's spares (variant ``eco12``)
     - signed off: SIGNOFF PASS, 29 and 30 passed; the same spares on
       eco1, base layers frozen against eco1; issue loop +76.8 ps

Every figure below comes from run r19 (Run r19: the four revisions with the
issue loop's budget), one ``make signoff`` from an empty build folder at
commit 252f50b. Each earlier layout of the revisions is in its run's
record: the base and eco1 from run r05 on, eco2 with new cells in runs r07
to r14, and eco2 and eco12 from spares in runs r16 to r18 (release 1.2 from
run r17, release 1.3 from run r18, whose late changes failed the issue loop
check).

Base
----

The base behaves as the unpatched Ceduna-HAI interface specifies. A read
waits at issue only on a tracked request to its own 256-byte block where
either request is a write, so a read of another block may pass an earlier
write whatever that write's relaxed-ordering bit (Ceduna-HAI interface,
Ordering and hazards). The response header's ``error`` bit is set only on the
last beat of a read whose entry error bit is set, and ``status`` holds the
three sticky error bits, ``dropped_beats`` and ``pending`` (Ceduna-HAI
interface, Response header and Configuration registers). Every tracker entry
already keeps the relaxed-ordering and error bits that the late changes read,
and the entry vectors at 0x23 and 0x24 keep those flip-flops in the netlist
(Ceduna-HAI specification, Configuration).

The base's repair stage made 40 threshold-voltage swaps for hold and for
the macros' clock lead and routed nothing. Its record run gave SIGNOFF PASS
with 28 checks passed: setup +25.6 ps at SS, hold +4.0 ps at FF, 49,165
cells at sign-off with buffers and ties aside, 63,704 after routing; the
project's checks pass, the issue loop at +81.3 ps.

Strict ordering (eco1)
----------------------

Function
~~~~~~~~

The tracker's hazard gains one term. A read also waits at issue on every
tracked write whose ``relaxed`` bit is clear, whatever the write's block and
whatever the read's own ``relaxed`` bit. A write never waits on this rule,
and a relaxed write still holds only reads of its own block. The term reads
the valid, write and relaxed flip-flops that every entry keeps and the write
bit of the issue register, so no flip-flop and no register is added.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - rule at the ports
     - base
     - eco1
   * - first line of a read on ``mesh_req_*``
     - waits on a tracked request to its own block where either is a write
     - also waits on every tracked write with ``relaxed`` clear, in any
       block
   * - release of a read held by a write
     - for the same block, from the cycle in which the write's entry is free
     - the same for the ordering hold, so the read's first line leaves in
       cycle t + 3 when the write's last acknowledge arrives in cycle t
   * - requests behind a held read
     - wait with it, since requests issue in acceptance order
     - the same, so a write or a relaxed read behind a read held by ordering
       waits too
   * - first-line latency of 4 cycles
     - holds without a hazard
     - holds without a hazard or an ordering hold
   * - port list, response timing, configuration registers
     - as in Ceduna-HAI interface
     - unchanged

The patch changes these parts of Ceduna-HAI interface: Request header (the
``relaxed`` row), Latency, Issue timing (an ``ordering`` rule and the
t + 3 release) and Ordering and hazards (the rule and the rows for reads
after writes of other blocks). In the RTL it changes ``hai_tracker`` alone.
The revision's bench adds the test ``ordering`` to the run with ``hazards``
and ``free_entries``, and its reference model holds a read behind every
entry that is not free and holds a write with ``relaxed`` clear (Strict
ordering: the RTL patch, its bench and a size estimate, Change and Directed
test).

The change on the database
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the RTL spreads the tracker's hazard over the issue's gates, so
no net carries it for the ordering term to be ORed into. The issue reads the
free-entry flag only in ``free_any & ~hazard``, so the edit gates the flag
instead: ``eco1_hazard_gate`` (an OR2 on the flag's QN net, which carries its
complement) takes the ordering term, and every load of that net but the next
flop's scan-in moves to its output. The net locator proves the net equal to
the RTL's flag on the synthesized netlist before the edit. Each new cell
starts at the mean position of the cells that it connects to and is
legalized with every other instance locked, so no existing cell moves; the
whole block is then routed again from its kept wires.

The revision's sign-off configuration (``hai_eco1``) takes the base's
synthesized netlist with the same change as its equivalence reference, and
``rtl`` ties the layout to the patched RTL: a resynthesis of the patched RTL
maps the hash folds' XOR trees differently from the base, and the
equivalence's SAT sweep does not decide 13 ``u_hash.block_parity_q``
registers between trees of different shape. ``make eco1-check`` proves the
next state of the registers that the hazard reaches against the patched RTL
on the final database.

In run r19 the edit added 70 cells and moved none (largest displacement
1.1 um), 192 nets were routed again and then the whole block in one
attempt, and the final step swapped 11 cells for hold. ``make eco1-check``
proved, and the record run gave SIGNOFF PASS with 29 checks passed: setup
+25.4 ps at SS, hold +4.0 ps at FF, ``frozen`` clock tree, pins, outline
and ports unchanged, 70 added and 0 moved; the release run passed with 30.
The issue loop with the ordering term reads +77.4 ps.

Not run: a model check of the ordering hold. The Murphi issue model has no
relaxed-ordering bit (Strict ordering: the RTL patch, its bench and a size
estimate, Open).

Poison reporting (eco2 and eco12)
---------------------------------

Function
~~~~~~~~

Every beat of a read carries its entry's error bit in the response header's
``error`` bit. A response starts only after every line of the read has
completed, so when any line is poisoned the first beat is marked too.
``status`` gains the sticky bit ``poisoned_read`` and the 4-bit saturating
count ``poisoned_reads``, which record each read whose last beat is taken
with ``error`` set. No port is added, and no issue, response or configuration
response timing changes.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - port field
     - base
     - eco2
   * - ``ioa_rsp_hdr[31]`` (``error``)
     - the entry's error bit on the last beat, zero on other beats
     - the entry's error bit on every beat of the read
   * - other ports and fields
     - as in Ceduna-HAI interface
     - unchanged

.. list-table:: ``status`` (0x20)
   :header-rows: 1
   :widths: 12 34 54

   * - bits
     - base
     - eco2
   * - 2:0
     - sticky error bits
     - unchanged
   * - 3
     - zero, data bit ignored on a write
     - ``poisoned_read``, sticky, cleared by a write with data bit 3 set
   * - 7:4
     - zero
     - reserved, zero
   * - 15:8
     - ``dropped_beats``
     - unchanged
   * - 16
     - ``pending``
     - unchanged
   * - 19:17
     - zero
     - reserved, zero
   * - 23:20
     - zero, data bit 20 ignored on a write
     - ``poisoned_reads``, saturating at 15, cleared by a write with data
       bit 20 set
   * - 63:24
     - zero
     - reserved, zero

A poisoned read is recorded at the end of the cycle in which its last beat is
taken. The outcome of a ``status`` read or clear that meets that cycle is
given in the revision's Ceduna-HAI interface, Configuration registers. The
patch also changes Response header there and one sentence of Ceduna-HAI
specification, Configuration. In the RTL it changes ``hai_rsp`` (the error
bit is no longer gated by the last beat, and a pulse marks a poisoned read
retiring), ``hai_cfg`` (the two fields and their read data) and the top
level's wiring. The revision's bench adds the test ``poison`` to the run with
``errors``, ``config`` and ``entry_reads``, and its reference model predicts
both fields exactly for every ``status`` read (Revision eco2: poison
reporting, RTL and bench).

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

Poison reporting is made on metal and via layers only, so that a stepping
keeps the base layers' masks of the one before it. The base carries 78
spare islands (Ceduna-HAI integration notes, Spare cells), and the change is
made from them on each database that the first stepping can be cut from:
eco2 on the base's final database, and eco12 on eco1's, so that eco12
carries strict ordering and poison reporting. The RTL patch is the same for
both (for eco12, applied on top of eco1's).

``make eco2`` and ``make eco12`` run the same script (eco/eco2_spares.tcl)
with ``ECO_SPARES = 1``:

- The changed cones, found on the start's netlist by the net locator and
  proved by SAT as before, are mapped by Yosys and ABC onto the spare kinds
  alone (INV, NAND2, NOR2, AOI22, OAI22, XOR2 and BUF; eco/spare_cells.v).
- Each mapped gate is placed at the mean of the cells it connects to and
  then takes the nearest free spare of its kind; the script clears
  dont_touch on each spare that it connects. The five new registers take
  spare flops, which keep their names: a file beside the database
  (``6_0_spare_registers.txt``) names the register that each now holds, and
  the proof (``make eco2-check``, ``make eco12-check``) reads it.
- A cell of the start that the change leaves without a reader (the OA21x2
  on ``u_rsp.fetched_beat[543]`` in eco2's first form) stays in place with
  its output open and its inputs on the nearest island's tie.
- The script stops with an error if any cell of the start was added,
  removed, moved, resized or changed orientation. The filler cells are
  taken out, and the route step fills the free sites again; the final step
  then puts the start's fill back: the base's for eco2
  (flow/scripts/restore_fill.tcl), and each filler's master on eco1 for
  eco12 (flow/scripts/keep_fill.tcl).
- The whole block is routed again from its kept wires (``ECO_ROUTE = full``;
  the held route fails corner spacing, review finding S3), and the final
  step makes no threshold-voltage swap.
- Each sign-off's ``frozen`` table keeps ``base_layers``, ``clock_tree``,
  ``pins``, ``outline`` and ``ports`` against its start, with no except:
  the spare flops already sit on ungated clock leaves and in the scan
  chains, so the chains keep their lengths.
- ``make eco2-masks`` and ``make eco12-masks`` compare the revision's GDS
  with its start's, layer by layer (scripts/mask_layers.py), and list the
  layers whose shapes differ: the masks that the stepping remakes.
  ``make case-mask-layers`` sees that comparison fail on a file that is not
  GDS and on a GDS with two top cells.

In run r19 eco2 took 65 spare gates (18 INVx2, 25 NAND2x1, 17 NOR2x1, 3
AOI22x1 and 2 XOR2x1; 10.3 um on average from their estimated places) and
5 spare flops, changed no cell of the base, and routed 128 nets again and
then the whole block in one attempt; its final step put the base's fill
back. eco12 took the same spares on eco1's final database, changed no cell
of eco1, routed in one attempt, and its final step gave 17 fillers back
their eco1 masters. For each, the proof of the changed registers passed,
the scan flush gave SCAN PASS, the mask list names M1 to M7 and V1 to V6
alone, and the record run gave SIGNOFF PASS with 29 checks passed, with
``frozen`` base_layers, clock_tree, pins, outline and ports at 0 changes
against its start: eco2 setup +23.8 ps and hold +3.5 ps, issue loop +79.3
ps; eco12 setup +24.0 ps and hold +3.6 ps, issue loop +76.8 ps. Both
release runs passed with 30.

No mutant falls on the two new fields, so their faults rest on the directed
``poison`` test, the exact reference model and two altered copies of
``hai_cfg`` that the test was seen to catch. Not run: a hold figure of the
new scan hops alone; the sign-off's shift-mode hold at FF is the worst over
every endpoint, these hops included.
