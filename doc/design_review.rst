Ceduna-HAI design review
========================

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and each finding below was shown with
its failing case. The fixes are part of the plan and of Ceduna-HAI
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

One further case was noted and is not a fault. At 40 entries the tracker
sustains full rate up to a round trip of about 162 cycles, against the 160
required, so the retire path has no cycle to spare at that size. No change
was made, because the requirement is met. The block is built at 40 entries,
and ``test=workload`` at a 160-cycle round trip gives 1000 request and 1000
response lines per 1000 cycles.
