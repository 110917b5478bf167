Ceduna-HAI interface
====================

Ceduna-HAI sits between the I/O agent of one I/O stack and its mesh stop. It
takes requests of one to four 64-byte lines on the north edge, issues each
line into the mesh on the south edge, and returns read data to the I/O agent.
Every port is sampled and driven on the rising edge of ``clk``. Bit 0 is the
least significant bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 800 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the port
   * - ``ioa_req_valid``
     - in
     - 1
     - request beat offered
   * - ``ioa_req_ready``
     - out
     - 1
     - request beat taken in a cycle with ``ioa_req_valid`` high
   * - ``ioa_req_hdr``
     - in
     - 64
     - request header, repeated on every beat
   * - ``ioa_req_data``
     - in
     - 512
     - write data of the line named by the beat index
   * - ``ioa_rsp_valid``
     - out
     - 1
     - response beat offered
   * - ``ioa_rsp_ready``
     - in
     - 1
     - response beat taken in a cycle with ``ioa_rsp_valid`` high
   * - ``ioa_rsp_hdr``
     - out
     - 64
     - response header
   * - ``ioa_rsp_data``
     - out
     - 512
     - read data of one line
   * - ``mesh_req_valid``
     - out
     - 1
     - line or configuration response into the mesh (no ready)
   * - ``mesh_req_hdr``
     - out
     - 64
     - mesh request header
   * - ``mesh_req_data``
     - out
     - 512
     - write data, or configuration read data in bits 63:0
   * - ``mesh_slc_crd_valid``
     - in
     - 1
     - one slice credit returned
   * - ``mesh_slc_crd_id``
     - in
     - 6
     - slice of the returned credit (0 to 39)
   * - ``mesh_chn_crd_valid``
     - in
     - 1
     - one channel credit returned
   * - ``mesh_chn_crd_id``
     - in
     - 3
     - channel of the returned credit
   * - ``mesh_cpl_valid``
     - in
     - 1
     - completion or configuration packet (no ready, sent under credit)
   * - ``mesh_cpl_hdr``
     - in
     - 64
     - completion header
   * - ``mesh_cpl_data``
     - in
     - 512
     - read data, or configuration write data in bits 63:0
   * - ``mesh_cpl_crd_rtn``
     - out
     - 1
     - one data completion credit returned
   * - ``mesh_cfg_crd_rtn``
     - out
     - 1
     - one configuration credit returned
   * - ``mesh_hold``
     - out
     - 1
     - the mesh stop sends no packet and returns no credit (see Reset)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (low until the chains are stitched)

``ioa_req_ready`` and ``mesh_hold`` come straight from flip-flops, so the I/O
agent and the mesh stop can use them early in the cycle. ``ioa_rsp_ready`` must not depend on ``ioa_req_ready``.
``mesh_req_valid`` has no ready. The mesh stop must take every beat.

Request header
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 0
     - ``write``
     - 0 read, 1 write
   * - 1
     - ``relaxed``
     - relaxed-ordering bit, kept per entry
   * - 3:2
     - ``length``
     - number of lines minus one (1 to 4 lines)
   * - 5:4
     - ``beat``
     - beat index, 0 for a read and for the first beat of a write
   * - 17:6
     - ``tag``
     - request tag, returned on every response beat
   * - 63:18
     - ``address``
     - physical address bits 45:0, aligned to 256 bytes (bits 7:0 are
       ignored and read as zero)

A request covers lines 0 to ``length`` of the 256-byte block at ``address``.
A read is one beat with ``beat`` 0. A write is ``length`` + 1 beats, one per
line in line order, each repeating the header with its own ``beat`` and
carrying that line's 512 bits on ``ioa_req_data``. Beats of one write are
back to back as far as ``ioa_req_ready`` allows, and no other request may be
interleaved with them. Writes are posted: no response is returned for them.

While no write is open, a beat with ``beat`` 0 starts a request and any other
beat is dropped. While a write is open, only a beat with the next beat index
continues it, and any other beat is dropped. A dropped beat is still accepted
(``ioa_req_ready`` does not depend on it) and counts in ``dropped_beats``.

Mesh request header
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 1:0
     - ``kind``
     - 0 read line, 1 write line, 2 configuration read response, 3 never sent
   * - 7:2
     - ``slice``
     - home slice (0 to 39)
   * - 10:8
     - ``channel``
     - DDR5 channel (0 to 7)
   * - 16:11
     - ``entry``
     - tracker entry of the request
   * - 18:17
     - ``line``
     - line within the request (0 to 3)
   * - 58:19
     - ``line_address``
     - physical address bits 45:6 of the line
   * - 63:59
     - reserved
     - zero

