Ceduna-HAI specification
========================

Ceduna-HAI is the I/O home-agent interleaver of one I/O stack in a 40-tile
mesh server processor. It takes read and write requests of one to four 64-byte
lines from the I/O agent and hashes every line to its home slice, which holds
the line's last-level cache and snoop-filter set, and to its DDR5 channel. The
lines are issued into the mesh under slice and channel credits, and read data
is returned to the I/O agent. The chip has six such blocks, one per I/O stack.

The block carries one line per cycle in each direction at 800 MHz, which is
51.2 GB/s each way. The number of requests it tracks is set by the parameter
``TRACKER_ENTRIES``, planned at 64 and allowed from 40 to 64. With 64 entries
full rate holds up to an average read round trip of 250 cycles, and with 40
entries up to 160 cycles. The round trip is counted from the cycle in which a
read is accepted to the cycle in which its last response beat is taken. The
block is one flat level, top module ``hai``, in ASAP7. It has one clock,
``clk``, timed in two modes: ``func`` at 1.25 ns and ``shift`` (scan shift) at
10 ns.

The ports, packet formats, registers and ordering rules are defined in
Ceduna-HAI interface, and this document refers to its sections by name rather
than repeating them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - unit
     - file
     - work
   * - ingress
     - ``rtl/hai_ingress.sv``
     - handshake, two header slots, write-data FIFO, beat drop rule
   * - hash
     - ``rtl/hai_hash.sv``
     - slice, channel and cluster of four lines in parallel, two stages
   * - issue
     - ``rtl/hai_issue.sv``
     - line sequencer, hazard reduce, credit select, allocation
   * - tracker
     - ``rtl/hai_tracker.sv``
     - entries in flops, block compare, line-done masks, retire
   * - credits
     - ``rtl/hai_credit.sv``
     - 40 slice and 8 channel used-counters against their limits
   * - egress
     - ``rtl/hai_egress.sv``
     - mesh request register, configuration read responses
   * - completion
     - ``rtl/hai_cpl.sv``
     - completion decode and check, bank write, entry update, credit return
   * - read buffer
     - ``rtl/hai_rdbuf.sv``
     - eight 64x256 macros as four banks, two write holding slots a bank
   * - response
     - ``rtl/hai_rsp.sv``
     - ready queue, bank read sequence, four-way bank mux, output skid
   * - configuration
     - ``rtl/hai_cfg.sv``
     - hash masks, cluster mode, limits, ingress enable, status, shadows and
       quiesce
   * - wrappers
     - ``rtl/hai_sram_64x256.sv``, ``rtl/hai_rf_64x64.sv``,
       ``rtl/hai_clock_gate.sv``, ``rtl/hai_sync.sv``
     - macros, clock gate, reset synchronizer

The memories are kit macros, instantiated only inside their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 8 18 18

   * - use
     - macro
     - count
     - size (um)
     - wrapper
   * - read buffer, four banks of two
     - ``fakeram7_64x256`` (1RW)
     - 8
     - 33.25 x 46.80
     - ``hai_sram_64x256``
   * - request headers, line status
     - ``fakeregfile_64x64`` (1R1W)
     - 2
     - 8.36 x 28.00
     - ``hai_rf_64x64``

The kit ships no usable simulation model of either macro. The project
supplies behavioural models under the macros' own names. Their Liberty is a
single typical view. Timing through them carries a 10% derate, and every
figure in this document that rests on that view is marked as an estimate.

Request pipeline
----------------

A request beat accepted in cycle 0 moves through the following stages.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - cycle
     - stage
     - work
   * - 0
     - ingress
     - header registered in a header slot, write data pushed into the FIFO
   * - 1
     - hash 1
     - each line address ANDed with the masks and reduced by parity
   * - 2
     - hash 2
     - slice and channel within the cluster, cluster offset
   * - 3
     - issue
     - hazard, credits and allocation in the one-cycle issue loop
   * - 4
     - egress
     - first line on ``mesh_req_*``

The first line therefore leaves exactly 4 cycles after acceptance, as
Ceduna-HAI interface, Latency, states. The remaining lines of a request issue in order,
one per cycle, and the request takes its tracker entry with its first line.

