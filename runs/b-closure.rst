Revision B closure
==================

Revision B's freeze synthesis taken through the closure stages (spare
cells, clock trees, routing, the ECO stage, the final database, fill, seal
ring and GDS) and the whole sign-off. Every layout run here started from the
frozen synthesis of commit 51c9593's RTL, at 4 threads on the first 8 cores
of the 15-core machine. Three layouts were built and signed in turn; the
third is the closed layout.

.. list-table:: The layouts
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - closure-1
     - 0bae250
     - the closure stages as first written
     - whole sign-off (``--record``): SIGNOFF FAIL, 27 passed; failed
       crossings (1 item) and drc (89 markers of NW.b1); own skew check:
       clk_tck 0.586 ns against 0.6 ns
   * - closure-1b
     - fe60d83
     - revision B's own scan pin constraints; the TDO flop's clock taken
       ahead of the TCK tree in the ECO stage
     - every stage up to the ECO stage byte-equal to closure-1; clk_tck
       skew 0.052 ns; not signed
   * - closure-2
     - fe60d83 and a settings change, not committed
     - halos of 2.40 um on the three sides that broke NW.b1
     - the placement was redrawn, and the memory test's port-B read into
       n_word[17] missed by 0.171 ns after the ECO stage; not signed
   * - closure-3
     - 444a86f
     - halos as frozen; rows trimmed clear of the macros' wells after
       global placement (118 rows)
     - whole sign-off (``--record``): SIGNOFF FAIL, 28 passed; failed drc
       with one NW.b1 marker at u_ob_ram0's south-west corner; a second
       build in another folder equal stage by stage
   * - closure-4
     - 171c4c5
     - the trim also takes a row that meets a macro's corner (120 rows)
     - the closed layout: whole sign-off (``--record``, run b-signoff):
       **SIGNOFF PASS**, 29 passed

Stages and run times
--------------------

``make b-final`` rebuilds every stage from the committed files, each stage
saving its database and DEF under ``build/b/STAGE/`` and running again only
when the content of its inputs changes. The times are those of closure-4
(``make b-final`` after the change of the placement script, with the
synthesis and floorplan reused; 10 min 27 s in all):

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Wall time
   * - floorplan, pad ring, grid, scan swap
     - flow/b/floorplan.tcl
     - 4 s (closure-3)
   * - placement, chains, rows trimmed
     - flow/b/place.tcl
     - 28 s
   * - scan_en tree, spare groups, clock trees, repair
     - flow/b/cts.tcl
     - 3 min 51 s
   * - global route, hold on global routes, antennas, fillers, detailed route
     - flow/b/route.tcl
     - 2 min 5 s
   * - ECO stage on extracted wires
     - flow/b/eco.tcl
     - 1 min 31 s
   * - final database, extraction, timing in every mode
     - flow/b/final.tcl
     - 31 s
   * - merge, seal ring, density fill, top-metal fill, picture
     - flow/b/layout.mk (``b-gds``)
     - 2 min 1 s

