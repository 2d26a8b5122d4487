Release 1.1
===========

Release 1.1 fixes a memory test that could start by itself at power-up,
as an ECO on the signed-off release 1.0 database, and lays spare cells into
that database for later metal-only fixes. The runs below started from a
clean clone of commit f592b5b on 2026-12-26, with build/ empty, on the
15-core machine, and the sign-off limits were compared by the ``lock``
check in each.

.. list-table:: The runs
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Verdict
   * - release-1.1 (layout)
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: the release 1.0
       layout rebuilt from the frozen sources and checked against its
       hand-off manifest, the ECO, ``signoff run --record`` on the ECO
       configuration (whole run), then the project's own checks on the ECO
       layout
     - 85 min in all: the release 1.0 layout and the ECO to GDS and picture
       9 min 37 s, sign-off 61 min (its DRC check with the kit's extra rules
       took 61 min beside the other checks), own checks 14 min
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults, record
       (record wrote the 16 figures of pamlico_tx_eco1 to runs/signoff.csv).
       Every own check passed.
   * - release-1.1 (release)
     - ``signoff run signoff/pamlico_tx_eco1.toml -j 6 --release`` on the
       same layout, once ``--record`` had written runs/signoff.csv
     - 34 min 3 s
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults.
       record compared 18 figures with the rows just written. Nothing open.
   * - release-1.1 (hand-off)
     - ``make handoff-1.1 RUN=release-1.1``
     - 2 min 6 s
     - 19 views written under build/handoff-1.1; the manifest is
       `handoff-1.1 <handoff-1.1.rst>`_

In the release run, DRC ran without the kit's extra rules, as the sign-off
command does for a release of over 10,000 cells; the whole run ran them and
passed. The worst hold path in the scan modes (a memory-test collar's write
flop into its port-B capture flop, 0.252 ns at the slow corner) lost 3 ps to
the wiring around it; no other worst slack moved.

The start check found the rebuilt release 1.0 DEF and database equal to
those that its manifest (runs/handoff.rst) lists, SHA-256 68cb1a7e... and
7dc90b12..., so the release 1.0 verdict stands for the layout that the ECO
starts from. A second clean build gave the same ECO DEF (SHA-256
05a4a2b4...) as the first trial.

The failing cases on release 1.0
--------------------------------

The release 1.0 README listed a weakness found by reading the RTL: the TAP
is reset only by jtag_trst_n or TMS, never by rst_n, and its flops power up
at random. Two cases start a memory test that nobody asked for, which then
overwrites the tone maps and buffers:

(a) the request flop powers up at 1, TCK stays still and jtag_trst_n stays
    high, and the core takes the level as a start when rst_n releases;
(b) the TAP powers up in Exit1-DR, Pause-DR or Exit2-DR with BIST_CTRL
    selected and dr_shift[0] at 1, and the first TCK cycles of a reset by
    TMS pass through Update-DR before Test-Logic-Reset.

`powerup-1.0 <powerup-1.0.rst>`_ records both on release 1.0. The power-up
run of the new bench fails from 5 of 12 random starts of the 1.0 netlist
(``make test-powerup-1.0``), and the start proof fails on the 1.0 RTL for
(a), for (b) and with no constraint (``make test-prove-tap-start``, in
`tap-start-proof <tap-start-proof.rst>`_). The sign-off command's netlist
simulation does not show (a): it gives every flop a power-on event at time
zero, at which the request flop loads its D input, which is low.

The fix
-------

The RTL change is eco/rtl.patch (jtag_tap, mbist and pamlico_core). In
short:

.. code-block:: systemverilog

   // jtag_tap: Test-Logic-Reset as a state flop of its own
   test_logic_reset <= state_next == TEST_LOGIC_RESET;   // set by jtag_trst_n
   assign tap_state = test_logic_reset ? TEST_LOGIC_RESET : state;

   // mbist: a start only after the TAP was seen in reset since rst_n
   sync_2ff u_sync_tap_reset (.clk(clk), .rst_n(rst_n), .d(tap_reset), .q(tap_reset_sync));
   else if (tap_reset_sync && !start_sync) tap_reset_seen <= 1'b1;   // cleared by rst_n
   assign start = start_sync && !start_last && tap_reset_seen && !test_mode;