The hash rules are those of Ceduna-HAI interface, Hashing. All four lines of a
request are hashed at once, and a request of any length spends two cycles in
the hash. The scaling ``(h * S) >> 8`` needs no multiplier, since each of 40,
20 and 10 is the sum of two powers of two and the product is the sum of two
shifted copies of ``h``.

The ingress has two header slots. ``ioa_req_ready`` is a flip-flop that is set
when at most one slot will be full in the next cycle and the ingress is not
stopped (see Configuration). The issue decision of a cycle is known only about
875 ps into it, too late to reach the port within its budget, so the ready for
cycle t + 1 is computed at the end of cycle t with that decision included.
Since ready promises a free slot whatever issue decides in the cycle of
acceptance, one-beat requests are accepted every cycle while issue keeps up.
Beyond that and full-rate writes the timing of ready is free, and it is low
whenever both header slots are held, as behind a multi-line request at issue.
The rows of the pipeline table are cycles, and at most four requests wait
ahead of egress (in the two header slots, the hash stage register and the
issue register).

Write data waits in the write-data FIFO until its line issues. The FIFO depth
is the least at which writes at full rate never see ``ioa_req_ready`` low
while issue is not stalled. A beat's data waits three cycles from its push to
the issue of its line, and the pop of the current cycle is counted when ready
is formed, so four slots are enough.

Tracker and issue loop
----------------------

Each tracker entry holds in flip-flops its valid, write, relaxed-ordering and
error bits, the block address (bits 45:8), the length and the line-done mask,
48 bits in all. Two 64x64 register files sit beside the tracker. The
header register file keeps each entry's request header as received and is
written at allocation. The status register file keeps 16 bits for each line
(the poison bit and the 15-bit completion status) and is written through the
bit mask when that line completes. The response path reads both.

Every request starts at the first line of its 256-byte block, so two requests
to one block always share a line. A new request therefore hazards with entry i
when the entry is valid, the block addresses match and either request is a
write. A hazard holds the request, and every request behind it, until the
entry retires. A write retires when its last line is acknowledged, and a read
when its last response beat is taken.

The issue loop is registered at both ends and closes in one cycle, so that an
entry allocated in cycle t is compared in cycle t + 1 and back-to-back requests
to one block see each other. The path runs from the entry flops through the 64
block compares, an OR reduce, an AND with the room flags of the line's slice
and channel, the free flag and the egress-free flag, and ends at the enable of
the chosen entry's clock gate. The free entry is a find-first over the
registered valid vector, computed beside the compares. Header fields reach the
entry flops from the issue register and are not part of the loop.

A configuration read response takes the egress register for one cycle. The
egress-free flag that tells issue about it is registered and adds no depth to
the loop.

A line issued in cycle t must already be counted in the room flag that issue
tests in cycle t + 1, which would otherwise put an increment and a compare
after the issue decision. Each slice and channel counter therefore forms three
flags from its registered count and limit early in the cycle: room at
used − 1, room at used and room at used + 1. The issue decision and the
registered credit return of the cycle only select one of them into the room
flip-flop. The room flags are the loop's second endpoint, and they do no
arithmetic after the decision.

Read buffer
-----------

The read buffer has four banks, each made of two 64x256 macros side by side
that hold bits 255:0 and 511:256 of a line. A completion's tag names its entry
and line, and no lookup is needed. Read data of line k of entry e is written to
bank (k + e) mod 4 at address e. Every entry owns one address in each bank,
and the rotation by entry spreads a stream of one-line reads over all four
banks, where a fixed mapping by line would put both the write and the read of
every such line on bank 0.

Completions write a bank while the response path reads the lines of one entry
in order, one per cycle, so a bank can be asked for a write and a read in the
same cycle. Each bank has two write holding slots, which keep their lines in
arrival order. The bank port is used as follows in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - cycle
     - bank port
     - arriving write
   * - with a read of the bank
     - read
     - goes into a slot
   * - without a read, a slot full
     - oldest slot written
     - goes into a slot
   * - without a read, both slots empty
     - arriving write written
     - written at once

