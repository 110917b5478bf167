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
     - the line's data is poisoned (kind 0)
   * - 25:11
     - ``status``
     - the line's 15-bit completion status (kinds 0 and 1)
   * - 63:26
     - reserved
     - ignored

A configuration packet (kinds 2 and 3) uses bits 9:2 as the register address
and bits 17:10 as its configuration tag. A configuration write carries its
value in ``mesh_cpl_data[63:0]``.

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
``ioa_rsp_ready`` is high. Beats of different reads are never interleaved.

Credits
-------

Slice and channel credits
   The block counts the lines issued to each of the 40 slices and 8 channels
   that are not yet returned (used), against a limit for each. A line issues
   only while its slice and its channel both have used below limit. Each cycle
   with ``mesh_slc_crd_valid`` high returns one credit of slice
   ``mesh_slc_crd_id``, and likewise for channels. A return that finds used
   at zero, or names a slice above 39, is dropped and sets a status bit.
   Lowering a limit below used only blocks issue until returns bring used
   below it. Limits reset to zero, so no line issues until configuration sets
   them.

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
the first line of a request is on ``mesh_req_*`` 4 cycles after the cycle in
which its first beat was accepted, and never more than 5. The first response
beat of a read is offered at most 6 cycles after the cycle in which the last of
its completions arrived, while ``ioa_rsp_ready`` is high, no earlier read's
beats are still leaving, and at most two read-data completions of other
entries write the banks of its lines from the cycle before its last completion
until its first beat. Lines of one request issue in order, one per
cycle.

Read data of line k of entry e is kept in read-buffer bank (k + e) mod 4, and
each bank does one read or one write a cycle. Each bank has two write holding
slots. A completion that meets a read of its bank, or finds an earlier
completion of that bank still in a slot, waits in a slot, and the slots write
the bank in arrival order in cycles without a read. A read of a bank is
issued only while at most one of its slots is full, so the completion path
never stalls. A response starts only when the first bank that it reads has at
most one slot full, every later bank that it reads has at most one slot full
and none of its own lines is still in a slot. Its beats then leave back to
back. A response whose start waits on the slots is delayed by contention, and
the 6-cycle limit does not apply to it.