Closure-3 was built twice from the same commit, in ``build/exp/T`` and in
``build/b`` (the same make rule, the first with ``B_BUILD``): the floorplan
database and the placed, clock-tree, routed, ECO and final DEFs were equal
byte for byte (final DEF 9e33d6ca...), and the two GDS equal by shapes
(``scripts/gds_shapes_equal.py``: 592 cells, the bytes differ by the time
written). The freeze synthesis was built twice from an empty folder
(closure-1 and the rebuild for revision B's scan pin constraints) with the
same netlist (a598c2a3...), and the placed DEF of that rebuild equal to
closure-1's. Closure-4 was built once.

Spare cells
-----------

The released spare groups (flow/eco_spares.tcl, unchanged) are placed in the
clock-tree stage, after the scan_en tree and ahead of the clock trees, so
that the clock and repair buffers are placed round them. Each group holds two
inverters, two buffers, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2 and
two flops, with every input on one of four low ties; the gates and tie nets
are dont_touch. The groups follow 1% of the logic area, spread by unit with
twice the weight in the transform, the mapper and out_copy:

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
   * - u_fft
     - 24
   * - u_mapper
     - 8
   * - u_out_copy
     - 5
   * - u_mbist
     - 2
   * - u_chan_intlv, u_mac_rx, u_out_reader, u_reg_file, u_turbo_enc
     - 1 each
   * - Total
     - 44 groups, 748 cells, 9,899 um2 (1.01% of 981,541 um2 of logic)

Classes burned down
-------------------

Clock-domain crossing at a scan pin (closure-1, sign-off ``crossings``)::

    fail unlisted/scan_capture: 1 crossings with no [[crossing]] entry:
    u_core.u_out_reader.dac_data[10] (clk_sample) to dac_data[0] (clk_core)

Chain 0 ends on the output reader's clk_sample flops in revision B's
placement, but the released scan constraints time dac_data[0] against
clk_core (in release 1.0 only chains 1 to 4 ended there). Revision B's scan
modes now source their own copy, ``constraints/b/ports_scan.sdc``, which
times dac_data[0] to dac_data[4] against clk_sample; the released file stays
as it was. No stage's result changed.

Well spacing beside the macros (closure-1, sign-off ``drc``)::

    fail rule/NW.b1: 89 of '5.1.NW.b1 : Min. PWell width between NWell
    regions (different net) is 1.8 um' at (1886.30, 1425.06) ...

The markers stood in three columns: u_fft_ram1's east side (halo 1.44 um,
29), u_ob_ram2's west side (1.92 um, 29) and u_ob_ram0's west side (1.92
um, 31). A macro's NWell reaches its edge and a cell's reaches 0.24 um past
the cell, so a row must stop 2.04 um short of a macro's west or east side.
Raising the three halos to 2.40 um (closure-2) cleared the markers but
redrew the global placement, and the memory test's reads from port B into
the reader's n_word and p_word registers, which have about 0.4 ns between
the SRAM's 6.95 ns read and the 8.0 ns crossing bound, came out at -0.171
ns: the first mux of n_word[17] stood above u_ob_ram1 and its output went
back round that macro to the flop below it. Three ECO trials with more
repair effort (more area per unit of period, the high effort, both) left
that end at -0.24 ns estimated. The fix taken (closure-3) keeps the frozen
halos and trims the rows after global placement (flow/b/place.tcl, 118
rows), so that the global placement stands and detailed placement moves only
the cells on the trimmed sites. Its sign-off left one marker::

    fail rule/NW.b1: 1 of '5.1.NW.b1 : ...' at (1989.72, 374.42) in pamlico_tx

at u_ob_ram0's south-west corner: the row under that macro's south halo ends
beside its west side but does not overlap the macro in height, so it was not
trimmed, and the NWell of its last filler cell met the macro's corner. The
trim now also takes a row within 2.04 um of a macro's height (closure-4, 120
rows). Detailed placement then differs beyond the trimmed sites, so
closure-4 is a new layout in every later stage.

TCK skew (closure-1, own skew check): clk_tck 0.586 ns at the slow corner
against 0.6 ns. The 99 TCK sinks arrived within 1.221 to 1.229 ns but for
the TAP's falling-edge TDO flop at 1.807 ns: its inverter stood at the end
of a leaf, and the TCK pad passes a falling edge about 0.5 ns later than a
rising one. The ECO stage now connects that inverter to the pad's net ahead
of the tree and removes the leaf buffer left without a load; clk_tck came to
0.052 ns on closure-1's layout and 0.036 ns on closure-4 at the slow corner
(0.026 ns fast), where the TDO flop is the earliest TCK sink. On closure-3
the tree itself spread more (0.421 ns), so the skew of a small tree still
moves with the placement.

Hold margin (trial and every closure layout): the ECO stage repairs hold on
extracted wires with a margin of 0.1 ns, every mode and both corners. On
closure-4 123 ends were below the margin before it (worst +0.019 ns, scan
shift at the fast corner) and 2,118 delay cells and buffers went in, most on
scan data pins between neighbouring flops and on the data of the SRAM
outputs into the mapper's and the transform's load registers; the worst hold
after it is +0.108 ns at the fast corner, in every mode. The trial's 0.000
ns at u_ob_ram2's port A is gone.

