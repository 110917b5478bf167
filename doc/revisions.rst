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
     - status
   * - base
     - none
     - the flow and ``make repair`` (variant ``repair``)
     - routed, repaired and signed off: SIGNOFF PASS in run r07 (built in
       stages, now gone), in run r11 (rebuilt over three sessions), in run
       r13 (built by ``make signoff``, gone with its machine), in run r14,
       release 1.1, and with the 78 spare islands in runs r16 and r17,
       release 1.2 (record and release runs each); with the arrival-cycle
       checks in run r18, release 1.3
   * - eco1
     - strict ordering
     - ``make eco1`` on the base's final database (variant ``eco1``)
     - routed on the base's final database and signed off: SIGNOFF PASS in
       run r07 and in run r13, in run r14, release 1.1, and in runs r16 and
       r17, release 1.2 (record and release runs each), and in run r18,
       release 1.3; 70 cells added, 0 moved
   * - eco2
     - poison reporting
     - ``make eco2`` on the base's final database (variant ``eco2``)
     - release 1.1: new cells on the base's final database (55 added, 1
       removed, 0 moved), SIGNOFF PASS in run r09 (on run r07's base) and in
       run r14. Release 1.2: from the base's spares on metal and via layers
       only (65 spare gates, 5 spare flops, no cell changed), SIGNOFF PASS in
       runs r16 and r17 with the base layers frozen (record and release
       runs), and in run r18, release 1.3
   * - eco12
     - strict ordering and poison reporting
     - ``make eco12`` on eco1's final database (variant ``eco12``)
     - release 1.2: poison reporting from eco1's spares on metal and via
       layers only (65 spare gates, 5 spare flops, no cell changed), SIGNOFF PASS in
       run r17 with the base layers frozen against eco1 (record and release
       runs), and in run r18, release 1.3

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

The base is signed off. Run r05 routed the frozen RTL, and run r07 took its
final database through the repair stage: three registers moved from clock
trunk nets to leaves, 2 slew drivers upsized, 27 hold buffers added and
routed again, and 17 cells swapped to a slower threshold voltage for hold on
the new wires. ``signoff run signoff/hai.toml`` on that database at commit
fa2fb3e gave SIGNOFF PASS with 28 checks passed and nothing pending: setup
+32.6 ps at SS, hold +4.0 ps at FF, equivalence, LVS, DRC, routing, gate
simulation (24 runs), IR drop (1.77%) and power (99.6 mW) all passing (Run
r07: the base revision's repair stage and sign-off, and the late changes).
The late changes' signed-off databases were started from that database,
which was built in stages at several commits and did not survive the
replacement of the machine.

The base is signed off again on a database rebuilt from committed files.
Run r10 rebuilt the base with ``make signoff`` from an empty build folder at
commit 9c3a62c, and run r11 took its final database through the repair
stage at commit ebb2b8b: 5 registers moved to a nearer leaf of their clock
subtree, 1 slew driver upsized, 85 hold buffers added, a fresh route of the
whole block, and 70 cells swapped to a slower threshold voltage for hold;
at commit 3b64d52 the threshold-voltage step then gave the ten macros' clock
buffers their regular-threshold twin for the macros' clock lead (80.7 to
77.1 ps at FF). ``signoff run signoff/hai.toml`` on that database at commit
3b64d52 gave SIGNOFF PASS with 28 checks passed and nothing pending: setup
+38.0 ps at SS, hold +4.0 ps at FF, equivalence, LVS, DRC, routing, gate
simulation (24 runs), IR drop (1.77%) and power (100 mW) all passing (Run
r11: the repair stage on r10's base, with a fresh route).

Run r13 built the base again with one ``make signoff`` from an empty build
folder, whose steps are keyed by their inputs' content: the tree hook now
moves far registers, long wires are split after placement and after global
route, and the repair stage mends hold and the macros' clock lead by
threshold-voltage swaps alone, so its database needed no second route.
``signoff run signoff/hai.toml`` on it at commit 1e4edca gave SIGNOFF PASS
with 27 checks passed and nothing pending: setup +38.3 ps at SS, hold +3.8
ps at FF, worst data slew 290.1 ps, IR drop 1.77%, power 101.1 mW, 62,966
cells (Run r13: one make signoff from an empty build folder, keyed by
content). That database is the one the late changes start from now.

Run r14 made every revision again with one ``make signoff`` from an empty
build folder at commit 089b685, run through in 4 h 28 min, after r13's build
folder was lost with its machine. The base came out byte for byte as in r13
(final database sha256 20aab2b2), and ``signoff run signoff/hai.toml -j 10
--record`` gave SIGNOFF PASS with 28 checks passed and the same figures;
the ``--release`` run gave SIGNOFF PASS with 29. That database is release
1.1's base and the one both late changes start from; its views are in
``build/views/base`` (Run r14: make signoff again from an empty build
folder).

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

Cells
~~~~~

The figures below come from ``make eco1``'s steps on copies of the base's
placed and globally routed databases, not on a routed base (Strict ordering:
the change on the database). The change point is the net ``_33736_``, which
ORs the block compares of the hazard and was proved by SAT to imply it on the
synthesized netlist and on both copies. An OR2 (``eco1_hazard_gate``) ORs the
ordering term into it and takes its three loads.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - cells
     - count
   * - OA33x2
     - 20
   * - inverters
     - 41
   * - AND4, AND3, AND2 and AOI21
     - 8
   * - OR2x2, the hazard's OR
     - 1
   * - added
     - 70
   * - moved
     - 0
   * - removed or resized
     - 0
   * - nets routed again
     - 192

Each new cell starts at the mean position of the cells that it connects to,
which are the tracker's entry flip-flops and the hazard's loads, and is
legalized with every other instance locked. No existing cell moves. On the
globally routed copy the largest displacement from the start position was
0.9 um. With placement parasitics on that copy the worst path through
``_33736_`` (into an entry's clock-gate enable) went from 156.6 to 140.2 ps
of slack at SS, and the block's worst setup (28.8 ps) and hold (4.6 ps)
slacks did not change.

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The layout checks below ran on the routed result of the change made on the
placed copy, which has no clock tree. They show that the script and the
proofs work. They are not the revision's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - bench of the patched RTL, 12 runs
     - PASS, 15 of 15 items
   * - revision's bench on the frozen RTL
     - fails in 7 of 12 runs, the ordering run among them, as required
   * - coverage of the patched RTL
     - PASS, lines 360 of 360, branches 181 of 181
   * - mutants of the patched RTL
     - PASS, 30 of 30, and 20 of 20 in control logic
   * - next state of 120 registers against the patched RTL (``eco1-check``)
     - proved
   * - ``equiv`` against the base's synthesized netlist with the same change
     - PASS, 6 of 6 items
   * - ``equiv`` against the patched RTL resynthesized
     - FAIL, 13 of 13,952 registers undecided (``u_hash.block_parity_q``)
   * - ``rtl``
     - PASS, 23 of 45,444 points rest on random cycles
   * - ``structure``
     - PASS, 7 of 7 items
   * - ``frozen`` and goals
     - PASS, 70 cells added and 0 moved

The undecided registers hold the hash folds, which the change does not touch.
The resynthesis maps their XOR trees differently from the base, and the SAT
sweep does not decide trees of different shape. The revision's sign-off
configuration (``hai_eco1``) therefore takes the base's synthesized netlist
with the same change as its equivalence reference, and ``rtl`` ties the
layout to the patched RTL.

On the base's routed final database (run r07) the change was made the same
way: 70 cells added, none moved, the largest displacement 1.2 um and 192 nets
routed again, in one route attempt of 1 h 24 min. The threshold-voltage step
then kept 11 swaps for hold. ``make eco1-check`` proved the registers that
the hazard reaches against the patched RTL on the final database, the
project's checks passed on it (issue loop +71.9 ps against the base's
+74.0 ps), and ``signoff run signoff/hai_eco1.toml`` gave SIGNOFF PASS with
29 checks passed: setup +32.2 ps at SS, hold +4.0 ps at FF, ``frozen`` 4 of 4
and the goals 6 of 6 (70 added, 0 moved, 6 resized), equivalence, LVS, DRC,
routing and 24 gate-level runs passing. Its views are in
``build/views/eco1`` (Run r07: the base revision's repair stage and sign-off,
and the late changes, Late changes). The layout figures above this
paragraph are from the copies and stay as the record of that trial.

Run r08 made the change again from the frozen database itself, after its
threshold-voltage step, with the held route, which routes only the changed
nets and the held nets in their way (70 cells added, 0 moved; 637 nets
routed in two rounds; 2 threshold-voltage swaps). ``make eco1-check`` proved
and the project's checks passed (issue loop +70.1 ps), but the sign-off
failed on the routing rules: 181 router markers, most of them corner
spacings on M2 and M3 between the routed and the held nets, which the DRC
deck also finds (M2.S.6 and M3.S.6). Every other check passed. The
revision's signed-off database therefore stays the one of run r07 (Run r08:
held routes for the late changes, and their sign-off).

In run r14 the change was made on r14's base with the same result as in
r13: 70 cells added and 0 moved, a route of the whole block from the kept
wires (32 min 30 s, markers 1,204, 583, 566, 43, 0), 1 threshold-voltage
swap, ``make eco1-check`` proved, the project's checks passing (issue loop
+94.7 ps), and ``signoff run signoff/hai_eco1.toml -j 10 --record`` SIGNOFF
PASS with 29 checks passed: setup +37.9 ps at SS, hold +3.9 ps at FF,
``frozen`` 4 of 4, 70 added and 0 moved; the ``--release`` run passed with
30. Its views are in ``build/views/eco1`` (Run r14: make signoff again from
an empty build folder). This is release 1.1's eco1.