Because the flag is part of the controller's state, no power-up value can
show Test-Logic-Reset while the controller acts as if elsewhere, and case
(b)'s pulse comes before the TAP has been in reset, so it is ignored. The
rule that follows is in the specification (Memory test) and the integration
notes: after rst_n the TAP must be in Test-Logic-Reset, or pass through it,
before a BIST_CTRL update. The new crossing is listed in
signoff/crossings_eco1.toml, which only the ECO configuration includes. The
bench changes are eco/tb.patch: the power-up run, a TAP reset after rst_n
in the host run, and the unit benches' new ports and checks.

What the ECO changed
--------------------

``make eco-1`` synthesized the patched copy and ``scripts/eco_patch.py``
found 4 new registers (test_logic_reset, the two synchronizer stages and
tap_reset_seen) and 55 changed ones (the TAP's state, instruction and shift
registers, its request and TDO flops, and the memory test's state, wait
count, bist_active, done and clear_fail), whose data cones in the new
netlist hold 223 gates. The stage copied those 227 cells into the release
1.0 database, removed the 258 cells of the old cones that nothing read any
more (hold buffers among them), and laid in the spare groups, with every
release cell locked. The repair on extracted wires could change only the
patch's cells and nets: it added 5 buffers for fanout and 24 hold buffers
on the TAP's TMS and TDI inputs, whose release 1.0 hold buffers had gone
with the old cones (hold at the fast corner was -0.299 ns on 9 endpoints
before the repair).

.. list-table:: The sign-off command's frozen check against the release 1.0 DEF
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 1,123 (227 patch, 867 spares, 29 repair)
     - at most 1,200
   * - cells_removed
     - 258
     - at most 280
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 1,110
     - at most 1,250

Ports, pins, pin order, outline and placement are frozen, with the 258
removed cells listed under ``except`` (signoff/frozen_eco1.toml, written by
``make frozen-table-1.1``).

.. list-table:: Spare cells (eco/spares-1.1.txt)
   :header-rows: 1

   * - Cell
     - Count
   * - sg13g2_inv_2
     - 102
   * - sg13g2_buf_2
     - 102
   * - sg13g2_nand2_1
     - 102
   * - sg13g2_nor2_1
     - 102
   * - sg13g2_a21oi_1 (AND-OR)
     - 51
   * - sg13g2_o21ai_1 (OR-AND)
     - 51
   * - sg13g2_mux2_1
     - 51
   * - sg13g2_dfrbpq_1 (reset flop)
     - 102
   * - sg13g2_tielo
     - 204

The 51 groups hold 11,474 um2, 1.00% of the 1,149,687 um2 of logic, and
sit beside cells of their unit: 22 in the transform, 11 in the mapper, 7 in
the output copy, and 11 elsewhere. Every input is tied low, on at most 8
loads a tie cell, so the flops sit in reset, off the chains and the clock
trees; the outputs are open. The layout picture (doc/layout-1.1.png) marks
each spare in yellow.

Timing before and after
-----------------------

Worst slack from the sign-off command, in ns, at the slow and fast corners
(release 1.0 from its release run, release 1.1 from its release run). Total
negative slack and failing endpoints are 0 in every mode and corner of both
(`release-1.1-timing <release-1.1-timing.rst>`_).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow 1.0 / 1.1
     - Hold slow 1.0 / 1.1
     - Setup fast 1.0 / 1.1
     - Hold fast 1.0 / 1.1
   * - func
     - +0.524 / +0.524
     - +0.301 / +0.301
     - +4.085 / +4.085
     - +0.101 / +0.101
   * - bist
     - +0.034 / +0.034
     - +0.301 / +0.301
     - +4.085 / +4.085
     - +0.101 / +0.101
   * - scan_shift
     - +0.524 / +0.524
     - +0.255 / +0.252
     - +5.270 / +5.270
     - +0.066 / +0.065
   * - scan_capture
     - +0.524 / +0.524
     - +0.255 / +0.252
     - +5.270 / +5.270
     - +0.066 / +0.065

What the sign-off command reported
----------------------------------

