Revision B supply vias over the core-supply pads
================================================

The final GDS of commit 783041e (layout b-hold) broke the kit's rules TV2.a
(TopVia2 0.9 um wide, neither more nor less) and TV2.b (TopVia2 space at
least 1.06 um) on the vdd bus of the four core-supply pads of the north and
south edges, and the sign-off's DRC passed it. The floorplan was mended at
commit d54e12b, revision B was laid out again from the floorplan and signed
off, and a project check of the pad ring by the kit's decks, with the kit's
pad cells whole, was added (commit 6ca584b and after). The layout is that of
commit d54e12b, built with ``make b-final`` at 4 threads on cores 0 to 3 of
the 15-core machine (run b-pads).

The cause
---------

On the north and south edges the grid's ring lines are TopMetal2, and
flow/pad_connect.tcl joins the VDD ring line to each pad's vdd bus with a
30 um wide TopMetal2 wire and a 30 x 15 um TopVia2 array (0.9 um cuts,
1.06 um apart) on the bus, 141.5 to 156.5 um from the pad's outer edge. The
kit's core-supply pad, sg13g2_IOPadVdd, has TopMetal2 of its vdd pin over
that part of the bus (its LEF: 7.5 to 72.5 by 141.5 to 156.5 um) with its own
TopVia2 cuts beneath, 224 of them on a 2 um pitch (its GDS). The other pad
cells have no TopVia2 there. Over the four core-supply pads the array's cuts
fell beside the cell's: merged cuts wider than 0.9 um and gaps under
1.06 um. The sign-off's DRC takes the kit's pad cells as black boxes, whose
metal it checks against the layout's but not their cuts (its note lists
them), so it found nothing.

Cut-outs run by the kit's run_drc.py (main deck and extra rules, density
off) on the GDS of 783041e, rebuilt on this machine with ``make b-final``
(DEF and layout picture equal to those committed):

* a window of 110 x 260 um over the north pad at x 332 to 412 um: TV2.a 195
  and TV2.b 185 markers, at (387.210, 2109.020) um and beside it; nothing
  else but the kit's bond pad against its I/O cell (Pad.fR, Pad.d1R);
* the issue's places (367.410, 2105.060), (833.325, 287.020) and
  (1427.865, 2112.980) um lie in the core-supply pads
  u_supply_north.g_core[0].u_vdd, u_supply_south.g_core[0].u_vdd and
  u_supply_north.g_core[1].u_vdd.

The change
----------

flow/b/pad_vias.tcl runs after the grid in revision B's floorplan
(flow/b/floorplan.tcl) and takes out every TopMetal1-to-TopMetal2 via of a
supply net that TopMetal2 of a pin of the same net of a pad cell under it
covers whole. Over such a pad the TopMetal2 wire stays and lands on the
pad's own TopMetal2, which the cell's cuts join to its bus. It took out four
arrays (FLW-0090 in the floorplan log):

* u_supply_south.g_core[0].u_vdd, (826.49 281.50 856.49 296.50) um
* u_supply_south.g_core[1].u_vdd, (2099.89 281.50 2129.89 296.50) um
* u_supply_north.g_core[0].u_vdd, (366.54 2103.50 396.54 2118.50) um
* u_supply_north.g_core[1].u_vdd, (1414.69 2103.50 1444.69 2118.50) um

The west and east edges, joined by the grid generator, have none to take
out. flow/pad_connect.tcl and flow/pdn.tcl are inputs of releases 1.0 to 1.2
and were not changed.

Rebuilt from the floorplan with ``make b-final THREADS=4`` (11 min): the
final DEF's COMPONENTS and NETS sections are byte for byte those of b-hold,
and its SPECIALNETS lack the four vias and nothing else.

Sign-off
--------

``signoff run signoff/pamlico_tx_b.toml -j 8 --record --out
build/signoff/b-pads`` on b-pads at commit 6ca584b (layout of d54e12b),
cores 0 to 7 (run b-pads-signoff). A first start of it was killed by the
machine for want of memory, beside a flat cut-out of the whole pad ring run
by the kit's decks; it was started again alone. Lines of its report::

    PASS  lvs          26 of 26 items passed, 2776 s
    PASS  mutants      2 of 2 items passed, 3199 s
    PASS  drc          3 of 3 items passed, 4494 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
            ..., sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
            note: not counted: 818 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
            Pad.fR_TM1, Pad.fR_TM2)
            note: nothing fails under the pending row
            pamlico_tx_b:drc:black_boxes in signoff 1.6d: remove the row if
            its fault is mended
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pamlico_tx_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 16 recorded figures are equal to those of b-hold-signoff, and
runs/signoff.csv did not change: setup +0.123 ns (bist, slow), hold
+0.109 ns (fast), 55.04 mW, static drop 0.271% (3.26 mV), DRC 0, router 0,
56,131 cells after synthesis, 68,892 placed. The pending row stays: the
sign-off's DRC still does not judge the project's cuts against the cuts
inside the kit's pad cells (tb/pending, reason starting 'tool:').

