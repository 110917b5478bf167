Run r01: first placement at 64 tracker entries
==============================================

The first full netlist (RTL at commit e01d4c4, ``TRACKER_ENTRIES`` 64) was
synthesized, floorplanned and placed with ``make place`` at NUM_CORES 8. Its
purpose was to take the cell count that sets the tracker size, and to see
whether placed timing at SS is within 5% of the period before any tree or
routing work.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesized cells
     - 52,575 (20,106 um2 with macros)
     - ``synth_stat.txt``
   * - flip-flops, clock gates
     - 13,192, 95
     - ``synth_stat.txt``
   * - placed standard cells
     - 54,355 (8,650 um2), plus 5,139 taps and 10 macros
     - odb count of ``3_place.odb``
   * - utilization
     - 47%
     - ``report_design_area``
   * - ``func`` setup at SS
     - WNS +145.3 ps, TNS 0
     - ``make timing-report`` (placement parasitics, ideal clock)
   * - ``shift`` setup at SS
     - +448.9 ps
     - same script, shift SDC
   * - hold before the tree
     - -17.3 ps at ``u_hdr_rf`` ``wdata_in``
     - flow report after detailed placement

The worst ``func`` path is the issue loop's credit endpoint::

    Startpoint: u_hash.request_header[53]$_DFFE_PP_
    Endpoint: u_credit.used_q[193]$_SDFFE_PN0P_
                                 145.3   slack (MET)

It runs through the block compare, the OR reduce and the issue decision, then
fans out through two buffers into the credit counters, arriving at 1,042 ps
against the plan's 1,000 ps for the loop. About 100 ps of it is the start
flop, an SDFHx1 driving eight loads, which the resizer may not upsize. The
next paths are ``ioa_req_hdr`` to the dropped-beat counter (549 ps inside the
block, against 715 ps) and the tracker's valid flops.

Decision
--------

A separate synthesis of the same RTL at 64 and at 40 entries (yosys with the
flow's speed script) gave 46,576 and 43,842 cells, about 114 cells an entry,
or about 133 placed cells an entry at the flow's ratio. Reaching 50,000 placed
cells would need about 31 entries, below the accepted range, so
``TRACKER_ENTRIES`` was set to 40, the nearest size in range, for about 51,200
placed cells. At 40 entries the workload runs at its 160-cycle round trip and
still gives 1000 request and 1000 response lines per 1000 cycles
(``signoff run signoff/hai.toml --only bench`` at commit 4e46b5e).

Not checked in this run: the clock tree, routing, and the shift mode's hold.
The M7 keep-out covered 32.5% of the M7 tracks, short of a third, which the
floorplan check reported.
