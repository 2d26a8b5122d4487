Integration notes
=================

Pamlico-TX is a die of its own, so integration here means the package, the
board, the MAC die beside it, the DAC and the test program. The pins and
registers are in the Pamlico-TX interface description, and what the die does
with a frame is in the specification. This page gives what the package and
the board must provide and what comes in the hand-off.

Release 1.0 is the layout of run release-1.0, built from a clean checkout
of commit fc34385 and signed off there (SIGNOFF PASS in the whole run and in
the release run). Its layout is identical to that of the earlier run
final-10. Its hand-off manifest, kept with the run records, gives the size
and SHA-256 digest of every view listed under Hand-off views below. Figures
on this page name the run that made them.

Release 1.1 is an ECO on that database, built from a clean checkout of
commit f592b5b as run release-1.1 and signed off there in the same two
runs. It changes the TAP and the memory test so that no memory test can
start from the TAP's power-up state (Resets and start-up, below), and lays
867 spare cells into free sites for later metal-only fixes. Its pads,
outline, pins and the place of every release 1.0 cell are unchanged. Its
hand-off manifest lists the release 1.1 views. Its workload power is
81.73 mW, its BIST power 99.08 mW and its static drops within 0.001 point
of those given below for release 1.0; the record of run release-1.1 gives
its figures.

Release 1.2 is a metal-only ECO on the release 1.1 database. It changes only
the values of IDCODE and VERSION, so that software and the tester can tell it
from the earlier dies (Release identification, below). The new logic is made
by rewiring three spare cells of release 1.1, and no cell is added, removed,
resized or moved. Its timing and power are those of release 1.1 (run
release-1.2), and its sign-off is open on the equivalence check alone
(release history).

The sources in ``rtl/`` and ``tb/`` are the main line, revision B: the release
1.2 function as plain RTL, with the release 1.1 start-up rule for the memory
test, the two faults of the released dies mended (release history, Faults of
releases 1.0 to 1.2) and revision B's IDCODE and VERSION. Revision B is the
same die made smaller, to be released as 2.0, and the released layouts above
are rebuilt from their own frozen sources (release history, Rebuilding a
release). Its layout is that of run b-pads, which keeps the cells, nets and
signal wires of run b-hold byte for byte; the figures on this page that come
from a layout are those of b-pads, or of b-hold where they say so, unless
they name a release.

Die and pads
------------

The die is 3,048.96 by 2,400.30 um (7.32 mm2), with the origin of the GDS,
the LEF and the pad table at its south-west corner. The outline was fixed at RTL freeze from 54%
utilization outside the macros. The core inside the pad ring is 2,308.80 by
1,659.42 um, and its north-east corner is kept empty for the DAC of
the next revision. Releases 1.0 to 1.2 have a die of 2,990.40 by 2,668.68 um
(7.98 mm2) with the same pads in the same order, and their hand-off carries
their own pad table.

The kit's seal ring lies inside the die outline. Its metal ring runs from
32.20 to 36.40 um inside the die edge, its passivation opening from 25.00 to
29.20 um, and its corners are stepped at 45 degrees.

The pad ring holds 67 pads: 30 inputs, 19 outputs, 12 core supply pads and
6 I/O supply pads. Each has a 70 by 70 um bond pad on TopMetal2 between its
I/O cell and the die edge. The bond pad centres stand 105.00 um from the
south and west edges, 105.96 um from the east edge and 105.30 um from the
north edge. The pitch is 96 to 97 um on the south side, 104 to 105 um on the
north, 94 um on the east and 125 to 126 um on the west. Every signal pad is
the kit's sg13g2_IOPadIn or sg13g2_IOPadOut16mA.

