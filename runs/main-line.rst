Main line at the release 1.2 function (runs release-rebuild, release-1.2-main and function-b)
=============================================================================================

The released sources moved first. ``releases/1.0/`` holds the RTL and
testbenches of commit 76748e1 unchanged and the release 1.0 design file, and
every synthesis of a release now runs inside a source folder of its own under
``build/`` whose ``rtl/`` is a copy of ``releases/1.0/rtl`` (patched for 1.1
and 1.2) with a link to ``constraints/``. Then ``rtl/`` became the release
1.2 copy and ``tb/pamlico_tb.sv`` the release 1.2 testbench, with its
expected IDCODE and VERSION taken from design.json.

Rebuild chain before rtl/ changed (run release-rebuild)
-------------------------------------------------------

``make release-rebuild THREADS=8
GDS_BEFORE=<run release-1.2-ref>/eco2/final/pamlico_tx.gds`` ran on a clean
clone of commit 94f3a61, the last commit before ``rtl/`` changed, with an
empty build folder. It passed in 16 min 41 s.

.. list-table::
   :header-rows: 1

   * - Result
     - Compared with
     - SHA-256
   * - release 1.0 synthesis, equal
     - the netlist built before the move (``releases/1.0/synthesis.sha256``)
     - 735307c6a6022b7d...
   * - release 1.0 DEF and database, equal
     - runs/handoff.rst
     - 68cb1a7ee31431a7..., 7dc90b1280bd77bf...
   * - release 1.1 DEF and database, equal
     - runs/handoff-1.1.rst
     - 05a4a2b4f46442a0..., beae259e2a0f3c51...
   * - release 1.1 synthesis run again with its choices, equal byte for byte
     - the rebuilt release 1.1 synthesis
     - aea50b334df73c14...
   * - release 1.2 DEF and database, equal
     - runs/handoff-1.2.rst
     - 1a9a103c8e38ef08..., 0d6ae483b9fe26c4...
   * - release 1.2 GDS, equal by shapes (601 cells, every layer)
     - the GDS of run release-1.2-ref
     - 7c769317... against 59c33c03...

The release 1.2 reference followed 221 of its 225 operators again and has
67,293 cells by the synthesis report, as in run release-1.2-ref.

Whole sign-off from the main line (run release-1.2-main)
-------------------------------------------------------

``make signoff THREADS=8`` (without ``--record``) ran on a clean clone of
commit a98ee26, where ``rtl/`` is already the main line, in 107 min 15 s. It
rebuilt releases 1.0 and 1.1 equal to their manifests, the release 1.1 re-run
equal byte for byte, and the release 1.2 DEF and database equal to
runs/handoff-1.2.rst (1a9a103c..., 0d6ae483...). The sign-off of release
1.2 ended as it did in run release-1.2-ref::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN pamlico_tx_eco2 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

Equiv leaves the same 72 registers of lanes 0 and 1 undecided, and the record
check, which compares the run's figures with runs/signoff.csv, passed all 18
of them. Every own check passed with the figures of run release-1.2-ref:
scan chains, scan flush and pattern, BIST through the TAP, four-state on the
RTL and netlist, skew (clk_core 0.258, clk_tck 0.220, clk_sample 0.091,
clk_mac 0.086 ns), TopMetal2, BIST drop (VDD 1.033%, VSS 0.826%), power-up
0 of 12, release 1.0 failing 5 of 12 at MAP_BITS4, the release 1.2 bench
failing on the 1.1 netlist at the IDCODE and VERSION reads alone, and the
netlist delta. make ended with an error because the cone check of the
release 1.2 reference fails, as recorded for run release-1.2-ref.

Released inputs
---------------

``releases/inputs.sha256`` lists the 230 files that the released rules read
(the release 1.0 sources, the patches, constraints, flow and synthesis
scripts, the scripts they name, the configurations, the start manifests and
the test data), written by ``scripts/release_inputs.py``. ``make
release-inputs`` passed on the clean clone and failed there on a changed
input, as it must::

    release inputs: constraints/func.sdc: changed (SHA-256 013dc9fe..., listed db7329bb...)
    release inputs FAIL: 1 of 230 listed inputs differ or are unlisted

