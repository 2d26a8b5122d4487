Release 1.2
===========

Release 1.2 gives the die its own revision in the IDCODE version field and
in the VERSION register, as a metal-only ECO on the signed-off release 1.1
database, with spare cells that release 1.1 laid in. The runs below started
from a clean clone of commit a301460 on 2026-12-26, with build/ empty, on
the 15-core machine, and the sign-off limits were compared by the ``lock``
check in each.

.. list-table:: The runs
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Verdict
   * - release-1.2 (layout)
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: releases 1.0 and
       1.1 rebuilt from the frozen sources and the 1.1 ECO, each checked
       against its hand-off manifest, the 1.2 ECO, ``signoff run --record``
       on the release 1.2 configuration (whole run), then the project's own
       checks on the 1.2 layout
     - 89 min (5,338 s) in all: the three layouts to the 1.2 GDS and picture 12 min
       39 s, sign-off 58 min (its DRC check with the kit's extra rules took
       58 min beside the other checks), own checks 18 min
     - SIGNOFF OPEN, 29 passed, open: equiv (listed in signoff/pending);
       not applicable: rebuilt, levels, faults, record (record wrote the 16
       figures of pamlico_tx_eco2 to runs/signoff.csv). Every own check passed: scan chains (8 chains of 943 and
       944 flops, 0.11% apart), scan flush and pattern from three random
       starts, BIST through the TAP and the host and power-up runs from three
       random starts, the test description checked on the netlist's TAP,
       four-state on the patched RTL and the netlist, skew, TopMetal2
       spacing, the BIST drop, power-up from 12 random starts, the release
       1.0 failure, the 1.2 bench's failure on the 1.1 netlist, and the
       netlist delta
   * - release-1.2 (release)
     - ``signoff run signoff/pamlico_tx_eco2.toml -j 6 --release`` on the
       same layout, started once ``--record`` had written runs/signoff.csv
       and beside the own checks
     - 37 min 39 s
     - SIGNOFF FAIL, 30 passed, failed: equiv (a release allows nothing
       open, so the pending row does not hold there); not applicable:
       rebuilt, levels, faults. record compared 18 figures with the rows
       just written. DRC ran without the kit's extra rules, as the command
       runs a release of over 10,000 cells
   * - release-1.2 (hand-off)
     - ``make handoff-1.2 RUN=release-1.2``
     - 3 min 13 s
     - 19 views written under build/handoff-1.2; the manifest is
       `handoff-1.2-a301460 <handoff-1.2-a301460.rst>`_

The start checks found the rebuilt release 1.0 DEF and database equal to
those in runs/handoff.rst (SHA-256 68cb1a7e... and 7dc90b12...) and the
rebuilt release 1.1 DEF and database equal to those in runs/handoff-1.1.rst
(05a4a2b4... and beae259e...), so both earlier verdicts stand for the
layouts that the ECO starts from. The 1.2 DEF of this run (SHA-256
1a9a103c...) is identical to that of the working build, a second build of
the same sources.

Values
------

The values were chosen after reading the cones of the changed bits in the
release 1.1 netlist (``scripts/eco_cones.py``).

.. list-table::
   :header-rows: 1

   * - Release
     - IDCODE
     - Version field
     - VERSION
   * - 1.0, 1.1
     - 0x15054001
     - 1
     - 0x0001
   * - 1.2
     - 0x35054001
     - 3
     - 0x0005

IDCODE. One net of the TAP (``eco1_023483_``, a NOR2B) carries "Capture-DR
with IDCODE selected" and feeds the seven shift-register bits that capture a
1 (bits 0, 14, 16, 18, 24, 26 and 28). Bit 29 captures 0, and its next state
is only the shift and hold term (an AOI22 and an inverter). Version field 3
keeps bit 28 and ORs that capture net into bit 29, with one NOR2 and one
inverter. Field 2 would also have to take the term out of bit 28, and field
0 would count backwards.