Setup margin: the ECO stage repairs setup with a margin of 0.2 ns. On
closure-4 20 ends were below the margin (worst +0.118 ns, the memory test's
port-B reads into n_word); 81 cells were sized up and 342 buffers went in,
and the repair stopped at +0.128 ns estimated, since further steps on these
paths, whose time is the SRAM's 6.95 ns read and about 0.5 ns of wire and
two muxes, gained less than their area.

Electrical: the ECO stage's extraction found 2 nets over a capacitance
limit (15% margin kept), mended by 8 sizings and 8 buffers; the final
database has none in the core. The output pads' 19 board-facing pins
(38 checks) are listed in the configuration.

Timing
------

Worst setup and hold slack of the sign-off's timing check on closure-4
(run b-signoff), in ns, extracted wires, 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.385 / +0.325
     - +3.448 / +0.188
     - +4.036 / +0.109
   * - bist
     - +0.116 / +0.325
     - +3.277 / +0.188
     - +4.036 / +0.109
   * - scan_shift
     - +0.385 / +0.325
     - +3.450 / +0.188
     - +5.184 / +0.109
   * - scan_capture
     - +0.385 / +0.325
     - +3.450 / +0.188
     - +5.184 / +0.109

The five worst functional paths at the slow corner, from the sign-off's
report (``build/signoff/pamlico_tx_b/timing/func/slow_1p08V_125C/setup.rpt``),
are all memory-test crossings from the output buffer's port B into the
collars, bounded at 8.0 ns:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
   * - +0.385
     - u_core.u_ob_ram1.u_macro (port B)
     - u_core.u_mbist.g_two_port[6].u_collar.g_port_b.b_read[25]
   * - +0.398
     - u_core.u_ob_ram1.u_macro (port B)
     - u_core.u_mbist.g_two_port[6].u_collar.g_port_b.b_read[24]
   * - +0.423
     - u_core.u_ob_ram2.u_macro (port B)
     - u_core.u_mbist.g_two_port[7].u_collar.g_port_b.b_read[31]
   * - +0.423
     - u_core.u_ob_ram1.u_macro (port B)
     - u_core.u_mbist.g_two_port[6].u_collar.g_port_b.b_read[22]
   * - +0.438
     - u_core.u_ob_ram1.u_macro (port B)
     - u_core.u_mbist.g_two_port[6].u_collar.g_port_b.b_read[26]

