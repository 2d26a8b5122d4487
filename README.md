# Pamlico-TX

Pamlico-TX is the transmit baseband of a HomePlug AV power-line modem on its
own IHP SG13G2 die. It takes frames from the MAC die over a 16-bit
valid/ready port, scrambles and turbo-encodes them, interleaves the coded
bits, maps them onto 1,155 carriers (BPSK to 1024-QAM), runs a 3,072-point
real IFFT and sends windowed, cyclically extended symbols to an external DAC
at 75 Msample/s. The core runs at 115 MHz, with 11 SRAM macros and a 67-pad
ring, implemented flat as one level, `pamlico_tx`.

![Closed layout of revision B](doc/layout-b.png)

Revision B's layout (run b-pads, drawn by KLayout from its sealed GDS
without fill): the transform's four memories in the middle and bottom
bands with its logic between them, the turbo encoder's and tone-map
memories at the upper left, the channel interleaver's two beside them, the
output buffer's three memories down the right-hand side, and the empty notch
for the DAC at the northeast corner.

**Release 1.2 is commit a301460.** It is a metal-only ECO on the release
1.1 database that gives the die its own IDCODE (0x35054001, version field 3)
and VERSION (0x0005), so that the tester and the driver can tell it from
releases 1.0 and 1.1, which read 0x15054001 and 0x0001. The new logic is
three spare cells of release 1.1, rewired; no cell was added, removed,
resized or moved. Release 1.2 is **not signed off**: its sign-off, run again
at commit 47ec38f on the same layout with the equivalence reference built
like the release 1.1 synthesis, is SIGNOFF OPEN on the equivalence check
alone (Status, below). The [release history](doc/releases.rst) gives every
release, what it changed and why, and how to rebuild it.

