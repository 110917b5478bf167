Ceduna-HAI integration notes
============================

Ceduna-HAI (module ``hai``) is a flat hard block placed between the I/O agent
of one I/O stack, on its north edge, and that stack's mesh stop, on its south
edge. The chip places six copies. The ports and their rules are given in
Ceduna-HAI interface, and the outline, pin placement and sizes in Ceduna-HAI
specification, Floorplan and Measured sizes. These notes list what the block
needs from its neighbours and what the hand-off contains.

Clock
-----

``clk`` enters at the middle of the south edge. It runs at 800 MHz in
functional operation and at 100 MHz for scan shift, on the same port. The
block uses its reset synchronously, and ``clk`` must keep running while
``rst_n`` is low.

The port budgets count from the mean clock arrival at the block's registers.
The chip's clock must therefore reach the I/O agent's and the mesh stop's port
registers aligned with that arrival, taking the block's own insertion delay
from its Liberty view.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - interface
     - outside the block
     - inside the block
     - least outside delay
   * - I/O agent (``ioa_*``)
     - 500 ps
     - 715 ps
     - 0 ps
   * - mesh stop (``mesh_*``)
     - 625 ps
     - 590 ps
     - 0 ps

The outside figure is the time the neighbour may take from its clock edge to
an input pin, and before its clock edge from an output pin. Both budgets apply
at the slow corner in functional operation.

Reset
-----

``rst_n`` is active low and asynchronous at the port. It passes a two-flop
synchronizer and a five-cycle delay, so the block enters reset seven clock
edges after ``rst_n`` falls and leaves it seven edges after ``rst_n`` rises. A
low pulse must span at least two rising edges of ``clk`` to be seen.
``mesh_hold`` rises four cycles before the block enters reset and falls two
cycles after it leaves. The mesh stop registers it and, while it is high,
keeps its completions, configuration packets and slice and channel credit
returns. These arrive after the reset instead of being lost in it.

After reset the ingress takes no request until ``enable`` in ``control`` is
set. After a reset of this block alone, while the rest of the chip keeps
running, the configuration agent brings the block back as follows.

#. Wait until the mesh has drained, that is, until every line that the block
   issued before the reset has completed and its slice and channel credits
   have come back. The block cannot see this itself.
#. Clear the sticky bits of ``status``, which the drain may have set.
#. Write the hash masks and cluster mode where they differ from their reset
   values, write ``commit``, and read ``status`` until ``pending`` is clear.
#. Write the slice and channel limits.
#. Set ``enable``. Requests are taken from then on.

After a reset of the whole chip there is nothing to drain, and the sequence
starts at step 3. A later change of the hash follows step 3 at any time. The
ingress stops from the commit until the block has emptied and the new values
have loaded, so every request is hashed wholly with the old or the new values.

Credits
-------

The mesh stop starts with 8 data credits and 1 configuration credit after its
own reset. How each credit is returned is defined in Ceduna-HAI interface,
Credits. The block keeps no count of these credits, and its return pipe is
not reset, so the mesh stop's count stays correct across a reset of this
block alone.

Slice and channel credits start from limits of zero. The configuration agent
sets each limit to the number of lines that the slice or channel accepts from
this I/O stack at once, at most 63. The slices and channels return one credit
per completed line on ``mesh_slc_crd_*`` and ``mesh_chn_crd_*``, at most one
of each kind per cycle.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location. Shift runs at 100 MHz on ``clk`` with ``scan_en`` high,
which also opens every clock gate. ``scan_en`` must be low in functional
operation. Neither timed mode covers a change of ``scan_en``, so it is changed
only while ``clk`` is stopped or running at the shift rate.

Every scan flip-flop is an SDFH, which has only a QN output, and each stage of
a chain inverts. The order of every chain and its inversion count are read
from the hand-off netlist. A chain holds about 875 flip-flops by the plan's
estimate, so one load takes about 8.8 us at 100 MHz.

Routing and power
-----------------

The block routes its signals on M1 to M7 and places its signal pins on M5. A
third of the M7 tracks over the block is kept free in vertical stripes for the
mesh's vertical ring links. The LEF abstract leaves these stripes open, and
the chip may route its ring links through them. The block uses M8 and M9 only
for its supply mesh.

The supply pins ``VDD`` and ``VSS`` are the straps of the M8 and M9 mesh, and
the chip's grid connects to them. The block's static drop is held within 3%
per rail from these pins, counting 6 mW for each of the eight 64x256 macros
and 2 mW for each of the two 64x64 macros (52 mW in all). The drop of the
chip's grid down to the straps adds to it and must be budgeted at the chip
level.

Spare cells
-----------

A later stepping keeps the base layers' masks of the one before it, so a
change for it is made on metal and via layers only, from spare cells that the
base carries. The spares stand in islands. Each island holds two INVx2, two
NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1, one BUFx4, one
SDFHx1 and one TIELOx1, all of the low threshold: twelve cells and
1.443 um2. The TIELO drives every spare input of its island. (The plan's
section on spare cells and metal-only changes lists the same cells and
calls them thirteen; the list sums to twelve, and twelve are placed.)

