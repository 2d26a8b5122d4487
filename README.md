# Pamlico-TX

Pamlico-TX is the transmit baseband of a HomePlug AV power-line modem on its
own IHP SG13G2 die. It takes frames from the MAC die over a 16-bit
valid/ready port, scrambles and turbo-encodes them, interleaves the coded
bits, maps them onto 1,155 carriers (BPSK to 1024-QAM), runs a 3,072-point
real IFFT and sends windowed, cyclically extended symbols to an external DAC
at 75 Msample/s. The core runs at 115 MHz, with 11 SRAM macros and a 67-pad
ring. The die is implemented flat as one level, `pamlico_tx`.

![Routed die](doc/layout.png)

The picture is the release layout (run release-1.0, drawn by KLayout from
its sealed GDS): the MAC pads on the west and north, the DAC pads on the
east and at the east end of the south edge, the empty northeast notch kept
for the DAC of the next revision, and the 11 macros in their R0 and MX
rows, with the channels between the macro columns kept clear of logic.

## Release 1.0

**Release 1.0 is commit fc34385.** From a clean clone of it, `make signoff`
built the layout and ran the whole sign-off and the project's own checks,
and `signoff run --release` ran on the same layout:

- `make signoff` (whole run, `--record`): **SIGNOFF PASS**, 29 checks passed,
  none failed; every own check passed. 98.6 minutes.
- `signoff run --release`: **SIGNOFF PASS**, 30 checks passed, nothing
  open. 45 minutes.
- `make handoff RUN=release-1.0`: the 19 hand-off views, listed with their
  SHA-256 in [runs/handoff.rst](runs/handoff.rst).

The runs, their wall times, log excerpts and the timing excerpt are in
[runs/release-1.0.rst](runs/release-1.0.rst) and
[runs/release-1.0-timing.rst](runs/release-1.0-timing.rst). Later commits
add only these records, the documents and the scripts that write the
records.

## Targets and results

