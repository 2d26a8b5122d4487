Revision B pad-ring check: markers written in a cell's own coordinates
=====================================================================

The pad-ring check (``make b-check-pad-ring``, scripts/pad_ring_drc.py)
stands in for what the sign-off's DRC leaves unjudged inside the kit's pad
cells. As first committed (6ca584b to ba1d0fb) it dropped every marker that
the kit's decks write inside a sub-cell of its cut-out, and passed the layout
of d54e12b (b-pads) without a word on them. The check was mended at commit
ae544a4; the layout did not change. Every run below is on the final GDS of
d54e12b, built again on this machine with ``make b-final THREADS=4`` at
ba1d0fb (its picture equal to the committed doc/layout-b.png).

The fault
---------

The kit's run_drc.py runs the decks in deep (hierarchical) mode. A marker
that holds for every instance of a cell, or of one variant of it (variants
by orientation, named cell:r90 and so on), is written once, in that cell's
own coordinates, with the cell named in the item. The check read only each
item's category and shapes and took every shape as one of the cut-out's top
cell. Markers of a sub-cell were dropped, or placed wrongly where their own
coordinates happened to fall in the judged area; only markers between two
cells, which land in the top cell, were judged. The TopVia2 array of
``make b-test-pad-ring``, drawn in the top cell beside the pad's cuts, was
still caught.

On the window round the north core-supply pad u_supply_north.g_core[0].u_vdd
and its bond pad (``--window 331 2080 413 2330``, 4 parts) the check as it
was printed PASS with Pad.fR 32 listed apart. Its own result database held
144 Pad.kR items in the bond pad's sub-cell bondpad_CDNS_701964819630 and one
Pad.d1R item in bondpad_70x70, in those cells' coordinates. Placed through
the bond pad's instance (m0 at 337, 2330 um) the Pad.kR markers lie at x 342
to 402 um, y 2,265 to 2,325 um, under the bond pad's opening. On the whole
ring the first run's result database held Pad.kR 144 in each of four
orientation variants of that cell and Pad.d1R in two of bondpad_70x70.

The mend
--------

* Each marker is placed through every path of instances from its cell to the
  cut-out's top cell, only those of the variant's orientation where the
  report names one (read from the cut-out GDS, as the decks read it). A
  variant other than an orientation, a cell that the cut-out does not hold,
  or a variant with no instance stops the check.
* The bond pads join the judged area (every pad, corner and filler cell of
  the kit and every bond pad, grown by 60 um, inside the die, less the SRAM
  macros): before, only 60 of the bond pad's 70 um reached into it. The
  judged area grows from 2.690 to 3.201 mm2.
* With the bond pads grown by 60 um the judged area reaches the seal ring,
  which the cut-out cut into four pieces at the notch and the corners: a run
  with it cut (cores 8 to 14) counted Seal.m 4 and Seal.n 4 (one ring per
  chip; an unbroken passivation ring), one marker along each piece. The
  kit's seal ring cell (307 shapes) now goes into the cut-out whole, so its
  rules judge the whole ring.
* Pad.kR (TopVia2 under a pad opening, a recommended rule) is listed apart
  where the marker is one of the bond pad's own TopVia2 cuts (its GDS,
  bondpad_70x70 of the flow's platform, draws 144 of them under its opening);
  a Pad.kR marker anywhere else counts. Pad.fR and Pad.d1R stay listed apart
  as before. Nothing else is eased.
* markers.tsv lists every judged marker with its cell and its place in the
  die.

``make b-test-pad-ring`` now judges two windows, round the core-supply pad's
vdd bus and round its bond pad, and draws three faults into a copy of the
GDS: the TopVia2 array on the bus (top cell), two TopVia2 cuts 0.5 um apart
in a cell of their own placed once turned by 90 degrees 20 um inside the pad,
and one TopVia2 cut in the top cell under the bond pad's opening, off the
bond pad's own cuts. It must pass on the layout with the bond pad's 144 cuts
listed apart as Pad.kR, and fail with TV2.a and TV2.b over the bus, TV2.b
written in the drawn cell and placed inside it, and Pad.kR counted at the
drawn cut.

Runs
----

