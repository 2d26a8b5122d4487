enable-duty-gated: enable duty of revision B's clock gates in the workload
============================================================================

Revision B's RTL gates 150 register groups through the clock-gate wrapper.
The enable duty table of the plan (run enable-duty) was measured on the RTL
before gating, and the script stopped on the gated RTL. With the trial's
power run it stopped with ``enable_duty: the power run has no clock tree at
0.0 MHz``, and with the power run of release 1.2 at 79.1 MHz. This run makes
it read the gated design and compares its estimate with what the trial
measured.

Cause and fix
-------------

The script took every group's clock rate, and its share of the clock tree,
from the clock net at the flops. Behind a gate that net runs only in the
cycles that the gate passes (79.1 MHz behind the turbo encoder's
interleaver gate, about 1 kHz behind several of the mapper's), and the power
run has no tree at such a rate, because the gate is a sink of its parent
clock's tree. A gated group now takes its
tree share at the rate of the clock ahead of the gates. A clock at rate zero
in the workload still saves and costs nothing, as before.

The plan's table is unchanged by this. It must also still read the RTL
before gating, so the gated table is a mode of its own (``--gated``, ``make
enable-duty-gated``, written to ``doc/enable_duty_gated.rst``). It has one
row for each clock gate and one for each group without a gate:

- A gate's flops are those clocked by its output. The share of cycles it
  passes is its output's toggles over its root clock's. The saving is the
  flops' idle clock energy times the root clock's rate times the cycles
  stopped, and the cost is the gate cell, its enable logic and one sink's
  share of the root clock's tree, as in the plan.
- A gate behind another one (the memory test's ten collar gates) saves only
  the cycles that its parent passes.
- The idle flop energy comes only from flops on clocks at their full rate.
  Behind a gate a flop's internal power also holds its data pin's energy,
  which gave 54 fJ a cycle for the flops behind gates that pass almost no
  cycle, against 42.9 fJ at 115 MHz.
- The tree share counts the gates as sinks of the tree and leaves out their
  own power, which the gate cell's cost already holds (2.49 uW a sink at
  115 MHz, where the plan's power run gave 1.91 uW).

Three checks are new. Every gate's test enable must be low throughout the
workload. A gate must pass no more cycles than its enable's duty and its
parent's share allow. A gate on an ungated clock must pass its enable's
duty to within 0.01 of the cycles, so a gate output that does not follow
its enable stops the table.

Results
-------

Command, on branch b-duty with the RTL as frozen, the trial's routed
netlist and build/signoff/b-trial-power::

    make enable-duty-gated

The front end's netlist of the gated RTL runs the workload and passes:

.. code-block:: text

    FIGURE symbol_cycles 4201
    BENCH PASS
    150 clock gates hold 4,239 of 7,330 flops (57.8%), and save an estimated 15.469 mW in the workload, 16.082 mW of the flops' clock power less 0.612 mW that the gates cost. 7,316 flops in build/b/trial/pamlico_tx.v, every register of which is in a row.
    120 groups without a gate hold 3,091 flops; 34 of them would save more than a gate costs, 0.505 mW in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (RTL before gating)
     - Gated RTL
   * - Clock gates
     - 186 groups to gate
     - 150 gates
   * - Flops behind a gate
     - 4,017 of 7,668
     - 4,239 of 7,330
   * - Estimated net saving
     - 15.40 mW
     - 15.47 mW
   * - of which the memory test
     - 0.06 mW
     - 1.02 mW
   * - Groups left worth a gate
     - 
     - 34 (0.51 mW)

The trial measured the registers and their clock network 17.35 mW below
release 1.2. About 2.2 mW of that is the 438 flops that revision B no longer
has, which leaves about 15.2 mW for the gates. The table's 15.47 mW is
0.27 mW (2%) above that, so the measured saving matches the script's model
of the gated design. The match is closer than the model can claim. The
model leaves out the trees below the gates (1.27 mW in the trial, against
7.45 mW in the root trees and 0.30 mW in the gates) and the hold logic that
synthesis dropped, and the 2.2 mW is a reading of two runs, not a run of
revision B without its gates.

By unit the gated table is close to the plan for the mapper, out_copy and
the turbo encoder. The transform (1.35 against 1.75 mW), the channel
interleaver (1.12 against 1.37 mW) and the MAC receiver (0.35 against
0.47 mW) save less, because fewer of their groups were gated, and the memory
test saves 1.0 mW more, because its state now sits behind gates that the
plan did not list.

Bad inputs
----------

``make test-enable-duty-gated`` gives the gated table the twelve bad inputs
of the plan's test, two of them new (a power run without clk_core's tree
and one whose instance names match no register), and eight of the gated
design's own. Each stops the table with its message, and
the good inputs still write it:

.. code-block:: text

    every net's levels swapped: fails as it must (enable_duty: the test enable of u_core.u_chan_intlv.g_queue[0].u_entry_gate.u_cell is active for 1,846,487 ns of the workload)
    power run without idle flops: fails as it must (enable_duty: no idle flops with a running clock at its full rate in .../busy)
    power run of other instance names: fails as it must (enable_duty: only 0 flops of the gates and groups have output toggles in .../renamed)
    power run without clk_core's tree: fails as it must (enable_duty: the power run has no clock tree at 115.0 MHz)
    test enable active in the workload: fails as it must (enable_duty: the test enable of u_core.u_chan_intlv.g_queue[0].u_entry_gate.u_cell is active for 1 ns of the workload)
    a gate passing every cycle against its enable: fails as it must (enable_duty: u_core.u_mapper.u_word_gate.u_cell passes 1.000 of its clock's cycles, more than its enable's duty 0.005 or its parent's share 1.000 allows)
    a gate passing no cycle against its enable: fails as it must (enable_duty: u_core.u_fft.u_v_gate.u_cell passes 0.000 of its clock's cycles against its enable's duty 0.680)
    power run with a gated flop toggling every cycle: fails as it must (enable_duty: 1 gates or groups hold a flop that changes more often than its clock or enable allows, such as u_core.u_mapper.map_word[0] behind u_core.u_mapper.u_word_gate.u_cell (2.000 changes per cycle against 0.005))
    power run without clock periods: fails as it must (enable_duty: no clock periods in .../no_periods/power/clocks.log)
    power run clock period with a unit: fails as it must (enable_duty: cannot read the clock line of .../bad_period/power/clocks.log: CLOCK clk_core 8.695ns 6849)
    power run with the gates alone as clock cells: fails as it must (enable_duty: the power run has no clock tree at 115.0 MHz)
    design without a clock gate: fails as it must (enable_duty: no sg13g2_slgcp_1 in .../no_gates.json)
    good inputs: table written
    enable duty: 0 of 21 cases wrong

With the levels swapped the test enable goes high first, so that case stops
on the new check and not on the flops' toggles as in the plan's test.

The plan's table was rebuilt from its original inputs (the front end's
netlist and workload activity of the RTL before gating, kept from that
run, its synthesis, release 1.0's power run and the removed list of that
time) in a copy of that RTL, with the changed script. It is byte-equal to
``doc/enable_duty.rst``, and the plan's test on those inputs gives 0 of 13
cases wrong, both new cases included.

Not checked
-----------

The saving is the model's, not a power run of revision B without gates. The
trees below the gates are left out, as in the plan. The memories' clock
gate drives no flop and shows its cost alone. The front end counts 4,239
gated flops where synthesis has 4,231, from the bits that synthesis trims.
The power run's toggles come from sign-off's run of the routed netlist,
not from the front end's run, whose workload takes 4,201 cycles a symbol
(4,199 before gating). ``make enable-duty`` on the RTL as it stands now
lists the groups still without a gate and would rewrite the plan's table.
The inputs of the plan's table are kept only in a build folder, so that
rebuild cannot be repeated from the repository alone.
