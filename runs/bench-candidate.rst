bench-candidate: a top testbench that holds the mutant bar alone
=================================================================

At a release the sign-off counts only the top testbench for mutants. On
revision B's frozen RTL the locked bench alone catches 25 of the 30 drawn
mutants (run function-b-2), one short of the bar of 26. The extra testbench
in tests/extra/ catches the 26th, but an ``[[extra_bench]]`` does not count
at a release. The candidate in tb/candidate/ is the locked bench with the
extra testbench's three runs added as runs of its own, so that the renewed
lock can carry them. It is judged through its own configuration,
signoff/pamlico_tx_b_candidate.toml, which is revision B's configuration
with the candidate's design file (tb/candidate/design.json) and no extra
testbench. Its run list is kept as tb/candidate/bench.json, written by
``scripts/bench_list.py --write`` as for the locked bench.

Changes against the locked bench
--------------------------------

Every line of tb/pamlico_tb.sv stands in the candidate, unchanged and in
order. ``make bench-additions-candidate`` checks this, and ``make
test-bench-additions`` sees that check fail on a removed, a changed and a
moved line. The candidate has 2,265 lines against 2,048, all additions:

.. list-table::
   :header-rows: 1

   * - Hunk (diff tb/pamlico_tb.sv tb/candidate/pamlico_tb.sv)
     - Lines added
     - Content
   * - 1954a1955,2149
     - 195
     - The tasks of the start and maps runs
   * - 1959a2155,2156
     - 2
     - The test numbers ``TEST_START`` and ``TEST_MAPS``
   * - 1988a2186,2201
     - 16
     - One process for each new run, as for the other tests
   * - 2036a2250,2253
     - 4
     - The case items ``"start"`` and ``"maps"``

The runs are ported from tests/extra/pamlico_extra_tb.sv and keep its
checks. They drive the pins through the locked bench's own SPI, TAP and MAC
engines rather than the extra testbench's drivers, so the port rules that
the locked bench checks in every run (mac_ready in reset, dac_data outside
bursts, spi_miso between transactions, the mac_clk phases and the dac_clk
edge count) hold in the new runs too. The SPI engine lets spi_cs_n fall in
the same time step as the call, so the start-up window is hit at the same
instants as in the extra testbench. IDCODE is compared whole, against
``PAMLICO_IDCODE``, where the extra testbench compared bits 27:0.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=start +seed=1``, ``+test=start +seed=2``
     - Sixteen rounds, each releasing rst_n at a phase of clk_core stepped
       in eighths of a period. A write of IRQ_ENABLE with spi_cs_n falling
       in the fourth core cycle after the release must be ignored. After
       another rst_n, an access in the fifth cycle (a read of ID or CONTROL,
       or a write of IRQ_ENABLE read back) must be answered. A write during
       rst_n must be ignored. The seed sets where in its cycle spi_cs_n falls
   * - ``+test=maps +seed=1``
     - The mask enables carriers 0 to 15, map 0 gives them 1024-QAM and
       map 1 QPSK, and MAP_VALID, MAP_BITS (160 and 32) and ROBO_BITS (32)
       must show it. A frame on map 2, which is not valid, is refused. With
       a frame open on map 0 and its payload held back, writes to two mask
       words and a word of map 0 must leave the words unchanged and set
       ``STATUS.map_write_refused``, while writes to maps 1 and 3 land
       without it. The payload then goes out as one burst of 7,350 samples
       (two symbols at GI 417), FRAME_COUNT and SYMBOL_COUNT count it, and
       the same mask and map 0 writes land afterwards

That makes twelve runs, the sign-off's limit.

Runs
----

All runs were made on branch b-bench, on cores 8 to 11, with the RTL of the
freeze (commit 51c9593). The synthesis netlist is the frozen one
(build/b/synth/pamlico_tx.v, SHA-256 a598c2a3...). Gate simulation ran
first on the routed database of revision B's closure stages
(build/b/route/pamlico_tx.def, SHA-256 7305690f..., ``-D stage=route``) and
then on the final database once it was built
(build/b/final/pamlico_tx.def, SHA-256 97c5d1ca...). The machine carried
other work at a load of about 16 on 15 cores, so the times are indicative.

.. list-table::
   :header-rows: 1

   * - Run folder (build/signoff/)
     - Command
     - Result
     - Wall time
   * - bench-candidate-1
     - ``--only lock,design,bench -j 4``
     - PASS, 12 runs
     - 65 s
   * - function-candidate
     - ``make signoff-function-candidate`` with ``-j 4``
     - PASS on lock, design, bench, coverage and mutants
     - 17 min 42 s (mutants 1,061 s)
   * - gatesim-candidate-route-1
     - ``--only gatesim -D stage=route -j 3``
     - PASS, 24 of 24 items
     - 26 min 19 s
   * - gatesim-candidate-final
     - ``make gatesim-candidate`` with ``-j 4``
     - PASS, 24 of 24 items
     - 20 min 5 s
   * - gatesim-candidate-final (closure-3)
     - ``make gatesim-candidate THREADS=4`` on main at 444a86f, cores 8 to 11,
       on the closed layout (final DEF 9e33d6ca..., run record b-closure)
     - PASS, 24 of 24 items
     - 19 min 32 s

