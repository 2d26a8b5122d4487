Design review
=============

Before the RTL was written, the plan was read against the requirements, and
concrete cases (frame sizes, tone maps, clock ratios and test sequences) were
worked through it. A second reading of the plan added four more cases. Each
finding below changed the plan or the specification, and each names the test
or run that covers it. Later work that changes the architecture gets the same
review. Findings 11 and 12 are one weakness of the TAP and the memory test,
found after release 1.0 by reading the RTL and fixed in release 1.1.
Findings 13 to 17 come from reading the plan of release 1.2, a metal-only
ECO on the release 1.1 database, against that database, its netlist and the
flow. The runs of release 1.2 that cover them are in its record. Findings 18
to 22 come from reading release 1.2 as landed, whose equivalence row blamed
the sign-off command, and the plan to sign it off, against the requirements,
the release 1.2 scripts and records, and the synthesis tool's notes on
building like an earlier run.
Findings 23 to 27 come from reading the plan for the main line at the
release 1.2 function and for revision B against the requirements, the make
rules, the flow settings, the benches and the sign-off command's notes on
the lock. The same reading found that the upper band's macro stack needs
about 1,575 um of core height against 1,928 um today, so the cell area keeps
setting the height and 54% stays reachable, that three products per complex
multiply keep one complex product per lane per cycle with room for one
pre-adder stage in the 10-cycle read to write-back, that the cycle and
memory-test budgets (4,199 and 10,271 cycles) and the memory test's drop
leave room, and that the IDCODE version field has free values.
Findings 28 to 32 come from reading revision B's targets, lock and first job
against the requirements, the floorplan script, the make rules, the reset
and scan structure and the sign-off command's notes on the lock and goals.
Findings 33 to 36 come from reading revision B at its RTL freeze, and the
plan for its closure and release 2.0, against the requirements, the make
rules, the floorplan check, the run record and the sign-off command's notes
on releases, mutants and the record.
The same reading found that 491 rows give a core of 1,855.98 um, above the
upper macro stack's floor (about 1,575 um), the lower band's (1,384 um) and
the east pads' (1,437 um), that the collars can compare the units' read
registers because they load every cycle, that one window product in
out_reader is exact because the down ramp is 32767 less the up ramp, and
that lockup latches follow the constraint clocks, so gated branches need
none.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two one-block channel-interleaver memories could not feed dense
       symbols back to back. Full-band 1024-QAM carries 11,550 bits a symbol
       against 8,320 in a 520-octet block at rate 1/2, so a symbol spans
       three blocks, and a load that waited for an encode took 6,582 cycles
       against 5,350 at GI 417.
     - high
     - The copy overlaps the next load, the transform uses radix-8 passes,
       the encoder starts as soon as a memory is empty, and the mapper may
       wait inside a load. The schedule model finds the sustained set, and
       frames outside it are refused at their first word.
     - schedule model; testbench runs workload, qam917 and refused
   * - 2
     - With two multipliers and radix-4 passes the transform missed the
       4,800-cycle budget (about 5,000 cycles).
     - medium
     - Radix-8 passes that multiply only non-trivial twiddles. The schedule
       model gives symbol_cycles for two and three multipliers.
     - schedule model; FIGURE symbol_cycles of the workload run
   * - 3
     - BIST started or ended in mid-traffic broke the rule of no access in
       the cycle before and after BIST_EN changes, switched the output
       buffer's port B between running clocks, and left zeroed tone maps in
       use. Scan shift toggled BIST_EN and the enables.
     - high
     - BIST start asserts the datapath and output resets first. BIST_EN
       changes only with every enable low and the macro clocks gated off a
       cycle either side. Maps are invalid after BIST, and test_mode holds
       every enable low in the memory wrappers.
     - testbench run bist (start in mid-frame); scan shift simulation
   * - 4
     - The at-speed BIST read of the output buffer's port B was not timed,
       because the kit's timing view has no arc from B_BIST_CLK to B_DOUT.
     - medium
     - A wrapped clock mux puts the core clock on port B in BIST mode, and
       every port's CLK and BIST_CLK carry one clock.
     - timing in the bist mode; BIST run on the final netlist
   * - 5
     - A reset of one side of the output-buffer crossing broke its pointers:
       the reader's Gray count jumped from 540 to 0 and four bits changed at
       once.
     - medium
     - The crossing is reset as one unit, and both ends restart only after a
       request and acknowledge have gone around it.
     - testbench run resets; out unit testbench
   * - 6
     - The bottom band of macros did not fit: three 685 um macros with 20 um
       halos need 2,176 um against a 2,150 um core.
     - medium
     - Core about 2,250 by 1,770 um at the same utilization.
     - floorplan check in CI
   * - 7
     - The Gray-coded sample position was not Gray at the symbol wrap: at GI
       417 the step from 3,488 to 0 changes six bits, and a core edge that
       sees only the top bit fall reads 607.
     - high
     - The reader sends a free-running 13-bit Gray count (modulo 8,192,
       longer than the 6,606-sample long symbol), and out_copy subtracts the
       symbol's start count, which comes with the acknowledge.
     - out unit testbench (one-bit-step assertion); testbench run resets
   * - 8
     - An output reset during a copy could hang the transmitter: the reader
       waited for a descriptor while out_copy waited for the reader.
     - medium
     - The output reset drops the symbol being copied. out_copy releases its
       bank words and announces the next complete symbol after the
       handshake.
     - testbench run resets; out unit testbench
   * - 9
     - After a datapath reset in mid-frame the MAC port had no rule for the
       next descriptor, so payload words could be taken as a descriptor.
     - medium
     - After a datapath reset inside a frame, or a refusal, mac_rx drops
       words through mac_last. The MAC must end every frame it starts with
       mac_last.
     - testbench runs resets and refused; mac_rx unit testbench
   * - 10
     - Asserting rst_n could cut a mac_clk pulse to 0.5 ns, because the
       divide-by-3 register was reset asynchronously.
     - medium
     - The divider has no reset. It runs freely and falls into its cycle
       within three core cycles from any state.
     - testbench run resets (pulse width measured at the pin)
   * - 11
     - rst_n does not reset the TAP, and its flops power up at random. When
       the request flop bist_start_toggle powers up at 1 while TCK is still
       and jtag_trst_n stays high, the memory test takes the level as a start
       as soon as rst_n releases. It then runs in functional mode and
       overwrites the tone maps and buffers.
     - high
     - The TAP gets a flop test_logic_reset, part of its controller state,
       which puts the controller in Test-Logic-Reset whatever the other state
       bits hold. The memory test synchronizes it (u_sync_tap_reset, on
       clk_core, reset by rst_n) and sets tap_reset_seen, also reset by
       rst_n, once it sees the TAP in Test-Logic-Reset with no request
       pending. A start needs tap_reset_seen, so after rst_n the host must
       reset the TAP before a BIST_CTRL update.
     - testbench run powerup on the netlist from twelve random starts
       (``make powerup-sim``), which ``make test-powerup-1.0`` shows failing
       on the release 1.0 netlist; proof ``make prove-tap-start``. The
       sign-off netlist simulation runs it too, but clocks every flop once
       at time zero, so it does not show this case
   * - 12
     - The TAP powers up in Exit1-DR, Pause-DR or Exit2-DR with BIST_CTRL
       in the instruction register and dr_shift[0] at 1. The first TCK
       cycles of a reset by TMS pass through Update-DR before
       Test-Logic-Reset, so the core sees a clean one-TCK start pulse. A fix
       that only ignored a request already high at reset would miss it.
     - high
     - As for finding 11. The pulse comes before the TAP reaches
       Test-Logic-Reset, while tap_reset_seen is still low, so it is
       ignored.
     - proof ``make prove-tap-start`` (every TAP start state, instruction,
       dr_shift[0] and request value, both orders of TCK and rst_n), which
       ``make test-prove-tap-start`` shows failing on the release 1.0 RTL for
       findings 11 and 12. The top testbench cannot force this TAP state.
   * - 13
     - The release 1.1 rules apply every patch in eco/ to their copy. A
       release 1.2 patch placed beside rtl.patch would make "1.1" build with
       the new values. Its DEF would then miss the hash in the release 1.1
       hand-off manifest and stop the start check of release 1.2, and CI's
       release 1.1 bench would run release 1.2 RTL.
     - high
     - The release 1.2 patches live in eco/1.2/ and are applied to a new
       copy made from the release 1.1 copy. The release 1.1 rules are left
       unchanged.
     - the release 1.2 stage's start check against the release 1.1 hand-off
       manifest in a clean ``make signoff``, which ``make
       test-start-check-1.2`` shows failing on a changed file; CI's ``make
       bench-1.1``, which still reads the release 1.1 IDCODE
   * - 14
     - VERSION cannot be changed by rewiring alone. Address 0 (0x5054) and
       address 1 (0x0001) both read 0 in bit 1, so bit 1 has no address-1
       term, and no net decodes address 1 by itself.
     - medium
     - The cones of the changed bits are read from the release 1.1 netlist
       first. The values are chosen so that they only add terms, and the
       spares and the fanout they need are counted before the goals are set.
     - the release 1.2 bench reading IDCODE and VERSION on the release 1.2
       netlist (sign-off netlist simulation of the release 1.2
       configuration), which ``make test-bench-1.2-on-1.1`` shows failing
       on the release 1.1 netlist; the goals of the frozen check
   * - 15
     - The flow's only antenna repair inserts diode cells, which a
       metal-only ECO cannot add. A distant spare routed a long way on a low
       metal layer would fail the antenna check.
     - medium
     - Each spare is chosen nearest the pins it serves, and the stage
       routes only the ECO's nets, checks antennas on each of them and stops
       on any violation. It never calls the diode repair.
     - the sign-off antenna check on the release 1.2 layout; cells_added of
       0 in the frozen check
   * - 16
     - After a functional change, the equivalence check compares the layout
       with the RTL synthesized again, and the gate-level bench runs on that
       netlist. With the release 1.1 netlist in its place, both fail at the
       changed bits.
     - medium
     - The patched release 1.2 copy is synthesized with the unchanged
       synthesis script as a reference netlist, which is not laid out.
     - equivalence and gate-level simulation of the release 1.2
       configuration. The equivalence check leaves the products of two
       transform multipliers undecided, since the fresh synthesis built them
       otherwise than the layout holds them (finding 18); ``make
       netlist-delta-1.2`` stands in (signoff/pending)
   * - 17
     - With one power-up bench for the release 1.2 run and for the run that
       must fail on release 1.0, the release 1.2 bench fails every release
       1.0 start at the IDCODE. The failure check on release 1.0 would then
       pass even if the power-up fault never showed.
     - medium
     - Each power-up run uses the bench of its own release, and the release
       1.0 failures must come from the memory-test checks.
     - ``make powerup-sim`` on the release 1.2 netlist with the release 1.2
       bench; ``make test-powerup-1.0`` with the release 1.1 bench, whose
       record names the failing check
   * - 18
     - The equivalence row of release 1.2 was not the command's fault. Its
       reference was a fresh synthesis of the 1.2 copy, 382 cells smaller
       than the release 1.1 synthesis for two changed constants, with other
       multipliers than the layout's, and every attempt listed went at the
       prover, none at the reference. The release history repeated the
       claim.
     - high
     - The reference is built like the synthesis whose cones the layout
       holds (its operator choices written by a re-run and followed), and
       the row and the release history are corrected.
     - equiv of the release 1.2 configuration in the whole run and the
       release run (run release-1.2-ref). The reference built so still
       leaves the same 72 registers undecided; the row now names the lanes
       and the trials, without 'tool:'
   * - 19
     - Nothing showed that building like the earlier run took effect before
       an hour-long proof, and lanes 0 and 1 had already moved once.
     - medium
     - The reference's multiplier and transform cones are compared with the
       release 1.1 synthesis's by cell type and connection, and the
       comparison is seen failing on the fresh 1.2 synthesis; equiv and
       gatesim are tried on the working build first.
     - ``make cone-check-1.2`` and ``make test-cone-check-1.2``. The check
       fails on the fresh synthesis and on the reference alike, since
       synthesis draws its cells anew after any change of the text; the
       share of the lanes' inner functions found in the release 1.1
       synthesis tells lanes 0 and 1 (17% and 7%) from lane 2 (67%)
   * - 20
     - The synthesis log counts the operators that followed but not which
       did not, so a remaining row could claim what nothing showed, and a
       tool message would be quoted outside the tools folder.
     - medium
     - The cone comparison names the lanes and cell counts that differ; the
       row is written in plain words with the trials made, and begins with
       'tool:' only if the cones are equal and the proof still stops.
     - the cone check's report; ``make reference-trials-1.2``;
       signoff/pending
   * - 21
     - A rebuilt GDS may not keep its byte hash, since a write time can be
       stored in it, while the records compared DEF and database hashes and
       the fill by shapes.
     - medium
     - The DEF and database hashes are compared, and the GDS by its
       shapes; the signing run writes a new hand-off manifest.
     - the start checks and the release 1.2 manifest of run
       release-1.2-ref
   * - 22
     - The TAP and memory-test cones of the layout came from the release
       1.1 synthesis, not release 1.0's, so choices from the release 1.0
       run would build them afresh.
     - low
     - The choices come from a re-run of the release 1.1 synthesis, checked
       equal to the rebuilt release 1.1 netlist; a later ECO uses the latest
       synthesis whose cones the layout holds.
     - ``make choices-1.1``, part of ``make signoff`` and CI
   * - 23
     - Release 1.0 synthesized ``rtl/*.sv`` with ``rtl`` as its include
       folder, and every released synthesis took the sustained-set header
       from ``rtl/``. Once ``rtl/`` holds the release 1.2 function, release
       1.0 reads the wrong sources or reads them by another path, its DEF
       misses its manifest and make signoff stops at the release 1.1 start
       check.
     - high
     - Each released synthesis runs from its own build folder whose ``rtl/``
       is a copy of ``releases/1.0/rtl``; the release 1.0 netlist is shown
       equal byte for byte before the move lands.
     - ``make release-rebuild`` (release 1.0 synthesis hash, the start checks
       of releases 1.1 and 1.2, the 1.1 re-run identity), recorded as run
       release-rebuild
   * - 24
     - The released rules also read shared flow files (settings with fixed
       build paths, floorplan, grid, scan and spare scripts, the synthesis
       script). Revision B's outline, chains, spares and multiplier build
       would edit them, and the released DEFs would miss their manifests.
     - high
     - ``releases/inputs.sha256`` lists every input of the released rules
       with its SHA-256 and is checked in CI; revision B writes what differs
       under new names and in its own build folders.
     - ``make release-inputs`` and ``make test-release-inputs`` (CI), seen
       failing on a changed input
   * - 25
     - Locking ``tb/`` with its unit benches would freeze benches that drive
       the internal ports of exactly the units that revision B changes,
       while the run list in design.json stayed unlocked, so a dropped run
       would weaken the bench unseen.
     - high
     - Only the top bench, which sees the pins, and its run list
       (``tb/bench.json``) are meant for the lock; CI compares the run list
       with design.json. The unit benches move to ``tests/unit``.
     - ``make bench-list`` and ``make test-bench-list`` (CI), seen failing
       on a dropped run; ``make bench`` on the main line's configuration
   * - 26
     - One lock folder serves every commit. Moving the RTL lock to a new
       path would fail the landing before the switch and every earlier
       commit after it, including the release commits.
     - medium
     - The lock holds the limits alone (the released sources are covered by
       the input check and the manifests); releases are rebuilt and signed
       again from the main line, and the release history says so.
     - lock in ``make bench`` and ``make bench-1.0``; the rebuild chain
   * - 27
     - A die for every set of candidate changes is a comparison study, and
       trial RTL with cycle, timing and power figures for ten candidates
       does not fit beside the move and a three-release rebuild.
     - medium
     - The plan gives the baseline, the chosen changes with their estimates
       and one target die and power; trials only for the transform, the
       mapper and out_copy, in one run record; smaller items by reading.
     - Implementation plan, Revision B area plan; run record
       revision-b-trials
   * - 28
     - A power goal set from the placed netlist leaves out the clock trees.
       The clock network is 12.96 of 81.74 mW in release 1.2, 5.57 mW of it
       in the tree cells, and the sign-off power check reads the routed
       netlist, so release 2.0 would read several mW over a goal set that
       way.
     - high
     - The power goal is set at RTL freeze from the sign-off power figure of
       a trial database with clock trees and routing, with a stated margin
       for closure.
     - Sign-off power on the freeze trial, beside the placed estimate of the
       same netlist
   * - 29
     - Halos are judged by congestion and by detailed-route violations near
       the macros, but detailed routing would come after RTL freeze, where
       the die goal is set. Wider halos found then would grow the outline
       past a locked goal.
     - medium
     - The freeze floorplan goes once through clock trees and global and
       detailed routing as a trial before the die goal is set, and the
       violations near each macro are counted.
     - The freeze trial's route reports; the die_area_um2 goal
   * - 30
     - A die ceiling of 7,766,000 um2 locked now would sit one row below the
       floorplan script's own sum. The script counts a swapped flop for
       every flop and rounds the width, so 868,000 um2 of cells gives 492
       rows and 7,776,954 um2. The held transform, its border registers and
       the new clock gates are not in the estimate either.
     - medium
     - The release 1.0 die and release 1.2's power are locked as ceilings;
       at RTL freeze the die goal comes from revision B's floorplan script
       and the power goal from the freeze trial. The plan's figures stay as
       targets.
     - Revision B's floorplan stage on the freeze synthesis; the goals in
       the sign-off run
   * - 31
     - Two CI checks were tied to release 1.2, the rtl/ comparison with the
       1.2 copy and the identity run expecting 1.2's values. The identity
       commit fails both, and every area change fails the first.
     - medium
     - The rtl/ comparison is retired when revision B starts (the released
       sources stay covered by the input list and the hand-off manifests),
       and the identity run takes its expected values from design.json.
     - ``make ci`` on the identity commit; ``make test-bench-identity``,
       failing at the identity reads alone with release 1.2's values
   * - 32
     - Registering the transform's reset at its border puts a scan flop in
       the asynchronous reset of about 2,300 flops. In scan shift its output
       follows the shift data and resets the transform mid-shift, so the
       chains do not flush and the tester cannot control the reset.
     - medium
     - Only clear, load and copy are registered at the border. The reset
       reaches the transform through the reset synchronizer wrapper, whose
       test_mode bypass hands it to the tester.
     - The scan shift simulation through every chain and the four-state run
       on the revision B netlist
   * - 33
     - ``make signoff`` ran release 1.2's cone check and sign-off, and exits 1
       on the cone check's known failure. With ``--release`` the 1.2 run is
       SIGNOFF FAIL on its listed equivalence row, so a release run of 2.0
       through ``make signoff`` could never pass.
     - high
     - ``make signoff`` becomes revision B's: releases 1.0 to 1.2 rebuilt
       and compared with their manifests, revision B built to GDS, the
       sign-off on revision B with the flags given, and its own checks.
       Release 1.2's sign-off and cone check move to ``make signoff-1.2``.
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone at release
       2.0
   * - 34
     - The floorplan check holds utilization to 54% within 3 points on any
       database, counting clock, hold and repair buffers, antenna cells, ties
       and spares. Revision B is 55.6% placed, and release 1.0 grew from
       55.7% placed to 58.0% final, so the check would fail on the final
       database while the die may not grow.
     - medium
     - The 54% sizes the die at RTL freeze and is held at placement. The
       final database's utilization is reported by cell class.
     - Revision B's floorplan check at placement (CI); the utilization
       report of the final database in revision B's own checks
   * - 35
     - The run record of the sign-off command had no rows for revision B,
       and the command refuses ``--record`` together with ``--release``, so
       the record check would fail in the closure's run and in the release
       run.
     - medium
     - The closure ends with one whole run with ``--record`` on the final
       layout, whose rows are committed; the release run compares with them.
     - The record check in the release run
   * - 36
     - A release counts the top testbench alone for mutants: 25 of 30
       against the bar of 26. A strengthened bench must keep within the
       twelve-run cap (nine runs, three more in the extra testbench) and pass
       gate simulation from random starts on both netlists, start-up runs
       included. Until the project copies a renewed lock, every landing fails
       the lock check.
     - medium
     - A candidate top testbench within twelve runs is shown to pass on the
       RTL and both netlists and to catch at least 26 of 30 and 14 of 20
       alone. The lock is renewed from it before the release job, whose
       first landing copies the bench, the run list and the design file's
       runs together.
     - The candidate's mutant and gate-simulation runs (run record
       bench-candidate); the release run's mutants check