``make test-release-inputs`` sees it fail on a changed, a missing, a
referenced and an unlisted file. The top Makefile, which holds the CI list
and the main line's rules, and ``signoff/pending``, which holds the open rows
of every configuration, are not listed.

Main line
---------

``make check-main-rtl`` (in CI) finds ``rtl/`` equal to the release 1.2 copy
that make builds from ``releases/1.0`` and the two patches (37 files, diff
-r). On a clone with ``16'h0005`` changed to ``16'h0006`` in
``rtl/reg_file.sv`` it failed and printed both changed lines. The main line's synthesis (``make main-synth``) is equal byte for byte to
the fresh synthesis of that copy (SHA-256 4c9322c8..., 67,145 cells).

The testbench differs from the release 1.2 bench in three lines: the
expected IDCODE and the two expected VERSION values are the macros
``PAMLICO_IDCODE`` and ``PAMLICO_VERSION``, which the bench block of
design.json defines as 32'h35054001 and 16'h0005. On the main line's
configuration (signoff/pamlico_tx_b.toml), lock, design and bench passed
(14 of 14 items, 9 runs, symbol_cycles 4,199, bist_cycles 10,271).

Given release 1.1's values, the bench must fail at those reads alone
(``make test-bench-identity``, in CI)::

    test=host: BENCH FAIL, 11 x 'IDCODE reads 35054001, expected 15054001'
    test=powerup: BENCH FAIL, 1 x 'IDCODE reads 35054001, expected 15054001', 1 x 'register 0001 reads 0005, expected 0001'
    bench errors PASS: 2 of 9 runs failed, each only at the expected messages

The host run also failed at "register 0001 resets to 0005, expected 0001" and
"register 0001 reads 0005 after writes, expected 0001", its two other VERSION
reads; the other seven runs passed. The first attempt listed only the read
above among the expected messages, and ``scripts/bench_errors.py`` refused
the run on those two lines, so the check was seen to fail on a real run
before the rule named all three VERSION reads.

``tb/bench.json`` is the bench block without the identity macros. ``make
bench-list`` compares it with design.json, and ``make test-bench-list``
sees it fail on a dropped run (+test=powerup), a changed key and a missing
identity macro, and pass on another identity.

Coverage and mutants on the main line (run function-b)
------------------------------------------------------

``make signoff-function`` ran the sign-off command's lock, design, bench,
coverage and mutant checks on signoff/pamlico_tx_b.toml with its own output
folder (``build/signoff/function-b``), in 6 min 15 s at eight threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - coverage
     - lines 98.2% (3,340 of 3,400), branches 97.3% (1,904 of 1,957)
   * - mutants
     - 30 of 30 caught (3 more proved equivalent), control 19 of 20
   * - survivor
     - 109, ``rtl/out_copy.sv:275`` stuck at 1 in the logic of
       ``previous_valid``, the mutant that ``make prove-mutant`` proves to
       change no output

These are the figures of the release 1.2 copy in run release-1.2-ref.

Unit testbenches
----------------

The unit benches moved to ``tests/unit/``, and ``make unit-benches`` (in CI,
about 6 s) passes all eight after three generators write their vectors from
the model: fec (9,468 ci words over every block size, both rates and every
ROBO mode, with six frames cut by a datapath reset), fft (six symbols
bit-exact), jtag_tap, mac_rx, mapper, mbist, out (30 symbols with the six
kinds of reset) and spi_reg. At the move three of them could not pass from
a clean checkout. fec and out read vector files that no committed script
wrote (``tests/unit/fec_vectors.py`` and ``out_vectors.py`` now write them),
and out's file list lacked ``clock_mux.sv`` and the cell models. mac_rx
failed its datapath reset runs because the last frame of each run, map 2 at
9,601 bits, lies outside the sustained set (4,900 bits for 16-octet blocks
at rate 16/21 and GI 417), so mac_rx refused it at its first word as the
specification asks; the bench was wrong and now sends map 0. The release
1.0 ``mac_rx.sv`` fails those runs the same way. Each new check was seen to
fail: fec on one changed expected bit and on a wrong circulation-table entry
in a copy of ``turbo_enc.sv`` (32 errors), out on a copy of
``out_reader.sv`` that sends the count in binary and on a missing scenario,
mac_rx on a copy of ``mac_rx.sv`` that forgets an open frame at a datapath
reset. out's DAC samples are not compared with the model.