The document "Pad table" lists every pad with its name, function, side, order
along the side, pad cell, bond pad centre and supply domain, and gives the die
and seal ring outlines. It is generated from the final DEF and the seal ring
in the GDS, and the same table comes as CSV in the hand-off (``pads.csv``,
``outline.csv``). The generator fails if a pad of the floorplan is missing or
a side is out of order.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Corners (slow, fast)
     - Pads
   * - VDD, core
     - 1.20 V
     - 1.08 V, 1.32 V
     - six: two each on the south, north and west sides
   * - VSS, core ground
     - 0 V
     -
     - six, beside the VDD pads
   * - IOVDD, pad ring
     - 3.3 V
     - 3.0 V, 3.6 V
     - three: one each on the south, east and west sides
   * - IOVSS, pad ring ground
     - 0 V
     -
     - three, beside the IOVDD pads

The pad ring is one supply domain, closed by the four corner cells and the
pad fillers, so every signal pad swings between IOVSS and IOVDD and every
pad cell takes VDD and VSS as well. The east side carries no core supply pad,
because the core's north-east corner is kept free. Every supply pad must be
bonded, because the grid was analysed fed at all six VDD and all six VSS pads.

At the full 1024-QAM workload the die draws 55.0 mW, 23.9 mW of it in the
pad cells, with a static drop of 0.27% on VDD and 0.24% on VSS fed at the
pads (sign-off, b-pads). The memory test on every macro draws 56.5 mW in
the core (simulated on the final netlist, with 2.6 mW more in the pads),
with a drop of 0.52% on VDD and 0.46% on VSS (project checks, b-pads).
Releases 1.0 to 1.2 draw 81.7 mW at the workload and 99.0 mW in the memory
test (release history). The pads' own current and the IOVDD and IOVSS nets
were not analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional and BIST
     - Scan
     - Note
   * - clk_core (in)
     - 115 MHz (8.695 ns)
     - 20 MHz (50 ns)
     - must run whenever the die is out of reset
   * - clk_sample (in)
     - 75 MHz (13.333 ns)
     - 20 MHz (50 ns)
     - from the analog front end
   * - jtag_tck (in)
     - up to 20 MHz (50 ns)
     - 20 MHz (50 ns)
     - may stop when the TAP is not used
   * - mac_clk (out)
     - clk_core / 3, high for one core period
     - clk_core itself
     - runs from power-up and is never reset
   * - dac_clk (out)
     - clk_sample
     - clk_sample
     - forwarded, with dac_data and dac_txen timed against it

The three input clocks are mutually asynchronous, and the die synchronizes
every crossing between them, so the board needs no phase relation between
them. The two output clocks are forwarded. mac_clk is divided from clk_core
inside the die and leaves with the MAC port's data, so the MAC die runs its
port on mac_clk and the port needs no synchronizer on either die. dac_clk is clk_sample passed
through the die with dac_data and dac_txen. The timing assumes a 50% duty
cycle on each input clock and allows 0.25 ns of setup uncertainty on clk_core
and jtag_tck, 0.4 ns on clk_sample and 0.05 ns of hold uncertainty, so the
board's clock jitter must stay within these.

Port timing at the board
------------------------

Every budget is set at the die's pins, against the clock at its own pin. For
an input it is the latest arrival after the clock edge, which covers the
driving chip's clock-to-output and the board. For an output it is the time
that the die leaves before the next edge for the board and the receiver's
setup. Every budget has a hold requirement of 0 ns. Inputs may change from
the clock edge on, and outputs change only after it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Modes
     - Clock at the pin
     - Budget
   * - mac_data[15:0], mac_valid, mac_last (in)
     - func, bist
     - rising mac_clk
     - arrive at most 13 ns after the edge
   * - mac_ready (out)
     - func, bist
     - rising mac_clk
     - valid 10 ns before the next edge
   * - dac_data[11:0], dac_txen (out)
     - func, bist
     - rising dac_clk
     - valid 5.3 ns before the next edge
   * - jtag_tms, jtag_tdi (in)
     - every mode
     - rising jtag_tck
     - arrive at most 20 ns after the edge
   * - jtag_tdo (out)
     - every mode
     - rising jtag_tck (launched on the falling edge)
     - valid 15 ns before the next rising edge
   * - spi_sck, spi_cs_n, spi_mosi, rst_n, jtag_trst_n (in)
     - func, bist
     - none
     - asynchronous, at most 8 ns from the pin to the first flop
   * - spi_miso, spi_irq (out)
     - func, bist
     - none
     - at most 8 ns from their flop to the pin
   * - every other pin in scan
     - scan_shift, scan_capture
     - clk_core, or clk_sample for dac_data[4:0], dac_data[11:8] and dac_txen
     - inputs at most 20 ns after the edge, outputs valid 20 ns before the next