The mix follows the cells that the two late changes map to when only these
kinds are allowed (Yosys with ABC's gate mapping onto NAND, NOR, XOR, AOI22
and OAI22, and inverters):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - change
     - INVx2
     - NAND2x1
     - NOR2x1
     - AOI22x1
     - OAI22x1
     - XOR2x1
   * - strict ordering (121 gates)
     - 41
     - 41
     - 19
     - 3
     - 17
     - 0
   * - poison reporting (65 gates, 5 flops)
     - 18
     - 25
     - 17
     - 3
     - 0
     - 2
   * - spares in the base
     - 156
     - 156
     - 156
     - 78
     - 78
     - 78

Either change fits about three times over. A change draws its gates from
the islands nearest to where it lands, so the pitch and the extra islands
matter more than the total. Islands stand on a 25 um grid over the core,
less the points inside a macro (58 islands), so that a place in the core
away from the macros lies within about 18 um of an island. Twenty more islands, each with a
second SDFHx1, stand beside the tracker's hazard logic and the issue stage,
the configuration block's read data and status registers, and the response
output registers, where the changes land: poison reporting needs five
flops, and its gates took spares 10.2 um on average from their estimated
places in the trial of run r15. In all, 78 islands hold 956 cells (98
flops) and 119.9 um2, which takes placed utilization from 47.6% to 47.9%,
inside the floorplan's 46 +- 2% with the outline unchanged.

The islands are placed in the flow once the taps and the grid stand, before
global placement, and keep two free sites from any other cell. The gates
and ties are fixed and dont_touch, so that no repair sizes, buffers or
removes them. The flops are fixed in place but free to connect: scan
stitching puts them in the chains by place (each chain grows by about six
flops), the scan-enable tree reaches their SE pins, and the clock tree hangs
them on ungated leaves. Their D pins are tied low, so they shift scan data
like any flop and hold zero in functional operation. The spare gates'
outputs are open.

A metal-only change maps its changed cones onto these kinds only, places
each gate on the nearest free spare of its kind, takes spare flops for its
registers and ties the inputs of any cell that it leaves without a reader.
No cell is added, removed, moved, resized or swapped to another threshold,
fill included, and the spare flops keep their names. The block is then
routed again from the kept wires of the whole block, so any routing or via
layer can change. Each change's report names the layers whose shapes
changed against its start (``make mask-layers``).

Revisions
---------

The block ships in four revisions, and the chip takes one of them: the base,
eco1 (strict ordering), eco2 (poison reporting) or eco12 (both). The four have
the same ports, pin positions, outline, macro placement and clock buffers, so
a change of revision needs no change to the chip's wiring or floorplan. Ceduna-HAI
revisions describes each one and where it stands.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - revision
     - differences from the base at the ports and registers
   * - base
     - none. A read is held by a write only when both are to one 256-byte
       block, and the response ``error`` bit is set on the last beat of a
       poisoned read alone.
   * - eco1
     - the first line of a read waits on ``mesh_req_*`` for every earlier
       tracked write whose ``relaxed`` bit is clear, in any block, so such
       reads leave in a different order than in the base. Writes, responses
       and registers are unchanged.
   * - eco2
     - ``error`` is set on every beat of a poisoned read. ``status`` gains
       the sticky ``poisoned_read`` (bit 3) and the saturating count
       ``poisoned_reads`` (bits 23:20), cleared by a write with data bit 3
       or 20 set.
   * - eco12
     - those of eco1 and of eco2 together

The base suits an I/O agent that keeps its own order between writes and later
reads of other blocks. Revision eco1 suits one that relies on the block never
letting a read pass a write with ``relaxed`` clear. Such a read waits for every
acknowledgement of that write, and every request behind the read waits with
it, so the agent should set ``relaxed`` on each write that needs no order.
Revision eco2 serves an agent that checks ``error`` on any beat, and
configuration software that counts poisoned reads. A ``status`` write that clears the base's
fields with data bits 3 and 20 clear leaves the new fields as they are.

Hand-off
--------

Each revision ships its own set of views in a folder of its own: ``make
views-all`` builds ``build/views/base`` from the repair stage's final database
and ``build/views/eco1``, ``build/views/eco2`` and ``build/views/eco12`` from
each late change's final database (``make views`` with ``VIEWS_RESULTS`` and
``VIEWS_DIR`` builds one). Each timing model is written in a session that loads only its own
corner, so that the fast model never takes the slow corner's delays. Which
folders were built, and from which run, is in Ceduna-HAI revisions.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - routed layout of ``hai`` with the kit's standard cells merged. The kit
       has no layout for either macro, so each macro is an empty cell under
       its own name and the chip's GDS must supply it.
   * - LEF
     - abstract with the outline, signal pins on M5, supply pins on M8 and M9,
       and obstructions on M1 to M7 with the kept M7 stripes open
   * - Liberty
     - timing model of the block at the slow and fast corners, each port
       timed against ``clk``. The macros enter it through their
       typical-only view, so the figures of paths through them are estimates.
   * - netlist
     - final Verilog netlist with scan flip-flops, chains, clock tree and
       repair buffers
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - ``hai_func.sdc`` and ``hai_shift.sdc``, the constraints of each mode
       with the boundary drive and load, written from the routed block with
       the port budgets resolved: each port delay counts from the clock pin
       of the register whose arrival is nearest the registers' mean, named
       with ``-reference_pin``. ``hai.sdc`` is the ``func`` mode less the
       boundary driving cell, from which the timing models are written.
