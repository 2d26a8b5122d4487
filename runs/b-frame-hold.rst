Revision B frame hold
=====================

A tone-map write could still land between a frame's descriptor and its
block count, after mac_rx had judged the frame and before the mapper held
its words, and the frame was then taken on words that its count did not
describe. The RTL was mended at commit b8b5e7c, and revision B was laid out
once more from synthesis and signed off again. The layout is that of commit
bf274bd, built with ``make b-final`` at 4 threads on cores 0 to 3 of the
15-core machine.

The change
----------

mac_rx judges a frame in state CHECK, from the descriptor, MAP_VALID and the
map's count, but raised frame_open only in state COUNT, when it took the
block count, and the mapper's protection of the frame's map words and the
mask words started from frame_open. In between, a write to those words
landed and cleared the MAP_VALID bit, yet nothing refused the frame that had
already been judged. At full MAC rate the gap is a few core cycles, and it
has no bound when the MAC pauses after the descriptor. With map 1 or the
mask rewritten to carry no bits, the frame sent zero-valued symbols without
end.

Of the two outcomes that the fault allows, the design takes the first: the
write is refused. mac_rx now gives the mapper the judged frame in CHECK and
COUNT (frame_judged, judged_map, judged_robo), and the mapper refuses writes
to its map's words and to the mask's words from then on, as it does for an
open frame. The words are thus held from the judgement until the mapper has
mapped the frame's last symbol. A write that lands before the judgement, while
the descriptor is still in the port's FIFO, clears the bit, and the frame is
refused. The specification, Tone maps, now reads:

    From the core's judgement of a frame's descriptor, a few core cycles
    after the descriptor has moved at the MAC port, until the mapper has
    mapped the frame's last symbol, SPI writes to its map's words, and to the
    mask words, are ignored and set ``STATUS.map_write_refused``.

The RTL freeze list was renewed with this reason. The tests, which fail on
the RTL before the mend, are in run record b-frame-hold-tests.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - b-hold-1
     - b8b5e7c
     - the sign-off's crossing check failed one item: ``unlisted/scan_capture:
       1 crossings with no [[crossing]] entry: u_core.u_out_reader.n_first_2
       (clk_sample) to dac_data[2] (clk_core)``
   * - b-hold-2
     - b3ed35c
     - dac_data[2] timed against clk_sample in scan again; rebuilt in a
       clone, every DEF from the floorplan to the final one byte-equal to
       b-hold-1. Crossings passed, but the own skew check failed: clk_tck
       0.769 ns at the slow corner, against 0.6 ns
   * - b-hold
     - bf274bd
     - the ECO stage taps TCK for the TDO flop by timing; whole sign-off
       (``--record``, run b-hold-signoff): see below

The scan chains are stitched by placement. In this placement chain 2 ends
on the reader's n_first_2, a clk_sample flop, behind a lockup latch, so all
five of chains 0 to 4 end on clk_sample, and dac_data[2] returns to the pins
timed against clk_sample in scan (it had moved to clk_core for b-mends).

The TAP's falling-edge TDO flop takes TCK through an inverter, and the pad
passes a falling edge about 0.5 ns later than a rising one. Since b-closure
the ECO stage moved that inverter from the end of its leaf to the pad's own
net. This placement's TCK tree is later at its leaves (1.97 ns at the slow
corner, nine levels from the pad), so from the pad the TDO flop came 0.77
ns before every other TCK sink::

    clk_tck: earliest u_core.u_jtag_tap.tdo$_DFF_NN0_/CLK, latest u_core.u_jtag_tap.g_status_sync[11].u_sync.stage2$_DFF_PN0_/CLK
    func_slow          clk_tck          99      0    1.204    1.973   0.769   0.60  over

The ECO stage now reads the extracted slow-corner arrival on each net of the
flop's branch, from the pad down to its leaf, and connects the inverter to
the net that brings the flop closest to the middle of the other sinks
(lines of ``build/b/eco/eco.log``)::

    TDO_CLOCK clknet_leaf_0__000669_: 2.384 ns against 1.951
    TDO_CLOCK clknet_5_0_0__000669_: 2.167 ns against 1.951
    TDO_CLOCK clknet_4_0_0__000669_: 2.025 ns against 1.951
    TDO_CLOCK clknet_3_0_0__000669_: 1.835 ns against 1.951
    TDO_CLOCK _000669_: 1.093 ns against 1.951
    TDO_CLOCK _022054_ on clknet_4_0_0__000669_

