Tests of the frame hold on tone-map writes (run b-frame-hold-tests)
===================================================================

mac_rx judges a frame on its descriptor in state CHECK, from MAP_VALID and
the map's count, but used to raise frame_open only in state COUNT, when it
takes the block count. The mapper held a frame's map words and the mask
words from frame_open on. A write that landed between the two cleared the
MAP_VALID bit, yet the frame had already been judged, and COUNT took it on
the words as written. With map 1 or the mask written to carry no bits, the
frame then sent zero-valued symbols without end. The gap is a few core
cycles at full MAC rate and has no bound when the MAC pauses after the
descriptor.

The mend at b8b5e7c gives the mapper the judged frame (frame_judged in CHECK
and COUNT, judged_map, judged_robo), so the words are held from the
judgement until the mapper has finished the frame. A write in that time is
refused and sets STATUS.map_write_refused, and MAP_VALID stays as it was. A
write that lands before the descriptor leaves the FIFO clears the bit, and
the frame is refused. This run adds the tests that catch the fault.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it drives and checks
   * - ``frame_hold_tb`` (unit bench)
     - mac_rx and the mapper with the tone-map memory, clk_mac at a third of
       the core clock. Five frame and word pairs (map 1 and the mask under a
       frame on map 1, the mask under a ROBO frame, which must be refused;
       map 0 under a frame on map 1 and map 1 under a ROBO frame, which must
       land), first with every slice of 73 words written in a gap of 1,000
       MAC periods, then with one slice swept edge by edge across the
       descriptor and the block count. A monitor fails any frame taken on
       words written since its map was counted
   * - frame_hold (candidate run, in the maps run)
     - at the pins: (a) descriptor 0x0001 with map 1's words 80 to 152
       written with code 0 in a gap of 30,000 mac_clk periods, (b) ROBO
       frame 0x0008 with every carrier masked in the gap, (c) MAP_VALID bit
       1 written 0 before map 1's words. Each frame's samples are compared
       with the same frame sent before any write

The sweep places each write by the edge of its grant, read from the bench
through ``u_mapper.spi_grant``, against ``u_mac_rx.state`` and
``u_mac_rx.count_load`` at that edge. Counted from the edge of CHECK, edge
-1 pops the descriptor, edge 0 is the judgement, the edges in COUNT wait for
the block count until count_load pops it (edge 2 with the block count right
behind the descriptor, edge 11 with three MAC periods between), and later
edges find the frame open. The bench fails when any pair lacks a write in
one of these places. Each pair was swept over 21 and 30 edges (255 writes),
from edge -12 to edge 8 and to edge 17.

Commands
--------

Every command ran on cores 8 to 11. The mended RTL is that of b8b5e7c, on
branch b-tests:

.. code-block:: text

   make unit-benches POPPY_THREADS=4
   make candidate-sim POPPY_THREADS=4
   make bench-list-candidate
   make bench-additions-candidate
   make bench-candidate THREADS=4
   build/signoff/bench-candidate/bench/obj/bench +verilator+seed+1 +test=frame_hold +seed=1 +period_ns=8.695

The RTL before the mend (a085277) ran in a scratch copy of the branch
outside the repository, with this run's benches copied in:

.. code-block:: text

   git archive HEAD | tar -x -C SCRATCH
   rm -r SCRATCH/rtl && git archive a085277 rtl | tar -x -C SCRATCH
   cd SCRATCH
   make unit-benches POPPY_THREADS=4
   make candidate-sim CANDIDATE_TESTS="frame_hold maps" POPPY_THREADS=4
   signoff run signoff/pamlico_tx_b_candidate.toml --only design,bench -j 4 --out build/signoff/bench-candidate-old
   build/signoff/bench-candidate-old/bench/obj/bench +verilator+seed+1 +test=frame_hold +seed=1 +period_ns=8.695

The scratch copy has no lock beside it, so the lock check was left out
there. ``frame_hold_tb`` joins the judged frame's ports by name alone, so it
builds on that RTL. ``mac_rx_tb`` names them and does not build there
("mac_rx has no port frame_judged").

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - RTL before the mend
     - Mended RTL
   * - ``frame_hold_tb`` (make unit-benches)
     - FAIL, 150 errors; unit benches 2 of 10 failed (with ``mac_rx_tb``)
     - PASS, 1,460 writes in the gap and 255 swept; 0 of 10 failed
   * - frame_hold, simulator (make candidate-sim)
     - FAIL, 16 errors
     - BENCH PASS
   * - maps, simulator
     - FAIL, 16 errors
     - BENCH PASS
   * - make bench-candidate (Verilator)
     - bench FAIL, 16 of 17 items, the maps run with 16 errors
     - PASS, 17 of 17 items, 12 runs
   * - frame_hold alone (Verilator)
     - FAIL, 16 errors
     - BENCH PASS, 18.5 s

Where the mended RTL refuses a swept write to the frame's own words, the RTL
before the mend lets it land:

.. list-table::
   :header-rows: 1

   * - Grant, from the edge of CHECK
     - Writes landed before the mend
     - After
   * - before the descriptor left the FIFO, and its pop (edge -1)
     - 5 of 5
     - 5 of 5
   * - CHECK (edge 0)
     - 5 of 5
     - 2 of 5
   * - COUNT, waiting and at the block count's pop
     - 5 of 5
     - 2 of 5
   * - the frame open
     - 2 of 5
     - 2 of 5