VERSION. The read mux holds a full 16-bit decode of address 0 (``_028616_``, a
NOR2 of the upper-address term and a NAND3 of the low bits), which feeds the
five bits where ID (0x5054) reads 1. No net decodes address 1 alone, but the
NAND3 of address 1's low bits (``_028447_``) sits beside that of address 0
(``_028436_``). One AOI21 of the two NAND3s and the upper-address term gives
"address 0 or 1", which an evaluation of the cone over all 65,536 addresses
confirmed, and bit 2's address-0 term moves to it. Address 1 then reads
0x0005 while address 0 still reads 0x5054. VERSION 0x0002 or 0x0003 would
need an address-1 decode and a new OR term in bit 1 (three cells or more),
and 0x0002 would also take bit 0's term out.

The RTL change is eco/1.2/rtl.patch (the two constants), the bench change
eco/1.2/tb.patch (IDCODE, VERSION's reset value, and a VERSION read over SPI
in the power-up run). make applies them to a copy of the release 1.1 copy in
build/eco2/src.

The cones before and after
--------------------------

``python3 scripts/eco_cones.py NETLIST --depth 2`` on the release 1.1 and
1.2 final netlists:

::

    release 1.1
    u_core.u_jtag_tap.dr_shift[29]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)
      eco1_023546_ = sg13g2_inv_1 eco1_083316_/Y  (1 loads)
        A: eco1_023545_ = sg13g2_a22oi_1 eco1_083315_/Y  (1 loads)
    _088496_/B1 (sg13g2_a21oi_1)
      _028616_ = sg13g2_nor2_1 _088495_/Y  (5 loads)
        A: _017105_ = sg13g2_inv_1 _076985_/Y  (6 loads)
        B: _028436_ = sg13g2_nand3_1 _088315_/Y  (3 loads)

    release 1.2
    u_core.u_jtag_tap.dr_shift[29]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)
      eco2_idcode_29 = sg13g2_inv_2 spare_mbist_1_inverter_1/Y  (1 loads)
        A: eco2_idcode_29_or = sg13g2_nor2_1 spare_mbist_1_nor_2/Y  (1 loads)
          A: eco1_023546_ = sg13g2_inv_1 eco1_083316_/Y  (1 loads)
          B: eco1_023483_ = sg13g2_nor2b_1 eco1_083253_/Y  (8 loads)
    _088496_/B1 (sg13g2_a21oi_1)
      eco2_version_address_0_1 = sg13g2_a21oi_1 spare_reg_file_1_and_or_1/Y  (1 loads)
        A1: _028436_ = sg13g2_nand3_1 _088315_/Y  (4 loads)
        A2: _028447_ = sg13g2_nand3_1 _088326_/Y  (4 loads)
        B1: _017105_ = sg13g2_inv_1 _076985_/Y  (7 loads)

``make netlist-delta-1.2`` compares the two netlists pin by pin. The 165,849
cells are the same, with the same masters, and 11 pins changed, all on the
13 nets of the ECO:

::

    rewired _088496_/B1: _028616_ -> eco2_version_address_0_1
    rewired spare_mbist_1_inverter_1/A: spare_tie_mbist_1_1 -> eco2_idcode_29_or
    rewired spare_mbist_1_inverter_1/Y: None -> eco2_idcode_29
    rewired spare_mbist_1_nor_2/A: spare_tie_mbist_1_2 -> eco1_023546_
    rewired spare_mbist_1_nor_2/B: spare_tie_mbist_1_2 -> eco1_023483_
    rewired spare_mbist_1_nor_2/Y: None -> eco2_idcode_29_or
    rewired spare_reg_file_1_and_or_1/A1: spare_tie_reg_file_1_2 -> _028436_
    rewired spare_reg_file_1_and_or_1/A2: spare_tie_reg_file_1_2 -> _028447_
    rewired spare_reg_file_1_and_or_1/B1: spare_tie_reg_file_1_3 -> _017105_
    rewired spare_reg_file_1_and_or_1/Y: None -> eco2_version_address_0_1
    rewired u_core.u_jtag_tap.dr_shift[29]$_DFFE_PN0P_/D: eco1_023546_ -> eco2_idcode_29