From the whole run's report (``build/signoff/pamlico_tx_eco1/report.json``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup and hold, worst of every mode and corner
     - +0.034 ns (bist, slow) and +0.065 ns (scan modes, fast)
   * - Slew, capacitance, fanout
     - 0 pins over in every mode and corner
   * - Router violations, opens, shorts, antennas
     - 0, 0, 0, 0
   * - DRC
     - 0 violations of 863 rules and density; 818 markers inside the kit's
       black boxes where a bond pad meets its I/O cell are not counted, as
       in release 1.0
   * - LVS
     - clean: 165,849 instances, 80,674 nets, 53 ports compared; 0 opens,
       0 shorts
   * - Equivalence with the patched synthesis
     - 19 outputs, 7,654 registers, 3,216 macro inputs proved
   * - RTL against the layout
     - passes; 496 of 26,195 compare points (FFT multipliers) rest on 20,000
       random cycles
   * - Crossings
     - pass, the new synchronizer included (1 crossing from
       u_core.u_jtag_tap.test_logic_reset)
   * - Gate-level simulation
     - 9 tests from four start states each, on the patched synthesis and
       the final netlist
   * - Bench, coverage, mutants (patched RTL and bench)
     - 9 runs pass; 98.2% of lines and 97.3% of branches; 100% (30 of 30)
       and 95% of control mutants (19 of 20, the out_copy survivor that
       ``make prove-mutant`` proves changes no output)
   * - Static drop at the workload (81.73 mW, typical corner)
     - VDD 0.445% (5.34 mV), VSS 0.369% (4.43 mV), fed at the six VDD and
       six VSS pads
   * - Cells
     - 67,498 after synthesis of the patched RTL, 79,932 placed, 7,653
       registers; cell area 1,161,374 um2; utilization 61.3% of the core with
       the macros

The project's own checks
------------------------

On the ECO netlist and layout, in the same ``make signoff``:

- Scan chains: 8 chains of 943 and 944 flops, 7,551 in all, unchanged;
  204 flops off the chains (99 in the TAP, the 3 new ones of the memory test
  and the 102 spare flops).
- Scan flush and pattern through every chain, three random starts: SCAN
  PASS; capture compared on 6,431 flops, 1,120 unknown before the edge.
- BIST through the TAP, three random starts: 1,960 TCK cycles, 57 TDO bits,
  0 wrong, status 0x8000; the host run (bist_cycles 10,272) and the
  power-up run pass from each.
- Power-up run from twelve random starts: 0 of 12 failed on the 1.1
  netlist; on the 1.0 netlist 5 of 12 failed, each on a bench check, as
  ``make test-powerup-1.0`` requires.
- Four-state on the patched RTL and the netlist, three starts each:
  FOURSTATE PASS, 4,301 checks of 7 control outputs, none unknown.
- Skew, worst over modes (limit 0.6 ns): slow clk_core 0.253, clk_tck
  0.242, clk_mac 0.090, clk_sample 0.065 ns; fast 0.109, 0.018, 0.040,
  0.053 ns.
- TopMetal2 spacing: closest pair 5.000 um, no violation.
- BIST power 99.08 mW (macros 49.93, logic 35.27, clock 13.87; 2.60 in the
  pads left out): VDD 1.033% (12.40 mV), VSS 0.826% (9.91 mV); 1.292% and
  1.032% at 1.25x (limits 1.6% and 2%).

What failed or went unchecked
-----------------------------

- The sign-off command's netlist simulation cannot show a fault that lives
  in a flop's power-up value: it gives every flop a power-on event at time
  zero, at which a flop outside reset loads its D input. The project's
  random-start power-up run stands in for case (a).
- Case (b) and the other TAP power-up states rest on the start proof, which
  takes the synchronizers as ideal on a half-cycle grid of the core clock
  and models the clock gate and clock mux cells behaviourally.
- From one random start (seed 3) the host run failed on both the 1.0 and the
  ECO netlist in a trial of the own checks: rst_n fell exactly on a falling
  clk_core edge, and the bench read rst_n after the change and mac_ready
  before the reset reached it. The patched RTL passed the same stimulus.
  The release 1.1 bench reads both 1 ps after the edge; the release 1.0
  bench in tb/ keeps the race.
- A simulation of the patched RTL from random register values showed the
  transform's range assertion (fft.sv, pre-processing) firing at the first
  clock edge, before reset has acted; the assertion is not disabled in
  reset. The sign-off bench starts registers at zero.
- Release 1.1 reads the same IDCODE and VERSION as release 1.0.
- DRC and LVS treat the pads and SRAM macros as black boxes, and the drop
  analysis leaves out the pads' own current and IOVDD and IOVSS, as for
  release 1.0.