Without a read the number of full slots therefore never rises. The response
path reads a bank only while at most one of its slots is full, so an arriving
write always finds a free slot and the completion path never stalls. The
oldest line is always kept in the first slot, and a cycle that writes the bank
with both slots full moves the second slot into the first. The data input of
the macros then chooses only between the first slot and the arriving write,
which keeps the multiplexer in the congested macro channel at two ways.

A response starts only when every bank that it reads has at most one slot
full and none of its own lines is in a slot. A full slot of a bank at address
e holds a line of entry e, so the second test compares the entry with the
address of every full slot. A response reads each of its banks once and no
bank fills without a read, so both tests still hold when its later lines are
read, and its beats leave back to back. A read entry joins the response ready
queue once the data of its last line is in its bank or in a slot.

No bank is read between the last read of one response and the start of the
next, and in that time each bank writes one line a cycle from its slots. A
line of the waiting response is then in its bank at most two cycles after it
arrives, and a bank stays with both slots full only while a completion reaches
it in every cycle. With at most two completions of other entries to its banks,
as in the latency limit of Ceduna-HAI interface, Latency, a start therefore
waits at most two cycles on the slots, and the first beat is still offered
within six cycles of the last completion.

One holding register a bank was enough while the lines of a read completed in
order. With each line's mesh latency drawn on its own, line 3 of entry e and
line 0 of entry e + 3 often met on one bank at an entry boundary, the next
start waited on the held write, and the response port lost the cycle. The
table gives the testbench's workload run (256-byte reads, 160-cycle target
round trip, seeds 1 to 3, 10,000-cycle window) against the spread of the line
latency about its average. Each line's mesh latency is uniform over the
average plus or minus the spread.

.. list-table:: Response lines per 1000 cycles
   :header-rows: 1
   :widths: 22 26 26 26

   * - spread (cycles)
     - one holding register
     - two slots
     - round trip with two slots (cycles)
   * - 0
     - 1000
     - 1000
     - 160
   * - 20
     - 959 to 965
     - 999 to 1000
     - 164 to 167
   * - 40
     - 958 to 960
     - 999 to 1000
     - 167 to 170
   * - 80
     - 955 to 960
     - 985 to 987
     - 173 to 174

With two slots a start waits on a bank in about one cycle of every 1000. At a
spread of 80 cycles the slowest of the four lines holds each entry for about
160 cycles, the most that 40 entries allow at full rate (see Throughput and
latency margins), so the remaining loss is the tracker's. The second slot adds
519 flip-flops to each bank (a 512-bit line, its 6-bit address and a valid
bit), 2,076 in all, with one clock gate a bank and a 518-bit two-way
multiplexer in front of the first slot.

Response path
-------------

When the last line of a read entry completes, the entry joins the ready queue,
which holds up to 64 entries in completion order. The scheduler starts the
next entry in the cycle after the previous entry's last read, so the beats of
successive responses leave back to back. For each line it reads the line's
bank and both register files, and the line then passes the four-way bank mux
into the output register. A three-entry skid buffer takes the beats already in
the read pipeline when ``ioa_rsp_ready`` goes low. When the last beat of a read
is taken, the response path retires the entry.

.. list-table:: Latency from the cycle in which the last completion arrives
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 1
     - completion registered
   * - 2
     - bank write, entry pushed into the ready queue
   * - 3
     - scheduler, reads of the bank and both register files
   * - 4
     - bank mux, output register, first beat offered

The six-cycle limit of Ceduna-HAI interface, Latency, leaves two cycles for a
write held in a holding register. The beat header is laid out as in Ceduna-HAI
interface, Response header.

Configuration
-------------

Configuration packets arrive on ``mesh_cpl_*`` with their own kinds and their
own credit, and the credit of every configuration packet is returned two
cycles after it arrives. A write to a credit limit or to ``control`` takes
effect at once, as defined in Ceduna-HAI interface, Configuration registers.

A write to a hash mask or the cluster mode changes only its shadow copy, so a
new hash can take several packets without any request seeing part of it. A
write to ``commit`` sets the pending bit. The ingress then stops at the next
request boundary, and the shadow copies are loaded together once the hash and
issue stages are empty and no entry is valid. A shadowed write that arrives
in the load cycle or later stays in its shadow until the next commit.
Completions and limit writes keep arriving meanwhile, because neither class of
credit is held by a pending commit. Requests waiting at issue can therefore
always drain, and the load always happens. The pending bit can be read in
``status``.