clk_tck's skew is then 0.106 ns at the slow corner and 0.058 ns at the fast.
The ECO stage and everything after it were built again in a clone of
bf274bd from the routed database of b-hold-2: ECO and final DEFs and the
final netlist byte-equal, and the GDS equal by shapes (``gds shapes PASS:
593 cells with the same shapes on every layer``).

.. list-table::
   :header-rows: 1

   * - Figure
     - b-mends (bf7776d)
     - b-hold
   * - Chip after synthesis
     - 55,965 cells, 7,316 flops
     - 56,160 cells, 7,316 flops (the transform, held, unchanged)
   * - Synthesis estimate
     - missed by 3.07 ns inside the held transform
     - missed by 0.69 ns (the transform's pass count into its read
       sequencer); placement and repair meet it
   * - Placed cells, utilization by class (final / placed)
     - 69,147; 59.67% / 55.50%
     - 68,892; 59.60% / 55.48%
   * - Hold buffers, clock-tree, routing and ECO stages
     - 1,399 and 2,137 (clock-tree and ECO stages)
     - 1,323, 477 on global routes and 2,061; 3,861 in the final database
       by class
   * - Spare groups
     - 44 groups, 748 cells
     - 44 groups, 748 cells

``make b-final`` took 11 min 6 s for b-hold-1 (synthesis to picture), 14
min 55 s for b-hold-2 in the clone on three cores, and 13 min 51 s for
b-hold from the floorplan on.

Timing
------

Worst setup and hold slack of the sign-off's timing check on b-hold, in ns,
extracted wires, 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.374 / +0.324
     - +3.466 / +0.188
     - +4.006 / +0.109
   * - bist
     - +0.123 / +0.324
     - +3.284 / +0.188
     - +4.006 / +0.109
   * - scan_shift
     - +0.374 / +0.324
     - +3.466 / +0.188
     - +5.212 / +0.109
   * - scan_capture
     - +0.374 / +0.324
     - +3.466 / +0.188
     - +5.212 / +0.109

The worst paths are those of b-mends: the memory test's port-B reads from
u_ob_ram1 into the collar's b_read[7] (func, +0.374 ns) and into
out_reader's n_word[17] (bist, +0.123 ns, where b-mends had +0.104 ns), and
hold between the TAP's status synchronizer stages at the fast corner
(+0.109 ns).

Hold on the crossings in scan capture, from ``make b-crossing-hold`` on the
same database (built in the clone):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Endpoints
     - b-mends, slow / fast
     - b-hold, slow / fast
   * - clk_sample into out_copy
     - 30
     - +0.590 / +0.240
     - +0.690 / +0.260
   * - clk_core into out_reader
     - 50
     - +0.950 / +0.350
     - +0.970 / +0.360

Sign-off
--------

``signoff run signoff/pamlico_tx_b.toml -j 8 --record --out
build/signoff/b-hold`` on b-hold at commit bf274bd, cores 0 to 7, beside the
own checks, CI and the candidate bench's runs: 6,426 s (107 min), of which
DRC 6,413 s. Lines of its report (run b-hold-signoff)::

    PASS  crossings    25 of 25 items passed, 302 s
    PASS  slack        84 of 84 items passed, 1222 s
    PASS  power        4 of 4 items passed, 1342 s
    PASS  ir           2 of 2 items passed, 2092 s
    PASS  rtl          7 of 7 items passed, 2223 s
    PASS  lvs          26 of 26 items passed, 2256 s
    PASS  mutants      2 of 2 items passed, 4112 s
    PASS  drc          3 of 3 items passed, 6413 s
            note: not counted: 818 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=4201 bench_bist_cycles=10271 synth_cells=56131
      die_area_um2=7.3184e+06 cell_area_um2=1.0436e+06 wire_length_um=3.5764e+06
      power_mw=55.042 setup_slack_ns=0.12338 hold_slack_ns=0.10877
    SIGNOFF PASS pamlico_tx_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole sign-off of b-hold-2 was stopped by hand after the own skew check
failed on it; its checks up to the routing check had passed.

