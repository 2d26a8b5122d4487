# Pamlico-TX

Pamlico-TX is the transmit baseband of a HomePlug AV power-line modem on its
own IHP SG13G2 die. It takes frames from the MAC die over a 16-bit
valid/ready port, scrambles and turbo-encodes them, interleaves the coded
bits, maps them onto 1,155 carriers (BPSK to 1024-QAM), runs a 3,072-point
real IFFT and sends windowed, cyclically extended symbols to an external DAC
at 75 Msample/s. The core runs at 115 MHz, with 11 SRAM macros and a 67-pad
ring. The die is implemented flat as one level, `pamlico_tx`.

![Routed die](doc/layout-1.1.png)

The picture is the release 1.1 layout (run release-1.1, drawn by KLayout
from its sealed GDS), with the 867 spare cells of the ECO marked in yellow:
the MAC pads on the west and north, the DAC pads on the east and at the east
end of the south edge, the empty northeast notch kept for the DAC of the
next revision, and the 11 macros in their R0 and MX rows, with the channels
between the macro columns kept clear of logic.

## Release 1.1

**Release 1.1 is commit f592b5b**, with the sign-off figures that its run
recorded (runs/signoff.csv) and the records committed after it. It is an
ECO on the signed-off release 1.0 database. Release 1.0 let the memory test start by itself at
power-up: the TAP is reset only by jtag_trst_n or TMS, never by rst_n, and
its flops power up at random, so a request flop at 1 (case a), or a TAP in
Exit1-DR with BIST_CTRL selected and a 1 in the shift register (case b),
started a test that overwrote the tone maps. The fix gives the TAP a
Test-Logic-Reset flop that is part of its state, and the memory test takes
a start only after it has seen the TAP there since rst_n. After rst_n the
TAP must therefore be reset before a BIST_CTRL update (specification,
Memory test). The ECO also lays 51 groups of spare cells (1.00% of the
logic) into free sites, so that later fixes can be metal-only.

The RTL and bench changes are patches in [eco/](eco/) that make applies to
a copy in `build/eco1/src`; `rtl/` and `tb/` stay as released. `make eco-1`
rebuilds the release 1.0 database from the frozen sources, stops unless its
DEF and database equal those in the release 1.0 hand-off manifest
([runs/handoff.rst](runs/handoff.rst)), then synthesizes the patched copy,
copies the changed registers' cones into the routed database, lays in the
spares with every release cell locked, reroutes the nets they touch, repairs
only the patch's nets and writes fill, seal ring and GDS
([flow/eco_1.tcl](flow/eco_1.tcl)). The ECO has its own sign-off
configuration, [signoff/pamlico_tx_eco1.toml](signoff/pamlico_tx_eco1.toml),
with the same locked limits, a frozen table against the release 1.0 DEF and
goals on what the ECO may change.

From a clean clone of commit f592b5b, on 2026-12-26:

- `make signoff` (whole run, `--record`): **SIGNOFF PASS**, 30 checks
  passed, none failed; every own check passed on the ECO layout. 85
  minutes: the release 1.0 layout and the ECO 9.6, sign-off 61, own checks
  14.
- `signoff run signoff/pamlico_tx_eco1.toml --release`, with the recorded
  figures: **SIGNOFF PASS**, 31 checks passed, nothing open. 34 minutes
  (DRC without the kit's extra rules, as the command runs a release of over
  10,000 cells; the whole run ran them and passed).
- `make handoff-1.1 RUN=release-1.1`: the 19 hand-off views, listed with
  their SHA-256 in [runs/handoff-1.1.rst](runs/handoff-1.1.rst).

Cases (a) and (b) are closed by run and proof on release 1.1: the power-up
run passes from every random start of the 1.1 netlist and fails from 5 of 12
on the 1.0 netlist, and the start proof passes on the patched RTL and fails
on the 1.0 RTL for both cases ([runs/powerup-1.0.rst](runs/powerup-1.0.rst),
[runs/tap-start-proof.rst](runs/tap-start-proof.rst)). The records are
[runs/release-1.1.rst](runs/release-1.1.rst),
[runs/release-1.1-timing.rst](runs/release-1.1-timing.rst) and the hand-off
manifest [runs/handoff-1.1.rst](runs/handoff-1.1.rst).

Release 1.0 is commit fc34385, signed off by `make signoff` and `signoff
run --release` ([runs/release-1.0.rst](runs/release-1.0.rst)). `make
signoff-1.0` rebuilds and signs off that layout alone, and `make final`
rebuilds its database, which every `make eco-1` compares with the manifest.

