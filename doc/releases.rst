Release history
===============

Pamlico-TX has three releases of the same die. The last of them passes
every check of the sign-off command but the equivalence check, which leaves
the products of two FFT multiplier lanes undecided because the reference
netlist builds those lanes otherwise than the layout holds them; it is not
signed off. Release 1.0 is the frozen RTL taken through the whole
flow. Each later release is an ECO on the database of the release before it,
so the outline, the pad ring and the pins stay as they were, and every cell
kept from the release before stays in its place. The RTL and the
testbenches of release 1.0 (commit 76748e1) are kept unchanged in
``releases/1.0/``, with its design file. An ECO keeps its changes to them as
patches in ``eco/``, which make applies to a copy of the sources.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - IDCODE
     - VERSION
     - Sign-off
   * - 1.0
     - fc34385
     - first release, RTL frozen at commit 76748e1
     - 0x15054001
     - 0x0001
     - SIGNOFF PASS, run release-1.0
   * - 1.1
     - f592b5b
     - no memory test from the TAP's power-up state, spare cells for later
       fixes
     - 0x15054001
     - 0x0001
     - SIGNOFF PASS, run release-1.1
   * - 1.2
     - a301460
     - IDCODE and VERSION tell it from the earlier dies, in metal only
     - 0x35054001
     - 0x0005
     - SIGNOFF OPEN (equiv), runs release-1.2 and release-1.2-ref

Rebuilding a release
--------------------

Every release is rebuilt from the main line. The locked limits are the only
locked files, and one lock serves every commit, so an older commit is not
checked out again to rebuild its release: ``make signoff-1.2`` on the main
line rebuilds releases 1.0, 1.1 and 1.2 and signs release 1.2 again. Each
synthesis of a release runs in a build folder of its own whose ``rtl/`` is a
copy of ``releases/1.0/rtl`` (patched for 1.1 and 1.2), so that the file
names, the include folder and the sustained-set header reach synthesis as
they did when the release was built. ``make release-rebuild`` runs the
rebuild chain alone and stops unless the release 1.0 synthesis equals the
one built before the sources moved, the release 1.0 and 1.1 databases equal
their manifests, the release 1.1 synthesis run again is equal byte for byte,
and the release 1.2 DEF and database equal runs/handoff-1.2.rst.
``releases/inputs.sha256`` lists every input that the released rules read
with its SHA-256, and ``make release-inputs`` (in CI) fails when one of them
changes or a file appears unlisted in ``releases/1.0`` or ``eco/``. Later
work writes what differs under new names and in its own build folders. The
chain passed on a clean clone of commit 94f3a61, after the sources moved and
before ``rtl/`` became the main line (run release-rebuild, record
main-line). From the main line at commit a98ee26, ``make signoff`` rebuilt
all three releases and signed release 1.2 again with the same result as run
release-1.2-ref: SIGNOFF OPEN on the equivalence check alone, every own
check passed (run release-1.2-main).

From revision B on, ``make signoff`` is revision B's sign-off. It rebuilds
releases 1.0 to 1.2 and compares them with their hand-off manifests (``make
release-rebuild``), builds revision B to its GDS, runs the sign-off command
on pamlico_tx_b with the flags given in SIGNOFF_FLAGS, and then runs
revision B's own checks. The own checks run even when the sign-off has
failed, and make then ends with an error. ``make signoff
SIGNOFF_FLAGS=--release`` is the release run of 2.0.

Release 1.2 is signed with ``make signoff-1.2``, which runs what ``make
signoff`` ran before revision B: the cone check of the release 1.2
reference, the sign-off of the release 1.2 configuration and the release 1.2
own checks. Its sign-off stays OPEN on the listed equivalence row
(pamlico_tx_eco2:equiv:registers), and its cone check fails as described
under Release 1.2, so make ends with an error after the own checks. Where
the runs below name ``make signoff``, they ran the rule of their own commit,
which for release 1.2 is now ``make signoff-1.2``.