A configuration read response has ``kind`` 2, the register address in bits
9:2, the configuration tag of the read in bits 17:10, zero in bits 63:18, and
the register value in ``mesh_req_data[63:0]`` with the rest of the data zero.
Write lines carry their data on ``mesh_req_data``; read lines drive it to
zero.

The completion for a line names the same ``entry`` and ``line``.

Completion header
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 1:0
     - ``kind``
     - 0 read data, 1 write acknowledge, 2 configuration write,
       3 configuration read
   * - 7:2
     - ``entry``
     - tracker entry (kinds 0 and 1)
   * - 9:8
     - ``line``
     - line within the request (kinds 0 and 1)
   * - 10
     - ``poison``
     - the line's data is poisoned (kind 0), ignored for kind 1
   * - 25:11
     - ``status``
     - the line's 15-bit completion status (kinds 0 and 1)
   * - 63:26
     - reserved
     - ignored

A configuration packet (kinds 2 and 3) uses bits 9:2 as the register address
and bits 17:10 as its configuration tag, and ignores bits 25:18. A
configuration write carries its value in ``mesh_cpl_data[63:0]``.

Kinds 0 and 1 are the data class and use data credits. Kinds 2 and 3 are the
configuration class and use the configuration credit.

Response header
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 11:0
     - ``tag``
     - tag of the read
   * - 13:12
     - ``line``
     - line within the read (0 to ``length``)
   * - 14
     - ``last``
     - last beat of the read
   * - 15
     - ``poison``
     - this line's completion was poisoned
   * - 30:16
     - ``status``
     - this line's completion status
   * - 31
     - ``error``
     - on the last beat, the entry's error bit (any line poisoned); zero on
       other beats
   * - 63:32
     - reserved
     - zero

A read returns ``length`` + 1 beats, in line order, back to back while
``ioa_rsp_ready`` is high. Once offered, a beat stays on ``ioa_rsp_*``
unchanged until it is taken. Beats of different reads are never interleaved.

Credits
-------

Slice and channel credits
   The block counts the lines issued to each of the 40 slices and 8 channels
   that are not yet returned (used), against a limit for each. A line issues
   only while its slice and its channel both have used below limit. Each cycle
   with ``mesh_slc_crd_valid`` high returns one credit of slice
   ``mesh_slc_crd_id``, and likewise for channels. A return that finds used
   at zero in its arrival cycle, or names a slice above 39, is dropped and
   sets a status bit.
   Lowering a limit below used only blocks issue until returns bring used
   below it. Limits reset to zero, so no line issues until configuration sets
   them.

Credit timing
   A line counts as used from the cycle in which it is on ``mesh_req_*``, so
   the line in the next cycle is already judged with it. A credit returned in
   cycle t is counted from cycle t + 3: a line in cycle t + 3 can use it, a
   line in cycle t + 2 cannot. A limit written by a packet that arrives in
   cycle t applies to the lines from cycle t + 4 on. A line in cycle t can
   therefore leave only while, for its slice and for its channel, the lines
   on ``mesh_req_*`` before cycle t less the credits returned up to cycle
   t − 3 are below the limit written up to cycle t − 4.

Completion credits
   The mesh stop starts with 8 data credits and 1 configuration credit after
   its own reset, and sends a packet of a class only while it holds a credit
   of that class. Every packet that arrives with ``mesh_cpl_valid`` high
   returns its credit exactly two cycles later, as a one-cycle pulse on
   ``mesh_cpl_crd_rtn`` or ``mesh_cfg_crd_rtn``, whether the packet was used
   or dropped as unexpected. The return pipe is not reset.

Why 8 data credits
   A credit is away from the mesh stop for the two cycles of the return pipe
   here, up to three cycles inside the mesh stop, and one cycle on each of the
   two wires between them, which is 7 cycles at most. One completion a cycle
   needs one credit for each of those cycles. Eight gives one cycle of margin
   above the longest loop and three above the shortest.

Latency
-------

Without contention (credits available, no hazard, no earlier request waiting),
the first line of a request is on ``mesh_req_*`` exactly 4 cycles after the
cycle in which its first beat was accepted. The first response
beat of a read is offered at most 6 cycles after the cycle in which the last of
its completions arrived, while ``ioa_rsp_ready`` is high, no earlier read's
beats are still leaving, and at most two read-data completions of other
entries are taken for the banks of its lines, arriving from the cycle before
its last completion until its first beat. Lines of one request issue in order,
one per cycle.