**The main line** in `rtl/` and `tb/` is revision B, the same chip in a
smaller die with lower power, to be released as 2.0. It reads IDCODE
0x45054001 and VERSION 0x0200, and carries every area and power change of
its plan, clock gates on 57.8% of the flops, and a transform that is built
apart and held, so that a later change elsewhere rebuilds nothing in the
multipliers. Its RTL was frozen at commit 51c9593 and renewed at commit
ad05302 for two functional faults found after closure (the radix-8
butterfly wrapped where it must saturate, and a tone-map write left a valid map's
count in force), and at commit b8b5e7c for the rest of the second (a
tone-map write between a frame's descriptor and its block count still
landed, and the frame was taken on the new words). Its layout, built anew
from synthesis with those mends at commit bf274bd (run b-hold), is that of
commit d54e12b (run b-pads), whose floorplan puts no TopVia2 array of its
own onto the vdd bus of the core-supply pads, which carry their own cuts
there (such arrays broke the kit's rules TV2.a and TV2.b): its whole
sign-off with `--record` is **SIGNOFF PASS** (29 checks passed; run
b-pads-signoff), and its own checks pass on the same database, the new
pad-ring check by the kit's decks among them
([implementation plan](doc/plan.rst), section Revision B as built; run
records [b-pad-vias](runs/b-pad-vias.rst), [b-pad-ring-check](runs/b-pad-ring-check.rst), [b-frame-hold](runs/b-frame-hold.rst), [b-mends](runs/b-mends.rst) and [b-closure](runs/b-closure.rst)). The released sources are frozen in
`releases/1.0/` and the ECO patches in `eco/`, and every release is rebuilt
from them.

## Targets and results

Revision B's figures come from run b-pads-signoff, the whole sign-off with
`--record` on the layout of commit d54e12b (run record
[b-pad-vias](runs/b-pad-vias.rst)), whose 16 recorded figures equal those of
run b-hold-signoff on the layout of commit bf274bd, and from revision B's own
checks (`make b-own-checks`) on b-pads, the pad-ring check as of commit
ae544a4 (run record [b-pad-ring-check](runs/b-pad-ring-check.rst)). Figures named b-hold were measured
on the layout of bf274bd, whose cells, nets and signal wires b-pads keeps
byte for byte (its special nets lack four supply vias). *Sign-off* is the sign-off command,
*own* the project's checks.

| Target | Required | Revision B | Source |
|---|---|---|---|
| Setup and hold, every mode, slow, typical and fast | met at 8.695 ns (clk_core), 50 ns (scan), with 5% OCV | met: worst setup +0.123 ns (bist, slow), worst hold +0.109 ns (fast corner, every mode); func +0.374 / +0.109 ns; hold on the output crossings in scan capture +0.260 ns (`make b-crossing-hold`) | sign-off, own |
| Total negative slack, failing endpoints | none | 0 ns and 0 everywhere | sign-off |
| Port budgets: MAC, DAC, JTAG (every mode), others in scan | 13/10, 5.3, 20/15, 20 ns | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (19 board-facing pad pins listed) | sign-off |
| symbol_cycles, bist_cycles | at most 4,800; under 20,000 | 4,201; 10,271 (bench), 10,271 and 10,272 on the final netlist | sign-off, own |
| Workload power, typical corner | at most 57.8 mW | 55.04 mW (clock network 8.97, registers 17.54, logic 3.26, macros 1.35, pads 23.93) | sign-off |
| Static drop, workload | 1.6% | VDD 0.272%, VSS 0.243% (3.26 mV) | sign-off |
| Static drop, memory test on every macro | 1.6% (2% at 1.25x) | 56.53 mW simulated: VDD 0.525%, VSS 0.463%; 0.656% and 0.578% at 1.25x | own |
| Antennas, router, DRC, LVS | none, none, clean, clean | none (16 antenna cells), 0, clean (818 markers inside the kit's pad cells not counted), clean | sign-off |
| DRC of the pad ring with the kit's pad cells and the bond pads whole (main deck and extra rules) | clean | clean: no marker of the layout's in 3.201 mm2; not counted: the bond pads against the kit's I/O cells (Pad.fR 818, the sign-off's, and Pad.d1R 119) and the bond pads' own TopVia2 under their openings (Pad.kR 9,648), recommended rules (b-pads) | own |
| Equivalence of the final netlist with the synthesis; RTL against layout; crossings | pass | pass; pass (546 of 7,317 registers' next states on 64 random runs of 20,000 cycles, the rest proved); pass, 25 items | sign-off |
| Skew per domain, every mode, slow and fast | 0.6 ns | clk_core 0.573, clk_sample 0.140, clk_mac 0.192, clk_tck 0.106 ns (slow; fast at most 0.187) | own |
| Scan chains; scan, memory-test, power-up and four-state simulations on the final netlist | 8 within 2%, a lockup latch at each clock change; pass | 902 and 903 flops, lockup latches in chains 0 to 4; pass (3, 3, 12 and 3 random starts) | own |
| Notch, pad sides, signal layers, TopMetal2 spacing | empty; as specified; Metal1 to Metal5; 5 um | empty of cells and signal wire; as specified; 0 um above Metal5; no violation | own, sign-off |
| Die | at most 7,318,419 um2 | 3,048.96 x 2,400.30 um (7,318,419 um2) | sign-off |
| Cells | at most 66,000 after synthesis | 56,131 after synthesis; 68,892 placed with 748 spares, utilization 59.6% by class against 55.5% placed | sign-off, own |
| Coverage, mutants | 90%; 85% and 70% | 98.6% and 97.6%; 90% and 95% with the extra testbench, the locked bench alone 86.7%; the candidate bench alone 27 of 30 and 19 of 20 | sign-off |

### Release 1.2

Every figure comes from run release-1.2-ref, the whole sign-off and the own
checks of `make signoff` (the rule now named `make signoff-1.2`) on a clean clone of
commit 47ec38f, whose release 1.2 layout is that of commit a301460 (DEF and
database equal, GDS equal by shapes;
[runs/release-1.2.rst](runs/release-1.2.rst)). Every figure but the
reference's cell count is the same as in run release-1.2 at a301460.

| Target | Required | Release 1.2 | Source |
|---|---|---|---|
| Setup and hold, every mode, slow, typical and fast | met at 8.695 ns (clk_core), 50 ns (scan), with 5% OCV | met: worst setup +0.034 ns (bist, slow), worst hold +0.065 ns (scan, fast); func +0.524 / +0.101 ns; unchanged from release 1.1 at every mode and corner | sign-off |
| Total negative slack, failing endpoints | none | 0 ns and 0 everywhere | sign-off |
| Port budgets: MAC, DAC, JTAG (every mode), others in scan | 13/10, 5.3, 20/15, 20 ns | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | sign-off |
| symbol_cycles, bist_cycles | at most 4,800; under 20,000 | 4,199; 10,271 (bench), 10,272 on the final netlist | sign-off, own |
| No DAC underrun at GI 417 in the sustained set | none | none in the bench; schedule model margins 7.9% and 6.0% | sign-off, model |
| IDCODE and VERSION differ from every earlier release | 1.0 and 1.1 read 0x15054001 and 0x0001 | 0x35054001 and 0x0005, read by the bench on both 1.2 netlists; the 1.2 bench fails on the 1.1 netlist at these two reads alone | sign-off (gatesim), own |
| Metal-only change against release 1.1 | no cell added, removed, resized or moved; nets rerouted at most 13; ports, pins, outline, placement and base layers kept | 0, 0, 0, 0; 13 nets; all kept; three spares rewired | sign-off (frozen) |
| No memory test from the TAP's power-up state | none | power-up run passes from all 12 random starts (1.0 netlist with the 1.1 bench: 5 of 12 fail, at the tone-map check) | own |
| Workload power and static drop | 1.6% | 81.74 mW (typical): VDD 0.445%, VSS 0.369% | sign-off |
| BIST power and static drop | 1.6% (2% at 1.25x) | 99.07 mW simulated: VDD 1.033%, VSS 0.826%; 1.292% and 1.032% at 1.25x | own |
| Antennas, router, DRC, LVS | none, none, clean, clean | none (no diode added), 0, 0 (818 markers inside the kit's pad cells not counted), clean | sign-off |
| Equivalence with the resynthesized RTL | pass | **open**: 72 FFT multiplier registers (lanes 0 and 1) undecided against the 1.2 copy built like the release 1.1 synthesis, whose lanes 0 and 1 are built otherwise than the layout's (tb/pending); the netlist delta stands in | sign-off, own |
| RTL against layout, crossings | pass | pass (494 of 26,195 points on random cycles) | sign-off |
| Skew per domain | 0.6 ns | clk_core 0.258, clk_tck 0.220, clk_sample 0.091, clk_mac 0.086 ns | own |
| Scan chains, scan, BIST and four-state simulations | 8 chains within 2%; pass | 943 and 944 flops; pass from three random starts each | own |
| Signal wire above Metal5, die | 5 um; 7,980,500 um2 | 0 um; 7,980,421 um2 | sign-off |
| Cells | planned about 67,600 | 67,264 in the reference (the 1.2 copy built like the release 1.1 synthesis); 79,932 placed, 864 spares left | sign-off, flow |
| Coverage, mutants | 90%; 85% and 70% | 98.2% and 97.3%; 100% and 95% | sign-off |

## Status

**Closed.** Releases 1.0 and 1.1 are signed off (SIGNOFF PASS in their
whole and release runs, [release history](doc/releases.rst)), and `make
signoff` rebuilds both and finds them equal to their hand-off manifests.
Release 1.2 passes every check of the sign-off command but one, and every
own check: the IDCODE and VERSION revision, the metal-only frozen check with
the base layers, timing unchanged in every mode and corner, antennas without
diodes, DRC and LVS. Its equivalence reference is built like the release
1.1 synthesis, whose re-run `make signoff-1.2` checks equal to it byte for byte.
Releases 1.0 and 1.1 can no longer be confused with
1.2, since the 1.2 bench passes on the 1.2 netlists in the sign-off run.
**RTL freeze** of release 1.0 is at commit 76748e1; its sources are kept
unchanged in `releases/1.0/`, and the release 1.1 and 1.2 changes are
patches in `eco/` and `eco/1.2/`. The lock holds the limits alone.

**Main line.** Before `rtl/` changed, the rebuild chain found every
released database equal to its manifest (run release-rebuild,
[runs/main-line.rst](runs/main-line.rst)), and from the main line release
1.2's sign-off rule (then `make signoff`, now `make signoff-1.2`) signed it
again with the same result (run release-1.2-main). The 230 inputs of the released rules are checked by their
SHA-256 in CI.

**Revision B: layout closed, with three RTL mends.** The RTL freeze of
commit 51c9593 was renewed at commits ad05302 and b8b5e7c (the reason is in
the header of `freeze/rtl-b.sha256`, which CI checks `rtl/` against): the
radix-8 butterfly, which every radix-8 pass uses, now saturates where its
even sum e1 reached +131,072 and wrapped; a tone-map write that lands in a
map's or the mask's words clears their MAP_VALID bits, so no frame is judged
by the count of old words; and a frame's map words and the mask words are
held against SPI writes from the judgement of its descriptor, not from its
block count, so that no write lands between the two and no frame is sent on
words that its count does not describe (a write there is refused and sets
STATUS.map_write_refused). Hold on the crossings between out_reader and
out_copy, cut in every mode before, is timed and repaired in scan capture,
where the tester pulses clk_core and clk_sample together; on the earlier
closed layout of commit 171c4c5 it would have been -0.500 ns. The lock
holds the top testbench, its run list, the case data and revision B's
limits with its own goals from the freeze (the die at most 7,318,419 um2,
the workload power at most 57.8 mW). The closure stages (spare groups,
clock trees, routing, the ECO stage, fill, seal ring and GDS) rebuild the
layout of commit d54e12b from synthesis with `make b-final` in about 14
minutes at 4 threads, each stage repeating byte for byte at that count (the
ECO stage and after were rebuilt in a clone and compared). Its whole
sign-off with `--record` is **SIGNOFF PASS** (29 passed, 75 min; run
b-pads-signoff), and its 16 rows in
[runs/signoff.csv](runs/signoff.csv) are what the release run compares
with. The own checks (`make b-own-checks`) pass on the same database. The
classes burned down on the way (a crossing at a scan pin, the kit's well
spacing beside three macros, the TCK skew behind the pad's slower falling
edge, the hold margin, electrical limits, the crossings' hold in scan
capture) are in the implementation plan, section Revision B as built, and
the run records b-closure, b-mends, b-frame-hold and b-pad-vias. No ECO script or metal
patch was written for the mends, since the layout was built anew each time.
The test description, the scan chain description and the pad table are
written from this layout (`make b-layout-docs`), and the hand-off carries
the first two.
The design figures of the freeze stand:

| Figure | Target | Revision B | Source |
|---|---|---|---|
| Standard cells after synthesis | 868,000 um2 | 820,546 um2 (937,899 for the same rules before the changes) | `make b-synth` |
| Die at 54% outside macros, halos and notch | 2,990.40 x 2,596.86 um (7.77 mm2) | 3,048.96 x 2,400.30 um (7.32 mm2), 439 rows | `make b-floorplan` |
| Transform cones through a change elsewhere | all equal | 2,447 of 2,447 registers equal, cell by cell | `make b-mapping-trial` |
| Flops behind a clock gate | every group that saves more than its gate | 4,231 of 7,314 (57.8%), 150 gates | `make gated-share` |
| Workload power, typical corner | 79.4 mW | 55.09 mW on the freeze trial; the closed layout's is in the table above | `make b-trial-power` |

The candidate top testbench (`tb/candidate/`, run records
[bench-candidate](runs/bench-candidate.rst),
[b-rtl-mends-tests](runs/b-rtl-mends-tests.rst) and
[b-frame-hold-tests](runs/b-frame-hold-tests.rst)) keeps every run and check
of the locked bench and adds the extra testbench's three runs (SPI in the
fourth and fifth core cycle after reset, tone-map writes while a frame is
open) and the three mends' tests (the radix8 case at every DAC sample, maps
and the mask rewritten while valid, and map and mask writes between a
frame's descriptor and its block count), twelve runs in all. The mends'
tests fail on the RTL before the mends and pass after, as do the unit
benches of the radix-8 butterfly and of mac_rx with the mapper
(frame_hold_tb, which also lands a write on every core cycle around the
descriptor and the block count). On the mended RTL the candidate alone
catches 27 of 30 mutants and 19 of 20 in control logic, and it passes gate
simulation on the synthesis and on the final netlist of b-hold from three
random starts and from all ones (24 of 24). The lock's bench is to be
renewed from it before the release job.

**Open.** Release 1.2 is SIGNOFF OPEN, not signed off. The sign-off
command's equivalence check leaves the products of FFT multiplier lanes 0
and 1 (72 registers) undecided. The first record (a301460) blamed the
command; that was wrong, since its reference, a fresh synthesis, built those
lanes otherwise than the layout holds them. The reference is now the 1.2
copy built like the release 1.1 synthesis (`make choices-1.1`, `make
reference-1.2`): 221 of its 225 operators follow that run, but the 4 that
do not are exactly the sums of products of lanes 0 and 1, and the cone
check shows those lanes built in another form. Three further references
(`make reference-trials-1.2`) left the same 72 registers undecided. The row
is in [tb/pending](tb/pending) in plain words, and `make
netlist-delta-1.2` stands in: the 1.2 netlist is the signed-off 1.1 netlist
but for 11 pins on the 13 ECO nets, and no transform register's cone reaches
them. The `--release` run (SIGNOFF FAIL, 30 passed, run release-1.2-ref)
fails on that item alone, since a release allows nothing open.

Open on revision B: release 2.0 itself (the lock renewed from the candidate
bench, `make signoff SIGNOFF_FLAGS=--release` from a clean clone, the
hand-off finished and checked; `make b-handoff` drafts the views). On the
RTL of b8b5e7c the locked bench alone counts 26 of 30 mutants (86.7%, run
b-hold-signoff), where it counted 25 of 30 on the RTL of run b-closure; a
`--release` run was not made. The three survivors that the candidate
leaves (the radix-3 decode bit, the collar's BIST address bit 8, the
transform's reset synchronizer's first stage) are held by reading to be
unreachable at the pins, and the
control survivor (out_copy's abort_done) needs an output reset in one cycle
of the design's own schedule; none is proved. The clock gates' saving is
read from the trial's power against release 1.2's (about 15.2 mW), since
revision B was not built without them; the duty model on the gated RTL
estimates 15.47 mW (`make enable-duty-gated`). The chip's synthesis misses
its estimate by 0.69 ns on b-hold (3.07 ns on b-mends), from the held
transform's pass count into its read sequencer, which placement and repair
meet.
The top testbench's runs take about 87 to 105 s together (the candidate's 130 s),
over the 40 s that the sign-off command suggests for gate-level and mutant
runs.

Open on revision B's layout: the sign-off's DRC takes the kit's pad cells
and SRAM macros as black boxes, whose metal it checks against the layout's
but not their cuts, so it did not see the TopVia2 faults above. That item
stays open in [tb/pending](tb/pending) as a row whose reason starts with
'tool:' (pamlico_tx_b:drc:black_boxes; the sign-off notes that nothing fails
under it), and `make b-check-pad-ring` stands in. It runs the kit's main deck
and extra rules (density and antennas off) on the pad ring cut out of the
final GDS: every pad, corner, filler and bond pad grown by 60 um, inside the
die, less the SRAM macros, with the kit's pad cells, the bond pads and the
seal ring whole. A marker that the decks write once in a cell's own
coordinates is placed through every instance of that cell, and any marker
that touches the judged area counts, but for three recommended rules that
the bond pad breaks on its own: Pad.fR and Pad.d1R against the kit's I/O
cell, and Pad.kR where the marker is one of the bond pad's own TopVia2 cuts
under its opening. The macros draw nothing above Metal4 and are not judged
by it. Releases 1.0 to 1.2 were laid out with the same pad-ring connection
over the same core-supply pads; their GDS was not cut out and checked, so
whether they carry the same markers is not known.

Known weaknesses:

- The memory test's port-B reads into the output reader's n_word and p_word
  registers keep about 0.1 ns of setup slack under the 8.0 ns crossing
  bound (+0.123 ns on b-hold), after the SRAM's 6.95 ns read. That margin
  depends on where placement puts these registers and their muxes among the
  three output memories: one redraw of the placement took it to -0.17 ns
  (run record b-closure), which is why the rows are trimmed for the kit's
  well rule only after global placement.
- The scan chains are stitched by placement, and the scan constraints name
  the clock of each chain's last flop at its output pin by hand (dac_data[0]
  to [4] on clk_sample). A placement that ends a chain in the other domain
  fails the sign-off's crossing check until the constraint follows, as the
  first builds of b-mends and b-hold did (chain 2 moved to clk_core and
  back).
- clk_core's skew at the slow corner is 0.573 ns on b-hold, within 0.027 ns
  of the 0.6 ns limit (0.443 ns on b-mends), by the own skew check; the
  sign-off does not measure it.
- The TDO flop's tap on the TCK tree is chosen in the ECO stage by the
  flow's own extracted timing before the stage's repairs; the own skew check
  on the final database is what judges it (0.106 ns).
- The candidate bench's maps run carries the mends' three runs, because the
  sign-off takes twelve runs at most; it takes 38.8 s, and the candidate's
  runs 130 s in all. No test lands a map write while a count of that map is
  in flight, since a 10 MHz SPI write cannot reach inside a count; that path
  rests on reading the RTL. The frame-hold unit bench has no datapath behind
  the mapper, so it ends each frame with a datapath reset, and neither it
  nor the candidate's frame_hold run lands a write just after the hold ends
  (that end is the mapper's count of frames in flight, which the mend left
  as it was). No test aims a write at the judgement cycle of a frame that is then refused
  (the specification says it is refused for that cycle).
- The transform's sums were checked against the specification's widest
  values pass by pass, taking every 16-bit input to a pass as possible;
  even_e2 and cross_q have no or one spare code, and the pre-processing
  sums fit only because the mapper's bins stay within 15 bits (run record
  b-mends).