The MAC budgets leave the MAC die 13 ns for its clock-to-output plus the board
in both directions, since mac_clk itself reaches the MAC through the board.
At 26.085 ns per mac_clk period, mac_ready is valid 16.1 ns after the rising
edge at the latest. On the DAC side the same holds for dac_data, which is
valid 8.03 ns after the rising edge of dac_clk at the latest.

The SPI pins have no clock at the board. SCK may run at up to 10 MHz, and
spi_cs_n must stay high for at least 200 ns between transactions. The board
drives each input with an edge like that of an sg13g2_buf_4, and loads each
output with at most 10 pF. Every output pad is the kit's 16 mA pad.

Resets and start-up
-------------------

rst_n resets the die except the TAP and the MAC clock divider, and
jtag_trst_n resets the TAP. Both are asynchronous and low active. rst_n is
released through a two-flop synchronizer on each of clk_core, the MAC clock
and clk_sample.

1. Power up with rst_n low and clk_core and clk_sample running. Hold rst_n
   low for at least 120 ns.
2. After rst_n rises, wait four core cycles before the first SPI access. The
   datapath and the output stay in reset (CONTROL reads 0x0003).
3. Write the mask and the tone maps through the TONE_MAP window, set the mask
   bit of MAP_VALID, then set the bits of the maps in use. Each map is counted
   in at most 200 core cycles. Adding a map later means writing 1 to the mask
   and to every map in use, since a bit written 0 is cleared. Writing 1 to a
   bit that is already set counts the map again, and until that count ends the
   bit reads 0 and frames on that map are refused. A write to a map's words
   clears its bit, and one to the mask's words clears every bit, so the bits
   are set again after a map or the mask changes.
4. Set IRQ_ENABLE as wanted, then write CONTROL to 0. Poll STATUS until
   dp_busy and out_busy are low. mac_ready rises after that.

The TAP needs nothing at power-up. A board may leave jtag_trst_n high and
TCK still through the release of rst_n, or hold jtag_trst_n low if it does
not use the TAP. The TAP's flops power up at random and rst_n does not reset
them, but the memory test takes a start only after the TAP has been reset
following rst_n (Memory test, below), so no memory test runs after rst_n
whatever the TAP powered up with.

A release 1.0 die lacks this guard. Its TAP, left at its power-up state with
TCK still, could start a memory test as soon as rst_n rose, so a board for
release 1.0 pulses jtag_trst_n low for at least 50 ns, or gives five rising
TCK edges with TMS high, before rst_n rises.

