Revision B mends
================

Two functional faults of revision B's RTL and one constraint were mended
after closure, and revision B was laid out once more, from synthesis, and
signed off again. The RTL is that of commit ad05302, the constraints those of
commit bf7776d, and the layout was built with ``make b-final`` at 4 threads
on cores 0 to 3 of the 15-core machine from an empty build folder.

The changes
-----------

The transform's radix-8 butterfly, which serves all three radix-8 passes,
formed its even sums e0 and e1 with the rounding constant in 18 bits
(``fft_radix8``). Where its inputs are saturated, u(0) = u(4) = +32,767 and
u(2) = u(6) = -32,768, as the second pass can leave them for the last, the
sum e1 = a(0) - a(2) + 2 reaches +131,072 and wrapped to -131,072, so x(768)
of such a symbol came out -32,768 instead of +32,767. The four sums now take
19 bits.
Every other sum and product of the transform was checked against the largest
value that the specification's arithmetic can reach, by exact bounds over
every 16-bit input to a pass and by simulation of the radix-8, radix-3 and
twiddle-multiplier units at their corners against the model (125,536,
137,728 and 150,528 vectors, no mismatch). None can wrap. The closest are
even_e2 (no spare code at -131,072), cross_q, even_t and the 17-bit sums and
differences (one or no spare code each), and the pre-processing sums, which
fit only because the mapper's bins stay within -16,384 to 16,383, as the
range assertions in the transform state. Whether each pass's extreme can
arise from a legal spectrum through the earlier passes was not examined.

A tone-map write that landed in a valid map's words left its MAP_VALID bit
and its count as they were, so mac_rx judged the next frame by the count of
the old words. Now a landed write in map m's words (80 m to 80 m + 79)
clears bit m, and one in the mask's words (400 to 511) clears every bit,
through the count's clear, which also drops a count in flight (``mapper``).
The RTL freeze list is renewed with this reason.

Hold was cut on the crossings from clk_sample into out_copy and from clk_core
into out_reader in every mode. In scan capture the tester pulses both clocks
on one waveform, so these paths are synchronous there. Scan capture now times
their hold, and the repair stages fix them like any other path.

The tests of both faults, which fail on the RTL before the mends, are in run
record b-rtl-mends-tests.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - b-mends, first build
     - 95b7e02 (the RTL mends and the crossing constraint)
     - whole sign-off (``--record``) stopped after its crossing check
       failed: ``fail unlisted/scan_capture: 1 crossings with no
       [[crossing]] entry: u_core.u_out_copy.g_pool[6].word[5] (clk_core) to
       dac_data[2] (clk_sample)``
   * - b-mends
     - bf7776d
     - dac_data[2] timed against clk_core in scan; placement, clock-tree and
       final DEFs byte-equal to the first build; whole sign-off
       (``--record``, run b-mends-signoff): **SIGNOFF PASS**, 29 passed