The move changed one released input. The rule stood in
``flow/releases.mk``, and a release run of 2.0 through it could never have
passed (Design review, finding 33). The rule was renamed from ``signoff``
to ``signoff-1.2``, with its comment and its closing message, and nothing
else in the file changed. The list of released inputs was then renewed for
that file alone by ``make release-inputs-renew FILES=flow/releases.mk``,
which writes the file's new SHA-256 in its line and notes the renewal on the
list's second line. We did not write the whole list again with ``make
release-inputs-list``, because its patterns now also match 24 newer files of
revision B that no released rule reads. The released databases are
unaffected, since a rule's name is not an input of any database. No stage's
content stamp names ``flow/releases.mk``, and the rules that build the
released layouts are unchanged: from an empty build folder, ``make -n
release-rebuild eco-2 choices-1.1 handoff-1.2`` prints the same 291 lines
before and after the rename, and ``make -n signoff-1.2`` prints what ``make
-n signoff`` printed before, but for the rule's name. On the renewed list ``make release-inputs``
passes with 230 files, and it still fails when another listed file changes
(``make test-release-inputs``, and a changed ``flow/handoff.mk`` tried
once).

Release 1.0
-----------

Release 1.0 is commit fc34385 (fc34385ae2847b56cc492b373f566a9d1d1519fd).
Its layout is the RTL frozen at commit 76748e1, taken through synthesis,
floorplan, placement, clock trees, routing, the repair on extracted wires,
fill, seal ring and GDS. It was built from a clean clone of the commit on
2026-12-26 as run release-1.0, and its DEF and layout picture came out
identical to those of the earlier run final-10.

.. list-table:: Runs of release-1.0
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` with ``--record`` (whole run)
     - SIGNOFF PASS, 29 checks passed, and every own check passed
   * - ``signoff run --release`` on the same layout
     - SIGNOFF PASS, 30 checks passed, nothing open
   * - ``make handoff RUN=release-1.0``
     - 19 views, listed with their SHA-256 in the hand-off manifest of
       release-1.0

The main figures below are copied from the record of run release-1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
   * - Worst setup and hold
     - +0.034 ns (bist, slow), +0.066 ns (scan modes, fast)
   * - Total negative slack, failing endpoints
     - 0 ns and 0 in every mode and corner
   * - symbol_cycles, bist_cycles
     - 4,199 and 10,271 (bench); 10,271 to 10,272 on the final netlist
   * - Workload power and static drop
     - 81.69 mW, VDD 0.444%, VSS 0.3685%
   * - BIST power and static drop
     - 99.03 mW, VDD 1.033%, VSS 0.826%
   * - Cells
     - 67,603 after synthesis, 79,067 placed, 7,649 registers
   * - Die
     - 2,990.40 x 2,668.68 um (7,980,420.672 um2)
   * - Scan chains, skew
     - 8 chains of 943 and 944 flops; 0.252 ns worst skew
   * - DRC, LVS, antennas, router
     - clean
   * - DEF and database
     - SHA-256 68cb1a7e... and 7dc90b12..., as listed in its hand-off
       manifest

After the release a weakness was found by reading the RTL. rst_n does not
reset the TAP, whose flops power up at random, so a request flop at 1 (case
a) or a TAP powered up in Exit1-DR with BIST_CTRL selected and a 1 in its
shift register (case b) could start a memory test that overwrote the tone
maps. A board for a release 1.0 die therefore resets the TAP before rst_n
rises (Integration notes, Resets and start-up). Release 1.1 fixes the die.

To rebuild release 1.0, ``make final`` builds its database from the frozen
sources, ``make signoff-1.0`` builds and signs off that layout alone with
the own checks, and ``make handoff RUN=name`` writes its hand-off views.

Release 1.1
-----------

Release 1.1 is commit f592b5b (f592b5b6a3c3cfb0677d26f815ad98ac0f9617f1).
The records of its runs were committed after it. It was built from a clean
clone of the commit on 2026-12-26 as run release-1.1.

The change gives the TAP a Test-Logic-Reset flop that is part of its
controller state, so no power-up value can show Test-Logic-Reset falsely.
The memory test synchronizes that flop onto clk_core and takes a start only
after it has seen the TAP in Test-Logic-Reset since rst_n. After rst_n the
TAP must therefore pass through Test-Logic-Reset, for at least four core
cycles, before a BIST_CTRL update is taken (specification, Memory test).
Cases (a) and (b) of release 1.0 both end there. The ECO also lays 51 groups
of spare cells (1.00% of the logic) into free sites, so that later fixes can
be made in metal only. They are listed in ``eco/spares-1.1.txt``.

The RTL and testbench changes are ``eco/rtl.patch`` and ``eco/tb.patch``,
which make applies to a copy of the sources. ``make eco-1`` rebuilds the
release 1.0 database and stops unless its DEF and database equal those in
the release 1.0 hand-off manifest. It then synthesizes the patched copy,
copies the cones of the changed registers into the routed database, lays in
the spares with every release 1.0 cell locked, reroutes the nets they touch,
repairs only the patch's nets, and writes fill, seal ring and GDS. The ECO
has its own sign-off configuration, with the same locked limits, a frozen
table against the release 1.0 DEF, and goals on what the ECO may change.

.. list-table:: Runs of release-1.1
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` with ``--record`` (whole run)
     - SIGNOFF PASS, 30 checks passed, and every own check passed on the
       ECO layout. The start check found the rebuilt release 1.0 DEF and
       database equal to those in its manifest
   * - ``signoff run --release`` of the ECO configuration
     - SIGNOFF PASS, 31 checks passed, nothing open
   * - ``make handoff-1.1 RUN=release-1.1``
     - 19 views, listed with their SHA-256 in the hand-off manifest of
       release-1.1