The pad-ring check
------------------

``make b-check-pad-ring`` (scripts/pad_ring_drc.py) cuts the pad ring out of
the final GDS, every cell of the kit's I/O library placed in the top cell
grown by 60 um, inside the die, less the kit's SRAM macros (2.690 mm2
judged), with 20 um more around it: cells of up to 200 um either way go in whole, larger ones (fill,
macros, seal ring) and the top cell's own shapes flat and cut at the edge.
It runs the kit's run_drc.py on it, the main deck's tables and the extra
rules, density and antennas off, and counts every marker that touches the
judged area except Pad.fR and Pad.d1R, which the kit's bond pad breaks
against its own I/O cell.

``make b-test-pad-ring`` runs the check on a window around the north
core-supply pad at x 1372 to 1454 um, where it must pass, and on a copy of
the GDS with a 30 x 15 um TopVia2 array drawn onto that pad's vdd bus, where
it must fail with TV2.a and TV2.b. On b-pads: PASS on the window; FAIL on
the drawn array with TV2.a 130 and TV2.b 316 markers (3 min on 7 cores).

``make b-check-pad-ring`` on b-pads, cores 8 to 14, 7 parts (17 min; the
extra rules run on one core)::

    pad_ring_drc: 316 pad cells; judged 2.690 mm2; cut-out of 17236 whole cells and 1772312 shapes
    pad_ring_drc on build/b/final/pamlico_tx.gds: 316 pad cells, judged area 2.690 mm2, 38 tables of the main deck and the extra rules
      not counted (the kit's bond pad against its I/O cell): Pad.d1R 91
      not counted (the kit's bond pad against its I/O cell): Pad.fR_M2 456
      not counted (the kit's bond pad against its I/O cell): Pad.fR_M3 67
      not counted (the kit's bond pad against its I/O cell): Pad.fR_M4 67
      not counted (the kit's bond pad against its I/O cell): Pad.fR_M5 67
      not counted (the kit's bond pad against its I/O cell): Pad.fR_TM1 67
      not counted (the kit's bond pad against its I/O cell): Pad.fR_TM2 94
    pad_ring_drc: PASS: 0 markers counted in the pad ring

This check, as it stood at commits 6ca584b to ba1d0fb, dropped every marker
that the decks wrote in a sub-cell's own coordinates: the bond pads' own
TopVia2 under their openings (Pad.kR) and part of Pad.d1R were not judged.
Run record b-pad-ring-check gives the mended check's result on the same
layout. The 818 Pad.fR markers are as many as the sign-off notes inside its
black boxes. A run before the SRAM macros were taken out of the judged area
counted 12 metal1_pin_Offgrid markers inside the macro at the west edge
(x 373 to 379 um, y 1620 um): the kit's bit-line driver cell
RM_IHPSG13_1P_BLDRV draws its Metal1 pin shapes 1 nm off the 5 nm grid.

Two earlier forms of the cut-out were tried and left: all shapes flat (11.4
million shapes; the extra rules ran out of memory after 36 minutes), and
the region clipped in rectangles with the hierarchy kept (markers of Act.a,
CntB.h1, M1.a, V1.a and V1.c where the rectangles met inside the south pads,
at y = 197 um).

The SRAM macros, the sign-off's other black boxes, draw nothing above
Metal4 in the kit's GDS (counted for the three macro types), so no cut of
the grid's meets a cut inside them; the pad-ring check does not cover them.

Own checks
----------

``make b-own-checks`` without the pad-ring check (run above) on b-pads, cores
0 to 7: 10 of 10 passed. Skew at the slow corner clk_core 0.573 ns and
clk_tck 0.106 ns, as on b-hold; memory test 56.53 mW with a drop of 0.524%
on VDD and 0.463% on VSS (0.655% and 0.578% at 1.25x; b-hold 0.525% and
0.463%); BIST cycles 10,271 and 10,272 on the final netlist; chains, scan,
four-state and power-up simulations pass.

Not done here
-------------

* Releases 1.0 to 1.2 were laid out by the same pad-ring connection
  (flow/pad_connect.tcl) over the same kind of core-supply pad; their GDS
  was not rebuilt or cut out, so whether they carry the same TV2.a and TV2.b
  markers was not measured.
* The documents generated from a layout (pad table, scan chain description,
  test description) were not written again: they come from b-hold, whose
  components and nets are those of b-pads.
* The extra rules were run on the pad ring only. The sign-off runs them on
  the whole die (extra0.drc) with the pad cells as black boxes; a
  ``--release`` run of this design leaves them out.