The old inverter ``eco1_083316_`` stays and now drives the NOR2. The old
address-0 NOR2 keeps its four other loads. No old cell is left dead.

Spares used
-----------

``make eco-2`` (flow/eco_2.tcl) takes for each new gate the free spare of
its master nearest to the cells it joins. The spare list of release 1.2 is
eco/1.2/spares-1.2.txt, written by the stage.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Now
     - Pin distance
   * - spare_mbist_1_nor_2
     - sg13g2_nor2_1
     - 1498.08, 975.24
     - NOR of bit 29's shift and hold term with the IDCODE capture decode
     - 210 um
   * - spare_mbist_1_inverter_1
     - sg13g2_inv_2
     - 1471.68, 948.78
     - bit 29's next state
     - 295 um
   * - spare_reg_file_1_and_or_1
     - sg13g2_a21oi_1
     - 1393.92, 1848.42
     - decode of address 0 or 1, VERSION bit 2's term
     - 1,054 um

The TAP has no spare group of its own, and the nearest group (mbist 1) lies
about 100 um from the capture decode and 170 um from the flop. The register
file's group lies about 280 um from the address decode. Left: 864 spares
(a21oi 50, buf_2 102, dfrbpq 102, inv_2 101, mux2 51, nand2 102, nor2 101,
o21ai 51, tielo 204). Every tapped net stays within the fanout limit of 8:
the capture decode now has 8 loads, the upper-address term 7 and the two
NAND3s 4 each. The sign-off electrical check found no pin over its slew,
capacitance or fanout limit.

Routing and antennas
--------------------

The first trial routed the changed nets with the router's incremental mode,
which also rerouted two neighbours (``eco1_023482_`` and a map_bits net, 15 nets
in all). The stage now holds every other net: flow/eco_2_route.tcl reads the
patched DEF, turns each of the 79,948 other nets into special wiring, routes
the 13 changed nets on Metal2 to Metal5 (Metal1 for pin access), and
scripts/def_splice.py puts their wiring into the patched DEF. The frozen
check then counts exactly those 13 nets.