Run r16 made the same edit on r16's base, which carries the spare islands
(70 cells added, 0 moved, 192 nets to route again; the edit uses no spare).
Its route of the whole block from the kept wires stopped twice on DRT-1231
at flops that the edit does not touch (``u_issue.hdr_rf_wdata[52]/SE`` in the
first pass, ``u_tracker.g_entry[2].g_live.write_q/D`` in the third), and
the third attempt, with those flops' nets and r15's stopped flop's stripped,
ended with 0 markers. The final step swapped 2 cells for hold (+3.27 to
+3.54 ps at its view). ``make eco1-check`` proved the changed registers,
and the project's checks passed (63,810 cells, issue loop +112.3 ps, chains
as the base's, SCAN PASS). ``signoff run signoff/hai_eco1.toml -j 10
--record`` gave **SIGNOFF PASS** with 29 checks passed: setup +31.4 ps at SS,
hold +3.5 ps at FF, ``frozen`` 4 of 4, 70 added and 0 moved, 0 router
markers; the ``--release`` run passed with 30 (Run r16: Release 1.2 build).
Run r17 made eco1 again from an empty folder, routed clean in one attempt
with the three flops listed, and gave the same record figures and verdicts
(Run r17: Release 1.2 build). This is release 1.2's eco1, and the start of
eco12.

