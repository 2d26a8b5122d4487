Tests of revision B's two RTL mends (run b-rtl-mends-tests)
===========================================================

Two faults of revision B's RTL were mended on main at ad05302, and this run
adds the tests that catch them. The first sat in the radix-8 butterfly, which
every radix-8 pass uses. Its even sums e0 and e1 took the rounding constant in 18 bits, and e1 = a(0) -
a(2) + 2 reaches +131,072 when u(0) = u(4) = 32,767 and u(2) = u(6) =
-32,768 in one part. The sum wrapped to -131,072, so outputs y1 and y3 of
that part came out -32,768 where the specification (Transform) gives
32,767. Both sums now take 19 bits.

The second sat in the mapper. A write that landed in a map's words with no
frame open left the map's MAP_VALID bit and its count as they were, so mac_rx
judged the next frame on that map by the count of the old words
(specification, Tone maps and the mask, and Sustained set). A map rewritten to
1024-QAM was taken at a BPSK count, and a map rewritten to off, or a mask with
every carrier masked, was taken and then sent symbols without end. Now a
landed write into map m's words (80 m to 80 m + 79) clears MAP_VALID bit m,
and one into the mask's words (400 to 511) clears every bit, so the frame is
refused until software sets the bit again and the count is taken afresh.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``fft_radix8_tb`` (unit bench)
     - fft_radix8 against the model's ``radix8_butterfly`` on 4,269
       butterflies: 13 named rows around the widest even sums (the fault's
       inputs in the real part, the imaginary part and both, their sign
       variants, e3 at its widest of either sign, and the first butterfly of
       the last pass of the radix8 case with its conjugate and swap), 256
       rows with u(0), u(2), u(4) and u(6) at every combination of the two
       ends, 2,000 uniform rows and 2,000 rows of extreme values
   * - radix8 (case and candidate run)
     - one symbol of zero payload on full-band 8-QAM, map 2, reference
       phases (7 i^2) mod 8, rate 16/21, GI 3,534, compared with the model at
       every one of its 6,978 DAC samples. Its first last-pass butterfly is
       the fault's, with x(768) at 32,767 and x(2304) at 32,103
   * - map_rewrite (candidate run)
     - (a) map 0 to 1024-QAM, (b) map 1 to off, (c) every carrier masked,
       each after a frame has gone out and with no frame open, then (d) single
       writes at the ends of the word ranges. The tables in the testbench
       README give each step

The sign-off takes twelve runs at most, and the candidate already has twelve,
so its maps run goes on with radix8 and map_rewrite, each after an rst_n.
The run list, and so tb/candidate/bench.json and design.json, stay as they
were. ``make candidate-sim`` runs radix8, map_rewrite and maps in the
simulator.

Commands
--------

Every command ran on cores 4 to 7 (``taskset -c 4-7``). The mended RTL is
main's at 39a8cb4, run on branch b-tests at d547d0d:

.. code-block:: text

   make unit-benches THREADS=4 POPPY_THREADS=4
   make candidate-sim POPPY_THREADS=4
   make bench-candidate THREADS=4
   build/signoff/bench-candidate/bench/obj/bench +verilator+seed+1 +test=radix8 +period_ns=8.695
   build/signoff/bench-candidate/bench/obj/bench +verilator+seed+1 +test=map_rewrite +period_ns=8.695

The last two run the testbench that the sign-off built with Verilator, alone
on the two new runs. The RTL before the mends (commit d2ddc93) ran in a
scratch copy of the branch outside the repository, with the same commands:

.. code-block:: text

   git archive d547d0d | tar -x -C SCRATCH
   rm -r SCRATCH/rtl && git archive d2ddc93 rtl | tar -x -C SCRATCH
   cd SCRATCH
   make unit-benches THREADS=4 POPPY_THREADS=4
   make candidate-sim POPPY_THREADS=4
   signoff run signoff/pamlico_tx_b_candidate.toml --only design,bench -j 4 --out build/signoff/bench-candidate-old
   build/signoff/bench-candidate-old/bench/obj/bench +verilator+seed+1 +test=radix8 +period_ns=8.695
   build/signoff/bench-candidate-old/bench/obj/bench +verilator+seed+1 +test=map_rewrite +period_ns=8.695

The scratch copy has no lock beside it, so the lock check was left out there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - RTL before the mends
     - Mended RTL
   * - ``fft_radix8_tb`` (make unit-benches)
     - FAIL, 41 of 4,269 butterflies (82 outputs); unit benches 1 of 9
       failed
     - PASS, 4,269 butterflies; 0 of 9 failed
   * - radix8, simulator (make candidate-sim)
     - FAIL, 5 errors
     - BENCH PASS
   * - map_rewrite, simulator
     - FAIL, 14 errors
     - BENCH PASS
   * - maps, simulator
     - FAIL, 19 errors
     - BENCH PASS
   * - make bench-candidate (Verilator)
     - bench FAIL, 16 of 17 items, the maps run with 19 errors
     - PASS, 17 of 17 items, 12 runs
   * - radix8 alone (Verilator)
     - FAIL, 5 errors
     - BENCH PASS, 5.3 s
   * - map_rewrite alone (Verilator)
     - FAIL, 14 errors
     - BENCH PASS, 20.6 s