Issue timing
~~~~~~~~~~~~

Requests issue in acceptance order. The next line of the oldest request that
has lines left is on ``mesh_req_*`` in the first cycle t in which none of the
following holds it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - rule
     - the line can leave in cycle t only when
   * - pipeline
     - t is at least 4 cycles after its request's first beat was accepted,
       and later than the cycle of the line before it, of this request or an
       earlier one
   * - configuration read
     - no configuration read arrived in cycle t − 3, since its response is on
       ``mesh_req_*`` in cycle t
   * - write data
     - for a write, the beat of this line was accepted in cycle t − 2 or
       earlier
   * - credits
     - its slice and its channel have room as in Credits, Credit timing
   * - free entry (first line only)
     - an entry is free
   * - hazard (first line only)
     - no entry that is not free holds a request to the same block where
       either request is a write

A read's entry is free from the second cycle after its last response beat is
taken, and a write's entry from the third cycle after its last acknowledge
arrives. The same times end a hazard. A request takes the free entry with the
lowest number. The latency above is the case in which only the pipeline rule
holds the first line.

Read data of line k of entry e is kept in read-buffer bank (k + e) mod 4, and
each bank does one read or one write a cycle. Each bank has two write holding
slots. A completion that meets a read of its bank, or finds an earlier
completion of that bank still in a slot, waits in a slot, and the slots write
the bank in arrival order in cycles without a read. A read of a bank is
issued only while at most one of its slots is full, so the completion path
never stalls. A response starts only when no bank that it reads has both
slots full and none of its own lines is still in a slot. Its beats then leave
back to back. A stream of completions that all write one bank can keep both of
its slots full and delay the responses that read it. This is contention, and
the 6-cycle limit does not apply to it.

Hashing
-------

Each line address ``A`` (bits 45:6, 40 bits) is hashed with parity folds
``p(M) = ^(A & M)`` against configured 40-bit masks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - value
     - rule
   * - slice hash ``h``
     - 8 bits, bit i is ``p(slice_mask[i])``
   * - cluster ``k``
     - 2 bits, bit i is ``p(cluster_mask[i])``, then bits above the mode's
       width are cleared (one cluster: 0 bits, two: 1 bit, four: 2 bits)
   * - slice in cluster
     - ``(h * S) >> 8`` with S = 40, 20 or 10 slices per cluster
   * - channel in cluster
     - 3 bits, bit i is ``p(channel_mask[i])``, of which the low log2(C) bits
       are kept, with C = 8, 4 or 2 channels per cluster
   * - slice
     - ``k * S + slice in cluster``
   * - channel
     - ``k * C + channel in cluster``

Cluster mode 0 is one cluster, 1 is two clusters and 2 is four clusters. Mode
3 is taken as mode 2.

Configuration registers
-----------------------

Registers are 64 bits wide and addressed by 8-bit word addresses. A read of an
address not listed returns zero, and a write to it is ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - address
     - register
     - access
     - contents
   * - 0x00 to 0x07
     - ``slice_mask[i]``
     - shadowed
     - bits 39:0, mask of slice hash bit i; reset value selects address bits
       6+i, 14+i, 22+i and 30+i
   * - 0x08 to 0x0a
     - ``channel_mask[i]``
     - shadowed
     - bits 39:0, mask of channel bit i; reset value selects address bits
       8+i, 16+i, 24+i and 32+i
   * - 0x0b to 0x0c
     - ``cluster_mask[i]``
     - shadowed
     - bits 39:0, mask of cluster bit i; reset value selects address bits
       12+i, 20+i, 28+i and 36+i
   * - 0x0d
     - ``cluster_mode``
     - shadowed
     - bits 1:0, reset value 0
   * - 0x0e
     - ``commit``
     - write only
     - a write with any data sets ``pending``; reads return zero
   * - 0x0f
     - ``control``
     - at once
     - bit 0 ``enable``, the ingress takes requests only while it is 1;
       reset 0; bits 63:1 read zero
   * - 0x10 to 0x13
     - ``slice_limit``
     - at once
     - ten 6-bit limits a register, slice 10n+j in bits 6j+5:6j; reset 0
   * - 0x14
     - ``channel_limit``
     - at once
     - eight 6-bit limits, channel j in bits 6j+5:6j; reset 0
   * - 0x20
     - ``status``
     - see below
     - sticky error bits, dropped-beat count, pending bit
   * - 0x21
     - ``entry_valid``
     - read only
     - bit e is entry e's valid bit
   * - 0x22
     - ``entry_write``
     - read only
     - bit e is entry e's write bit
   * - 0x23
     - ``entry_relaxed``
     - read only
     - bit e is entry e's relaxed-ordering bit
   * - 0x24
     - ``entry_error``
     - read only
     - bit e is entry e's error bit