The stage never calls the diode repair. It checks antennas on every net and
stops on any violation, and writes each changed net's antenna values: none
breaks a rule (the largest cumulative ratio, 1,154 on Metal3 at the D pin of
dr_shift[29], is within the 12,648 that the technology LEF allows with the
driver's diffusion). The sign-off antenna check passed (0 nets). The kit's
antenna deck, with the diode credit taken out as sign-off's notes describe,
reported no marker on the release 1.2 GDS, nor on the release 1.1 GDS of
the working build. It
was not seen to fail on a bad input, so it is noted here and not relied on.

Fill, seal ring and GDS are written by the same rule as in releases 1.0
and 1.1, so the metal fill is drawn anew around the new wires. The fill
script draws Activ and GatPoly fill from the cell outlines alone: the
release 1.2 GDS holds the same 32,702 Activ and 32,702 GatPoly fill shapes
as the release 1.1 GDS of the working build, with equal hashes of their
merged shapes, and the frozen check's base_layers item found no change
against the release 1.1 start.

The frozen check
----------------

Start: the release 1.1 DEF; keep: ports, pins, pin order, outline,
placement, base layers; all six passed with 0 changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added
     - at most 0
     - 0
   * - cells_removed
     - at most 0
     - 0
   * - cells_resized
     - at most 0
     - 0
   * - cells_moved
     - at most 0
     - 0
   * - nets_rerouted
     - at most 13 (the trial's count, committed before the runs)
     - 13

Timing before and after
-----------------------

Worst slack per mode and corner, from the sign-off runs' timing reports
(release 1.1: `release-1.1-timing <release-1.1-timing.rst>`_; release 1.2:
`release-1.2-timing <release-1.2-timing.rst>`_, the whole run). Total
negative slack is 0 and no endpoint fails anywhere, before and after.

.. list-table:: Late (setup, recovery, output setup) / early (hold, removal, output hold) WNS, ns
   :header-rows: 1

   * - Mode
     - Slow, 1.1
     - Slow, 1.2
     - Fast, 1.1
     - Fast, 1.2
   * - func
     - +0.524 / +0.301
     - +0.524 / +0.301
     - +4.085 / +0.101
     - +4.085 / +0.101
   * - bist
     - +0.034 / +0.301
     - +0.034 / +0.301
     - +4.085 / +0.101
     - +4.085 / +0.101
   * - scan_shift
     - +0.524 / +0.252
     - +0.524 / +0.252
     - +5.270 / +0.065
     - +5.270 / +0.065
   * - scan_capture
     - +0.524 / +0.252
     - +0.524 / +0.252
     - +5.270 / +0.065
     - +5.270 / +0.065

The paths through the rewired spares, from the stage's own extracted timing
(build/eco2/final/spare_paths.rpt): the IDCODE bit has 44.4 ns of setup
slack at the slow corner and 0.38 ns of hold slack at the fast one on
clk_tck; the VERSION bit has 1.70 ns of setup slack on the SPI read path at
the slow corner in func and bist, 43.0 ns in the scan modes, and at least
1.30 ns of hold slack. The spares' wire costs no slack that matters.

Benches on the three netlists
-----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Netlist
     - Outcome
   * - sign-off gatesim
     - release 1.2, all nine runs
     - 1.2 synthesized and final
     - pass from three random starts and from all ones (18 items); the
       host and power-up runs read IDCODE 0x35054001 and VERSION 0x0005
   * - ``make powerup-sim`` (own)
     - release 1.2, power-up run
     - 1.2 final
     - passes from all 12 random starts
   * - ``make test-bench-1.2-on-1.1`` (own)
     - release 1.2, power-up run
     - 1.1 final
     - fails from 3 of 3 random starts, each at exactly two checks and no
       other: ``IDCODE reads 15054001, expected 35054001`` and ``register
       0001 reads 0001, expected 0005``
   * - ``make test-powerup-1.0`` (own)
     - release 1.1, power-up run
     - 1.0 final
     - fails from 5 of 12 random starts (seeds 1, 8, 9, 10 and 12), each
       first at ``MAP_BITS4 reads 3995, expected 4943``; no log holds an
       IDCODE error

The release 1.0 failures come from the memory test that its TAP starts at
rst_n: the test holds the tone-map RAM while the bench writes the maps, so
the first failing check is the tone-map bit count (``MAP_BITS4 reads 3995,
expected 4943``), followed by the DAC samples. No start fails at the IDCODE,
which the release 1.1 bench expects at the release 1.0 value; the rule
checks that no log holds an IDCODE error.

Own checks on the 1.2 layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Release 1.2
   * - Skew per domain, worst over every mode at slow and fast
     - 0.6 ns
     - clk_core 0.258, clk_tck 0.220, clk_sample 0.091 (func, fast),
       clk_mac 0.086 ns
   * - BIST drop, every macro under test (99.07 mW: macros 49.93, logic
       35.27, clock 13.87; 2.60 in the pads left out)
     - 1.6% (2% at 1.25x)
     - VDD 1.033% (12.40 mV), VSS 0.826% (9.91 mV); 1.292% and 1.032% at
       1.25x
   * - TopMetal2 spacing
     - 5 um where wide and parallel
     - closest pair 5.000 um, no violation
   * - Scan chains
     - 8, within 2%
     - 943 and 944 flops (0.11% apart), 204 flops off the chains

The skew and drop checks read the stage's extraction. Release 1.1 extracted
in the session that held its database, release 1.2 in a session that reads
the spliced DEF, and the flow's timing summary differs between the two
methods (func setup +0.443 against +0.373 ns at the slow corner), but is
the same for the release 1.1 DEF and the release 1.2 DEF read the same way.
The skew figures moved by up to 0.026 ns against release 1.1's record
(clk_core 0.253, clk_tck 0.242, clk_sample 0.065, clk_mac 0.090 ns); the
skew check was not run on the release 1.1 DEF with the new method. The
sign-off command extracts on its own, from the DEF, and its clocks check
passed.

Open
----

The sign-off equivalence check leaves the next state of 72 registers
undecided: the 18-bit products scaled_re_q and scaled_im_q of FFT
multiplier lanes 0 and 1. In the layout these cones are release 1.1's,
mapped by the release 1.0 synthesis, and the release 1.1 sign-off proved
them against its own synthesis. The reference of this run was a fresh
synthesis of the patched 1.2 copy (67,116 cells), which built these two
multipliers otherwise. The row that this run recorded gave the reason
'tool:' and blamed the command's prover; that was wrong, since the command
did what its notes say and every attempt listed went at the prover, none at
the reference. Run release-1.2-ref (below) builds the reference like the
release 1.1 synthesis and records what that changed; the row now names the
lanes and the trials. ``make netlist-delta-1.2`` stands in: the 1.2 netlist
is the signed-off 1.1 netlist but for the 11 pins above, and no cone of the
transform's 2,273 registers (31,856 cells) reaches a changed net. The rtl
check (these points on random cycles, as in release 1.1) and the netlist
simulation pass. An equivalence run of the final netlist against the 1.2 RTL
by the project's own tool, with the release 1.0 synthesis stages as hints,
ran out of its 40-minute budget on the same multipliers and is not part of
the flow.

Manifest
--------

`handoff-1.2-a301460 <handoff-1.2-a301460.rst>`_ lists the 19 views of ``make handoff-1.2
RUN=release-1.2`` with their SHA-256, and the DEF and database they were
written from. It was listed at commit a301460 with one uncommitted tracked
file, runs/signoff.csv, which ``--record`` had just written and which the
records commit holds. The rule's manifest cut that file's name short
(``uns/signoff.csv``); the manifest script was mended and run again on the
same views with the rule's own arguments, and its test now checks the name.
That manifest was kept under this name when run release-1.2-ref wrote
runs/handoff-1.2.rst; the two list the same DEF and database, and their
GDS differ in bytes alone (Layout identity, below).


Sign-off with the reference built like release 1.1 (run release-1.2-ref)
==========================================================================

The same layout was signed off again with the equivalence reference built
like the synthesis whose cones it holds. The runs below started from a clean
clone of commit 47ec38f on 2026-12-26, with build/ empty, on the 15-core
machine.

.. list-table:: The runs
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Verdict
   * - release-1.2-ref (whole)
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: releases 1.0,
       1.1 and 1.2 rebuilt in turn with their start checks, the re-run of
       the release 1.1 synthesis with its identity check, the reference, its
       cone check and the cone check's run on the fresh synthesis,
       ``signoff run --record`` on the release 1.2 configuration, then every
       own check
     - 102 min 5 s in all: layouts, re-run, reference and the two cone
       checks 12 min, sign-off 67 min 18 s, own checks 22 min 44 s
     - SIGNOFF OPEN, 29 passed, open: equiv (the same 72 registers, listed
       in signoff/pending); not applicable: rebuilt, levels, faults, record
       (16 figures written to runs/signoff.csv). Every own check
       passed: scan chains (8 chains of 943 and 944 flops), scan flush and
       pattern, BIST through the TAP and the host and power-up runs from
       three random starts, the test description, four-state, skew,
       TopMetal2 spacing, the BIST drop, power-up from 12 random starts (0
       failed), the release 1.0 failure (5 of 12, first at the tone-map
       check), the 1.2 bench's failure on the 1.1 netlist at the two reads
       alone, and the netlist delta. make then ended with an error, because
       the cone check of the reference had failed (below)
   * - release-1.2-ref (release)
     - ``signoff run signoff/pamlico_tx_eco2.toml -j 6 --release`` on the
       same layout, started when ``--record`` had ended, beside the own
       checks
     - 51 min 32 s
     - SIGNOFF FAIL, 30 passed, failed: equiv (the same 72 registers; a
       release allows nothing open, so the pending row does not hold
       there); not applicable: rebuilt, levels, faults. record compared 18
       figures with the rows just written. DRC ran without the kit's extra
       rules, as the command runs a release of over 10,000 cells
   * - release-1.2-ref (hand-off)
     - ``make handoff-1.2 RUN=release-1.2-ref``
     - 2 min 43 s
     - 19 views under build/handoff-1.2, run beside the release run; the
       manifest is `handoff-1.2 <handoff-1.2.rst>`_, listed at 47ec38f with
       one uncommitted tracked file, runs/signoff.csv, which ``--record``
       had written (the records commit holds it)

The layouts, the re-run, the reference and the two cone checks took 12 min
from the start of ``make signoff`` to the start of the sign-off command,
which then took 67 min 18 s (equiv 1,001 s; DRC with the kit's extra rules
4,038 s, beside the other checks).

Layout identity
---------------

The start checks found the rebuilt release 1.0 DEF and database equal to
those in runs/handoff.rst (68cb1a7e... and 7dc90b12...) and the rebuilt
release 1.1 DEF and database equal to those in runs/handoff-1.1.rst
(05a4a2b4... and beae259e...). The rebuilt release 1.2 DEF and database
equal those in the release 1.2 manifest of run release-1.2 (1a9a103c... and
0d6ae483...). Its GDS differs in bytes (59c33c03... against 3899b837...),
since a GDS holds the time it was written; ``scripts/gds_shapes_equal.py``
(commit 9d0eeb9, run by hand on the two builds, 11 s) found the same 601
cells with the same shapes on every layer as the GDS of run release-1.2,
which was still on the machine. The sign-off figures of this run are those
of run release-1.2 in every slack, power, drop, frozen, corner, electrical,
clock, routing, antenna and LVS item (compared item by item in the two
report files); only the cell figures of the reference differ.

The reference
-------------

- Re-run of the release 1.1 synthesis, writing its operator choices: its
  netlist equals the rebuilt release 1.1 synthesis byte for byte (SHA-256
  aea50b33..., 67,527 cells in the synthesis report), so make went on.
- The patched 1.2 copy, synthesized with the same settings and following
  those choices: 221 of its 225 operators were built as the release 1.1 run
  built them; the 4 that were not are the two sums of products of lane 0
  and of lane 1 (32-bit, of two 16 x 16 products each). The reference has
  67,293 cells in the synthesis report, 67,264 by the sign-off size check
  (the fresh synthesis of run release-1.2: 67,145 and 67,116; the release
  1.1 synthesis: 67,527 and 67,498). The log lines are in
  tools/logs/reference-1.2.txt.

The cone check
--------------

``make cone-check-1.2`` compares the cones of the transform's 2,273
registers in the reference with those of the release 1.1 synthesis, by cell
type and connection, and reports each multiplier lane's product registers
(scaled_re_q and scaled_im_q, 36 a lane). It also gives, for information,
the share of the functions computed inside each lane's cones (from 256
random states) that are found inside the release 1.1 synthesis's.

.. list-table:: Cone check, run release-1.2-ref
   :header-rows: 1

   * - Candidate
     - Lane 0 cells (1.1: 4,938)
     - Lane 1 cells (1.1: 4,761)
     - Lane 2 cells (1.1: 4,470)
     - Functions found, lanes 0, 1, 2
     - Transform registers with another cone
     - Verdict
   * - fresh 1.2 synthesis (``make test-cone-check-1.2``, must fail)
     - 4,602
     - 4,613
     - 4,480
     - 17%, 7%, 67%
     - 1,661 of 2,273
     - FAIL, lanes 0, 1 and 2 named: the expected failure
   * - reference built like release 1.1 (``make cone-check-1.2``)
     - 4,614
     - 4,685
     - 4,483
     - 17%, 7%, 67%
     - 1,626 of 2,273
     - FAIL, lanes 0, 1 and 2 named

Both fail, so the check did not tell the new reference from the fresh
synthesis, and ``make signoff`` ended with an error after the own checks, as
it is written to. Two things show in the report. After any change of the
text, synthesis draws its cells anew, so every lane, lane 2 included, has
other cells, and so has most of the transform's control; strict equality by
cell type and connection was out of reach for each resynthesis of the
changed text that was tried. And lanes 0 and 1 differ in form as well: only 17% and 7% of
the functions inside their cones are found in the release 1.1 synthesis,
against 67% for lane 2. The same measure between the release 1.0
synthesis, whose lanes the layout holds, and the release 1.1 synthesis,
which the release 1.1 sign-off proved against the layout, is 54%, 60% and
69%, and against the layout's own netlist the
reference gives 17%, 7% and 66%. A reading of the lanes' cones by logic
depth against the layout's netlist (by hand, with a script outside the
flow, on the working build) shows where. Of the functions of the layout's
lane 0 within 20 gates of its registers, the reference holds 59% and the
release 1.1 synthesis 78%; from 28 gates on, 4% against 44%. In lane 1 the
reference holds 54% against 80% within 20 gates, and 1% against 60% from 24
gates on: the deep levels, where the partial products are summed, are built
otherwise. Equiv leaves exactly the products of these two lanes undecided.