Not run: a model check of the ordering hold. The Murphi issue model has no
relaxed-ordering bit (Strict ordering: the RTL patch, its bench and a size
estimate, Open).

Poison reporting (eco2)
-----------------------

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

Cells
~~~~~

The figures below come from ``make eco2``'s steps on copies of the base's
placed and globally routed databases, not on a routed base (Poison reporting:
the change on the database). The new logic reads register outputs and
``ioa_rsp_ready`` alone, and all 23 located nets were proved by SAT. The
error bit's AND with the last flag sits inside an OA21x2 that drives
``u_rsp.fetched_beat[543]``, and that cell is replaced by its cofactor, an
OR2x6 on the same net.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - cells
     - count
   * - status logic (INV, OAI21, OR3 to OR5, NOR, NAND and others)
     - 49
   * - SDFHx1 flip-flops (``u_cfg.poisoned_q``, ``u_cfg.poisoned_count_q``)
     - 5
   * - OR2x6, the error bit's cofactor
     - 1
   * - OA21x2 removed
     - 1
   * - added, net
     - 54
   * - moved
     - 0
   * - nets routed again
     - 82 on the globally routed copy, 83 counted by ``frozen`` on the
       placed copy's result

The cells are placed as for eco1, each at the mean position of the cells that
it connects to and legalized with every other instance locked, so no
existing cell moves. The five flip-flops hang on the clock leaf and the
scan-enable leaf of the flop of read-data bit 3 (``clknet_leaf_163_clk_regs``
on the globally routed copy), so no clock cell is added. They follow that
flop in scan chain 6, which grows from 872 to 877 flops. With placement
parasitics on the globally routed copy the block's worst setup slack at SS
went from 28.8 to 24.8 ps and hold stayed at 4.6 ps. The paths through the
new logic keep over 260 ps, and the error bit 502 ps.

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

