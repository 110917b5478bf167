Ceduna-HAI design review
========================

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and each finding below was shown with
its failing case. R11 to R14 came from a second review of the plan, after the
RTL was written, and each case was first run as a bench case on the RTL of
that time, where it failed. The fixes are part of the plan and of Ceduna-HAI
specification. Every serious finding is covered by a testbench run or a flow
check, named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A four-line write is cut by a reset after two beats, and its third beat
       is then decoded as a new request, with beats and data shifted and no
       error.
     - serious
     - Every beat repeats the header with its beat index, and after reset the
       ingress drops beats until beat index 0 and counts them in ``status``.
     - ``test=reset``
   * - R2
     - A reset at full rate loses the credits of the completion registered
       just before it and of every completion discarded during it, and the
       mesh stop is left without credits.
     - serious
     - Both credit-return outputs come from a two-flop pipe that is not reset
       and is driven by every arriving packet, used or dropped.
     - ``test=reset``
   * - R3
     - After a reset a read waits at issue on zero limits while a hash-mask
       write holds the only configuration credit, so the limit write that
       would arm issue never arrives.
     - serious
     - Mask and mode writes go to shadow copies with a readable pending bit,
       the configuration credit is always returned after two cycles, and the
       shadows load once the pipeline and tracker are empty.
     - ``test=reset``
   * - R4
     - One-line reads at a 60-cycle round trip put every completion write and
       every response read on bank 0, which caps them at half a line per
       cycle.
     - serious
     - Line k of entry e goes to bank (k + e) mod 4 at address e, and the
       bench measures the throughput of 64- and 128-byte reads.
     - ``test=short`` (64- and 128-byte reads at full rate) and
       ``test=bank`` (single-line reads on one bank)
   * - R5
     - Nothing reads the per-entry relaxed-ordering and error bits, and
       synthesis removes 128 flip-flops that both late changes need.
     - serious
     - The valid, write, relaxed and error bits of every entry are readable
       as vectors, and the last beat of a read carries its entry's error bit.
     - ``test=config`` (entry vectors readable), and
       ``scripts/check_floorplan.tcl`` (the placed netlist keeps one relaxed
       and one error flip-flop for each of the 40 entries)
   * - R6
     - With four completion credits and a five-cycle credit loop, the mesh
       stop can send at most 0.8 completion per cycle.
     - serious
     - The mesh stop starts with 8 data credits, derived from the loop in
       Ceduna-HAI interface, Credits.
     - ``test=workload``, and the credit-loop assertion in every run
   * - R7
     - With one header register per stage, a registered ``ioa_req_ready``
       must drop after every one-beat request and halves their rate, while an
       unregistered one needs the issue decision at about 875 ps against a
       715 ps port budget.
     - serious
     - Two header slots at the ingress, with ``ioa_req_ready`` from a
       flip-flop that means at most one slot will be full.
     - ``test=short`` with one-beat requests accepted every cycle, and the
       placed timing of the ingress in run r01
   * - R8
     - The response skid, credit counters and ready queue (about 2,400
       flip-flops) were left out and the area per cell was too low, so 46%
       utilization needed a larger outline.
     - minor
     - Recounted at about 14,000 flip-flops and 9,500 um2 of cells, giving a
       die of about 284 by 178 um.
     - synthesis and placed cell counts in run r01
   * - R9
     - Counting an issued line in the flag tested in the next cycle puts an
       increment and a compare after the issue decision, about 1,250 ps with
       OCV against 1,215 ps.
     - minor
     - Three compares per counter against the registered count, of which
       the issue and the return only select one into a registered flag.
     - placed timing of the issue loop in run r01
   * - R10
     - A 270 by 169 um core with a 2 um margin gives a 1.584:1 die instead of
       1.6:1.
     - minor
     - The die is sized at 1.6:1 and the core derived from it.
     - die ratio check of ``scripts/check_floorplan.tcl``
   * - R11
     - After a reset of the block alone in four-cluster mode, the I/O agent
       sends a write at once. It is hashed with the reset masks, waits on zero
       limits, and keeps the new masks in their shadows until the limits are
       armed, so it reaches the wrong home slice.
     - serious
     - An ingress ``enable`` in ``control`` that resets to 0 and is set after
       the masks are committed.
     - ``test=reset_hash``
   * - R12
     - The 13 masks and the mode take 14 packets, and each shadowed write
       loaded on its own once the block was idle, so requests between packets
       were hashed with a mix of old and new values.
     - serious
     - Shadowed writes change only the shadows, and a write to ``commit``
       loads them all together.
     - ``test=hash_change`` (idle and busy block)
   * - R13
     - A configuration packet that arrives in the cycles after ``rst_n``
       rises, while the internal reset still lasts, is dropped but its credit
       returns, so a limit write is lost and a configuration read never gets
       its response.
     - serious
     - A registered ``mesh_hold`` output that rises four cycles before the
       internal reset and falls two cycles after it, behind a five-cycle reset
       delay, so the mesh stop holds its packets and credits.
     - ``test=reset_packets``, and ``mesh_hold`` in the four-state check
   * - R14
     - With completions out of order, a response start waits on a bank whose
       one holding register is full, at entry boundaries where two entries'
       lines share a bank, and the response port loses beats. The bench with a
       fixed latency returned lines in order and never met the case.
     - serious
     - Two holding slots per bank (2,076 flip-flops), and a workload run in
       which each line's latency is drawn on its own.
     - ``test=workload`` with ``spread=40``: 958 to 965 response lines per
       1000 cycles with one register, 999 to 1000 with two slots