Bits that the table does not list are not stored and read zero. Entries at or
above ``TRACKER_ENTRIES`` read as zero in the entry vectors. An
entry that is not valid keeps the write, relaxed and error bits of its last
request, and after reset every bit of the four vectors reads zero.
A read of a shadowed register returns the value in use, not the shadow.

A configuration read that arrives in cycle t returns the registers as they
stand at the start of cycle t + 1, and its response is on ``mesh_req_*`` in
cycle t + 3. An entry is allocated in the cycle before its request's first
line is on ``mesh_req_*``, and its valid, write, relaxed and error bits take
the new request's values at the end of that cycle. In the allocation cycle
``entry_write`` and ``entry_relaxed`` therefore still hold the bits of the
entry's previous request (zero after reset), and ``entry_valid`` is 0. A read
that arrives two cycles before the first line returns these old bits, and a
read one cycle before it returns the new ones. A read's entry shows invalid
to reads that arrive in the cycle its last response beat is taken or later, a
write's entry to reads that arrive from the cycle after its last
acknowledge, and a poisoned completion sets ``entry_error`` for reads that
arrive from the cycle after it.

.. list-table:: ``status`` (0x20)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 0
     - ``unexpected_cpl``
     - sticky: a data completion named no live transaction, its kind did
       not match the entry, or its line was already done
   * - 1
     - ``slice_return_error``
     - sticky: a slice credit return found used at zero or named a slice
       above 39
   * - 2
     - ``channel_return_error``
     - sticky: a channel credit return found used at zero
   * - 15:8
     - ``dropped_beats``
     - saturating count of request beats dropped because they did not start
       or continue a request
   * - 16
     - ``pending``
     - read only: a commit waits for its shadows to load
   * - 63:17
     - reserved
     - zero

A write to ``status`` clears each sticky bit whose data bit is 1, and clears
``dropped_beats`` when data bit 8 is 1. Other bits of the write are ignored.

A read of ``status`` sees ``unexpected_cpl`` and the return errors for a
completion or credit return that arrived in an earlier cycle, and a dropped
beat of its own arrival cycle or earlier. A clear keeps a completion or return
that arrives in the clearing write's arrival cycle or later, and a beat
dropped in the cycle after that arrival or later.

Configuration packets take effect in arrival order. A packet arrives in the
cycle in which it is on ``mesh_cpl_*``. A write to a limit or to ``control``
takes effect in the cycle after it arrives. ``ioa_req_ready`` is low from the
second cycle after a commit or a write of 0 to ``enable`` arrives. If a write
whose first beat was accepted by the cycle after that arrival is still open,
it is low from the cycle after the write's last beat instead. A write of 1 to
``enable`` raises it in the second cycle after it arrives, unless
``pending`` is set or the ingress is full. A write to a shadowed
register changes only the shadow, so a hash change may take several packets.
A write to ``commit`` sets ``pending``. While ``pending`` is set the ingress
accepts no new request (a write already started completes), and once the hash
and issue stages are empty and no entry is valid, all shadows load together
and ``pending`` clears.

The load cycle is the first cycle, two or more cycles after the commit
arrives, in which the header slots and the hash and issue stages are empty
and no entry is valid. A read's entry stops being valid in the cycle after its
last response beat is taken, and a write's two cycles after its last
acknowledge arrives. The shadows load at the end of the load cycle, and
``ioa_req_ready`` is low in it. In the cycle after it ``ioa_req_ready`` is
high whenever ``enable`` is set and no commit arrived in the cycle before the
load cycle. A read of a shadowed register or of ``status`` that arrives in the
load cycle or later returns the new value with ``pending`` clear, and one that
arrives earlier returns the old value, with ``pending`` set from the cycle
after the commit arrived. A shadowed write that arrives two or more cycles
before the load cycle is loaded, and one that arrives in the cycle before it
or later stays in the shadow until the next commit. Traffic accepted before
the commit, or in the cycle after it arrives while ``ioa_req_ready`` still
reflects the state before it, is hashed with the old values. Traffic accepted
after the load cycle uses the new ones.