The unit bench's first messages on the RTL before the mends::

   ERROR: tests/unit/fft_radix8_tb.sv:64: row 0 (e1 at +131,072, real): v(2) is (-32768, 0), expected (32767, 0) from the model
   ERROR: tests/unit/fft_radix8_tb.sv:64: row 0 (e1 at +131,072, real): v(6) is (-32768, 0), expected (32767, 0) from the model
   ERROR: tests/unit/fft_radix8_tb.sv:110: FAIL fft_radix8_tb: 41 of 4269 butterflies differ from the model (82 outputs)

The failing rows are ten of the named ones (all but e1 at -131,070 and the
two e0 rows) and the 31 corner rows that hold the fault's inputs in a part.

The sign-off's maps run on the RTL before the mends
(run.test=maps,seed=1.log), every error it printed::

   ERROR at 1899.631 us: DAC sample 66 is d8b, expected 268
   ERROR at 1920.113 us: DAC sample 1602 is 800, expected 7ff
   ERROR at 1940.594 us: DAC sample 3138 is 800, expected 7ff
   ERROR at 1961.075 us: DAC sample 4674 is 800, expected 7ff
   ERROR at 1981.556 us: DAC sample 6210 is 800, expected 7ff
   ERROR at 4093.349 us: (a) map 0 written: MAP_VALID: register 0005 reads 0023, expected 0022 under mask ffff
   ERROR at 4109.649 us: (a) frame on map 0: STATUS reads 0400 after the block count, frame_refused expected
   ERROR at 4115.749 us: (a) frame on map 0: REFUSED_COUNT reads 0, expected 1
   ERROR at 4120.849 us: (a) frame on map 0: FRAME_COUNT reads 2, expected 1
   ERROR at 4650.825 us: (b) map 1 written: MAP_VALID: register 0005 reads 0023, expected 0021 under mask ffff
   ERROR at 4667.125 us: (b) frame on map 1: STATUS reads 0400 after the block count, frame_refused expected
   ERROR at 4679.225 us: (b) frame on map 1: REFUSED_COUNT reads 0, expected 1
   ERROR at 4684.325 us: (b) frame on map 1: FRAME_COUNT reads 1, expected 0
   ERROR at 5214.309 us: (c) mask written: MAP_VALID: register 0005 reads 0023, expected 0000 under mask ffff
   ERROR at 5230.609 us: (c) ROBO frame: STATUS reads 0400 after the block count, frame_refused expected
   ERROR at 5242.709 us: (c) ROBO frame: REFUSED_COUNT reads 0, expected 1
   ERROR at 5247.809 us: (c) ROBO frame: FRAME_COUNT reads 1, expected 0
   ERROR at 5287.492 us: (d) word 79 written: MAP_VALID: register 0005 reads 0023, expected 0022 under mask ffff
   ERROR at 5320.909 us: (d) word 511 written: MAP_VALID: register 0005 reads 0023, expected 0000 under mask ffff

The five DAC samples are x(2304) in the roll-off (t = 66), x(768) and
x(2304) in the prefix (t = 1,602 and 3,138) and in the body (t = 4,674 and
6,210). In each rewrite part the frame that should have been refused was
taken, and the rest of the part was skipped, as the bench does then. The
simulator's runs and the Verilator runs gave the same messages at the same
times, but for up to 2 ns on the DAC samples, because seed 1 gives the two
simulators different clk_sample phases (4.873 and 3.181 ns).

Word 399 in part (d) must leave MAP_VALID alone, which both RTLs do. It was
seen to fail on a scratch copy of the mended mapper whose clear takes every
bit for map 4's words as well (``spi_region >= 3'd4`` for ``== 3'd5``)::

   map_rewrite: FAIL, 1 errors, first: ERROR at 4517.747 us: (d) word 399 written: MAP_VALID: register 0005 reads 0000, expected 0023 under mask ffff

Run time
--------

The maps run took 31.6 s in the sign-off's Verilator run, against 2.6 s in
run bench-candidate-1, and the twelve runs 121 s together. The maps run now
simulates 6.5 ms, where it ended at 0.87 ms before. The SPI writes of whole
maps and masks take most of the added time: each is a burst of 292 slices,
0.47 ms at 10 MHz, seven in map_rewrite and two in radix8.

Not checked
-----------

A count in flight that a landed write drops is not aimed at. A write lands
at the 40th SCK edge of its transaction, so a tone-map write lands at the
earliest about 4.2 us (490 core cycles) after the MAP_VALID write that starts
the counts, while one count takes at most 200 core cycles. Only a MAP_VALID
write of several bits could leave a count running that late, and the pins do
not show when each count runs. The rewrite parts read MAP_VALID only after
every count has had its time.

Coverage and mutants of the candidate (``make signoff-function-candidate``)
and its gate simulation (``make gatesim-candidate``) were not run. The
netlists of the closed layout were built from the RTL before the mends, on
which the maps run fails.