The ``enable`` bit of ``control`` resets to 0 and stops the ingress in the
same way while it is 0. Since ``ioa_req_ready`` is registered, its flip-flop
is fed from the values that ``pending`` and ``enable`` take at the next edge.
Ready is therefore low from the first cycle in which either stops the
ingress. A stop does not lower it before the last beat of a write already
started, while full header slots or a full FIFO can.

A configuration read returns one beat on ``mesh_req_*`` ahead of any waiting
line and needs no slice or channel credit. The per-entry valid, write,
relaxed-ordering and error bits can be read as 64-bit vectors, and the last
beat of each read carries its entry's error bit. These readers also keep the
relaxed-ordering and error flops in the base netlist, where both late changes
need them.

Credits
-------

Slice and channel credits are counted as used against a configured limit for
each of the 40 slices and 8 channels. Issue adds one, and a return on
``mesh_slc_crd_*`` or ``mesh_chn_crd_*`` removes one. The rules for returns at
zero and for lowered limits are in Ceduna-HAI interface, Credits.

Completions use two credit classes, data and configuration, so that a
configuration packet never waits behind read data. The block keeps no count of
these credits. Every packet that arrives, used or dropped, returns its credit
through a fixed two-flop pipe, and the mesh stop alone counts what it holds.
The completion path takes a packet in every cycle, so a data credit is away
from the mesh stop only for the credit loop, and the mesh stop needs as many
data credits as the loop has cycles to send one completion per cycle. That
count, 8 data credits and 1 configuration credit, is derived in Ceduna-HAI
interface, Credits.

Reset
-----

``rst_n`` passes a two-flop synchronizer (``hai_sync``) and then a five-stage
delay, whose output is the internal reset. The internal reset is used
synchronously everywhere, because no ASAP7 scan flip-flop has an asynchronous
reset. The clock must therefore run during reset, and the internal reset
follows ``rst_n`` seven clock edges later on both its fall and its rise. The
delay stages have no reset of their own.

``mesh_hold`` is a flip-flop fed by the OR of the synchronizer output and the
five delay stages. It rises four cycles before the internal reset and is low
again in the second cycle after the internal reset's last cycle. The mesh
stop registers it, so the last packet or credit return before the reset
arrives in the first cycle of ``mesh_hold``. The longest work such a packet
starts is a configuration read, which is registered at the port, answered by
the configuration block and registered into the egress. Its response is on
``mesh_req_*`` in the third cycle after arrival, the last cycle before the
internal reset. No packet is therefore dropped by the reset, and none arrives
while the block is in reset.

The port behaviour during and after reset is given in Ceduna-HAI interface,
Reset. A reset of this block alone has the following effect on its state.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - state
     - after reset
   * - tracker entries, header slots, FIFO, holding registers, ready queue,
       skid buffer
     - lost, all marked empty
   * - slice and channel used-counters
     - zero
   * - slice and channel limits
     - zero, and no line issues until they are written
   * - ``enable``
     - 0, and no request is accepted until it is written
   * - hash masks, cluster mode, shadow copies
     - reset values, pending clear
   * - ``status``
     - clear
   * - completion and configuration credit-return pipes
     - kept, not reset
   * - macro contents
     - kept but unreachable, since no entry is valid

After reset the ingress drops beats until it sees a beat with beat index 0,
so a write cut by the reset is never taken as a new request. Each dropped
beat is counted in ``status``. The credit-return pipes are not reset, so the
mesh stop keeps every credit across a reset of this block alone.

``ioa_req_ready`` stays low after reset until ``enable`` is written. The
configuration agent first writes the masks and the mode, commits them and
waits for ``pending`` to clear, and then sets ``enable``. No request is
therefore hashed with the reset masks unless these are the ones committed.
Configuration packets that the mesh stop held back during the reset arrive
after it and are handled normally.

Completions and credit returns of transactions lost in the reset are still in
the mesh. Once the block is enabled, such a completion could meet a new
transaction in the same entry, and such a credit return would free a credit
that a new line holds. The configuration agent must therefore wait for the
mesh to drain before it sets ``enable``. Until then these arrivals find no
entry and a used count of zero, and they are dropped and flagged in
``status``.