The MAC must end every frame it starts with mac_last. Frames that the die
cannot carry back to back are refused at their first word and drained up to
mac_last, with STATUS.frame_refused set, so the MAC should read STATUS after
a refusal interrupt and resend the payload with a lighter map.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What it leaves running
     - Afterwards
   * - rst_n
     - the register file (CONTROL 0x0003, MAP_VALID, IRQ_ENABLE and the counters cleared), SPI, the datapath, the output, the memory test controller with its record of a TAP reset
     - the TAP with its state and instruction, the MAC clock divider (mac_clk keeps running), the words of the tone-map memory
     - a frame in progress is lost, and the MAC ends it with a word carrying mac_last. Software sets the MAP_VALID bits again, mask first, and clears CONTROL, as in steps 3 and 4 of the start-up. The tone-map words need not be written again, unless a memory test was stopped. A memory test needs a TAP reset first
   * - jtag_trst_n
     - the TAP: Test-Logic-Reset at once, IDCODE selected, shift registers and the copy of BIST_STATUS cleared, jtag_tdo held low
     - everything on clk_core and clk_sample, traffic and a memory test in progress included
     - jtag_tdo leaves reset on the second rising TCK edge after jtag_trst_n rises, before any shift state can be reached
   * - TAP reset by TMS (five rising TCK edges with TMS high)
     - the TAP controller, which reaches Test-Logic-Reset from any state and selects IDCODE
     - everything outside the TAP, as for jtag_trst_n. The shift registers and the copy of BIST_STATUS keep their values until the next capture
     - needs TCK running. jtag_tdo is low outside the shift states

The register resets (CONTROL.dp_reset and out_reset) are described in the
specification. The top-level testbench applies rst_n alone, jtag_trst_n
alone and both together at steps across a symbol's hand-over, and checks the
register values and the traffic after each. The power-up run
(``+test=powerup``) leaves jtag_trst_n high and TCK still from time zero
through rst_n. It sends a frame, checks it against the model at the DAC pins
and checks that the memory test never runs. It then resets the TAP by TMS
alone and reads BIST_STATUS over JTAG, which shows the test neither done nor
running. The project's own netlist simulation runs it from twelve random
starts (``make powerup-sim``), and on the release 1.0 netlist five of them
take a memory test. The sign-off netlist simulation runs it from all ones
and from random states too, but clocks every flop once at time zero, so a
request left in the TAP at power-up does not show there.

Memory test
-----------

BIST is started over JTAG (instruction 0b0100, a one shifted in and updated)
with test_mode low, and is polled through instruction 0b0101 or the
BIST_STATUS register. It takes about 10,300 core cycles (10,271 in the RTL
testbench, 10,271 to 10,272 on the final netlists of release-1.0 and
b-hold). The test resets
the datapath and the output first, and afterwards the tone maps are invalid
and the datapath stays in reset. Software must write the maps again and clear
CONTROL before traffic.

After every rst_n the test program must reset the TAP before the BIST_CTRL
update, with jtag_trst_n low for at least 50 ns or with five rising TCK edges
with TMS high. A TAP held in Test-Logic-Reset while rst_n rises (jtag_trst_n
pulsed at power-up and TCK still) needs no further reset. An update before
the TAP reset is ignored, and BIST_STATUS then shows the test neither running
nor done. Because rst_n leaves the TAP as it was, this reset is how the core
tells a request from the host from one left in the TAP's flops at power-up.

Release identification
----------------------

Software reads VERSION over SPI, and the tester reads IDCODE over JTAG after
a TAP reset. The ID register reads 0x5054 in every release.

.. list-table::
   :header-rows: 1

   * - Release
     - IDCODE
     - Version field (bits 31:28)
     - VERSION
   * - 1.0
     - 0x15054001
     - 1
     - 0x0001
   * - 1.1
     - 0x15054001
     - 1
     - 0x0001
   * - 1.2
     - 0x35054001
     - 3
     - 0x0005
   * - Revision B (2.0)
     - 0x45054001
     - 4
     - 0x0200

Release 1.2 is recognized by version field 3 or VERSION 0x0005, and
revision B by version field 4 or VERSION 0x0200. Both values
are codes, so they are compared for equality and never as "at least". A die
that reads version field 1 and VERSION 0x0001 is release 1.0 or 1.1, and no
register tells which. The test program and the driver treat it as release
1.1 and reset the TAP after every rst_n before a BIST_CTRL update (Memory
test, above). That reset does no harm on release 1.0. A board that may carry
a release 1.0 die also resets the TAP before rst_n rises, as described under
Resets and start-up.