Note that the release 1.1 hand-off manifest was listed at commit f592b5b
with uncommitted changes to three tracked files. The whole run writes three
tracked files itself (the sign-off figures, the test description and the
scan chain description), and the commit of the records holds those three.

The main figures below are copied from the record of run release-1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
   * - Worst setup and hold
     - +0.034 ns (bist, slow), +0.065 ns (scan modes, fast)
   * - Total negative slack, failing endpoints
     - 0 ns and 0 in every mode and corner
   * - Frozen check against the release 1.0 DEF
     - 1,123 cells added (227 patch, 867 spares, 29 repair), 258 removed,
       0 resized, 0 moved, 1,110 nets rerouted
   * - Spare cells
     - 51 groups, 867 cells, 11,474 um2 (1.00% of the logic)
   * - Power-up run from twelve random starts
     - 0 of 12 failed on the release 1.1 netlist, 5 of 12 on the release 1.0
       netlist
   * - Workload power and static drop
     - 81.73 mW, VDD 0.445%, VSS 0.369%
   * - BIST power and static drop
     - 99.08 mW, VDD 1.033%, VSS 0.826%
   * - Cells
     - 67,498 after synthesis of the patched RTL, 79,932 placed, 7,653
       registers
   * - Coverage, mutants
     - 98.2% of lines and 97.3% of branches; 100% of mutants (30 of 30) and
       95% of control mutants (19 of 20) caught
   * - DRC, LVS, antennas, router
     - clean

Release 1.1 reads the same IDCODE and VERSION as release 1.0, so a tester
or driver cannot tell the two dies apart. Release 1.2 was made for that.

To rebuild release 1.1, ``make eco-1`` builds its layout, ``make
signoff-1.1`` signs it off with the own checks, and ``make handoff-1.1
RUN=name`` writes its hand-off views.

Release 1.2
-----------

Release 1.2 is commit a301460 (a301460c2997d3bbd11a922e3dfecd7ea0eabc7d).
The records of its runs were committed after it. It was built from a clean
clone of the commit on 2026-12-26 as run release-1.2.

Release 1.2 changes the version field of IDCODE (bits 31:28) from 1 to 3 and
VERSION from 0x0001 to 0x0005, so that software and the tester can tell it
from releases 1.0 and 1.1. Nothing else changes, and the start rule of
release 1.1 holds.