The scan chains are stitched by placement, and the mended netlist placed
otherwise than closure-4's: chain 2 now holds only clk_core flops, where the
scan constraints timed its output pin against clk_sample. Chains 0, 1, 3 and
4 still end on the reader's clk_sample flops. The constraint was changed to
follow the chains, and since the placement reads only the functional and
memory-test constraints, the rebuild drew the same layout.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure-4 (171c4c5)
     - b-mends
   * - Transform alone, cells and area
     - 31,905 cells, 402,009 um2
     - 31,791 cells, 399,701 um2
   * - Chip after synthesis
     - 55,990 cells, 7,316 flops
     - 55,965 cells, 7,316 flops
   * - Synthesis estimate
     - missed by 1.32 ns inside the held transform
     - missed by 3.07 ns inside the held transform (select_d2 into the
       radix-8 unit's first sums); placement and repair meet it
   * - Placed cells, utilization by class (final / placed)
     - 69,113; 59.74% / 55.62%
     - 69,147; 59.67% / 55.50%
   * - Hold buffers, clock-tree stage and ECO stage
     - (not recorded)
     - 1,399 and 2,137
   * - Spare groups
     - 44 groups, 748 cells
     - 44 groups, 748 cells, by unit as before

``make b-final`` took 16 min 55 s for the first build from an empty folder
(synthesis reused) and 16 min 49 s from the synthesis to the picture after
the constraint change. The clock-tree stage's setup repair ended at -0.028 ns
on out_reader's n_word in the memory-test mode, which the ECO stage's repair
closed (+0.094 ns in the flow's own extracted timing, +0.104 ns in the
sign-off's).

Timing
------

Worst setup and hold slack of the sign-off's timing check on b-mends, in
ns, extracted wires, 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.378 / +0.325
     - +3.471 / +0.188
     - +4.009 / +0.109
   * - bist
     - +0.104 / +0.325
     - +3.270 / +0.188
     - +4.009 / +0.109
   * - scan_shift
     - +0.378 / +0.325
     - +3.471 / +0.188
     - +5.216 / +0.109
   * - scan_capture
     - +0.378 / +0.325
     - +3.471 / +0.188
     - +5.216 / +0.109

The worst functional paths at the slow corner are again the memory-test
crossings from the output buffer's port B into the collars (+0.378 ns,
u_ob_ram1 into g_two_port[6]'s b_read[6]), and the worst in the memory-test
mode the port-B reads into out_reader's n_word (+0.104 ns, u_ob_ram2 into
n_word[18]). The worst register-to-register path on clk_core is +0.621 ns,
inside the transform's multiplier lane 1.

Hold on the crossings in scan capture, from ``make b-crossing-hold`` (the
final database with its extraction, the same constraints), against the
closed layout of 171c4c5 rebuilt from that commit and read with the new
constraints:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Endpoints
     - Closure-4, slow / fast
     - b-mends, slow / fast
   * - clk_sample into out_copy
     - 30
     - **-0.500 / -0.220**
     - +0.590 / +0.240
   * - clk_core into out_reader
     - 50
     - +0.950 / +0.340
     - +0.950 / +0.350

On the closed layout, the reader's Gray count went straight from its flop to
the first stage of out_copy's synchronizer, and the clk_core tree reached
that stage 0.99 ns after the clk_sample tree reached the reader (slow
corner)::

    Startpoint: u_core.u_out_reader.reader_count_gray[2]$_DFF_PN0_ (clk_sample)
    Endpoint: u_core.u_out_copy.g_gray_sync[2].u_sync.stage1$_DFF_PN0_ (clk_core)
       1.82    1.82 ^ u_core.u_out_reader.reader_count_gray[2]$_DFF_PN0_/CLK
       0.31    2.13 v u_core.u_out_reader.reader_count_gray[2]$_DFF_PN0_/Q
       0.00    2.13 v u_core.u_out_copy.g_gray_sync[2].u_sync.stage1$_DFF_PN0_/D
       2.81    2.81 ^ u_core.u_out_copy.g_gray_sync[2].u_sync.stage1$_DFF_PN0_/CLK
      -0.23    2.63   library hold time
              -0.50   slack (VIOLATED)

A capture pattern would have taken the new count there, so a good die of
that layout could have failed its scan test. On b-mends the hold repair
buffers these paths, and the sign-off's scan-capture hold covers them.

Sign-off
--------

``signoff run signoff/pamlico_tx_b.toml -j 8 --record --out
build/signoff/pamlico_tx_b`` on b-mends at commit bf7776d (the tree of
d8cec49, whose later commits change no input of the layout), cores 4 to 11,
beside the own checks, the candidate bench's runs and CI: 6,903 s (115 min),
of which DRC 6,890 s. Lines of its report (run b-mends-signoff)::

    PASS  crossings    25 of 25 items passed, 317 s
    PASS  slack        84 of 84 items passed, 868 s
    PASS  power        4 of 4 items passed, 1403 s
    PASS  ir           2 of 2 items passed, 1704 s
    PASS  rtl          7 of 7 items passed, 1925 s
    PASS  lvs          26 of 26 items passed, 2566 s
    PASS  mutants      2 of 2 items passed, 3958 s
    PASS  drc          3 of 3 items passed, 6890 s
            note: not counted: 818 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=55936 die_area_um2=7.3184e+06
      cell_area_um2=1.0448e+06 wire_length_um=3.6421e+06 power_mw=55.54
      setup_slack_ns=0.10449 hold_slack_ns=0.10864
    SIGNOFF PASS pamlico_tx_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first build's sign-off was stopped by hand after its crossing check
failed (above), so only that check's items, and those that had passed before
it, were seen on it.

.. list-table:: Figures of run b-mends-signoff
   :header-rows: 1

   * - Figure
     - Closure-4 (b-signoff)
     - b-mends
     - Limit or goal
   * - Workload power, typical corner
     - 55.39 mW
     - 55.54 mW: clock network 9.47, registers 17.55, logic 3.24, macros
       1.35, pads 23.92
     - 57.8 mW
   * - Static drop at the workload, VDD / VSS
     - 0.332% on the worse rail
     - 0.262% / 0.303% (3.64 mV)
     - 1.6%
   * - Cells after synthesis (sign-off's count)
     - 55,961
     - 55,936
     - 66,000 planned
   * - Wire length
     - 3,646,170 um
     - 3,642,100 um
     -
   * - RTL against layout
     - pass
     - pass: 6,774 of 7,317 registers' next states proved, the rest (the
       multipliers) on 64 random runs of 20,000 cycles
     - pass
   * - Coverage; mutants with the extra testbench
     - 98.6%, 97.6%; 26 of 30, 19 of 20
     - 98.6%, 97.6%; 26 of 30, 19 of 20
     - 90%; 85% and 70%
   * - DRC, LVS, antennas, router
     - clean, clean, none (12 diodes), 0
     - clean, clean, none (11 diodes), 0
     - none

The record step wrote the run's 16 figures into runs/signoff.csv.

Own checks
----------

``make b-own-checks`` on the same database, cores 12 to 14, beside the
sign-off: all 10 pass in 26 min 5 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Closure-4
     - b-mends
   * - Skew, slow / fast, every mode (limit 0.6 ns)
     - clk_core 0.576 / 0.207, clk_sample 0.202 / 0.073, clk_mac 0.115 /
       0.038, clk_tck 0.036 / 0.026
     - clk_core 0.443 / 0.177, clk_sample 0.242 / 0.067, clk_mac 0.066 /
       0.029, clk_tck 0.045 / 0.019
   * - Chains
     - 8 of 902 and 903 flops, 5 lockup latches
     - 8 of 902 and 903 flops (7,217), lockup latches in chains 0, 1, 3
       and 4
   * - Memory test on the netlist
     - 10,272 cycles
     - 10,271 and 10,272 cycles (three starts)
   * - Memory-test power and drop (limit 1.6%, 2% at 1.25x)
     - 56.96 mW: VDD 0.582%, VSS 0.455%
     - 57.02 mW: VDD 0.530%, VSS 0.501%; 0.663% and 0.626% at 1.25x
   * - Utilization by class, final
     - 59.74%
     - 59.67%

The scan, four-state, power-up and TopMetal2 checks and the notch, pad side
and signal layer checks pass as before.

Candidate testbench on the mended RTL and layout
------------------------------------------------

The candidate top testbench now carries the two mends' runs inside its maps
run (run record b-rtl-mends-tests). On the mended RTL, judged alone (``make
signoff-function-candidate``, cores 0 to 3, 26 min 30 s): bench 17 of 17,
lines 98.6%, branches 97.7%, mutants 26 of 30 (86.7%) and 19 of 20 (95%),
with the same four survivors and the same control survivor as before. Its
runs take 135 s in all, which the sign-off notes as over 40 s. Gate
simulation of the candidate on the synthesis and on b-mends' final netlist
from three random starts and from all ones (``make gatesim-candidate``,
cores 12 to 14, 39 min 42 s): 24 of 24 pass.

Documents from this layout
--------------------------

``make b-layout-docs RUN=b-mends`` wrote the test description, the scan
chain description and the pad table from the final netlist, DEF and GDS:
IDCODE 0x45054001 (release 2.0 row), 8 chains of 902 and 903 flops, 1,169
chain flops reset by rst_n, a pattern of 903 shift cycles and one capture
(45.20 us at 50 ns), the flush 3,668 cycles, the memory test through the TAP
1,960 TCK cycles. The hand-off (``make b-handoff``) now carries the test
description beside the scan chain files.

No ECO script or metal patch was written for these mends: the layout was
built anew from synthesis, because the transform is synthesized apart and
its netlist changed.
