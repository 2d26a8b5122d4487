route-6 and route-7: channels between the macros, and the pad connections
========================================================================

route-6
-------

The first layout of the RTL with the TDO reset synchronizer stopped at the
route stage's own gate::

  [ERROR FLW-0030] Setup slack at global route is -1.715 ns, below -0.3 ns.

After the tree the same database had +0.492 ns (func, slow). Global routing
reported 1,821 gcell edges over their adjusted capacity by 6,198 tracks. The
worst paths at global route:

- ``u_core.u_mapper.bit_ptr[5]`` to ``u_core.u_mapper.u_point_1.level_q_l[1]``
  (-1.715 ns): a nand2_1 at (1869, 1788) um drove 0.241 pF, and the nor2_2
  that it feeds stood at (1873, 1614) um, in the channel between the middle
  and east macro columns, with its load back at (1843, 1788) um.
- ``u_core.u_fft.u_write_sequencer.phase[0]`` to ``u_core.u_fft_ram3`` B_DIN
  (-1.42 ns after a trial repair at global route): a nand4_1 at (1036, 635) um
  drove a buffer 295 um away, through the channel between the west and middle
  columns.

Binned by 100 um, the congestion report put 1,785 of its overflow tracks in
x 1000 to 1200 um, y 600 to 900 um, and 1,090 in x 1800 to 1900 um, y 800 to
900 um and 1600 to 1700 um: the two 36.8 um channels between the macro
columns and their mouths. Global placement had filled the channels with
logic, so the nets across them detoured. A setup repair inside an incremental
global route was tried on the same database and left -1.42 ns (and -2.40 ns
with delay cells barred from the setup repair), so it was not taken into the
flow.

Fix: the floorplan puts a soft placement blockage over each channel wherever
macros stand on both sides of it (four blockages). Global placement keeps
cells out of them; legalization and repair may still use them.

route-7
-------

With the channels kept clear, global routing reported 1,397 edges over by
4,619 tracks and +0.20 ns (func, slow), and detailed routing closed every
signal net, but the router left 298 violations on the supply: 185 cut-spacing
and 110 cut shorts on TopVia2 and 3 same-net spacings on TopMetal1. They lay
on the new connections between the core ring and the pad ring on the north
and south edges (see final-7): a VSS connection that overlapped a VSS strap
added a via array on top of the grid generator's, and one ended 0.96 um from
the west ring line.

Fix: each connection keeps 3 um from every supply wire and via of either net
on its layer, other than the ring line that it ends on.

.. list-table::
   :header-rows: 1

   * - Point (func, slow)
     - route-6 (ns)
     - route-7 and final-7 (ns)
   * - after the tree
     - +0.492
     - +0.522
   * - global route
     - -1.715
     - +0.20
   * - after the repair on extracted wires
     - not reached
     - +0.378