It is a metal-only ECO on the release 1.1 database. Only wires and vias
change, and no cell is added, removed, resized or moved. The new logic is
made by rewiring spare cells that release 1.1 laid in. The RTL and testbench
changes are ``eco/1.2/rtl.patch`` and ``eco/1.2/tb.patch``, which make
applies to a new copy made from the release 1.1 copy, so the release 1.1
rules and patches build release 1.1 as before (Design review, finding 13).
The stage starts by checking the rebuilt release 1.1 layout against the
release 1.1 hand-off manifest. The patched copy is also synthesized as a
reference netlist for the equivalence check and the gate-level simulation,
but it is not laid out; since run release-1.2-ref it is built like the
release 1.1 synthesis (below).

The values were chosen after reading the cones of the changed bits in the
release 1.1 netlist, so that each change only adds a term to a bit.

- In IDCODE, one net carries "capture with IDCODE selected" and feeds the
  seven shift-register bits that capture a 1 (bits 0, 14, 16, 18, 24, 26
  and 28). Bit 29 has no capture term. Version field 3 keeps bit 28 and adds
  that term to bit 29, which takes one spare NOR2 and one spare inverter.
  Field 2 would also have to remove the term from bit 28, and field 0 would
  go backwards.
- In the read mux, a full 16-bit decode of address 0 (ID) feeds the five
  bits where ID (0x5054) is 1, which are bits 2, 4, 6, 12 and 14. It is
  built from two NAND3 partial decodes, one for address 0 and one for
  address 1, and a shared upper-address term. No net decodes address 1
  alone. One spare AOI21 on the two partial decodes gives "address 0 or 1",
  and bit 2's address-0 term moves to it. Address 1 then reads 0x0005, and
  address 0 still reads 0x5054. A value such as 0x0002 or 0x0003 would need
  an address-1 decode and a new OR term in bit 1, three cells or more, and
  0x0002 would also remove bit 0's term.

VERSION values are codes, compared for equality, and 0x0005 does not mean a
fifth revision.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Spare
     - Cell
     - Use
   * - NOR2
     - sg13g2_nor2_1
     - IDCODE bit 29 capture term
   * - inverter
     - sg13g2_inv_2
     - IDCODE bit 29 capture term
   * - AOI21
     - sg13g2_a21oi_1
     - "address 0 or 1" for VERSION bit 2

No new cell can be added, and that includes the diodes that the flow's
antenna repair inserts. The stage takes the spare nearest the pins each gate
serves, routes only the 13 changed nets while it holds every other net as
special wiring, checks antennas on each net and stops on a violation. It
never calls the diode repair (Design review, finding 15).

