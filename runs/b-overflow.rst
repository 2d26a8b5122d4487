b-overflow: where revision B's global route overflowed, and the floorplan that cured it
=======================================================================================

Revision B's first placement (run b-place-1, RTL of commit 51c9593) routed
globally with 8,257 tracks over the adjusted capacity, 5,104 of them within
40 um of u_fft_ram2, u_fft_ram3 and u_ob_ram1. This record traces the
overflow to its nets and gives the two floorplan changes that took it to
3 tracks. The netlist is revision B's synthesis throughout
(``build/b/synth/pamlico_tx.v``, 55,990 cells); only the floorplan changed.

Tracing
-------

The global route's congestion report names, for each gcell over capacity,
up to 32 of the nets through it. Summed by place (100 um squares) and by the
drivers of the nets, found in the placed database:

- 5,000 tracks at x 1,000 to 1,200 um, y 500 to 900 um: the channel between
  u_fft_ram2 (x 372 to 1,057 um) and u_fft_ram3 (x 1,200 to 1,885 um) and
  its mouths. 1,978 of the weighted tracks belong to the nets of
  ``u_fft.v_q``, the transform's 256-bit vector register, most of the rest to
  the buffers behind it. All 256 flops of ``v_q`` stood at y 500 to 575 um,
  below the lower transform macros (y 612 to 832 um), and their loads at
  y 860 to 1,050 um, in the band between the two rows of transform macros.
  Release 1.0's floorplan rule raised the lower macros by 40% of the lower
  band's free height (flow/floorplan.tcl, ``fft_floor``), and the cells below
  them reached the rest of the band only through the channels, which are
  soft-blocked for placement.
- 2,400 tracks at x 1,800 to 2,000 um, y 700 to 850 um: the channel east of
  u_fft_ram3, with out_copy's queue and pool data and the transform's copy
  read data.
- 500 tracks round u_ob_ram1's east end.

The 48% utilization floorplan of run revision-b-rtl, which still overflowed
by 4,436 tracks at the same macros, kept the same 40% rule, so it could not
show this.

Trials
------

Each trial is ``make b-global-route`` in a build folder of its own (the
floorplan took a share or a halo from the environment for the trial only;
the committed floorplan has no such hook). Slack is at placement, slow
corner, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Lower transform macros
     - u_ob_ram1 east side
     - Rows
     - Overflow (tracks)
     - Where
     - func / bist setup (ns)
   * - raised by 40% (b-place-1)
     - 1.44 um
     - 437
     - 8,257
     - channels beside u_fft_ram2 and u_fft_ram3, u_ob_ram1
     - +0.120 / -0.328
   * - raised by 15%
     - 1.44 um
     - 437
     - 730
     - u_ob_ram1 167, u_fft_ram2 137, u_fft_ram3 129
     - -4.799 / -4.799 (unrepaired long nets in the mapper)
   * - on the bottom edge
     - 1.44 um
     - 437
     - 1,591
     - 1,351 at u_ob_ram1's east end, x 2,650 to 2,750 um
     - +0.183 / -0.165
   * - on the bottom edge
     - 40 um
     - 438
     - 741
     - u_ob_ram1 363
     - +0.177 / -0.307
   * - on the bottom edge
     - **80 um (taken)**
     - 439
     - 3
     - three single tracks, two beside u_ob_ram1
     - +0.432 / -0.354
   * - on the bottom edge
     - 96 um
     - 440
     - 5
     - scattered
     - (not comparable: see below)
   * - on the bottom edge
     - 120 um
     - 441
     - 17
     - scattered
     - (not comparable: see below)

The 96 and 120 um trials ran with a bist constraint that was withdrawn
before any commit (a false path on port B's read data into the reader's read
registers, which the sign-off's rule that crossings keep a bound forbids), so
their slack does not compare; their overflow is given as measured.

With the lower transform macros on the bottom edge the transform's cells all
lie between its two macro rows, and the channels beside u_fft_ram2 and
u_fft_ram3 carry nothing over capacity. The output units then show their own
limit: out_copy and out_reader sit in two pockets of the output column, below
and above u_ob_ram1, and 288 nets have pins in both (160 of them buffers that
placement repair chose, 36 out_reader's, 16 out_copy's, 12 the memory test's).
They ran round u_ob_ram1's east end, which had a 1.44 um side. At 80 um there
the route leaves 3 tracks over the adjusted capacity, none short of free
tracks; u_ob_ram1 moves west by 78.56 um, where no macro stands beside it.

The floorplan of commit baf6468 takes both: flow/b/floorplan.tcl puts
u_fft_ram2 and u_fft_ram3 on the bottom edge, and flow/b/settings.tcl gives
u_ob_ram1 an east side of 80 um. Its die is 3,048.96 x 2,400.30 um (439 rows,
7.318 mm2; one row and 0.3% more than b-place-1).

Scan stitching
--------------

The first placement on the new floorplan stopped in scan stitching: chain 5's
only clk_sample flop was the first stage of a synchronizer and came last, and
the released rule swapped it with the flop before it, a clk_core flop. The
chain then changed clock twice, and its second lockup latch took the name of
the first. flow/b/scan.tcl keeps the released rules with one change: the last
flop swaps with the nearest flop of its own domain that is no first stage,
and where there is none the released swap stands with each latch named
apart. With the taken floorplan the eight chains hold 902 and 903 flops, and
chains 0 to 4 change clock once each, with five lockup latches in all (four
in b-place-1); no chain changes clock twice.