- `make signoff` for revision B was not run as one command; its parts were
  (`make b-final`, the whole sign-off with `--record`, `make b-own-checks`),
  and `make release-rebuild` was not run this time (the released inputs are
  checked in CI). The netlist without scan of `make b-handoff` was neither
  simulated nor proved equal.
- The cone check of the release 1.2 reference (`make cone-check-1.2`)
  fails, so `make signoff-1.2` ends with an error after the own checks. It
  compares the transform's cones by cell type and connection, and synthesis
  draws its cells anew after any change of the text, so it failed on every
  lane of each resynthesis tried; it did not tell the reference from the fresh
  synthesis, on which it is seen to fail as it should. Its share of inner
  functions (17% and 7% in lanes 0 and 1, 67% in lane 2) is printed for
  information only.

- The memory test's setup slack at the slow corner is +0.034 ns (the
  two-port macros' port B read into the output reader).
- The rtl check rests 494 of 26,195 compare points (the FFT multipliers) on
  20,000 random cycles, not on proof.
- The scan simulation compares capture on 6,431 flops; 1,120 flops have an
  unknown D before the capture edge.
- The BIST power is one random start's March run, without cell delays.
- The sign-off netlist simulation clocks every flop once at time zero, so a
  fault in a flop's power-up value does not show there; the own power-up run
  from random starts stands in.