As for eco1, the layout checks ran on the routed result of the change made on
the placed copy and are not the revision's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - bench of the patched RTL, 12 runs
     - PASS, 15 of 15 items
   * - revision's bench on the frozen RTL
     - fails in 3 of 12 runs, the poison run among them, as required
   * - coverage of the patched RTL
     - PASS, lines 372 of 372, branches 187 of 187
   * - mutants of the patched RTL
     - PASS, 30 of 30, and 20 of 20 in control logic
   * - next state of the 14 changed registers against the patched RTL
       (``eco2-check``)
     - proved
   * - ``equiv`` against the base's synthesized netlist with the same change
     - PASS, 6 of 6 items
   * - ``equiv`` against the patched RTL resynthesized
     - FAIL, the 13 ``block_parity_q`` registers undecided as for eco1, and
       six unnamed flops numbered afresh by the resynthesis
   * - ``rtl``
     - PASS, 23 points rest on random cycles
   * - ``structure``
     - PASS, 7 of 7 items
   * - ``frozen`` and goals
     - 5 of 6 items, with 55 cells added, 1 removed and 0 moved and the new
       flops excepted from the clock tree. The sixth item is the open-items
       entry, which the renamed start database did not need.
   * - scan shift at the new chain lengths
     - SCAN PASS, chain 6 at 877, on the placed copy's result and on the
       edited globally routed copy

The revision's sign-off configuration (``hai_eco2``) takes the base's
synthesized netlist with the same change as its equivalence reference, as
for eco1.

On the base's routed final database (run r07) the edit made the same change:
55 cells added and 1 removed, none moved, the largest displacement 6.8 um,
82 nets to route again, and the five flops after the flop of read-data bit 3
in chain 6. Its detailed route then ran beside eco1's final report and the
base's sign-off, and 20 minutes into its first pass, at 30 GB, the kernel's
out-of-memory killer stopped it (Run r07: the base revision's repair stage
and sign-off, and the late changes, Late changes).

Run r08 made the same edit on the frozen database itself, after its
threshold-voltage step. A route of the whole block, alone on the machine,
was stopped by hand after its third pass (1 h 03 min, 33.3 GB) in favour of
the held route, which routed the 83 changed nets and 693 held nets released
near its first round's markers in two rounds. The threshold-voltage step
kept 26 swaps (worst hold 2.05 to 4.03 ps in the flow). ``make eco2-check``
proved the changed registers, ``make eco2-scan`` gave SCAN PASS with chain 6
at 877, and the project's checks passed. ``signoff run
signoff/hai_eco2.toml`` failed on three checks: ``routing`` (310 markers:
corner spacing, end-of-line rules and three M2 shorts between routed and
held nets), ``drc`` (108 deck markers, corner-to-corner spacing on M2 and
M3 and 4 of M5 spacing) and ``lvs`` (two shorts, one of them a routed net
into a new flop). Setup was +29.1 ps at SS and hold +4.0 ps at FF. Slack,
hold, slew, the frozen layout (5 of 5), equivalence, bench, coverage, the
24 gate-level runs, IR drop and power passed (Run r08: held routes for the
late changes, and their sign-off).

Run r09 made the same edit on the frozen database again (55 cells added, 1
removed, 0 moved, 82 nets routed again) and routed the whole block alone on
the machine: 799, 412, 399, 23 and 0 markers after its five passes, 1 h 21
min at 12 threads and 32.7 GB. The threshold-voltage step made 3 swaps
(worst hold 3.75 to 4.03 ps in the flow). ``make eco2-check`` proved the
changed registers, ``make eco2-scan`` gave SCAN PASS with chain 6 at 877,
and the project's checks passed (issue loop +73.1 ps). ``signoff run
signoff/hai_eco2.toml -j 4 --record`` at commit b53dfe7 gave **SIGNOFF
PASS** with 29 checks passed: setup +49.6 ps at SS, hold +4.0 ps at FF in
both modes, 0 router markers, the DRC deck and LVS clean, the frozen layout
unchanged, 55 cells added and 0 moved (Run r09: eco2 routed on the whole
block, and its sign-off). Its views were built from that
database then.