One further case was noted and is not a fault. At 40 entries the tracker
sustains full rate up to a round trip of about 162 cycles, against the 160
required, so the retire path has no cycle to spare at that size. No change
was made, because the requirement is met. The block is built at 40 entries,
and ``test=workload`` at a 160-cycle round trip gives 1000 request and 1000
response lines per 1000 cycles.

Spare cells and metal-only changes
----------------------------------

The plan's section on spare cells and metal-only changes, added for release
1.2, was reviewed once before work on it began, with the requirements, the
whole plan and the built project. Four serious faults were shown, each with
its failing case, and each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With dont_touch on every spare, scan stitching and the scan-enable
       tree cannot reconnect the spare flops' SI and SE pins after global
       placement, nor the clock tree their CLK pins, since OpenROAD refuses
       to change a dont_touch instance's connections. The base build stops
       at placement, and a trial on a routed copy runs none of these steps.
     - serious
     - Only spare gates and ties are dont_touch (set after the supplies are
       connected, since ``global_connect`` skips dont_touch cells). Spare
       flops stay free, and a change clears the flag on each spare that it
       connects.
     - The base's builds in runs r15 and r16: stitching, the scan-enable
       tree and the clock tree took the 98 spare flops, each clocked from
       the clock port through buffers alone and none dont_touch, while the
       858 spare gates and ties are dont_touch and all 1,736 spare inputs
       are tied (``make spare-report`` on r16's final database); ``make
       check-floorplan`` passes and the scan shift gives SCAN PASS with 14
       chains of 878 flops and 2 of 879 (``make checks``, r15 and r16)
   * - S2
     - 110 islands of two flops add about 199 um2 to a 46,300 um2 core and
       take placed utilization from 47.6% to 48.0 or 48.1%, past the
       floorplan check's 46 +- 2%, and the outline is locked.
     - serious
     - A 25 um grid of islands with one flop, and 20 islands with two where
       the changes land: 956 cells and 119.9 um2.
     - ``make check-floorplan`` on the base's placement in runs r15 and
       r16: 47.9%, with the outline unchanged (die 277.44 x 173.40 um)
   * - S3
     - Routing only the changed nets uses the held route, whose router does
       not judge corner spacing against held wires. eco2's held route failed
       the routing check with 254 and 245 corner-spacing markers (runs r08
       and r09).
     - serious
     - Both metal-only changes are routed again from the kept wires of the
       whole block (``ECO_ROUTE = full``), and their mask reports say that
       any routing or via layer may change.
     - The routing check of eco2 and eco12 in runs r16 and r17, each
       routed from the kept wires of the whole block: 0 violations and 0
       router markers, SIGNOFF PASS (r17 record and release runs); their
       mask reports list M1 to M7 and V1 to V6. The held route stays open
       (README, Status).
   * - S4
     - If strict ordering is approved before tape-out, the first stepping is
       cut from eco1's database, which has 70 more cells and other fill.
       Poison reporting made from the base's spares then fails base_layers
       against the masks already made, and drops strict ordering.
     - serious
     - Poison reporting is also made from spares on eco1's final database,
       as revision eco12, frozen against that database.
     - Sign-off of eco12 in run r17, whose frozen check keeps
       ``base_layers``, ``clock_tree``, ``pins``, ``outline`` and ``ports``
       against eco1's final database: 0 changes each, SIGNOFF PASS, 29
       passed, and 30 in the release run; ``make eco12-masks`` lists no
       base layer changed against eco1's GDS
