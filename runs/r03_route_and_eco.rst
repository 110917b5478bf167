Run r03: detailed routing, the first full sign-off run and the ECO
================================================================

Run r03 took the global-route database of r02 (RTL frozen at commit 4e46b5e,
flow at commit 10e4127) through detailed routing, fill and the final report
at NUM_CORES 12 (``make route final`` at commit 7ac9d38). The full sign-off
ran on the result, and the misses that a routed database can mend were then
repaired by the ECO stage ``make eco`` on that database.

Detailed routing
----------------

Detailed routing took 2 h 07 min and peaked at 31 GB. Most of the first
passes' violations were M2 pin access in the dense register banks, and the
run was down to 4 after its seventh pass. These 4 stayed through the
remaining passes to the 64th::

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M4
    Metal Spacing        4

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 17,906
     - 32 min
   * - 1
     - 1,839
     - 34 min
   * - 2
     - 1,024
     - 17 min
   * - 3
     - 20
     - 10 min
   * - 4 to 7
     - 10, 9, 9, 4
     - 5 min
   * - 8 to 64
     - 4
     - 28 min

Each of the 4 is the wire to ``rd_out[0]`` of an upper read-buffer macro
against the M4 obstruction of the macro abutted below it::

    violation type: Metal Spacing
        srcs: inst:u_rdbuf.g_bank\[0\].u_low.u_macro net:u_rdbuf.g_bank\[1\].u_low.read_data\[0\]
        bbox = (35.2660, 85.0560) - (35.3020, 85.1040) on Layer M4

The macro's lowest pin lies 0.048 um above its bottom edge, so no wire can
reach it while another macro's obstruction ends at that edge. The database of
r03 keeps them. The floorplan script now stands the two macros of each column
1.08 um apart, which takes effect from run r04.

First sign-off run
------------------

``signoff run signoff/hai.toml --record`` on the routed database gave these
misses, each with its cause:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and action
   * - structure
     - 37 constant outputs, 38 unread inputs
     - reserved header bits, defined as zero or ignored by the interface;
       listed under ``[[allow]]``
   * - crossings
     - rst_n has no scheme in ``shift``
     - sign-off searches no shift-mode crossings, so the second entry could
       match nothing; removed
   * - power, ir
     - not run
     - the workload was named by its test alone; it is now named as the
       bench run ``test=workload,round_trip=160``
   * - electrical
     - 174 pins over the 320 ps slew limit at SS, worst 449 ps
     - leaf nets of the scan-enable tree (40 to 80 flops each) that passed at
       global route; ECO
   * - electrical
     - 13 scan_out ports with no buffer
     - the chains are stitched after port buffering; ECO
   * - slack
     - hold -5.6 ps at FF, 14 endpoints
     - input ports into the header slots and the completion register; ECO
   * - routing
     - 4 M4 spacing markers
     - the abutted macros above; not mendable on this floorplan
   * - ir
     - VSS 3.03% (21.2 mV at ``u_hdr_rf``), VDD within 3%
     - 97.6 mW on the workload; the register files at the centre are the
       farthest from the M9 feed; open

DRC (on 101 of the die's 504 windows, as the command draws them), LVS,
equivalence, gate simulation of both netlists, clocks, constraints and
exceptions passed. Setup passed in both modes at every corner, with +64.9 ps at SS in ``func``
on the issue loop into an entry's clock-gate enable. The flow's own final
report, with its OpenRCX parasitics, read +7.9 ps on the same database.

ECO
---

``make eco`` reads the base variant's final database and parasitics, reads
the constraints with the tree flag set, and adds a buffer at each unbuffered
scan_out port, the strongest buffer in place of each driver of a net that
misses the slew limit on the extracted wires, and hold buffers at a 4 ps
margin. It locks every other cell during legalization, destroys the wires of
each net that touches a new or changed cell, and routes incrementally into
the ``eco`` variant, whose final report and GDS come from the flow's own
steps.

Project checks and views
------------------------

On the routed database of r03 (base variant):

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-scan``
     - SCAN PASS, 16 chains of 741 or 742 flops, flush and pattern
   * - ``make check-design``
     - SLVT 6.1% of 58,005 cells, utilization 49.2%, clock insertion 195 ps
       at FF and 389 ps at SS with 61 and 119 ps of skew, macro clock lead
       63 ps at FF, 85.3% of M7 tracks free of any M7 shape
   * - ``make views``
     - GDS, LEF, Liberty at the slow and fast corners (one session a
       corner), netlist, SPEF and SDC, written under build/views

The final-database check first crashed reading clock arrivals before the
timing graph was built, and then stopped on the M7 signal wires, which the
database's Tcl interface cannot walk. It now reports slack first and reads the
M7 wires from the final DEF. Both fixes were seen to fail and then pass on
this database, and the bad-input case still fails it.

ECO run
-------

The first attempt read the constraints without the tree flag, so the port
delays counted from the ideal clock and hold repair saw -237 ps on thousands
of endpoints. It was stopped after about 3,800 buffers. The second read them
as the flow does after the tree, but its 15 ps margin kept 5,098 endpoints in
repair, and it was stopped after 1,631 buffers. The flow on the extracted
parasitics reads hold 3 ps worse than sign-off (-8.75 against -5.64 ps), so
the third used 4 ps and changed 127 instances::

    slew drivers upsized: 4
    [INFO RSZ-0032] Inserted 106 hold buffers.
    new or changed instances: 127
    nets routed again: 251

Its detailed route then took 42 minutes for the first pass over the whole die
and left 1,144 violations, most of them M1 and M2 spacing and shorts next to
the new cells::

    [INFO DRT-0199]   Number of violations = 1144.

The second pass left 493. The third stopped after 4 minutes on a pin that
the ECO had not touched::

    [ERROR DRT-1231] Pin u_cfg.g_shadow\[9\].shadow_data_q\[3\]$_DFF_P_/SI does not have access point

The ECO therefore has no routed database, final report or sign-off run, and
the misses that it repairs stay open in signoff/pending. Destroying the wires
of only the touched nets did not shorten the first pass, which walks every
tile of the die. The script now writes the edited database before detailed
routing, so the next attempt can destroy the wires of the nets on such pins
as well and route again from there without repeating the repairs.
