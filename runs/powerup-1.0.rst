powerup-1.0: the memory test starts by itself on release 1.0
=============================================================

Release 1.0 lets the memory test start from the TAP's power-up state, as its
README listed from a reading of the RTL. We ran the release 1.1 bench, with
its power-up run, and the start proof on the release 1.0 RTL and netlists.
The random-start run below is that of ``make signoff`` on a clean clone of
commit f592b5b, where the release 1.0 layout was rebuilt and found equal to
the signed-off one by its SHA-256, and the proof's failures are those of
``make ci``. The
sign-off command's netlist simulation ran in the working build, with the
bench as it stood before it read mac_ready 1 ps after the clock edge, which
does not touch the power-up run. The two cases are:

(a) the request flop bist_start_toggle powers up at 1, TCK stays still and
    jtag_trst_n stays high, and the core takes the level as a start when
    rst_n releases;
(b) the TAP powers up in Exit1-DR (or Pause-DR, Exit2-DR) with BIST_CTRL in
    the instruction register and dr_shift[0] at 1, and the first TCK cycles
    of a reset by TMS pass through Update-DR, which sends a clean start pulse.

Netlist simulation from random starts
-------------------------------------

``make test-powerup-1.0`` runs the power-up run (``+test=powerup``) of the
patched bench on ``build/final/pamlico_tx.v`` from twelve random starts of
every flop and memory, four at a time, and requires that some fail on a
check of the bench. The bench holds jtag_trst_n high and TCK still from time
zero through rst_n, writes the maps, and sends frame 2 of the blocks case.
Five of the twelve starts took a memory test at rst_n:

::

    seed 1: FAIL ERROR at 981.587 us: MAP_BITS4 reads 3995, expected 4943
    seed 8: FAIL ERROR at 981.587 us: MAP_BITS4 reads 3995, expected 4943
    seed 9: FAIL ERROR at 981.587 us: MAP_BITS4 reads 3995, expected 4943
    seed 10: FAIL ERROR at 981.587 us: MAP_BITS4 reads 3995, expected 4943
    seed 12: FAIL ERROR at 981.587 us: MAP_BITS4 reads 3995, expected 4943
    power-up run on build/final/pamlico_tx.v: 5 of 12 random starts failed

In seed 1 the bench then stopped after 270 errors, all DAC samples of the
frame (``DAC sample 14709 is 001, expected 000`` onwards): the memory test
had overwritten the tone map that the bench wrote. The other seven starts
passed, since their request flop powered up at 0. The same run passes on
every start of the release 1.1 netlist (release-1.1).

The sign-off command's netlist simulation
-----------------------------------------

``signoff run signoff/pamlico_tx_eco1.toml --only gatesim -D
synth=build/synth/pamlico_tx.v -D layout=build/final`` ran the patched bench
on the release 1.0 synthesized and final netlists, from three random starts
and from all ones, and passed all 18 items (23 minutes), the power-up run
included. It does not show case (a): its flattened netlist gives every flop
a power-on event at time zero, at which a flop outside reset loads its D
input (``always @(posedge CLK or negedge RESET_B or posedge so_power_on)``).
The request flop's D is low unless the controller is in Update-DR with
BIST_CTRL and dr_shift[0] set, so it starts at 0 from all ones and from
nearly every random state. The project's random-start run above stands in.

Proof on the RTL
----------------

``make test-prove-tap-start`` runs the start proof (tap-start-proof) on the
release 1.0 RTL and requires the start property to fail. It failed in 2 to
3 s in each task:

- released_level, case (a): the TAP powers up in Test-Logic-Reset with the
  request flop at 1, TCK still. rst_n rises at step 2 and bist_active at
  step 7.
- released_shift, case (b): the TAP powers up in Exit1-DR with BIST_CTRL,
  dr_shift[0] at 1 and the request flop at 0, TMS high. The first TCK edge
  takes it to Update-DR, the next raises the request, and bist_active rises
  at step 11, before the TAP reaches Test-Logic-Reset.
- released_any, no constraint: the TAP powers up in Update-DR and its first
  TCK edge, at the step where rst_n rises, sends the pulse.

The RTL simulation of the bench starts every flop at zero, so the power-up
run passes on the release 1.0 RTL, and the sign-off bench check cannot show
either case.