Scan and clock gating
---------------------

Registers that load rarely are clock-gated in groups through
``hai_clock_gate``, an ICGx1 whose test enable is ``scan_en``. There is one
clock gate for each tracker entry, each write-data FIFO slot, each read-buffer
holding register and each configuration register group. While ``scan_en`` is
high every gated clock runs.

Flip-flops are synthesized as DFFHQN, and DFFHQx4 is not used. After
floorplan they are swapped for SDFH, which like DFFHQN has only a QN output,
so the swap keeps the logic polarity. After global placement they are
stitched by location into 16 chains, between ``scan_in[15:0]`` and
``scan_out[15:0]``, by the project's own odb script. Each stage of a chain
inverts, and the inversions of every chain are counted. No chain ends on the
first stage of the reset synchronizer, so that no output port is driven by a
flip-flop that samples ``rst_n`` directly.

The ``shift`` mode is timed at 10 ns with ``scan_en`` high, and hold is
repaired in both modes. Cells are LVT first, with RVT and SLVT allowed in
timing repair, and SLVT must stay at or under 25% of the cells.

Floorplan
---------

Outline
^^^^^^^

The die is a 1.6:1 rectangle, wider than tall, sized for 46% starting
utilization of standard cells and macros over the core. The core lies 2 um
inside the die. The outline is recomputed from the frozen netlist and fixed at
RTL freeze. Its size is derived under Sizes and margins.

Macros
^^^^^^

The datapath is split into two bit slices. The west macro group holds bits
255:0 of all four banks, and the east group bits 511:256. Each group is two
columns of two abutted 64x256 macros, 93.6 um tall, with the lower row at
about y = 40 um. The macro's pins all lie on one edge (on M4). In each group
the west column is mirrored about the vertical axis and the east column is
not, and both columns face a 30 um channel between them with their pin edges.
The outer columns sit flush with the core's west and east edges.

The channel carries that half's completion data up from the south, the write
holding registers and bank write multiplexers, and the first stages of the
bank mux. The last mux stage and the response output registers sit in the
north band above the group. Each half's completion data pins lie under its
group on the south edge and its response data pins above it on the north
edge, so the four 512-bit buses run straight and never cross.

The space between the groups holds the request path, from the ingress under
the north edge down through hash, issue and the write-data FIFO to the egress
at the south edge. The tracker and the credit counters sit beside issue, and
the two register files and the configuration block near the tracker.

Pins
^^^^