- The start proof of release 1.1 takes the synchronizers as ideal on a
  half-cycle grid and models the clock gate and mux cells.
- Releases 1.0 and 1.1 read the same IDCODE and VERSION; a die that reads
  version field 1 is handled as release 1.1 (integration notes).
- The release 1.0 bench read rst_n and mac_ready in the same instant; the
  patched benches read them 1 ps later, and `releases/1.0/tb/` keeps the
  released bench.
- A range assertion in fft.sv fires at the first clock edge of a simulation
  whose registers start at random values.
- DRC and LVS treat the pad cells and SRAM macros as black boxes, and the
  pads' current and IOVDD and IOVSS are not in the drop analysis.
- The kit's antenna deck with the diode credit removed reported nothing on
  the 1.1 and 1.2 GDS, but was not seen to fail on a bad input.
- The own skew and drop checks read the ECO stage's extraction, which for
  release 1.2 comes from a session that reads the spliced DEF. That method
  gives the flow's timing summary a func setup of +0.373 ns where release
  1.1's database session gave +0.443 ns (the same on the 1.1 and 1.2 DEFs),
  and the skew moved by up to 0.026 ns against release 1.1's record.

## Building and testing

The landing check is `bash .ci/run`, which installs what it needs and runs
`make ci`: the reference model and schedule model, a regeneration check of
the test cases, the check of the released inputs and its test, the check
of revision B's frozen RTL and its test, the sign-off command's lock,
design, bench, coverage and mutants on revision B (with the extra
testbench), the
run-list comparison and the bench given release 1.2's identity (each with
its failing test), the unit testbenches, lock, design and bench on the
release 1.0 RTL and the release 1.1 and 1.2 patched copies, the start proof,
revision B's flow through synthesis, placement and global route with its
floorplan check, the equivalence of its placed netlist with the RTL and the
early sign-off checks on it, the re-run of the release 1.1 synthesis with
its identity check, the cone check's failing run on the fresh 1.2 synthesis,
the tests of the project's own checks (floorplan, pad table, manifest,
both start checks, the release table of the test description, the netlist
delta, the cone check, the GDS shape comparison, revision B's own checks on
bad inputs, `make signoff`'s rule, the renewal of a released input and the
netlist without scan), and the candidate top testbench's run list and its
additions-only check with that check's test.