The worst register-to-register path on clk_core is +0.648 ns (u_ob_ram0's
port A into its collar's a_read[0]), on clk_sample +3.304 ns.

Sign-off
--------

``signoff run signoff/pamlico_tx_b.toml -j 8 --record --out
build/signoff/pamlico_tx_b`` on closure-4 at commit 171c4c5, cores 0 to 7,
beside CI and the own checks: 5,411 s (90 min), of which DRC 5,396 s, most
of it one rule deck on one core. Lines of its report::

    PASS  antenna      1 of 1 items passed, 184 s
    PASS  slack        84 of 84 items passed, 880 s
    PASS  power        4 of 4 items passed, 1989 s
    PASS  lvs          26 of 26 items passed, 2432 s
    PASS  ir           2 of 2 items passed, 2449 s
    PASS  mutants      2 of 2 items passed, 3506 s
    PASS  drc          3 of 3 items passed, 5396 s
            note: not counted: 818 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=7.3184e+06 cell_area_um2=1.0461e+06
      wire_length_um=3.6462e+06 power_mw=55.393 setup_slack_ns=0.1161
      hold_slack_ns=0.10874 signal_wire_above_metal5_um=0
    SIGNOFF PASS pamlico_tx_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of run b-signoff
   :header-rows: 1

   * - Figure
     - Closure-4
     - Limit or goal
   * - Workload power, typical corner
     - 55.39 mW: clock network 9.26, registers 17.54, logic 3.31, macros
       1.35, pads 23.93 (freeze trial 55.09)
     - 57.8 mW
   * - Static drop at the workload's power, worse rail
     - 0.332% (3.98 mV)
     - 1.6%
   * - DRC, LVS, antennas, router
     - clean, clean, none (12 diodes), 0
     - none
   * - Die
     - 3,048.96 x 2,400.30 um (7,318,419 um2)
     - 7,318,419 um2
   * - Cells placed, cell area
     - 69,113, 1,046,123 um2
     -
   * - Wire, vias
     - 3,646,172 um, 507,564
     -
   * - Coverage, mutants
     - 98.6% lines, 97.6% branches; 86.7% and 95% (with the extra
       testbench; 83.3% by the locked bench alone)
     - 90%; 85% and 70%

The record's 16 rows for pamlico_tx_b are committed in runs/signoff.csv,
which the release run compares with. The same run on closure-3 (444a86f)
gave SIGNOFF FAIL on the one NW.b1 marker, with the same timing within 0.02
ns and 55.14 mW.

Own checks
----------

``make b-own-checks`` on closure-4, cores 12 to 14 beside the sign-off, 19
min 54 s in all; all ten pass (``build/b/checks/final/summary.txt``)::

    b-check-floorplan-final  PASS     21 s
    b-utilization            PASS      9 s
    b-check-chains           PASS      5 s
    b-check-skew             PASS    150 s
    b-check-tm2              PASS      7 s
    b-check-scan-sim         PASS     53 s
    b-check-four-state       PASS     28 s
    b-check-powerup          PASS     95 s
    b-check-bist             PASS    640 s
    b-check-bist-drop        PASS    185 s
    0 of 10 own checks failed

The first run of the same rule on closure-4 failed b-utilization: the ECO
stage's setup repair had written 222 cells anew (remap<n>), which no class
named, and the table stops on such a cell. They now count as logic (commit
1bdc26f), and the whole rule was run again.

.. list-table:: Skew per domain in ns, slow / fast corner (limit 0.6)
   :header-rows: 1

   * - Clock
     - func
     - bist
     - scan_shift
     - scan_capture
   * - clk_core
     - 0.576 / 0.207
     - 0.576 / 0.207
     - 0.576 / 0.207
     - 0.576 / 0.207
   * - clk_sample
     - 0.202 / 0.073
     - 0.043 / 0.020
     - 0.202 / 0.073
     - 0.202 / 0.073
   * - clk_mac
     - 0.115 / 0.038
     - 0.115 / 0.038
     - not clocked
     - not clocked
   * - clk_tck
     - 0.036 / 0.026
     - 0.036 / 0.026
     - 0.036 / 0.026
     - 0.036 / 0.026

clk_core's spread is set by the macros' clock pins (u_fft_ram2's BIST clock
earliest, u_ob_ram0's port-A clock latest); on closure-3 it was 0.525 ns and
on the freeze trial 0.322 ns. The memory test on the final netlist took
10,272 cycles; its simulated power is 56.96 mW, and the static drop under it
is 0.582% on VDD and 0.455% on VSS (0.727% and 0.569% at 1.25 times). The
chains are eight of 902 and 903 flops with a lockup latch at each of the
five clock changes.

``make b-handoff RUN=b-closure`` then wrote the 21 views and their manifest
under ``build/b/handoff/`` in 2 min on three cores (67 of 67 pads in order);
the manifest for release 2.0 is the release job's.

What was not run
----------------

``make signoff`` was not run as one command; its parts were run as above
(``make b-final``, the whole sign-off with ``--record``, ``make
b-own-checks``), and ``make release-rebuild`` was not run in this job (CI
checks the released inputs). Closure-4 was built once; its repeatability
rests on closure-3's two builds, whose scripts differ from closure-4's only
in the row trim's condition. The netlist without scan was neither simulated
nor proved equal. The kit's stricter antenna deck was not run on the GDS.
