Model checking
==============

Ordering is a main job of Ceduna-HAI, so its ordering protocol and its issue
pipeline are checked in two Murphi models with Rumur before the issue RTL is
trusted. Both run at the smallest size at which requests collide on one block,
and both check data (a read returns the value of the latest earlier write to
its block), order (the table in the interface specification, section Ordering
and hazards) and deadlock (every accepted request retires, and a shadowed
configuration write is loaded). ``make model`` runs them outside CI, and
``make -C model`` does the same from the model folder. A run fails when the
checker finds an error, when it is cut off after 300 s, or when Rumur is
missing.

Message model
-------------

``model/hai_msg.m`` holds the messages between the I/O agent, the block, the
mesh and the configuration agent. Each rule is one message taken or sent. The
block keeps a waiting request (standing for the header slots, hash and issue
stages), the tracker entries, the read-response queue, one credit counter
against its limit, the data and configuration credit loops with their
unreset return pipes, the masks with their shadow, the ``commit`` register and
its ``pending`` bit, the ingress ``enable``, and a reset of this block alone
with ``mesh_hold`` around it. The mesh holds each line of each entry at the
slice or as a completion on the wire, and returns the line's credits. A
completion or credit return that the block does not expect is an error,
except for one left over from a request that a reset destroyed. Lines written
by a request that a reset destroyed are unknown to the data check until they
are written again.

The checks are:

* the data check on every response beat,
* at most one valid entry per block, unless every valid entry on it is a read,
* data and configuration credits conserved (at the mesh stop, on the wire or
  in the return pipe, which adds up to the starting count),
* no line sent to a slice whose slots are full, and no entry reused while a
  line of its previous request is still in the mesh,
* a request issued with the masks that were in use when it was accepted,
* no packet on its way to the block while it is in reset, which ``mesh_hold``
  must ensure,
* a Rumur liveness property: from every state the model can reach a state
  with no request waiting, no write open, no valid entry and ``pending``
  clear. Reset is allowed once. Once a reset has drained and its unknown
  lines are written again, the model is back in its start state, so every
  state before the reset recurs after it, where reset can no longer be used
  to empty the block.

Pipeline model
--------------

``model/hai_issue.m`` is the request path cycle by cycle. One rule is one
clock edge, parameterized by that cycle's inputs (a request beat, one event
on the mesh or the completion port, and whether a read's response is taken).
It contains the two header slots with the registered ``ioa_req_ready``, hash
stages 1 and 2, the issue register with its line sequencer, the write-data
FIFO, the egress register, the tracker entries, the completion register, the
slice and channel counters with the registered room flag that the issue
loop reads, the masks with shadow, the ``commit`` register with ``pending``
and quiesce, the ingress ``enable``, and configuration read responses at
egress. A commit decoded in the load cycle keeps ``pending`` set for the next
load, as in the RTL. The only stalls are a hazard, a missing credit, no free
entry and a configuration response taking egress. The only bypass is that an
entry allocated in cycle t is compared in cycle t+1.

Beyond the checks of the message model, it checks that the room flag of each
counter always equals used below limit, that no beat arrives with both header
slots full, that the FIFO never overflows and that a write line at issue
finds its own data at the FIFO head, that no request is accepted while
``pending`` is set or ``enable`` is clear, and that hash stage 1 (masks) and hash stage 2 (cluster
mode) both use the values in force at acceptance. The model spends a fixed
budget of requests and configuration packets, and Rumur's stuttering deadlock
detection then reports any end state in which a request or a shadow load is
stuck. A drained end state keeps one transition of its own so that it is not
reported.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - size
     - message model
     - pipeline model
   * - tracker entries
     - 2
     - 2
   * - blocks, lines a block
     - 1, 2
     - 2, 2
   * - request length
     - 1 or 2 lines
     - 1 or 2 lines
   * - data value
     - 1 bit
     - 1 bit
   * - slice and channel slots, limits written
     - 2, 0 or 2
     - 2, 0 or 2
   * - data credits, configuration credits
     - 1, 1
     - not modelled
   * - write-data FIFO
     - not modelled
     - 3 lines
   * - traffic
     - unbounded, one reset
     - 2 requests, one configuration packet (limits to 0, mask write, read
       or ``enable`` cleared), one commit, and any number of limit writes
       back to 2 and of ``enable`` writes that set it again
   * - states explored
     - 8,736,682
     - 644,551
   * - checker time
     - 277 s
     - 52 s

The figures come from ``make -C model THREADS=2``, two checker threads on
the 15-core build machine while other jobs were running. The generated C is
compiled with ``-O2 -mcx16``. With three requests, as in the run before the
commit and ``enable`` were added (5,156,314 states), the pipeline model did
not finish within five minutes on two threads.

Left out
--------

Both models were cut until each finishes within five minutes. The message
model leaves out cycle timing, the pipeline between acceptance and issue (one
waiting request stands for it), a second block, a second data credit,
configuration reads, and the dropped-beat and sticky status counts. It counts
a line's slice and channel credits as one, because with one slice and one
channel both are taken at issue and returned together. Data is one bit wide,
which is enough to tell the latest write from any earlier one because every
write value is explored.

The pipeline model leaves out reset, the completion credit classes, the read
buffer banks and holding registers, and response beats (a read retires in the
cycle its response is taken). Masks and cluster mode are one bit each, and
the slice and channel arithmetic is not modelled. Requests are at most two
lines long. The model keeps P2 in another form, in which ready stays high
while a write is open and otherwise needs FIFO room for a whole write, and its
agent sends every beat of a write back to back. A write line at issue
therefore always finds its data, and neither the stall for missing write data
nor ready falling inside a write is explored. Latency and throughput are
measured by the testbench, not here.