While ``enable`` is 0 the ingress likewise accepts no new request, and a write
already started completes. After reset the configuration agent writes the
masks and the mode, commits them, and then sets ``enable``. The limits can be
armed before or after ``enable``. Requests are therefore never hashed with the
reset masks unless these are the ones committed. A configuration read returns
one beat on ``mesh_req_*`` 3 cycles after it arrives, which goes ahead of any
line waiting to issue and needs no slice or channel credit.

Ordering and hazards
--------------------

The tracker holds up to ``TRACKER_ENTRIES`` requests. Two requests to the same
256-byte block always share line 0, so hazards are tracked per block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - read after write, same block
     - the read waits until the write has retired (every line acknowledged),
       so it returns the written data
   * - write after read, same block
     - the write waits until the read has retired (its last response beat
       taken), so the read never returns the later data
   * - write after write, same block
     - the second waits until the first has retired, so lines reach the mesh
       in request order
   * - read after read, same block
     - no hazard, the order is free
   * - different blocks
     - no hazard, the order of completions and responses is free
   * - issue order
     - requests issue in acceptance order; a request that waits holds every
       request behind it
   * - response order
     - reads respond in the order in which their last line completed, not in
       request order; the tag tells them apart
   * - bank clash in the read buffer
     - never visible at the ports; held bank writes delay a response by at
       most the two cycles allowed in the latency limit
   * - configuration against traffic
     - a limit applies from the line 4 cycles after its write arrives (see
       Credits); masks and cluster mode apply only to requests accepted
       after the load cycle
   * - reset against traffic
     - see Reset

A write retires when its last line is acknowledged. A read retires when its
last response beat is taken.

Completions that name an entry that is not valid, whose kind does not match
the entry's write bit, whose line is above the entry's length, or whose line
is already done, are dropped and set ``unexpected_cpl``. Their credit is still
returned. Each check reads the entry as it stands in the completion's arrival
cycle, so a completion that arrives in its entry's allocation cycle is
dropped.

Reset
-----

``rst_n`` passes a two-flop synchronizer and then a five-cycle delay, whose
output is the internal reset. The internal reset is used synchronously, so
``clk`` must run during reset, and ``rst_n`` must stay low for at least two
cycles. The reset cycles below are the cycles in which the internal reset is
asserted, so registers show their reset values from the cycle after the
first. ``mesh_hold`` is high from 4 cycles before the first reset cycle, and
is low again in the second cycle after the last. The mesh
stop registers ``mesh_hold``: in each cycle that follows a cycle with
``mesh_hold`` high it starts no packet on ``mesh_cpl_*`` and returns no credit
on ``mesh_slc_crd_*`` or ``mesh_chn_crd_*``, and keeps them until
``mesh_hold`` is low. A configuration packet that arrives in the first cycle
of ``mesh_hold`` is executed before the first reset cycle, and the response
of a read leaves on ``mesh_req_*`` 3 cycles after the read arrives. A
completion that arrives then is recorded and is lost with its transaction. No
packet or credit therefore reaches the block while its logic is in reset.

``ioa_req_ready`` is low in every cycle in which ``mesh_hold`` is high, and
then stays low until ``enable`` is set. A request taken before ``mesh_hold``
rises is lost in the reset like any other tracked transaction.
``ioa_rsp_valid`` is low from the first reset cycle and ``mesh_req_valid`` from
the second, both to the cycle after the last. Only ``mesh_req_*`` can carry a
beat in the first reset cycle, which was formed before the reset and is a
normal beat. Every
tracked transaction is lost, limits return to zero, ``enable`` to 0 and the
masks to their reset values. Reset also clears the shadow registers and
``pending``. Every packet that arrived before the reset returns its credit two
cycles after it arrived, since the return pipe is not reset.

After reset the ingress drops beats until it sees one with ``beat`` 0, so a
write cut by the reset is never taken as a new request. Each dropped beat
counts in ``dropped_beats``. After a reset of this block alone the
configuration agent must wait for the mesh to drain before it sets
``enable``, since completions of lost transactions are still in flight and
would be taken by a new request that reuses their entry. Until then they are
dropped as unexpected. Configuration packets that the mesh stop held during
the reset arrive after it and are executed, but no request is accepted before
``enable`` is set.
