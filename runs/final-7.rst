final-7 and final-8: the layout of the frozen RTL
=================================================

RTL: the TAP's falling-edge TDO flop leaves reset through a two-flop reset
synchronizer on the rising TCK edge, so that jtag_trst_n's release is timed
against the rising edge in every mode. Layout: soft blockages over the
channels between the macro columns (route-6 and route-7), connections between
the core ring and the pad ring on the north and south edges, and metal fill
on the 5 nm grid.

Supply connections to the pads
------------------------------

The drop script's voltage map of the final-6 layout, at the BIST estimate
(145 mW, logic activity 0.1), showed 11 mV at the cells next to the west VDD
pad and 19 to 23 mV over most of the core, with the pads' own pins within
0.1 mV of the supply: most of the drop lay between the pads and the core
edge. Widening the TopMetal1 and TopMetal2 straps from 2.2 to 10 um in a copy
of the layout took the worst VDD drop only from 23.1 to 14.9 mV, and the cells
next to the pads still read 9 to 11 mV. The supply wiring of the routed DEF
had no shape between the pad cells and the ring on the north and south
edges: the grid generator had joined the ring to the pads' TopMetal1 supply
buses on the west and east edges only (TopMetal2 connections across the
upright ring lines), and on the north and south edges its connections would
have had to be TopMetal1 across the pads' vss bus. The current of the pads on
those edges reached the core round the pad ring.

The floorplan now draws the 82 missing connections (flow/pad_connect.tcl):
VDD on TopMetal2 from the pads' vdd bus to the outer ring line, VSS on
TopMetal1 from the vss bus under it to the inner ring line, with TopVia2
arrays onto the bus and the ring line. Drawn into a copy of the final-6
layout they took the BIST-estimate drop from 23.1 to 12.0 mV on VDD (1.93% to
1.00%) with the straps unchanged, so the straps stay at 2.2 um.

Metal fill
----------

The fill script put its squares on a grid that its filler chose for each
polygon, which the kit's deck reported as off the 5 nm grid on the kit's own
fill (full1). Every square now sits on fixed grids from the origin, in two
passes shifted by half a pitch. Where an 800 um window stays under 27%
with that fill (Metal2 over the lower macros), the large squares
stand 0.45 um apart inside it.

Results (flow's extraction)
---------------------------

.. list-table::
   :header-rows: 1

   * - Scene
     - final-6 setup (ns)
     - final-7 setup (ns)
     - final-7 hold (ns)
   * - func, slow
     - +0.463
     - +0.378
     - +0.231
   * - func, fast
     - +3.991
     - +4.005
     - +0.094
   * - bist, slow
     - +0.153
     - +0.159
     - +0.253
   * - scan shift and capture, slow
     - -2.118 (TRST recovery)
     - -2.041 (jtag_tdo only)
     - +0.285

The router finished with no violation and no antenna violation; 2,646,874
um2 of cells and macros, 61% of the core. The project's checks on this
layout: skew at most 0.252 ns (clk_core and clk_tck, slow corner, every
mode); chains of 943 and 944 flops; the scan shift simulation, the BIST
simulation (three random starts, 10,271 to 10,272 cycles) and the
four-state simulation on the RTL and the netlist pass; TopMetal2 closest
pair 5.000 um with no violation; static drop at the BIST estimate 1.05% on
VDD and 0.84% on VSS (limit 1.6%).

Sign-off run full3 on final-7
-----------------------------

The whole sign-off run (2 h) passed lock, design, size, structure, bench,
coverage, mutants, gatesim, equiv, rtl, crossings, placement, macros, grid,
antenna, power, ir, parasitics, corners, clocks, constrained, exceptions,
sdc and goals. DRC found no violation (the 818 markers where a bond pad meets
its I/O cell lie inside the kit's black boxes and are not counted; the kit's
density rules pass), and LVS matched; both failed only on their stale
pending rows. Static drop at the workload (81.7 mW): 0.44% (5.3 mV), against
0.76% on full1 before the pad connections. Slack missed only jtag_tdo in
scan (-2.11 ns, the listed limit misstatement). routing failed only
top_layer on the 49 bond pads (the listed 'tool:' row). One new miss::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _074388_/X 331.6 fF (at most 300)

The flow's own extraction had that net under 300 fF; sign-off takes the slow
corner at 1.12 times the nominal capacitance.

final-8
-------

Fix: the repair on extracted wires keeps 15% of each capacitance and slew
limit in hand. Rerun from the route stage: func slow +0.371 ns setup, the
other scenes as final-7, 2,646,879 um2, no router or antenna violation. A
partial sign-off run (electrical and slack) on it passed electrical in every
mode and left only jtag_tdo in slack. The fill script was rewritten to run in
tiles in parallel (2.5 minutes instead of about 55); the kit's density rules
pass on the final-8 GDS. The project's checks on final-8 repeat those of
final-7: skew 0.252 ns worst, chains 943 and 944, scan shift, BIST (three
random starts, 10,271 to 10,272 cycles) and four-state simulations pass, TopMetal2
closest pair 5.000 um, BIST-estimate drop 1.05% VDD and 0.84% VSS.

Sign-off run full4 on final-8
-----------------------------

SIGNOFF OPEN: 26 checks pass, among them DRC (no counted marker; the kit's
density rules pass), LVS, equiv, rtl, crossings, electrical, ir (0.44% at
81.7 mW) and gatesim. Only routing (top_layer, the 49 bond pads) and slack
(jtag_tdo -2.11 ns in scan at the slow corner) fail, both on listed rows.
The run was made in a copy of the project outside its usual place, so lock
had nothing to compare with; full3 passed lock with the same limits. Its
figures are in runs/signoff.csv.
