# Pamlico-TX

Pamlico-TX is the transmit baseband of a HomePlug AV power-line modem on its
own IHP SG13G2 die. It takes frames from the MAC die over a 16-bit
valid/ready port, scrambles and turbo-encodes them, interleaves the coded
bits, maps them onto 1,155 carriers (BPSK to 1024-QAM), runs a 3,072-point
real IFFT and sends windowed, cyclically extended symbols to an external DAC
at 75 Msample/s. The core runs at 115 MHz, with 11 SRAM macros and a 67-pad
ring. The die is implemented flat as one level, `pamlico_tx`.

![Routed die](doc/layout.png)

The picture is the routed die of run final-8 (see [runs](runs/)): the MAC
pads on the west and north, the DAC pads on the east and at the east end of
the south edge, the empty northeast notch kept for the DAC of the next
revision, and the 11 macros in their R0 and MX rows, with the channels
between the macro columns kept clear of logic.

## Targets and results

Figures come from commit c438845 (layout and flow) and the runs named below. *RTL* is the sign-off command's
bench, coverage and mutant checks on the frozen RTL. *final-8* is the layout
of that RTL (flow's own extraction), *full4* the whole sign-off run on it,
and *full3* the whole run on final-7, which differs from final-8 only in
the repair margin on extracted wires and in how the fill is computed. *own*
is the project's scripts on final-8. Runs are listed in [runs](runs/).

| Target | Required | Measured | Source |
|---|---|---|---|
| func setup and hold, slow, typical and fast | met at 8.695 ns with 5% OCV | met (+0.371 ns setup, +0.094 ns hold, own extraction) | full4, final-8 |
| bist mode | met | met at every corner (+0.159 ns setup at slow) | full4, final-8 |
| scan shift and capture | met at 50 ns | one miss: jtag_tdo -2.11 ns at the slow corner (the limit misstates TDO, see Status) | full4 |
| MAC, DAC and JTAG port budgets (func) | 13/10, 5.3, 20/15 ns | met | full4 |
| Slew, capacitance, fanout | Liberty and SDC limits | met | full4 |
| symbol_cycles | at most 4,800 | 4,199 | RTL |
| bist_cycles | under 20,000 | 10,271 (RTL); 10,271 to 10,272 on the final netlist from three random starts | RTL, own |
| No DAC underrun at GI 417, full-band 1024-QAM at 1/2 and 917-carrier 1024-QAM at 16/21 | none, 5% margin | none in the bench; schedule model margins 7.9% and 6.0% | RTL, model |
| Static drop at the workload's power | 1.6% | 0.44% (5.3 mV) at 81.7 mW, fed at the pads | full4 |
| Static drop at BIST on every macro | 1.6% | 1.05% VDD, 0.84% VSS (estimate, logic activity assumed 0.1) | own, final-8 |
| Signals on Metal1 to Metal5 | nothing above Metal5 | router's wires within Metal5; the 49 bond pads on TopMetal2 are counted | full4 |
| Router violations, antennas | none | none | final-8, full4 |
| DRC | none | none counted (the kit's deck with density; 818 markers where a bond pad meets its I/O cell lie inside the kit's black boxes) | full4 |
| LVS | clean | clean | full3, full4 |
| Equivalence, RTL against layout, crossings | pass | pass | full4 |
| Skew per domain, every mode and corner | 0.6 ns | 0.252 ns worst (clk_core and clk_tck, slow) | own, final-8 |
| Scan chains | 8, within 2% | 943 and 944 flops | own, final-8 |
| Scan shift, BIST and four-state simulations on the final netlist | pass | pass | own, final-8 |
| Cells | near 33,000 | 67,632 after synthesis (61,512 with two multipliers) | synthesis |
| Utilization outside macros, halos and notch | 54% | 55.7% placed | final-8 |
| Die | from 54% utilization | 2,990.40 x 2,668.68 um (7.98 mm2), core 2,250.24 x 1,927.80 um | final-8 |
| TopMetal2 spacing | 5 um where wide and parallel | closest 5.000 um, no violation | own, final-8 |
| Coverage | 90% of lines and branches | 98.2% and 97.3% | RTL |
| Mutants | 85% and 70% caught | 93.3% and 95% | RTL |

## Status

**RTL freeze** is declared at commit 76748e1 (the TDO flop's reset
synchronizer), the RTL of runs final-7 and final-8. A later RTL change needs
a reason from a report, a review or a failing test.

The design is not signed off: the whole sign-off run on final-8 (full4)
ends SIGNOFF OPEN: 26 checks pass and only routing and slack fail, each on a listed row (lock is compared in full3, since full4 ran in a copy of the project outside its usual place). Every landing passes `bash .ci/run`: lock, design, bench,
coverage and mutants on the RTL, the flow through placement, the floorplan
check, the equivalence of the placed netlist with the RTL, and the early
sign-off checks in all four modes. What is open stands in
[signoff/pending](signoff/pending) with its figure:

- jtag_tdo in scan (-2.11 ns): the locked 20 ns output budget of every port
  in scan leaves 5 ns after the falling TCK edge on which IEEE 1149.1
  launches TDO, and the pad alone takes about 4.5 ns into the 10 pF board
  load. The limit misstates the requirement for TDO; in the functional modes
  its 15 ns JTAG budget is met.
- the bond pads on TopMetal2, which the routing check counts as signal
  routing (a fault of the check, listed with 'tool:'; tried again with
  sign-off 1.6d, unchanged). The project's floorplan check holds the
  router's layers to Metal1 to Metal5 in its place.
- the cell count against the estimate of about 33,000 (the project's own
  row; the sign-off size check passes).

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
| `make route`, `make final` | clock trees, routing, fill, seal ring and GDS |
| `make signoff` | every stage from a clean checkout, then the whole sign-off |
| `make handoff` | the hand-off views under `build/handoff/` |

Each stage of the flow saves its database under `build/` and runs again
only when the content of its inputs changes.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which is the project's sign-off: only its
  SIGNOFF PASS signs the design off.
- The team's synthesis, layout, simulation and equivalence tools. Their
  versions, commands and the step each one runs are in
  [tools/README.rst](tools/README.rst).
- OpenROAD (pictures), KLayout with Python (GDS merge, fill, seal ring),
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
  [Integration notes](doc/integration.rst),
  [Design review](doc/design_review.rst).
- [Runs](runs/) and the [testbench](tb/README.rst).