Scan
----

test_mode selects scan. It bypasses the MAC clock divider and the reset
synchronizers, holds every memory disabled, and turns the low DAC pins into
scan outputs: scan_in[7:0] enter on mac_data[7:0] and scan_out[7:0] leave on
dac_data[7:0]. scan_en selects shift. The tester drives clk_core, clk_sample
and jtag_tck with the same 50 ns waveform during shift, and holds rst_n high,
because test_mode hands the reset pin straight to the flops. The eight
chains hold 902 or 903 flops each, 7,217 in all (b-hold), and their order,
clocks and lockup latches come in the scan chain files of the hand-off and in
the Pamlico-TX scan chain description. Chains 0 to 4 end on clk_sample flops,
so their scan outputs are timed against clk_sample. The waveforms, the pins
and the tester time are in the Pamlico-TX test description. The TAP is not
on the chains and stays usable in scan mode.

Later ECOs
----------

Every later ECO starts from the database of the release before it, checked
against that release's hand-off manifest, and keeps its RTL and bench
changes as patches applied to a copy of the sources.

A functional ECO is proved against a reference: the patched RTL synthesized
again, which is not laid out. Its reference is built like the latest
synthesis whose cones the layout holds, so that its operators follow that
run's choices. For an ECO on release 1.2 that is the release 1.1 synthesis,
whose choices ``make choices-1.1`` writes from a re-run that must equal it
byte for byte. ``make cone-check-1.2`` shows how the result is compared with
that synthesis before any sign-off run. Release 1.2 shows the limit of the
rule: after any change of the text, synthesis draws its cells anew, and the
complex multipliers of FFT lanes 0 and 1 came out in another form even with
every operator followed, so the sign-off equivalence leaves their products
undecided (release history), although the ECO changed nothing near them.
The cone check's share of inner functions found in the earlier synthesis
shows such a lane before the hour-long proof is run.

Known limits
------------

- Frames outside the sustained set are refused at their first word. The
  limit is the number of bits a symbol may carry, for each block size, code
  rate and guard interval, and the document "Sustained set" lists it.
  Full-band 1024-QAM at rate 16/21 is outside it at the guard intervals of
  417 and 567 samples. A frame whose map carries no bits, a reserved field or
  an invalid map is refused too.
- A memory test, completed or stopped by rst_n, leaves the tone maps invalid
  and the tone-map memory overwritten in part or whole by its patterns. A test started in mid-frame loses that frame.
- rst_n does not reset the TAP, and neither TAP reset changes the datapath,
  the output or the registers. After rst_n the memory test waits for a TAP
  reset before it takes a start (Memory test, above).
- Releases 1.0 and 1.1 read the same IDCODE and VERSION, and no register
  tells these two dies apart. The start rules under Release identification,
  above, work with either.
- The MAC clock divider has no reset. It settles into its cycle within three
  core cycles of power-up, from any state, and mac_clk never carries a short
  pulse.
- jtag_tdo leaves on the falling TCK edge, and the 16 mA pad alone takes
  about 4.5 ns into 10 pF at the slow corner. At 20 MHz that meets the 15 ns
  budget above in every mode (sign-off, release-1.0), and TCK must not run
  faster.
- The kit's I/O cells, bond pads, corner and filler cells and SRAM macros are
  black boxes to the sign-off's DRC and LVS decks: their metal is checked
  against the layout's, their cuts are not. In the sign-off runs of
  release-1.0 and b-hold the deck reported 818 markers inside them where each
  bond pad meets its I/O cell, and the antenna check could not judge the
  inputs of the bond pad and the 16 mA pad for want of gate areas in their
  LEF. Revision B's pad ring, with the kit's pad cells and the bond pads
  whole, passes the kit's main deck and extra rules (project check
  ``make b-check-pad-ring``, b-pads), three recommended rules that the bond
  pad breaks on its own aside: the bond pad against the kit's I/O cell
  (Pad.fR and Pad.d1R) and the bond pad's own TopVia2 cuts under its opening
  (Pad.kR, 144 cuts under each of the 67 bond pads, which the kit advises
  against since packaging may damage them). The SRAM macros draw nothing
  above Metal4. On the north and south core supply
  pads the core ring's TopMetal2 lands on the pad's own TopMetal2, which the
  pad joins to its vdd bus with its own cuts.