Both models have the ``commit`` register and the ingress ``enable``. In the
message model the agent sends a mask write only while the shadow still holds
its reset value, a commit only while ``pending`` is clear, and an ``enable``
write only to set it again after a reset, since the other cases repeat a
state and only add credit interleavings. ``enable`` is cleared only by the
reset there. The pipeline model may clear ``enable`` once from its packet
budget and set it again at any time.

Only the message model has ``mesh_hold``, because only it has a reset. The
mesh stop sends no completion, configuration packet or credit return while
``mesh_hold`` is high, a packet already on its way arrives before the reset,
and the reset starts only once nothing is on its way. A configuration packet
that the mesh stop holds through the reset is left out, since the agent's
side of the mesh stop is not modelled: the agent sends nothing while
``mesh_hold`` is high. That case is run in the bench (``test=reset`` and
``test=reset_packets``).

The pipeline model now runs with two requests, so a request that waits while
two more arrive behind it, and the three-request case that overflowed the FIFO
without P2, are no longer explored. The FIFO rule of P2 is checked by the
bench's back-to-back four-line writes (``test=hazards``). The ``BREAK_``
constants were not set again in the current models.

Decisions
---------

Each of these rules was needed for the models to pass, and the RTL and the
specification must follow it.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - id
     - rule
   * - M1
     - A reset of this block alone is asserted only while no configuration
       packet is between the configuration agent and the block, so that no
       limit write sent before the reset arrives after it.
   * - M2
     - After a reset of this block alone, no limit is raised from zero until
       every line, completion and credit return of the destroyed requests
       has come back.
   * - M3
     - Every completion returns its data credit, whether it is used, dropped
       as unexpected or dropped in reset.
   * - M4
     - The configuration credit of a shadowed write is returned two cycles
       after arrival, not when the shadow loads.
   * - M5
     - A reset clears the shadows and ``pending``. A configuration packet that
       arrives during reset is dropped and returns its credit.
   * - M6
     - The hazard compare is made once, when a request's first line
       allocates its entry. Later lines of the request only wait for credits,
       because the request holds every request behind it.
   * - M7
     - A credit return that finds used at zero is dropped. After a reset this
       is the normal end of the returns of destroyed lines.
   * - P1
     - Only beat 0 of a write takes a header slot. The other beats only push
       their data into the FIFO.
   * - P2
     - ``ioa_req_ready`` for the next cycle is high when at most one header
       slot and at most three FIFO slots will be full and the ingress is not
       stopped. A stop (``pending`` set or ``enable`` clear) does not lower
       it inside an open write, but full header slots or a full FIFO can.
   * - P3
     - The I/O agent sends the beats of a write back to back as far as
       ``ioa_req_ready`` allows. A write line that reaches issue ahead of its
       data waits there, as in the interface specification, section Issue
       timing, and every request behind it waits with it.
   * - P4
     - The shadows load only when both header slots, both hash stages and
       the issue register are empty, no write is open and no entry is valid.
       Hash stage 2 reads the cluster mode, so a header must not pass it
       after the load either.
   * - P5
     - The room flags are compared against the limit in force in the next
       cycle, so a limit write applies to the issue decision in the cycle
       after it is decoded.
   * - P6
     - A configuration read response takes egress in the cycle after it is
       decoded, and the line at issue waits for that cycle.
   * - P7
     - The free entry is the first entry whose registered valid bit is
       clear, so an entry that retires in cycle t is allocated in cycle t+1
       at the earliest.

Counterexamples
---------------

The first three were found while writing the models, and the rules that cure
them are now in the models. The others come from rules broken on purpose,
each switched by a ``BREAK_`` constant that is false in the committed models,
to show that the checks can fail. Every one of them is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - case
     - what the checker reported
     - testbench case
   * - limit write sent just before a reset of this block alone (M1)
     - the write arrives after the reset, a new read allocates entry 0 while
       a line of the destroyed write to entry 0 is still in the mesh
     - reset mid-traffic with completions outstanding, limits armed only
       after the drain, and no limit write in flight at reset
       (``test=reset``)
   * - header slot ignored by the shadow load (P4)
     - a read accepted in the cycle a mask write is decoded passes hash
       stage 2 after the load, with the new cluster mode
     - mask or cluster-mode write arriving one cycle before a request, in
       the same cycle or one cycle after, checking that the request uses
       the old values (``test=hash_change``)
   * - ready from the header slots alone (P2)
     - a configuration read, two one-line writes and a two-line write back
       to back put four lines into a three-line FIFO
     - back-to-back four-line writes to one block, so that issue holds on
       the hazard while beats arrive (``test=hazards``)
   * - compare from cycle t+2 (``BREAK_COMPARE_LATE``)
     - a read and a write to one block accepted back to back are both valid
       in the tracker
     - back-to-back read and write, and write and read, to one block
       (``test=hazards``)
   * - credit returned only for used completions (``BREAK_UNUSED_CREDIT``)
     - data credits no longer add up after a completion arrives in reset
     - reset with completions in flight, then full-rate reads that need all
       8 data credits (``test=reset``)
   * - agent raises limits before the drain (``BREAK_AGENT_SKIPS_DRAIN``)
     - an entry is reused while its old line is in the mesh
     - covered by the first case, and ``unexpected_cpl`` and
       ``slice_return_error`` set after the reset (``test=reset``)
   * - configuration credit held until the shadow load
       (``BREAK_CFG_CREDIT_LATE``)
     - deadlock: after a reset a read waits on zero limits and the mask write
       holds the only configuration credit
     - read accepted in the first cycle after reset, then a mask write, then
       the limit write (``test=reset``)