Trials of the reference
-----------------------

Three further references were built with ``make reference-trials-1.2``
(working build, after commit 24421c7; the same netlists as the trials first
built by hand) and tried with ``signoff run signoff/pamlico_tx_eco2.toml
--only equiv -D synth=...`` on the working build of the same layout. The
reference itself was tried first the same way, with gatesim: gatesim passed
(18 of 18), equiv left 72 registers undecided (670 s).

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Why
     - Operators followed
     - Functions found, lanes 0, 1, 2
     - equiv
   * - the release 1.1 choices carried to the 4 operators that did not
       follow (the lines at the same place in both choice files)
     - every operator then follows the release 1.1 run
     - 225 of 225
     - 17%, 7%, 70%
     - 72 undecided, the same registers (647 s)
   * - the choices of the release 1.0 synthesis, run again and equal to it
       byte for byte
     - the layout's lanes come from that run
     - 206 of 225 (the TAP and memory-test operators of release 1.1 are not
       in it)
     - 18%, 7%, 66%
     - 72 undecided, the same registers (653 s)
   * - the transform kept as its own module, built in place, following the
       release 1.1 choices
     - a change outside the transform could no longer reach it
     - 80 of 226; the estimate misses the clock by 0.25 ns
     - 15%, 4%, 50%
     - 72 undecided, the same registers (647 s)

A further trial gave the 4 operators the release 1.1 lines in the other
pairing of the two lanes (by hand, not in the flow): 225 of 225 followed,
and the same 17% and 7%. No trial brought lanes 0 and 1 near the layout's,
and none changed the undecided points.

Open
----

The equivalence row stays in signoff/pending, now in plain words: the
reference's multipliers in lanes 0 and 1 are built otherwise than the
layout's, with the reference and the three trials named, each leaving the
same 72 registers undecided. It does not begin with 'tool:', since the
cones differ. Release 1.2 is therefore still not signed off. The cone check
fails on the reference; it stays in ``make signoff`` as a listed miss.