Run r14 made the same edit on r14's base (55 cells new, 1 removed, 0
moved). Its route of the whole block stopped once on DRT-1231 at
``u_issue.line_q[0]$_SDFFE_PP0P_/SE``, a flop the edit does not touch, as in
r13, and the second attempt with that flop's five nets stripped ended with
0 markers (856, 494, 484, 5, 2, 2, 0). The threshold-voltage step found no
hold to mend (hold +3.60 ps, setup +37.21 ps at its view). ``make
eco2-check`` proved the changed registers, ``make eco2-scan`` gave SCAN
PASS with chain 5 at 877 flops and the other fifteen at 872, and the
project's checks passed (issue loop +90.2 ps). ``signoff run
signoff/hai_eco2.toml -j 10 --record`` gave **SIGNOFF PASS** with 29 checks
passed: setup +35.2 ps at SS, hold +3.6 ps at FF, ``frozen`` 5 of 5, 55
added and 0 moved, 0 router markers; the ``--release`` run passed with 30.
Its views are in ``build/views/eco2`` (Run r14: make signoff again from an
empty build folder). This is release 1.1's eco2.

Not run: a hold figure of the new scan hops alone. The sign-off's
shift-mode hold at FF, +4.0 ps, is the worst over every endpoint, these
hops included.

No mutant fell on the two new fields, so their faults rest on the directed
``poison`` test, the exact reference model and two altered copies of
``hai_cfg`` that the test was seen to catch.

Poison reporting from spares (eco2 and eco12, release 1.2)
-----------------------------------------------------------

Release 1.2 makes poison reporting on metal and via layers only, so that a
stepping keeps the base layers' masks of the one before it. The function is
that of eco2 above; the RTL patch is the same (for eco12, applied on top of
eco1's). The base carries 78 spare islands (Ceduna-HAI integration notes,
Spare cells), and the change is made from them on each database that the
first stepping can be cut from: eco2 on the base's final database, and eco12
on eco1's, so that eco12 carries strict ordering and poison reporting.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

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
  removed, moved, resized or changed orientation; the filler cells are
  taken out and put back by the route step on the same free sites.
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

eco2 from the base's spares (run r16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r16's repaired base the edit took 65 spare gates (18 INVx2, 25 NAND2x1,
17 NOR2x1, 3 AOI22x1 and 2 XOR2x1), 9.8 um on average from the places
estimated for them, and 5 spare flops for ``u_cfg.poisoned_q`` and
``u_cfg.poisoned_count_q``; the OA21x2 ``_53781_`` that fed the error bit
stays in place with its output open and its inputs tied; no cell of the base
was added, removed, moved or resized, and 127 nets were routed again. Its
route of the whole block from the kept wires stopped in its first start on
DRT-1231 at ``u_rsp.g_skid[2].slot_beat[460]/SE`` and then at
``u_issue.hdr_rf_wdata[52]/SE``, the pins that stopped eco1's route on the
same base; started again with those flops and eco1's third one listed
(flow/route_strip_eco2.txt), one attempt routed clean (886, 505, 491, 0, 0
markers). ``make eco2-check`` proved the changed registers, ``make
eco2-scan`` gave SCAN PASS with the chains' lengths unchanged (14 of 878
flops, 2 of 879), and the project's checks passed (issue loop +114.1 ps).
``make eco2-masks`` found shapes changed on M1 to M7 and V1 to V6 and on no
other layer. ``signoff run signoff/hai_eco2.toml -j 10 --record`` gave **SIGNOFF
PASS** with 29 checks passed: setup +22.6 ps at SS (``ioa_rsp_ready`` to
``u_tracker.free_any``, through the spare gates), hold +3.4 ps at FF,
``frozen`` 5 of 5 with ``base_layers``, ``clock_tree``, ``pins``, ``outline``
and ``ports`` unchanged against the base, 0 cells added and 0 moved, 0
router markers, the DRC deck and LVS clean; the ``--release`` run gave SIGNOFF PASS with 30
(Run r16: Release 1.2 build). Run r17 made eco2 again with the same
spares, nets, changed layers, record figures and verdicts (Run r17: Release
1.2 build). This is release 1.2's eco2.