Every figure comes from the runs of release 1.0 on commit fc34385: *sign-off*
is the sign-off command on that layout (the release run and the whole run
gave the same figures), *own* the project's checks in the same `make
signoff`, and *flow* the flow's own reports. The bench, coverage and
mutant checks ran on the frozen RTL within those runs.

| Target | Required | Measured | Source |
|---|---|---|---|
| func setup and hold, slow, typical and fast | met at 8.695 ns with 5% OCV | met: +0.524 ns setup (slow), +0.101 ns hold (fast) | sign-off |
| bist mode | met | met: +0.034 ns setup (slow, memory read into the output reader), +0.101 ns hold | sign-off |
| scan shift and capture | met at 50 ns | met: +0.524 ns setup, +0.066 ns hold (fast) | sign-off |
| Total negative slack and failing endpoints | none | 0 ns and 0 in every mode and corner | sign-off |
| Port budgets: MAC, DAC, JTAG (every mode), others in scan | 13/10, 5.3, 20/15, 20 ns | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | sign-off |
| symbol_cycles | at most 4,800 | 4,199 | sign-off (bench) |
| bist_cycles | under 20,000 | 10,271 (bench); 10,271 to 10,272 on the final netlist from three random starts | sign-off, own |
| No DAC underrun at GI 417, full-band 1024-QAM at 1/2 and 917-carrier 1024-QAM at 16/21 | none, 5% margin | none in the bench; schedule model margins 7.9% and 6.0% | sign-off (bench), model |
| Workload power and static drop | 1.6% (2% at 1.25x) | 81.69 mW (typical corner): VDD 0.444% (5.33 mV), VSS 0.369% (4.42 mV), fed at the pads | sign-off |
| BIST power and static drop, every macro under test | 1.6% (2% at 1.25x) | 99.03 mW simulated (macros 49.93, logic 35.25, clock 13.85; 2.60 in the pads left out): VDD 1.033% (12.40 mV), VSS 0.826% (9.91 mV); 1.292% and 1.032% at 1.25x | own |
| Signal wire above Metal5 | at most 5 um | 0 um | sign-off |
| Router violations, antennas | none | none | sign-off |
| DRC | none | none (818 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted) | sign-off |
| LVS | clean | clean | sign-off |
| Equivalence, RTL against layout, crossings | pass | pass | sign-off |
| Skew per domain, every mode and corner | 0.6 ns | clk_core 0.252, clk_tck 0.251, clk_mac 0.090, clk_sample 0.065 ns (slow) | own |
| Scan chains | 8, within 2% | 943 and 944 flops | own |
| Scan (flush and pattern), BIST through the TAP and four-state simulations on the final netlist | pass | pass, three random starts each | own |
| Cells | estimate near 33,000; planned 67,600 | 67,603 after synthesis (64,833 without buffers and ties), 79,067 placed | sign-off |
| Utilization outside macros, halos and notch | 54% | 55.7% placed; 61.0% of the core with the macros | flow, sign-off |
| Die | at most 7,980,500 um2 | 2,990.40 x 2,668.68 um (7,980,421 um2), core 2,250.24 x 1,927.80 um | sign-off |
| TopMetal2 spacing | 5 um where wide and parallel | closest 5.000 um, no violation | own |
| Coverage | 90% of lines and branches | 98.2% and 97.3% | sign-off |
| Mutants | 85% and 70% caught | 100% (30 of 30, 3 more proved equivalent by the command) and 95% of control mutants (19 of 20); the one survivor is proved to change no output | sign-off, `make prove-mutant` |

## Status

**Closed.** The die is signed off: SIGNOFF PASS in the whole run and in the
release run of commit fc34385, with the locked limits compared, and every
own check passing. [signoff/pending](signoff/pending) is empty. The hand-off
views, the test description and the pad table are built from the release
layout. **RTL freeze** is at commit 76748e1; a later RTL change needs a
reason from a report, a review or a failing test.

**Open.** Nothing that the sign-off or the own checks judge. Every landing
passes `bash .ci/run`: lock, design, bench, coverage and mutants on the
RTL, the flow through placement, the floorplan check, the equivalence of
the placed netlist with the RTL, the early sign-off checks in all four
modes, and the pad table and manifest tests.

Known weaknesses, none of them a failing check:

- The memory test's setup slack at the slow corner is +0.034 ns; the path is
  the two-port macros' port B read (6.96 ns of the 8.695 ns period in the
  macro) into the output reader.
- The sign-off command's rtl check rests 491 of 26,183 compare points (in
  the FFT multipliers) on 20,000 random cycles, not on proof.
- The scan simulation checks capture on 6,431 flops; 1,120 flops have an
  unknown D before the capture edge and are not compared.
- The BIST power is averaged over the whole March run of one random start,
  simulated without cell delays (no glitch power).
- From reading the RTL only: the TAP's start request is cleared only by
  jtag_trst_n or TCK edges, so a board that leaves TCK still and
  jtag_trst_n high at power-up could start a memory test after rst_n.
- The DRC and LVS decks treat the kit's pad cells and SRAM macros as black
  boxes, and the pads' own current and the IOVDD and IOVSS nets are not in
  the drop analysis.

Area that the frozen RTL could give back in a later revision (synthesis
cells by unit are in the [plan](doc/plan.rst), Area): the memory test
(672 of its 913 flops capture a second copy of the read data), the output
copy (index and slot fields that could be derived, and a comparator per
entry), the mapper (448 flops in seven 64-bit tone-map and mask words) and
the FFT multipliers (four full 16 x 16 products where three multipliers or
a truncated product would do).

## Building and testing

The landing check is `bash .ci/run`, which installs what it needs and runs
`make ci`: the reference-model self-checks and schedule model, a
regeneration check of the test cases, the sign-off command's lock, design,
bench and mutant checks on the RTL, synthesis, floorplan and placement, the
floorplan check, the equivalence of the placed netlist with the RTL, and the
sign-off command's early checks on the placed layout.

| Target | What it does |
|---|---|
| `make model` | reference-model self-checks and the full schedule model |
| `make cases` | regenerates the testbench cases in `tests/cases/` |
| `make bench` | the top-level testbench through the sign-off command |
| `make place` | synthesis, floorplan with scan, placement |
| `make route`, `make eco`, `make final` | clock trees and routing, the repair on extracted wires, fill, seal ring and GDS |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make own-checks` | scan chains, scan and BIST simulations, four-state, skew, TopMetal2 spacing and the BIST drop on the final netlist |
| `make handoff RUN=name` | the hand-off views, pad table and manifest under `build/handoff/` |
| `make prove-mutant` | the proof that the surviving out_copy mutant changes no output |

Each stage of the flow saves its database under `build/` and runs again
only when the content of its inputs changes.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which is the project's sign-off: only its
  SIGNOFF PASS signs the design off.
- The team's synthesis, layout, simulation and equivalence tools. Their
  versions, commands and the step each one runs are in
  [tools/README.rst](tools/README.rst).
- OpenROAD (skew, drop and power checks), KLayout with Python (GDS merge,
  fill, seal ring, pictures, pad table), Yosys with SymbiYosys (the mutant
  proof),
  Verilator, Python 3 with NumPy, GNU make.
- The IHP SG13G2 PDK under `$PDK_ROOT` (standard cells, I/O cells, SRAM
  macros).

## Documents

- [Specification](doc/specification.rst): data formats, algorithms, resets.
- [Interface](doc/interface.rst): pins, registers, SPI, JTAG, and the outcome
  wherever requests meet.
- [Implementation plan](doc/plan.rst): memories, bank map, budgets, clocks,
  floorplan, grid and test.
- [Unit interfaces](doc/units.rst), [Sustained set](doc/sustained_set.rst),
  [Integration notes](doc/integration.rst), [Pad table](doc/pads.rst),
  [Test](doc/test.rst), [Scan chains](doc/scan_chains.rst),
  [Design review](doc/design_review.rst).
- [Runs](runs/) and the [testbench](tb/README.rst).