## Targets and results

Every figure comes from the runs of release 1.1 on a clean clone of commit
f592b5b: *sign-off* is the sign-off command on the ECO layout (the release
run and the whole run), *own* the project's checks in the same `make
signoff`, and *flow* the flow's own reports. The bench, coverage and mutant
checks ran on the patched RTL and bench within those runs.

| Target | Required | Measured | Source |
|---|---|---|---|
| func setup and hold, slow, typical and fast | met at 8.695 ns with 5% OCV | met: +0.524 ns setup (slow), +0.101 ns hold (fast) | sign-off |
| bist mode | met | met: +0.034 ns setup (slow, memory read into the output reader), +0.101 ns hold | sign-off |
| scan shift and capture | met at 50 ns | met: +0.524 ns setup, +0.065 ns hold (fast) | sign-off |
| Total negative slack and failing endpoints | none | 0 ns and 0 in every mode and corner | sign-off |
| Port budgets: MAC, DAC, JTAG (every mode), others in scan | 13/10, 5.3, 20/15, 20 ns | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | sign-off |
| symbol_cycles | at most 4,800 | 4,199 | sign-off (bench) |
| bist_cycles | under 20,000 | 10,271 (bench); 10,272 on the final netlist from three random starts | sign-off, own |
| No DAC underrun at GI 417, full-band 1024-QAM at 1/2 and 917-carrier 1024-QAM at 16/21 | none, 5% margin | none in the bench; schedule model margins 7.9% and 6.0% | sign-off (bench), model |
| No memory test from the TAP's power-up state | none | power-up run passes from 12 of 12 random starts (1.0 netlist: 5 of 12 fail); proof on the patched RTL | own, `make prove-tap-start` |
| Workload power and static drop | 1.6% (2% at 1.25x) | 81.73 mW (typical corner): VDD 0.445% (5.34 mV), VSS 0.369% (4.43 mV), fed at the pads | sign-off |
| BIST power and static drop, every macro under test | 1.6% (2% at 1.25x) | 99.08 mW simulated (macros 49.93, logic 35.27, clock 13.87; 2.60 in the pads left out): VDD 1.033% (12.40 mV), VSS 0.826% (9.91 mV); 1.292% and 1.032% at 1.25x | own |
| Signal wire above Metal5 | at most 5 um | 0 um | sign-off |
| Router violations, antennas | none | none | sign-off |
| DRC | none | none (818 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted) | sign-off |
| LVS | clean | clean | sign-off |
| Equivalence, RTL against layout, crossings | pass | pass | sign-off |
| What the ECO changed against release 1.0 | cells added at most 1,200, removed at most 280, none resized or moved, nets rerouted at most 1,250 | 1,123 added (227 patch, 867 spares, 29 repair), 258 removed, 0 resized, 0 moved, 1,110 nets rerouted; ports, pins, outline and placement unchanged | sign-off |
| Spare cells | about 1% of the logic | 51 groups, 867 cells, 11,474 um2 (1.00%) | flow |
| Skew per domain, every mode and corner | 0.6 ns | clk_core 0.253, clk_tck 0.242, clk_mac 0.090, clk_sample 0.065 ns (slow) | own |
| Scan chains | 8, within 2% | 943 and 944 flops | own |
| Scan (flush and pattern), BIST through the TAP and four-state simulations on the final netlist | pass | pass, three random starts each | own |
| Cells | estimate near 33,000; planned 67,600 | 67,498 after synthesis of the patched RTL (64,797 without buffers and ties), 79,932 placed | sign-off |
| Utilization outside macros, halos and notch | 54% | 55.7% placed in release 1.0; 61.3% of the core with the macros | flow, sign-off |
| Die | at most 7,980,500 um2 | 2,990.40 x 2,668.68 um (7,980,421 um2), core 2,250.24 x 1,927.80 um | sign-off |
| TopMetal2 spacing | 5 um where wide and parallel | closest 5.000 um, no violation | own |
| Coverage | 90% of lines and branches | 98.2% and 97.3% | sign-off |
| Mutants | 85% and 70% caught | 100% (30 of 30, 3 more proved equivalent by the command) and 95% of control mutants (19 of 20); the one survivor is proved to change no output | sign-off, `make prove-mutant` |

## Status

**Closed.** Release 1.1 is signed off: SIGNOFF PASS in the whole run and in
the release run of its ECO configuration, with the locked limits compared,
and every own check passing on the ECO layout. The release 1.0 layout that
the ECO starts from was rebuilt and found equal to the signed-off one by its
hashes. [signoff/pending](signoff/pending) is empty. The hand-off views, the
test description and the scan chain description are built from the release
1.1 layout. **RTL freeze** is at commit 76748e1, and `rtl/` is locked; the
release 1.1 change is the patch in `eco/`. The power-up weakness of release
1.0 is closed for both cases, by the power-up run on the 1.1 netlist and by
the start proof.

**Open.** Nothing that the sign-off or the own checks judge. Every landing
passes `bash .ci/run`: lock, design, bench, coverage and mutants on the
RTL, lock, design and bench of the release 1.1 configuration on the patched
copy, the start proof on the patched RTL and its failure on the frozen RTL,
the flow through placement, the floorplan check, the equivalence of the
placed netlist with the RTL, the early sign-off checks in all four modes,
and the tests of the pad table, the manifest and the ECO's start check.

Known weaknesses, none of them a failing check:

- The memory test's setup slack at the slow corner is +0.034 ns; the path is
  the two-port macros' port B read (6.96 ns of the 8.695 ns period in the
  macro) into the output reader.
- The sign-off command's rtl check rests 496 of 26,195 compare points (in
  the FFT multipliers) on 20,000 random cycles, not on proof.
- The scan simulation checks capture on 6,431 flops; 1,120 flops have an
  unknown D before the capture edge and are not compared.
- The BIST power is averaged over the whole March run of one random start,
  simulated without cell delays (no glitch power).
- The sign-off command's netlist simulation gives every flop a power-on
  event at time zero, at which a flop outside reset loads its D input. A
  fault that lives in a flop's power-up value, such as case (a) of release
  1.0, does not show there. The project's power-up run from random starts
  (`make powerup-sim`, `make test-powerup-1.0`) stands in.
- The start proof takes the synchronizers as ideal, with every input on a
  half-cycle grid of the core clock, so metastability and a TCK faster than
  half the core clock are not covered, and it models the clock gate and
  clock mux cells behaviourally.
- Release 1.1 reads the same IDCODE (0x15054001) and VERSION as release 1.0,
  so software cannot tell the two dies apart.
- The release 1.0 bench read rst_n and mac_ready at the same instant, and
  flagged mac_ready when rst_n fell exactly on a falling clk_core edge,
  which happened from one random start on both netlists. The release 1.1
  bench reads both 1 ps later; `tb/` keeps the released bench.
- An assertion in the transform's RTL (fft.sv, the pre-processing's 16-bit
  range) is not disabled in reset, and fires at the first clock edge of a
  simulation whose registers start at random values; the sign-off bench
  starts them at zero.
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
bench, coverage and mutant checks on the RTL, its lock, design and bench
checks on the release 1.1 patched copy, the start proof, synthesis,
floorplan and placement, the floorplan check, the equivalence of the placed
netlist with the RTL, and the sign-off command's early checks on the placed
layout.

| Target | What it does |
|---|---|
| `make model` | reference-model self-checks and the full schedule model |
| `make cases` | regenerates the testbench cases in `tests/cases/` |
| `make bench`, `make bench-1.1` | the top-level testbench through the sign-off command, on the frozen RTL and on the release 1.1 patched copy |
| `make place` | synthesis, floorplan with scan, placement |
| `make route`, `make eco`, `make final` | clock trees and routing, the repair on extracted wires, fill, seal ring and GDS of release 1.0 |
| `make eco-1` | release 1.1: the release 1.0 database, checked against its manifest, then the ECO, fill, seal ring, GDS and picture under `build/eco1/` |
| `make signoff` | every stage from a clean checkout, the ECO included, then the whole sign-off of release 1.1 and the project's own checks on its layout (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make signoff-1.0` | the same for the release 1.0 layout alone |
| `make own-checks-1.1`, `make own-checks` | scan chains, scan, BIST and power-up simulations, four-state, skew, TopMetal2 spacing and the BIST drop on the release 1.1 netlist, and the power-up run's failure on release 1.0; `own-checks` runs the release 1.0 set |
| `make handoff-1.1 RUN=name`, `make handoff RUN=name` | the hand-off views, pad table and manifest of release 1.1 under `build/handoff-1.1/`, or of release 1.0 under `build/handoff/` |
| `make prove-tap-start`, `make test-prove-tap-start` | the proof that no memory test starts from a TAP power-up state, on the patched RTL, and its failure on the frozen RTL |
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
  and start proofs),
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
