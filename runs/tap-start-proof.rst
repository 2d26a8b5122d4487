tap-start-proof: no memory test start from a TAP power-up state
================================================================

The memory test must not start at power-up on its own. We proved with
SymbiYosys that on the release 1.1 RTL (rtl.patch applied by
``make eco1-src``) the memory test leaves IDLE, and bist_active rises, only
after the host has put the TAP in Test-Logic-Reset with rst_n released and
then made a real Update-DR with BIST_CTRL in the instruction register and
dr_shift[0] at 1. The same check fails on the release 1.0 RTL, as it should.

Model
-----

The proof runs on the real jtag_tap and mbist modules with sync_2ff,
reset_sync, mbist_collar, clock_gate and clock_mux, joined as in
pamlico_core (tests/formal/tap_start_pair.sv). The two library cells behind
clock_gate and clock_mux are replaced by behavioural models (a latch-based
clock gate and a 2:1 mux), and the SRAM read data are free inputs. The
harness (tests/formal/tap_start_check.sv) runs on the solver's global clock
with sby's ``multiclock on``, one step being half a core clock period.

.. list-table::
   :header-rows: 1

   * - Signal
     - Model
   * - clk_core
     - toggles every step
   * - TCK
     - free, each phase at least two steps (one core cycle), may stay still
       for any time. The design's 25 ns phase is 2.9 core cycles.
   * - rst_n (core)
     - low at power-up and over the first core edge, then free, changing
       only on steps where clk_core falls, as it leaves the reset
       synchronizer. It may pulse again.
   * - jtag_trst_n, TMS, TDI
     - free on every step
   * - TAP flops, TCK level
     - no initial value: every controller state, instruction, dr_shift,
       request flop and test_logic_reset value at power-up
   * - test_mode
     - 0

The harness watches the controller state hierarchically (tap_state in the
patched TAP, state in release 1.0). reset_seen is set when the TAP is in
Test-Logic-Reset on a step with rst_n high, and host_update when a TCK
rising edge leaves Update-DR with BIST_CTRL and dr_shift[0] at 1 after that.
Both clear while rst_n is low. The properties are:

* active_after_update and busy_after_update: bist_active rises, or the
  sequence leaves IDLE, only with host_update set.
* start_in_time: once the host has reset the TAP by jtag_trst_n or by TCK
  edges, before or after rst_n rises, and the TAP has stayed in
  Test-Logic-Reset for four core edges with rst_n high, an update made while
  the test is idle raises bist_active within six steps (three core cycles)
  of the TCK edge, unless rst_n or jtag_trst_n falls in between. Five steps
  fail, so the bound is tight.
* legitimate_start (cover): a start with host_update set is still reachable.

Results
-------

``make prove-tap-start`` (58 s) runs prove and cover, and
``make test-prove-tap-start`` (3 s) runs the three release 1.0 tasks. Both
use build/formal_tap and four jobs.

.. list-table::
   :header-rows: 1

   * - Task
     - RTL
     - Engine
     - Result
     - Time
   * - prove
     - 1.1
     - abc pdr
     - PASS, all three properties
     - 3 s
   * - cover
     - 1.1
     - smtbmc yices, depth 80
     - PASS, legitimate start reached at step 61
     - 57 s
   * - released_any
     - 1.0
     - smtbmc yices, depth 80
     - fails at step 7 (expected)
     - 2 s
   * - released_level
     - 1.0, TCK still, jtag_trst_n high
     - smtbmc yices, depth 80
     - fails at step 7 (expected)
     - 2 s
   * - released_shift
     - 1.0, power-up in Exit1-DR with BIST_CTRL, dr_shift[0] at 1, request 0,
       TMS high, jtag_trst_n high
     - smtbmc yices, depth 80
     - fails at step 11 (expected)
     - 3 s

The release 1.0 tasks carry ``expect fail``, and the make target also checks
that each of them fails on active_after_update, so that a failure of the
bound cannot pass for the expected one. The PDR model has 1,864 latches and
1,663 inputs.

In the cover trace the TAP powers up in Test-Logic-Reset, rst_n rises at
step 2 and the first TCK edge at step 3 takes the TAP to Run-Test/Idle. The
host then shifts BIST_CTRL into the instruction register and a 1 into
dr_shift[0], and leaves Update-DR at step 56. The solver pulses jtag_trst_n
one step later, after the core has taken the request, and bist_active rises
at step 61.

Counterexamples on release 1.0
------------------------------

Case (a), released_level. The TAP powers up in Test-Logic-Reset with the
request flop at 1 and TCK never moves. rst_n rises at step 2, and the core
takes the level as a start::

  step clk tck rst_n trst_n tap_state request start_sync bist_active
     1   1   0     0      1         0       1          0           0
     2   0   0     1      1         0       1          0           0
     5   1   0     1      1         0       1          1           0
     7   1   0     1      1         0       1          1           1

Case (b), released_shift. The TAP powers up in Exit1-DR (5) with BIST_CTRL
and dr_shift[0] at 1. The first TCK edge, with TMS high, comes before rst_n
rises and moves it to Update-DR (8). The next edge, after the release, gives
a pulse of one TCK period on the way to Select-DR-Scan (2) and
Select-IR-Scan (9), before the TAP ever reaches Test-Logic-Reset::

  step clk tck rst_n tms tap_state request start_sync bist_active
     0   0   0     0   1         5       0          0           0
     1   1   1     0   1         8       0          0           0
     2   0   1     1   1         8       0          0           0
     5   1   1     1   1         2       1          0           0
     9   1   1     1   1         9       0          1           0
    11   1   0     1   1         9       0          1           1

Without constraints (released_any) the solver found a third form. The TAP
powers up in Update-DR with BIST_CTRL and dr_shift[0] at 1. The first TCK
edge comes on the step where rst_n rises and sends a pulse, and jtag_trst_n
falls one step later. The core has already taken the pulse, so the TAP
reset comes too late and the test starts at step 7.

Checks of the check
-------------------

We ran the prove target on three mutants of the patched RTL. Without
tap_reset_seen in the start term it fails at step 7, and with tap_state
equal to the old state bits (the test_logic_reset flop no longer overrides
them) it fails at step 9. With the ``!start_sync`` term dropped from the
tap_reset_seen condition it still passes. In this model the request flop
and test_logic_reset can be 1 together only at power-up, and both
synchronizers then leave reset together, so the term only adds margin. We
also ran the harness with TCK phases of at least six steps (three core
cycles). prove passes there too, the release 1.0 cases fail at steps 7 and
19, and a bounded search (abc bmc3) finds a legitimate start at step 165,
which an SMT cover did not reach in 15 minutes.

Left out
--------

* The synchronizers are ideal. Metastability, and a change that one
  synchronizer takes a cycle later than the other, are not modelled.
* All inputs change on a half-cycle grid of clk_core. TCK faster than half
  the core clock is outside the model.
* rst_n drives mbist directly, not through u_reset_core, and scan mode
  (test_mode 1) is not covered.
* The clock gate and mux cells are behavioural models, not the kit's cells.
* The controller can power up with state bits of Test-Logic-Reset and
  test_logic_reset at 0. The TAP then acts as in Test-Logic-Reset, but the
  core does not see it, and an update made without a TAP reset is ignored.
  The rule in the integration guide (Memory test) asks for jtag_trst_n or
  five TCK edges with TMS high, which covers this, so start_in_time counts
  only a reset made by the host.
* k-induction was not used. smtbmc induction at depth 24 fails on
  unreachable states without extra invariants, and PDR proves the
  properties as they stand.