| Target | What it does |
|---|---|
| `make signoff` | from a clean checkout: releases 1.0, 1.1 and 1.2 rebuilt and compared with their hand-off manifests, revision B built to GDS, the whole sign-off of revision B (`build/signoff/pamlico_tx_b`) and its own checks, which run even after a failed sign-off (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make eco-2` | release 1.2 alone: the ECO on the rebuilt release 1.1 database, fill, seal ring, GDS and picture under `build/eco2/`, and its equivalence reference |
| `make choices-1.1`, `make reference-1.2` | the release 1.1 synthesis run again with its operator choices (stops unless equal byte for byte), and the release 1.2 reference built as they tell |
| `make cone-check-1.2`, `make reference-trials-1.2` | the reference's transform cones against the release 1.1 synthesis's; three further references, each with that check |
| `make compare-gds-1.2 GDS_BEFORE=path` | the release 1.2 GDS against an earlier build, by shapes |
| `make own-checks-1.2` | scan chains, scan flush and pattern, BIST through the TAP, power-up from 12 random starts, four-state, skew, TopMetal2 spacing and BIST drop on the release 1.2 netlist; the power-up failure of release 1.0 with the release 1.1 bench; the release 1.2 bench failing on the release 1.1 netlist; the netlist delta |
| `make handoff-1.2 RUN=name` | the hand-off views, pad table and manifest of release 1.2 under `build/handoff-1.2/` |
| `make bench`, `make signoff-function` | revision B: lock, design and bench, and with coverage and mutants (`build/signoff/function-b`) |
| `make b-synth`, `make b-budgets`, `make b-mapping-trial` | revision B's synthesis (the transform alone, then the chip with it held), the transform's port budgets from the chip's paths, and the trial with one constant changed outside the transform |
| `make b-place`, `make b-global-route`, `make b-check-floorplan`, `make b-halos`, `make b-picture` | revision B's floorplan, grid, placement with scan and global route, and its checks |
| `make b-equivalence`, `make b-scan-sim`, `make b-four-state`, `make b-early` | on revision B's placed netlist: equivalence in two jobs, scan and four-state simulation, early sign-off |
| `make b-cts`, `make b-route`, `make b-trial`, `make b-skew`, `make b-trial-picture` | revision B's freeze trial: clock trees, global and detailed routing, timing on extracted wires in every mode, the released skew check under revision B's constraints, and the routed picture |
| `make b-trial-power`, `make b-place-power` | the sign-off's power check on the trial's routed layout with its tables by unit and class, and the placed estimate of the same netlist with that workload's activity |
| `make b-eco`, `make b-final`, `make b-gds` | revision B's closure: the ECO stage on the routed database, the final database with extracted timing, the sealed and filled GDS and the picture `doc/layout-b.png` (spare groups are placed in the clock-tree stage, `make b-cts`) |
| `make b-own-checks`, `make b-test-own-checks`, `make b-test-own-checks-final` | revision B's own checks on the final database (`B_CHECK_STAGE=route` for the trial): floorplan with the notch, pad sides and signal layers, utilization by cell class, chains, skew, TopMetal2 spacing, the pad ring by the kit's DRC decks with the pad cells whole (`make b-check-pad-ring`, about 30 min on 7 cores; `make b-test-pad-ring` on a via array, two cuts in a cell of their own and a cut under a bond pad's opening, drawn), scan, four-state, power-up and memory-test simulations, the memory test's drop; and their failing runs on bad inputs |
| `make b-handoff RUN=name`, `make b-handoff-manifest RUN=name` | revision B's hand-off views and manifest under `build/b/handoff/` (`B_HANDOFF_STAGE=route` for the trial) |
| `make b-layout-docs RUN=name`, `make b-crossing-hold` | the test description, scan chain description and pad table in `doc/` from revision B's final layout; the worst hold in scan capture on the out_reader and out_copy crossings (`CROSSING_LAYOUT=` reads another final folder) |
| `make candidate-sim` | the candidate's radix8, map_rewrite, frame_hold and maps runs in the simulator on `rtl/` |
| `make bench-candidate`, `make signoff-function-candidate`, `make gatesim-candidate`, `make bench-additions-candidate` | the candidate top testbench (`tb/candidate/`): its runs, coverage and mutants with no extra testbench, gate simulation on both netlists, and the check that it only adds to the locked bench |
| `make rtl-freeze-b`, `make test-rtl-freeze-b` | `rtl/` against revision B's frozen list, and that check failing on a changed, missing and added file |
| `make b-credit`, `make b-baseline`, `make enable-duty`, `make enable-duty-gated`, `make gated-share` | each change's area from its own cones against the baseline, the enable duty table (RTL before gating) and the gated RTL's table of clock gates, and the share of flops behind a gate |
| `make bench-1.0`, `make bench-1.1`, `make bench-1.2` | the top-level testbench through the sign-off command, on the frozen RTL and on the release 1.1 and 1.2 copies |
| `make release-rebuild` | the released layouts rebuilt and compared with their manifests, without the sign-off (`GDS_BEFORE=path` adds the 1.2 GDS shape compare) |
| `make release-inputs`, `make release-inputs-list` | the inputs of the released rules against `releases/inputs.sha256`, and the list written again |
| `make main-synth`, `make main-area`, `make main-power` | the main line's synthesis, its area by unit and kind, and workload power by unit and class from a release 1.2 sign-off run (`POWER_RUN=`) |
| `make test-bench-identity`, `make bench-list` | the bench given release 1.2's IDCODE and VERSION, which must fail at those reads alone; the run list against design.json |
| `make unit-benches`, `make mapping-trial` | the unit testbenches in `tests/unit/`; the trial of building the transform apart |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the sign-off of one release, as recorded for it; for release 1.2 with the cone check of its reference and its own checks (OPEN on the listed equivalence row, and make ends with an error after the cone check's known failure) |
| `make prove-tap-start`, `make prove-mutant` | the start proof of release 1.1 and the proof that the surviving mutant changes no output |

Each stage of the flow saves its database under `build/` and runs again
only when the content of its inputs changes.

## Tools

The project needs `signoff`, the sign-off command, whose SIGNOFF PASS alone
signs the design off; the team's synthesis, layout, simulation and
equivalence tools, whose versions, commands and steps are in
[tools/README.rst](tools/README.rst); OpenROAD, KLayout with Python, Yosys
with SymbiYosys, Verilator, Python 3 with NumPy and GNU make; and the IHP
SG13G2 PDK under `$PDK_ROOT`.

## Documents

[Specification](doc/specification.rst), [interface](doc/interface.rst),
[implementation plan](doc/plan.rst), [unit interfaces](doc/units.rst),
[sustained set](doc/sustained_set.rst),
[integration notes](doc/integration.rst), [pad table](doc/pads.rst),
[test](doc/test.rst), [scan chains](doc/scan_chains.rst),
[design review](doc/design_review.rst),
[release history](doc/releases.rst), the [run records](runs/), the
[testbench](tb/README.rst), the [extra testbench](tests/extra/README.rst)
and the [unit testbenches](tests/unit/README.rst).
