Design review
=============

Before the RTL was written, the plan was read against the requirements, and
concrete cases (frame sizes, tone maps, clock ratios and test sequences) were
worked through it. A second reading of the plan added four more cases. Each
finding below changed the plan or the specification, and each names the test
or run that covers it. Later work that changes the architecture gets the same
review. Findings 11 and 12 are one weakness of the TAP and the memory test,
found after release 1.0 by reading the RTL and fixed in release 1.1.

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
