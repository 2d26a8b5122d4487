# Pamlico-TX

Pamlico-TX is the transmit baseband of a HomePlug AV power-line modem on its
own IHP SG13G2 die. It takes frames from the MAC die over a 16-bit
valid/ready port, scrambles and turbo-encodes them, interleaves the coded
bits, maps them onto 1,155 carriers (BPSK to 1024-QAM), runs a 3,072-point
real IFFT and sends windowed, cyclically extended symbols to an external DAC
at 75 Msample/s. The core runs at 115 MHz, with 11 SRAM macros and a 67-pad
ring. The die is implemented flat as one level, `pamlico_tx`.

![Routed die](doc/layout.png)

The picture is the routed die of run final-10 (see [runs](runs/)): the MAC
pads on the west and north, the DAC pads on the east and at the east end of
the south edge, the empty northeast notch kept for the DAC of the next
revision, and the 11 macros in their R0 and MX rows, with the channels
between the macro columns kept clear of logic.

## Targets and results

Figures come from the layout of commit 94d7c57, the checks of commit c4e6c23 and the runs named
below. *RTL* is the sign-off command's bench, coverage and mutant checks on
the frozen RTL (full4; the RTL has not changed since). *final-10* is the
layout of that RTL with the ECO stage, timed by the flow at sign-off's
corner capacitance. *pre10* is the sign-off command on final-10 with every
check but the RTL checks and DRC, and *own* the project's scripts on
final-10. Runs are listed in [runs](runs/).

| Target | Required | Measured | Source |
|---|---|---|---|
| func setup and hold, slow, typical and fast | met at 8.695 ns with 5% OCV | met: +0.524 ns setup (slow), +0.101 ns hold (fast) | pre10 |
| bist mode | met | met: +0.034 ns setup (slow, memory read into the output reader), +0.101 ns hold | pre10 |
| scan shift and capture | met at 50 ns | met: +0.524 ns setup, +0.066 ns hold (fast) | pre10 |
| Port budgets: MAC, DAC, JTAG (every mode), others in scan | 13/10, 5.3, 20/15, 20 ns | met | pre10 |
| Slew, capacitance, fanout | Liberty and SDC limits | met | pre10 |
| symbol_cycles | at most 4,800 | 4,199 | RTL |
| bist_cycles | under 20,000 | 10,271 (RTL); 10,271 to 10,272 on the final netlist from three random starts | RTL, own |
| No DAC underrun at GI 417, full-band 1024-QAM at 1/2 and 917-carrier 1024-QAM at 16/21 | none, 5% margin | none in the bench; schedule model margins 7.9% and 6.0% | RTL, model |
| Static drop at the workload's power | 1.6% (2% at 1.25x) | 0.44% VDD, 0.37% VSS at 81.7 mW, fed at the pads | pre10 |
| Static drop at BIST on every macro | 1.6% (2% at 1.25x) | 1.03% VDD, 0.83% VSS at 99.0 mW simulated (1.29% and 1.03% at 1.25x) | own |
| Signal wire above Metal5 | at most 5 um | 0 um | pre10 |
| Router violations, antennas | none | none | final-10, pre10 |
| DRC | none | none on final-8 (full4); final-10 in the release run | full4 |
| LVS | clean | clean | pre10 |
| Equivalence, RTL against layout, crossings | pass | pass | pre10 |
| Skew per domain, every mode and corner | 0.6 ns | 0.252 ns worst (clk_core, slow) | own |
| Scan chains | 8, within 2% | 943 and 944 flops | own |
| Scan (flush and pattern), BIST through the TAP and four-state simulations on the final netlist | pass | pass, three random starts each | own |
| Cells | estimate near 33,000; planned 67,600 | 67,632 after synthesis | synthesis |
| Utilization outside macros, halos and notch | 54% | 55.7% placed | final-10 |
| Die | at most 7,980,500 um2 | 2,990.40 x 2,668.68 um (7,980,421 um2), core 2,250.24 x 1,927.80 um | pre10 |
| TopMetal2 spacing | 5 um where wide and parallel | closest 5.000 um, no violation | own |
| Coverage | 90% of lines and branches | 98.2% and 97.3% | RTL |
| Mutants | 85% and 70% caught | 93.3% and 95%; the one survivor is proved equivalent | RTL, `make prove-mutant` |

## Status

**RTL freeze** is declared at commit 76748e1 (the TDO flop's reset
synchronizer). A later RTL change needs a reason from a report, a review or
a failing test.

The design is not yet signed off. On final-10, every sign-off check that
pre10 ran passes, and DRC on final-10 and the whole run from a clean
checkout are in progress; [signoff/pending](signoff/pending) is empty. Every
landing passes `bash .ci/run`: lock, design, bench, coverage and mutants on
the RTL, the flow through placement, the floorplan check, the equivalence of
the placed netlist with the RTL, the early sign-off checks in all four modes,
and the pad table and manifest tests.

Known weaknesses, none of them a failing check:

- The memory test's setup slack at the slow corner is +0.034 ns; the path is
  the two-port macros' port B read (6.96 ns of the 8.695 ns period in the
  macro) into the output reader.
- The rtl check rests 491 of 26,183 compare points (in the FFT multipliers)
  on 20,000 random cycles, not on proof.
- From reading the RTL only: the TAP's start request is cleared only by
  jtag_trst_n or TCK edges, so a board that leaves TCK still and
  jtag_trst_n high at power-up could start a memory test after rst_n.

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