eco12 from eco1's spares (run r16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On eco1's final database from r16 the edit took the same spares by kind (65
gates, 9.8 um on average, and 5 flops); no cell of eco1 was added, removed,
moved or resized, and 127 nets were routed again. Its route of the whole block
from the kept wires ended in one attempt with 0 markers (674, 313, 308, 0,
0). The first final step's GDS differed from eco1's on the LVT layer by
three fillers: eco1's final step had given them the low threshold beside the
two cells it swapped for hold, and eco12's edit takes the fill out and its
route fills the free sites again at the regular threshold. The final step
now gives each filler its start's master before the report and the stream
(flow/scripts/keep_fill.tcl; on eco2's routed database it changes nothing),
and ``make eco12-masks`` then found shapes changed on M1 to M7 and V1 to V6
alone. ``make eco12-check`` proved the changed registers against the RTL
with both patches, ``make eco12-scan`` gave SCAN PASS at the chains'
unchanged lengths, and the project's checks passed (63,810 cells, issue loop
+111.9 ps). r16's machine stopped during eco12's record run (Run r16:
Release 1.2 build). Run r17 built all four revisions again from an empty
folder at commit 52c838a and made eco12 with the same spares, nets and
changed layers; its record run gave SIGNOFF PASS, 29 passed, with
``frozen`` base_layers, clock_tree, pins, outline and ports at 0 changes
against eco1's final database, setup +23.2 ps and hold +3.5 ps, and its
release run SIGNOFF PASS, 30 passed (Run r17: Release 1.2 build). This is release 1.2's
eco12.

The revisions with the arrival-cycle checks (run r18)
-----------------------------------------------------

Run r18 laid out the four revisions again with the RTL of commit 2953804
(Run r18: the four revisions with the arrival-cycle checks). The base's
repair stage upsized one slew driver and added 13 hold buffers, with a
fresh route, and its record run gave SIGNOFF PASS with 28 checks passed:
setup +29.3 ps at SS, hold +4.0 ps at FF, 49,165 cells at sign-off with
buffers and ties aside, 63,717 after routing, issue loop +41.1 ps.

Synthesis of the new RTL leaves no net that carries the tracker's hazard,
and no part of it that every load reads, so eco1's term cannot be ORed into
it. The issue reads the free-entry flag only in ``free_any & ~hazard``, so
the edit gates the flag instead: ``eco1_hazard_gate`` (an OR2 on the flag's
QN net, which carries its complement) takes the ordering term, and every
load of that net but the next flop's scan-in moves to its output. The
locator proved the net equal to the RTL's flag; 70 cells were added, 0
moved and 192 nets routed again. The route of the whole block routed clean
in one attempt with the three listed flops stripped, the final step swapped
3 cells for hold, ``make eco1-check`` proved the registers that the hazard
reaches against the patched RTL, and the record run gave SIGNOFF PASS with
29 checks passed: setup +29.2 ps, hold +4.0 ps, ``frozen`` clock tree,
pins, outline and ports unchanged, 70 added and 0 moved. The project's
issue loop check fails on it at +38.9 ps against 40 ps.

eco2 took the same spares by kind as in r17 (65 gates, 10.3 um on average,
and 5 flops), changed no cell of the base and routed 128 nets again and
then the whole block in one attempt. ``make eco2-check`` proved, ``make
eco2-scan`` gave SCAN PASS and ``make eco2-masks`` found M1 to M7 and V1 to
V6 changed and every base layer the same. Its route refilled the free sites and split 12 gaps other than the base's
fill did, so the final step now puts the base's fill back
(flow/scripts/restore_fill.tcl). The record run then gave SIGNOFF PASS with
29 checks passed: setup +27.1 ps at SS, hold +4.1 ps at FF, ``frozen``
base_layers, clock_tree, pins, outline and ports at 0 changes against the
base, 0 cells added and 0 moved. The project's issue loop check fails on it
at +38.0 ps.

eco12 took the same spares on eco1's final database, changed no cell of
eco1, routed 128 nets again and then the whole block in one attempt, and
its final step gave 9 fillers back their eco1 masters. ``make eco12-check``
proved, ``make eco12-scan`` gave SCAN PASS and ``make eco12-masks`` found
M1 to M7 and V1 to V6 changed and every base layer the same as eco1's. The
record run gave SIGNOFF PASS with 29 checks passed: setup +28.9 ps at SS,
hold +3.9 ps at FF, ``frozen`` base_layers, clock_tree, pins, outline and
ports at 0 changes against eco1's final database, 0 cells added and 0
moved. The project's issue loop check fails on it at +38.1 ps.