The I/O agent ports lie on the north edge and the mesh-stop ports on the
south, which matches a mesh processor whose I/O agents reach the mesh through
mesh stops on their inner side ("ISSCC 2018: Intel's Skylake-SP Mesh and
Floorplan", section North Cap). Signal pins are on M5.

.. list-table::
   :header-rows: 1
   :widths: 40 12 34 14

   * - ports
     - edge
     - place
     - pins
   * - ``ioa_rsp_data[255:0]``, ``ioa_rsp_data[511:256]``
     - north
     - above the west and east group
     - 512
   * - other ``ioa_`` ports
     - north
     - middle 150 um
     - 644
   * - ``mesh_cpl_data[255:0]``, ``mesh_cpl_data[511:256]``
     - south
     - under the west and east group
     - 512
   * - other ``mesh_`` ports
     - south
     - middle 150 um
     - 656
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - centre
     - 35

Routing and power grid
^^^^^^^^^^^^^^^^^^^^^^

Signals route on M1 to M7. A third of the M7 tracks over the block is kept
free in vertical stripes by routing blockages, for the mesh's vertical ring
links, which the chip routes over its tiles ("ISSCC 2018: Intel's Skylake-SP
Mesh and Floorplan", section Mesh). Neither signals nor straps use these
stripes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layers
     - use in the grid
   * - M1, M2
     - cell rails
   * - M5, M6
     - straps over the whole core, M5 reaching the macros' M4 supply pins
   * - M7
     - straps outside the kept stripes
   * - M8, M9
     - mesh whose straps are the block's ``VDD`` and ``VSS`` pins

Static drop must stay within 3% per rail, counting 6 mW for each 64x256 macro
and 2 mW for each 64x64 macro.

Clocking
^^^^^^^^

The clock enters at the middle of the south edge. The macros' clock pins are
taken from a tree level ahead of the register leaves, so that the macros see
the clock about 60 ps early at the fast corner. That covers their 50 ps input
hold and the 10 ps hold uncertainty without delay chains, and returns the same
time to the read paths out of the macros. The setup paths into the macros lose
that time. The macro hold and early-clock figures rest on the typical-only
macro view and are estimates.

Sizes and margins
-----------------

Flip-flops and cells
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - group
     - basis
     - flip-flops
   * - tracker
     - 64 entries of 48 bits
     - 3,070
   * - write-data FIFO
     - four 512-bit slots and pointers
     - 2,060
   * - holding slots
     - four banks of two lines with address and valid
     - 4,150
   * - response skid
     - three beats of 512 data and 64 header bits with valid
     - 1,730
   * - egress and completion registers
     - two 577-bit port registers and the return pipes
     - 1,160
   * - configuration
     - 13 masks and the mode in use and in shadow, 48 limits, status
     - 1,300
   * - ready queue
     - 64 entries of 6 bits
     - 384
   * - credit counters
     - 48 counters of 6 bits with a room flag
     - 340
   * - hash and ingress
     - two header slots, two hash stage registers
     - 330

The groups add up to about 14,550 flip-flops, a little above the plan's
estimate of about 14,000, which was made with one holding register a bank. With
about 38,000 other cells after placement the block has about 52,000
instances. Each tracker entry costs about 150 cells. The cell count is taken
at first synthesis, and ``TRACKER_ENTRIES`` is then set within 40 to 64 to
come nearest 50,000 placed cells. At the plan's estimate this gives about 51
entries. The macros stay 64 deep whatever the entry count.

Area and outline
^^^^^^^^^^^^^^^^

Standard cells take about 9,500 um2 with scan. Of this, 14,000 SDFHx1 at
0.36 um2 make 5,100 um2, and the other cells average about 0.12 um2. The
macros take 8 x 33.25 x 46.80 + 2 x 8.36 x 28.00 = 12,917 um2. At 46%
utilization the core is (9,500 + 12,917) / 0.46 = 48,700 um2.

With the die W = 1.6 H and the core 2 um inside it, (W − 4)(H − 4) = 48,700
gives a die of about 284.4 x 177.8 um and a core of 280.4 x 173.8 um. Each
macro group with its channel is 33.25 + 30 + 33.25 = 96.5 um wide, which leaves
87 um between the groups. The macro columns take 93.6 um of the core height and
leave bands of about 40 um to the north and south. The standard cells fill
about 27% of the core area outside the macros, and this is the margin against
the congestion expected in the macro channels.

The north edge carries 1,156 signal pins and the south edge 1,203, one pin for
about every five M5 tracks on average. The die width holds about 4,440 M7
tracks, of which about 1,480 are kept for the ring links.

Timing budgets
^^^^^^^^^^^^^^

All budgets are at SS, 0.63 V and 100 C.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - path
     - budget
     - arithmetic
   * - period less setup uncertainty
     - 1215 ps
     - 1250 − 35
   * - issue loop, flop to clock-gate enable and to the room flags
     - at most 1000 ps of cells and wires, 40 ps of it held for the
       strict-ordering change
     - the other 215 ps cover the clock-gate enable setup, skew and the 5%
       derate
   * - ``ioa_`` input to first flop, last flop to ``ioa_`` output
     - 715 ps
     - 1215 − 500 outside
   * - ``mesh_`` input to first flop, last flop to ``mesh_`` output
     - 590 ps
     - 1215 − 625 outside
   * - macro read to response register (estimate)
     - 240 ps clock-to-output with derate, mux and wire within 700 ps
     - 240 + 700 = 940 of 1215 ps, and the early macro clock adds to the
       slack
   * - flop to macro input, hold at FF (estimate)
     - 50 ps plus 10 ps uncertainty
     - met by the macro clock arriving 60 ps early

Placed timing at SS, with scan flops, clock gates, 5% OCV and uncertainty in,
must come within about 5% of the period before routing begins. Long paths are
fixed in the RTL.

Throughput and latency margins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A 256-byte read needs four response cycles, so at full rate a new read takes
an entry every four cycles. N entries then sustain full rate while each entry
is held for at most about 4N cycles, from its allocation three cycles after
acceptance to its last response beat. The required round trips sit just under
this bound, and at 40 entries the retire path has no cycle to spare. Reads of
one and two lines take an entry every cycle and every two cycles, and they
hold full rate up to a round trip of about N and 2N cycles. If the entry count
falls below 64, the round trip of the sustained workload run moves with it.

The completion credit loop is covered under Credits. The request path uses
four of its five cycles and the response path four of its six, and the two
spare response cycles are kept for a held bank write.

Measured sizes
--------------

The RTL was frozen at commit 4e46b5e with ``TRACKER_ENTRIES`` at 40, the size
in the accepted range nearest 50,000 placed cells. The outline was then
computed from the frozen netlist at 46% starting utilization of cells and
macros over the core, with the die at 1.6:1. The second review's findings R11
to R14 then changed the RTL, each with a failing bench case, and the fixes
(commits cfb1c0a to 3f64ce2) add 2,083 flip-flops. The outline was computed
again from the netlist of commit 3f64ce2 in the same way, because the old one
gave 49.4% after placement. The RTL in use is that of commit 2953804, whose
checks of completions and credit returns against the state of their arrival
cycle add 11 flip-flops (52,830 synthesized cells and 13,963 flip-flops, run
r18), and the outline was kept. Run r02's figures
come from its placed database (commit c74a31c), and run r04's from its placed
database with the RTL of commit 0867da0, which differs from 3f64ce2 only in
the reset of ``ioa_req_ready``. Both are counted with OpenROAD unless the
source says otherwise. The plan's estimates are kept for comparison.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 14 22

   * - figure
     - r02, frozen at 4e46b5e
     - r04, with R11 to R14
     - plan
     - source
   * - ``TRACKER_ENTRIES``
     - 40
     - 40
     - 64
     - run r01 record
   * - synthesized cells
     - 47,369
     - 52,433
     -
     - ``synth_stat.txt``
   * - placed cells (taps and fill aside)
     - 49,263
     - 54,050
     - 52,000
     - odb count
   * - flip-flops (scan)
     - 11,869
     - 13,952
     - 14,000
     - odb count
   * - clock gates
     - 71
     - 75
     -
     - odb count
   * - standard-cell area with scan
     - 7,766 um2
     - 8,879 um2
     - 9,500 um2
     - odb count
   * - die
     - 272.28 x 170.175 um (46,335 um2)
     - 277.44 x 173.40 um (48,108 um2)
     - 284.4 x 177.8 um
     - ``DIE_AREA`` in flow/config.mk
   * - core
     - 268.22 x 165.78 um (44,465 um2)
     - 273.35 x 169.02 um (46,202 um2)
     - 48,700 um2
     - database core area after row snapping
   * - flip-flops per scan chain
     - 741 or 742
     - 872
     - 875
     - flip-flops over 16 chains
   * - placed setup slack in ``func`` at SS
     - +153.0 ps
     - +66.4 ps
     - -62 ps or better
     - ``make timing-report`` after placement
   * - setup slack in ``shift`` at SS
     - +448.7 ps placed
     - +445.9 ps at global route
     -
     - same, shift constraints

The macros' delays rest on their typical-only Liberty view, so every slack
above that passes through a macro is an estimate.

Late changes
------------

Two changes follow netlist freeze as scripts on the routed base database, each
with an RTL patch that is applied to a copy. Each adds at most 150 cells and
moves at most 400, and neither touches the clock tree or the macros.

Strict ordering adds a hazard term for any valid write entry whose
relaxed-ordering bit is clear when the new request is a read. It sits in the
issue loop, which keeps 40 ps for it, and the tracker region keeps room for
its cells.

Poison reporting marks every beat of a read with its entry's error bit, and
adds a sticky status bit and a four-bit saturating count in the reserved bits
of ``status``. Its five flip-flops join the configuration block's clock-gate
leaf and the scan chain through that block.