The unit bench's first messages on the RTL before the mend::

   ERROR: tests/unit/frame_hold_tb.sv:134: map 1's words under a frame on map 1: 0 of 292 writes refused, expected 292
   ERROR: tests/unit/frame_hold_tb.sv:134: map 1's words under a frame on map 1, in the gap: MAP_VALID 21, expected 23
   ERROR: tests/unit/frame_hold_tb.sv:134: map 1's words under a frame on map 1: frame taken at edge 6107 on map 1, whose words changed after the count it was judged on

and the first of the sweep::

   ERROR: tests/unit/frame_hold_tb.sv:134: map 1 under a frame on map 1, gap 0, offset 4: frame taken at edge 29897 on map 1, whose words changed after the count it was judged on
   ERROR: tests/unit/frame_hold_tb.sv:134: map 1 under a frame on map 1, gap 0, grant at edge 0 from CHECK (CHECK): write landed, expected refused
   ERROR: tests/unit/frame_hold_tb.sv:134: map 1 under a frame on map 1, gap 0, grant at edge 0 from CHECK (CHECK): MAP_VALID 21, expected 23

Each of the 45 swept writes to the frame's own words granted in CHECK or
COUNT (three pairs, 3 edges without the gap and 12 with it) gave those three
errors, and the five gap cases gave 15 more.

The sign-off's maps run on the RTL before the mend
(run.test=maps,seed=1.log), every error it printed::

   ERROR at 8836.648 us: (a) frame on map 1: STATUS in the gap: register 0003 reads 0000, expected 0008 under mask 003f
   ERROR at 8841.748 us: (a) frame on map 1: MAP_VALID in the gap: register 0005 reads 0021, expected 0023 under mask ffff
   ERROR at 9596.148 us: DAC output did not stop
   ERROR at 9596.148 us: (a) frame on map 1: 30007 samples, 29935 of them unlike the frame before (3861 samples); sample 31 is 000, where the frame before gave 001
   ERROR at 10077.048 us: (a) frame on map 1: 292 of 292 slices of words 80 to 152 read back changed, the first 0000 for 2222
   ERROR at 10082.148 us: (a) frame on map 1: MAP_VALID after the frame: register 0005 reads 0021, expected 0023 under mask ffff
   ERROR at 11563.929 us: (b) ROBO frame: STATUS in the gap: register 0003 reads 0000, expected 0008 under mask 003f
   ERROR at 11569.029 us: (b) ROBO frame: MAP_VALID in the gap: register 0005 reads 0000, expected 0023 under mask ffff
   ERROR at 12029.429 us: DAC output did not stop
   ERROR at 12029.429 us: (b) ROBO frame: 30008 samples, 29957 of them unlike the frame before (3861 samples); sample 18 is 000, where the frame before gave fff
   ERROR at 12510.329 us: (b) ROBO frame: 292 of 292 slices of words 400 to 472 read back changed, the first 0000 for 8888
   ERROR at 12515.429 us: (b) ROBO frame: MAP_VALID after the frame: register 0005 reads 0000, expected 0023 under mask ffff
   ERROR at 14001.509 us: (c) frame on map 1: STATUS in the gap: register 0003 reads 0000, expected 0008 under mask 003f
   ERROR at 14467.009 us: DAC output did not stop
   ERROR at 14467.009 us: (c) frame on map 1: 30007 samples, 29935 of them unlike the frame before (3861 samples); sample 31 is 000, where the frame before gave 001
   ERROR at 14947.909 us: (c) frame on map 1: 292 of 292 slices of words 80 to 152 read back changed, the first 0000 for 2222

In each part the write landed, the frame was taken and it sent symbols
until the 400 us wait ran out. FRAME_COUNT and REFUSED_COUNT were as
expected in every part, because the frame was taken there too. The
simulator's maps run gave the same messages at the same times, and the runs
of frame_hold alone gave them 6,532 us earlier, without the maps run's
earlier parts.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Before this run
     - Now
   * - maps run (Verilator, in make bench-candidate)
     - 31.6 s, 6.5 ms simulated
     - 38.8 s, about 12.1 ms simulated
   * - the twelve runs together
     - 121 s
     - 130 s (bench stage 102 s on four threads)
   * - frame_hold alone (Verilator)
     -
     - 18.5 s, about 5.6 ms simulated
   * - make candidate-sim (four runs)
     -
     - 99 s
   * - make unit-benches (ten benches)
     -
     - 26 s, ``frame_hold_tb`` 1.4 s (1.1 ms simulated)

The frame_hold part adds about 5.6 ms to the maps run. Its SPI writes of whole
maps and masks take most of it: six bursts of 292 slices, 0.47 ms each at
10 MHz, and three read-backs of the same size. Part (a) holds the block
count for 30,000 mac_clk periods (783 us), as the fault's input does. (b)
and (c) hold it only until their writes and reads are done.

Not checked
-----------

The candidate run cannot aim a write at a single core cycle, because a
tone-map write acts at the 40th SCK edge of its transaction. Only the unit
bench places writes at CHECK and at the block count's pop. The unit bench
has no FEC chain, so no frame finishes in the mapper there. A datapath reset
ends each one, and the end of the hold is not driven. A write granted in
the CHECK edge of a frame that mac_rx refuses for another reason (a
reserved field or the sustained set) is not aimed at either.

Coverage and mutants of the candidate (``make signoff-function-candidate``)
and its gate simulation (``make gatesim-candidate``) were not run, and
neither were the whole sign-off, synthesis or layout. Every run used seed 1
alone.