``make b-test-pad-ring`` at ae544a4 (8 parts, cores 0 to 7, 2 min 53 s)::

    pad_ring_drc: PASS: 0 markers counted in the pad ring
    test_pad_ring_drc: 105 cuts drawn over the bus, a pair of cuts in cell pad_ring_test_pair at (1410.1,2058;1415,2064.3), a cut under the bond pad at (1412.55,2294.55;1413.45,2295.45), into build/b/checks/pad_ring_test/bad.gds
    pad_ring_drc: FAIL: 764 markers counted in the pad ring
    test_pad_ring_drc: PASS: passes on the layout with the bond pad's own cuts listed apart; fails with TV2.a and TV2.b on the drawn array, TV2.b in the drawn cell at its place, Pad.kR on the drawn cut

On the bad copy the check counted TV2.a 130, TV2.b 633 and Pad.kR 1: of the
TV2.b markers 316 in the top cell and 316 in the pad cell sg13g2_IOPadVdd,
all over the bus (x 1398.4 to 1427.6, y 2104.6 to 2117.5 um), and one in
pad_ring_test_pair at (1412.100, 2060.900; 1413.000, 2061.400) um.

The same test with the check as it was (scripts/pad_ring_drc.py of ba1d0fb,
4 parts, cores 4 to 7) fails: the clean windows pass with no Pad.kR listed,
the bad copy counts TV2.a 130, TV2.b 316 and Pad.kR 1 (the pair's TV2.b
dropped) and writes no markers.tsv, so none of the places can be found.

The issue's window (``--window 331 2080 413 2330``, 4 parts)::

    pad_ring_drc on build/b/final/pamlico_tx.gds: 383 pad, corner, filler and bond pad cells, judged area 0.021 mm2, 38 tables of the main deck and the extra rules
      not counted (the bond pad against the kit's I/O cell): Pad.d1R 1
      not counted (the bond pad against the kit's I/O cell): Pad.fR_M2 24
      not counted (the bond pad against the kit's I/O cell): Pad.fR_M3 1
      not counted (the bond pad against the kit's I/O cell): Pad.fR_M4 1
      not counted (the bond pad against the kit's I/O cell): Pad.fR_M5 1
      not counted (the bond pad against the kit's I/O cell): Pad.fR_TM1 1
      not counted (the bond pad against the kit's I/O cell): Pad.fR_TM2 4
      not counted (the bond pad's own TopVia2 under its opening): Pad.kR 144
    pad_ring_drc: PASS: 0 markers counted in the pad ring

``make b-check-pad-ring`` at ae544a4 on the whole ring, 7 parts, cores 8 to
14 (29 min; the extra rules took 29 of them, against 17 min before the seal
ring went in whole)::

    pad_ring_drc: 383 pad, corner, filler and bond pad cells; judged 3.201 mm2; cut-out of 17237 whole cells and 1827196 shapes in build/b/checks/final/pad_ring/pad_ring.gds
    pad_ring_drc on build/b/final/pamlico_tx.gds: 383 pad, corner, filler and bond pad cells, judged area 3.201 mm2, 38 tables of the main deck and the extra rules
      not counted (the bond pad against the kit's I/O cell): Pad.d1R 119
      not counted (the bond pad against the kit's I/O cell): Pad.fR_M2 456
      not counted (the bond pad against the kit's I/O cell): Pad.fR_M3 67
      not counted (the bond pad against the kit's I/O cell): Pad.fR_M4 67
      not counted (the bond pad against the kit's I/O cell): Pad.fR_M5 67
      not counted (the bond pad against the kit's I/O cell): Pad.fR_TM1 67
      not counted (the bond pad against the kit's I/O cell): Pad.fR_TM2 94
      not counted (the bond pad's own TopVia2 under its opening): Pad.kR 9648
    pad_ring_drc: PASS: 0 markers counted in the pad ring

Of the 9,648 Pad.kR markers the report wrote 144 in each of four
orientation variants of bondpad_CDNS_701964819630, placed through its 25
(r0), 16 (m0), 14 (m45) and 12 (r90) instances; of the 119 Pad.d1R markers 91
lie in the top cell and 16 and 12 were written in the m0 and r90 variants of
bondpad_70x70. No TV2 marker is left on the ring. No marker but these three
recommended rules touches the judged area.

Not done here
-------------

* No flat run of the decks was made here to set beside the placed markers;
  the counts above agree with those of a flat run of the kit's decks on
  windows round each of the 67 pads (Pad.kR 9,648, Pad.d1R 119, Pad.fR 818)
  as the fault report gives them, which was not repeated.
* The layout is unchanged, so no layout or sign-off run was made. Releases
  1.0 to 1.2 were not checked.