.. list-table:: Figures of run b-hold-signoff
   :header-rows: 1

   * - Figure
     - b-mends (b-mends-signoff)
     - b-hold
     - Limit or goal
   * - Workload power, typical corner
     - 55.54 mW: clock network 9.47, registers 17.55, logic 3.24, macros
       1.35, pads 23.92
     - 55.04 mW: clock network 8.97, registers 17.54, logic 3.26, macros
       1.35, pads 23.93 (``make main-power`` on this run)
     - 57.8 mW
   * - Static drop at the workload, VDD / VSS
     - 0.262% / 0.303% (3.64 mV)
     - 0.272% / 0.243% (3.26 mV)
     - 1.6%
   * - Cells after synthesis (sign-off's count)
     - 55,936
     - 56,131
     - 66,000 planned
   * - Wire length
     - 3,642,100 um
     - 3,576,360 um
     -
   * - symbol_cycles, bist_cycles (bench)
     - 4,201; 10,271
     - 4,201; 10,271
     - 4,800; 20,000
   * - RTL against layout
     - pass: 6,774 of 7,317 registers' next states proved
     - pass: 6,771 of 7,317 registers' next states proved, the rest (the
       multipliers) on 64 random runs of 20,000 cycles
     - pass
   * - Coverage; mutants with the extra testbench
     - 98.6%, 97.6%; 26 of 30, 19 of 20
     - 98.6%, 97.6%; 27 of 30, 19 of 20 (the locked bench alone 26 of 30)
     - 90%; 85% and 70%
   * - DRC, LVS, antennas, router
     - clean, clean, none (11 diodes), 0
     - clean, clean, none (16 antenna cells), 0
     - none

The record step wrote the run's 16 figures into runs/signoff.csv.

Candidate testbench
-------------------

On the mended RTL, the candidate top testbench judged alone (``make
signoff-function-candidate``, cores 8 to 11, 30 min 38 s): bench 17 of 17,
lines 98.6%, branches 97.7%, mutants 27 of 30 (90%) and 19 of 20 (95%). The
survivor of b-mends in spi_tm_ack is now caught; the radix-3 decode bit,
the collar's BIST address bit 8 and the transform's reset synchronizer's
first stage survive, and out_copy's abort_done in control. Its runs take
183 s in all under the mutant run's load (130 s alone, run record
b-frame-hold-tests). Gate simulation of the candidate on the synthesis and
on b-hold's final netlist from three random starts and from all ones
(``make gatesim-candidate``, cores 12 to 14, 46 min 53 s): 24 of 24 pass.

Own checks
----------

``make b-own-checks`` on the same database, cores 8 to 11, beside the
sign-off: all 10 pass in 26 min 6 s.

.. list-table::
   :header-rows: 1

   * - Check
     - b-mends
     - b-hold
   * - Skew, slow / fast, every mode (limit 0.6 ns)
     - clk_core 0.443 / 0.177, clk_sample 0.242 / 0.067, clk_mac 0.066 /
       0.029, clk_tck 0.045 / 0.019
     - clk_core 0.573 / 0.187, clk_sample 0.140 / 0.037, clk_mac 0.192 /
       0.069, clk_tck 0.106 / 0.058
   * - Chains
     - 8 of 902 and 903 flops (7,217), lockup latches in chains 0, 1, 3
       and 4
     - 8 of 902 and 903 flops (7,217), lockup latches in chains 0 to 4
   * - Memory test on the netlist
     - 10,271 and 10,272 cycles (three starts)
     - 10,271 and 10,272 cycles (three starts)
   * - Memory-test power and drop (limit 1.6%, 2% at 1.25x)
     - 57.02 mW: VDD 0.530%, VSS 0.501%; 0.663% and 0.626% at 1.25x
     - 56.53 mW: VDD 0.525%, VSS 0.463%; 0.656% and 0.578% at 1.25x
   * - Utilization by class, final
     - 59.67%
     - 59.60%

clk_core's skew at the slow corner, 0.573 ns, is within 0.027 ns of the
limit: its earliest sinks are 2.218 ns and its latest 2.791 ns from the pad.
The scan, four-state, power-up and TopMetal2 checks and the notch, pad side
and signal layer checks pass as before.

Documents from this layout
--------------------------

``make b-layout-docs RUN=b-hold`` (in the clone, whose final netlist, DEF and
GDS shapes equal the main build's) wrote the test description, the scan
chain description and the pad table again. The chains are 8 of 902 and 903
flops (7,217), now with lockup latches in chains 0 to 4; the pattern, flush
and memory-test figures are unchanged. The pad table changed only in its
source line.

No ECO script or metal patch was written for this mend: the layout was
built anew from synthesis. The ECO stage's change to the TDO clock is part
of the flow (``flow/b/eco.tcl``) and runs in every build.