.. list-table:: Runs of release-1.2
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` with ``--record`` (whole run)
     - SIGNOFF OPEN, 29 checks passed, open: equiv; every own check passed
       on the 1.2 layout. The start checks found the rebuilt release 1.0
       and 1.1 DEFs and databases equal to those in their manifests
   * - ``signoff run --release`` of the release 1.2 configuration
     - SIGNOFF FAIL, 30 checks passed, failed: equiv, since a release
       allows nothing open
   * - ``make handoff-1.2 RUN=release-1.2``
     - 19 views, listed with their SHA-256 in the hand-off manifest of
       release-1.2

Release 1.2 was first recorded SIGNOFF OPEN at commit a301460 (run
release-1.2). The equivalence check left the products of FFT multiplier
lanes 0 and 1 (72 registers) undecided against a fresh synthesis of the 1.2
copy, and the pending row blamed the command's prover. That was wrong: the
command did what its notes say, it had proved the same layout cones in
releases 1.0 and 1.1 against syntheses built like them, and the fresh
synthesis built these two multipliers otherwise (Design review, finding 18).

The sign-off was therefore run again at commit 47ec38f (run release-1.2-ref)
on the same layout, with the reference built like the release 1.1
synthesis, whose cones the layout holds: that synthesis is run again with
its operator choices written out, and must equal the rebuilt release 1.1
netlist byte for byte (it did), and the 1.2 copy is built following them.
221 of 225 operators followed; the 4 that did not are the sums of products
of lanes 0 and 1. A comparison of the reference's cones with the release 1.1
synthesis's (``make cone-check-1.2``) fails on every lane, since synthesis
draws its cells anew after any change of the text, and shows lanes 0 and 1
built in another form as well. Equiv left the same 72 registers undecided,
and so did three further references (the 4 operators' choices carried over,
the release 1.0 run's choices, the transform kept as its own module). The
pending row (signoff/pending then, tb/pending since revision B's lock) says
so in plain words, and ``make
netlist-delta-1.2`` stands in: the 1.2 netlist is the signed-off 1.1
netlist but for 11 pins on the ECO's 13 nets, and no cone of the transform
reaches those nets. Release 1.2 is not signed off.

.. list-table:: Runs of release-1.2-ref (commit 47ec38f, the same layout)
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` with ``--record`` (whole run)
     - SIGNOFF OPEN, 29 checks passed, open: equiv; every own check passed.
       The start checks found the rebuilt release 1.0 and 1.1 DEFs and
       databases equal to their manifests, and the rebuilt release 1.2 DEF
       and database equal those of run release-1.2; its GDS equals that
       run's by shapes, with other bytes. make ended with an error after the
       own checks, because the cone check of the reference failed
   * - ``signoff run --release`` of the release 1.2 configuration
     - SIGNOFF FAIL, 30 checks passed, failed: equiv, since a release
       allows nothing open; record compared 18 figures
   * - ``make handoff-1.2 RUN=release-1.2-ref``
     - 19 views, listed in the release 1.2 hand-off manifest (the manifest of
       run release-1.2 is kept beside it)

.. list-table:: Main figures of release-1.2
   :header-rows: 1

   * - Figure
     - release-1.2
   * - Worst setup and hold
     - +0.034 ns (bist, slow), +0.065 ns (scan modes, fast), equal to
       release 1.1 at every mode and corner
   * - What changed against release 1.1
     - 0 cells added, removed, resized or moved; 13 nets rerouted; ports,
       pins, pin order, outline, placement and base layers unchanged
   * - Workload power and static drop
     - 81.74 mW, VDD 0.445%, VSS 0.369%
   * - Antennas, DRC, LVS, router
     - clean, without any diode added
   * - DEF and database
     - SHA-256 1a9a103c... and 0d6ae483..., the same from three builds
   * - Cells
     - 67,264 in the reference (sign-off size check), 79,932 placed, 864
       spares left

To rebuild release 1.2, ``make eco-2`` builds its layout and its reference,
``make signoff-1.2`` runs the cone check, the sign-off and the own checks,
and ``make handoff-1.2 RUN=name`` writes its hand-off views. ``make
reference-trials-1.2`` rebuilds the three further references.

Faults of releases 1.0 to 1.2
-----------------------------

Releases 1.0, 1.1 and 1.2 have two faults that revision B mends. Their frozen
sources stay as they are, so the faults stay in those dies.

- The radix-8 butterfly forms e1 + 2 in 18 bits, so in any radix-8 pass it
  wraps where e1 = a(0) - a(2) reaches +131,070 (u(0) = u(4) = 32,767 and
  u(2) = u(6) = -32,768 in one part). v(2) and v(6) of that part then come
  out 65,536 too low before saturation, and a full-scale positive peak can
  leave as -32,768.
- A tone-map write to the words of a valid map, or to the mask's words,
  leaves the old count in force. A frame on a map rewritten to carry no bits
  is then taken and never ends, and one on a map rewritten above the
  sustained set is taken.

Software for these dies therefore writes a map's MAP_VALID bit 0 before it
changes the map's words and sets the bit again afterwards, and changes the
words of a map or the mask only between frames at the MAC port, never after a
frame's descriptor has moved and before its block count has. Before it changes
the mask's words it writes every bit 0, since every map's count depends on the
mask, and afterwards it sets the mask bit and then the bits of the maps.