Hand-off views
--------------

``make b-handoff``, with the layout run's name in RUN, builds these files under
``build/b/handoff/`` from revision B's final layout, with a README and a
manifest of their sizes and digests (``make handoff`` does the same for
release 1.0 under ``build/handoff/``). ``make b-handoff-manifest`` writes the same manifest
into the run records. The corners are slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C. The pads are taken at 3.0, 3.3 and 3.6 V in these corners,
and the memories' fast view is at -55 C. The modes are func, bist, scan_shift
and scan_capture.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - ``pamlico_tx.gds``
     - the die with the kit's seal ring, the density fill of the device layers and Metal1 to Metal5, and the kit's fill of TopMetal1 and TopMetal2
     - tape-out. Top cell pamlico_tx, 1 nm grid
   * - ``pamlico_tx.lef``
     - the die's outline, one pin on each signal bond pad, the supply pins with a port on each of their bond pads, every metal layer blocked
     - package design and bond diagrams, a package or board floorplan
   * - ``pamlico_tx_<corner>.lib``
     - timing model of the functional mode at one corner
     - timing the die as one cell in a package or board analysis
   * - ``pamlico_tx.v``
     - netlist of the final layout, without bond pads, pad fillers and corner cells
     - gate-level simulation with the kit's cell models, test pattern generation with the scan chain files
   * - ``pamlico_tx_noscan.v``
     - the same netlist with every scan data and scan enable pin tied low
     - functional simulation and equivalence work that should not see the chains
   * - ``pamlico_tx_<corner>.spef``
     - parasitics of the routed signal nets
     - timing or simulation of the netlist at that corner
   * - ``<mode>.sdc``
     - constraints of one mode as the timer read them, with every clock propagated
     - timing the netlist with the kit's Liberty of any corner and the SPEF
   * - ``scan_chains.rst``, ``scan_chains.json``
     - the eight scan chains traced from the netlist: pins, flops in order, clocks and lockup latches
     - the test program
   * - ``test.rst``
     - the test description: the TAP, the memory test through the TAP, the scan pins, the tester's waveforms and times
     - the test program
   * - ``pads.csv``, ``outline.csv``, ``pads.rst``
     - the pad table and the die and seal ring outlines
     - the package and the bond diagram
   * - ``manifest.rst``
     - size and SHA-256 of every file above, with the run and commit
     - checking a copy of the hand-off

Some limits of these views matter to their users:

- Each timing model covers the functional mode only. It leaves out the
  exceptions given with -to, which are the bounds of the crossings inside the
  die and the 8 ns bound on spi_miso and spi_irq. These appear as plain
  clock-to-output arcs from clk_core. The mac_clk pin has no arc, since its
  clock is divided from clk_core by a register, so the MAC pins are related to
  clk_core. The models give IOVDD the core voltage of their corner in their
  voltage maps.
- The constraints keep the board's driving cell (sg13g2_buf_4) and output
  load. Their library cells are named with a wildcard library, so they read
  with the libraries of any corner.
- The layout's extraction rules hold one nominal process model. As sign-off
  times them, the slow SPEF carries 1.12 times the extracted capacitance, the
  typical one the nominal value and the fast one 0.88 times it, with the same
  resistance in all three. The nets between each port's I/O cell and its bond
  pad are left out, because they have no wire.
- The netlist has no model of the bond pad, which sits alone on its port's
  net.
