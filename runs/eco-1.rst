final-9 and final-10: the ECO stage on the routed database
==========================================================

The repair on extracted wires now runs as a stage of its own (flow/eco.tcl,
``make eco``) between routing and the final database. It reads the routed
database, extracts it with the kit's rules as sign-off does, and gives the
slow scenes 1.12 times and the fast scenes 0.88 times the nominal
capacitance. It then repairs by class (slew and capacitance with 15% of each
limit in hand, setup with a 0.05 ns margin, hold with 0.03 ns), lets the
router finish the nets that changed, checks antennas, placement and supplies,
and saves build/eco/pamlico_tx.odb. The final stage extracts the same way,
so its figures compare with the ECO's. Both runs start from the same routed
database (the frozen RTL with the 15 ns TDO budget in scan), so their
"before" columns are the same.

In final-9 the setup repair sized 475 cells down while it buffered the 24
ends under the margin (17 in the memory test's port B, the rest in the
output reader). The transform's multiplier paths went from +0.390 to
+0.026 ns. On the path from issue_phase_d[2][0] to lane 2's
scaled_im_q[17], ten nand2b_2, and2_2, a21oi_2 and nand2_2 cells became size
1 and the arrival moved from 9.45 to 10.04 ns. For final-10 the
setup repair may only size up (``-skip_size_down``). It then mended the same
ends with 22 larger cells and no buffer.

.. list-table:: Slow-corner setup and fast-corner hold in ns, from the stage summaries
   :header-rows: 1

   * - Class
     - Routed (before)
     - final-9
     - final-10
   * - slew, capacitance (core nets under the full limit)
     - 2
     - 0
     - 0
   * - func setup
     - +0.390
     - +0.026
     - +0.448
   * - bist setup
     - -0.118 (17 ends)
     - +0.026
     - +0.048
   * - scan shift and capture setup
     - +0.518
     - +0.325
     - +0.518
   * - func hold (fast)
     - -0.001 (1 end)
     - +0.096
     - +0.096
   * - scan hold (fast)
     - +0.012
     - +0.098
     - +0.098
   * - cells changed
     -
     - 762 resized (475 down), 274 buffers
     - 71 resized, 102 buffers

The electrical class found 4 slew and 9 capacitance misses against the
reduced limits and mended them with 19 larger cells and 23 buffers in 9 nets.
Hold repair added 79 buffers and sized 30 cells at 4 ends. The router ended
with 0 violations and check_antennas with 0 in both runs. The 38 electrical
misses that the summaries list outside the core are the 19 output pads into
the 10 pF board load, which sign-off allows.

final-10 is the layout that the sign-off runs take.