Function
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Locked bench alone (function-b-2)
     - Candidate alone (function-candidate)
   * - Mutants caught, all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Line coverage
     - 98.62%
     - 98.62% (3,496 of 3,545)
   * - Branch coverage
     - 97.57%
     - 97.62% (1,929 of 1,976)
   * - RTL runs together
     - 72 s
     - 79 s
   * - symbol_cycles, bist_cycles
     - 4,201, 10,271
     - 4,201, 10,271

The 26th mutant is number 12, the start-up count compared with 5 instead of
4 (rtl/spi_target.sv line 74), caught by the start run::

    ERROR at 17.394 us: ID read 4.23 cycles after rst_n: register 0000 reads 0000, expected 5054 under mask ffff

The new runs take 0.8 s for each start run and 2.6 s for the maps run
(bench-candidate-1). All twelve runs take 79 s together, against the 40 s
that the sign-off suggests for gate and mutant runs, as the locked bench's
nine runs already did.

Gate simulation
~~~~~~~~~~~~~~~

Every run passes on the synthesis netlist, the routed netlist and the
final netlist, each from three random starts (seeds 1, 2 and 3) and from
all ones, as the sign-off's gatesim check starts them. The simulation time
over the four starts was:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis netlist (s)
     - Routed netlist (s)
     - Final netlist (s)
   * - workload
     - 109
     - 237
     - 244
   * - qam917
     - 111
     - 230
     - 241
   * - refused
     - 86
     - 224
     - 214
   * - robo
     - 60
     - 132
     - 115
   * - blocks
     - 190
     - 435
     - 382
   * - mapswitch
     - 138
     - 356
     - 338
   * - long_gi
     - 90
     - 261
     - 264
   * - host
     - 261
     - 655
     - 766
   * - powerup
     - 62
     - 134
     - 129
   * - start, seed 1
     - 15
     - 32
     - 30
   * - start, seed 2
     - 13
     - 34
     - 34
   * - maps
     - 44
     - 114
     - 108
   * - Total
     - 1,179
     - 2,845
     - 2,866

The synthesis column is that of run gatesim-candidate-final. Run
gatesim-candidate-route-1 simulated the same netlist in 1,242 s.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Besides mutant 12, the mutant run's csv names a new run as the failing one
for 16 more mutants (7 of all modules, 9 of control logic). It names one
run for each mutant, so this does not say that no other run catches them.
Three faults were also planted in copies of the RTL outside the
repository, and the candidate was built on each with Verilator as the
sign-off builds it:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First message
   * - SPI answered from the fourth core cycle (``startup == 3'd3``)
     - start, seeds 1 and 2
     - write 3.59 cycles after rst_n: register 0004 reads 0001, expected
       0000 under mask ffff
   * - Map and mask writes never refused
     - maps
     - mask word: tone-map word 1644 reads ffff after a refused write,
       expected 0000
   * - ``STATUS.map_write_refused`` never set
     - maps
     - mask word: STATUS reads 0400, map_write_refused expected 1

Survivors
---------

The candidate's survivors are those of the locked bench alone (run
function-b-2) less mutant 12. We hold none of them reachable by a test at the
pins that the specification rules on:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no pin-level test shows it
   * - 4
     - rtl/fft.sv line 177, ``pass[1]`` stuck at 0 in the radix-3 decode
     - With that bit at 0 the radix-3 decode also matches the second
       radix-8 pass, whose own case item wins, so every pass reads the same
       lanes
   * - 21
     - rtl/sram_1p_512x64.sv line 26, collar BIST address bit 8 inverted
       at the tone-map memory
     - Only the memory test drives this pin (A_BIST_ADDR), so the march
       writes and reads every word through the same address permutation,
       which no march can tell from a good memory
   * - 23
     - rtl/reset_sync.sv line 13, the transform's reset synchronizer stage
       1 never reset
     - The synchronizer releases a cycle early, while the register file
       still holds the datapath reset
   * - 30
     - rtl/pamlico_core.sv line 143, ``spi_tm_ack`` inverted in
       ``spi_tm_ack & spi_tm_refused``
     - A refusal always comes with its acknowledge while the register
       file's request is pending, and the register file sets
       ``STATUS.map_write_refused`` from that request too, so the bit is
       set as before
   * - 109 (control)
     - rtl/out_copy.sv line 477, ``stash_reserved == 3'd0`` stuck at 1 in
       ``abort_done``
     - See below

The reasons for 4, 21 and 23 are those of the implementation plan and
were not examined again here. The reason for 30 was read from the RTL.

For mutant 109, an output reset must end a copy while a bank read bound
only for the spare area is in flight alone, with no other read, stash
access or write-back pending. We looked for that state with a monitor
inside out_copy, in a scratch copy of the candidate that is not kept (a
bench must not reach inside the design). At the top level the transform
answers every granted copy read after a fixed number of cycles (rtl/fft.sv,
``copy_rvalid``), and while the reader paces a copy, a read for the spare
area was always issued in the cycle after the read before it, so the two
were in flight together. Over the workload, qam917, long_gi, mapswitch,
robo and host runs the state lasted one core cycle in all, at the last read
of one copy, 2,603 us into the mapswitch run. A test would have to land the
output reset on that single cycle, whose time the design's internal
schedule sets, so we did not add one. The control bar (14 of 20) is met
with 19.

Not run
-------

No whole sign-off run was made with the candidate, and its runs were not
made in the team simulator. The final database was built again in closure
(run record b-closure), and ``make gatesim-candidate`` passed on the closed
layout too (last row of the table above).
