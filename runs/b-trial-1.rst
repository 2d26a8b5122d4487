b-trial-1: revision B through clock trees and routing, as a trial
==================================================================

The freeze trial takes revision B's floorplan and placement once through the
clock trees, global and detailed routing and an extraction, to see whether
the outline holds before the RTL is frozen. It is not a closed layout: there
is no ECO stage, no fill and no GDS, and sign-off ran only its power check.
RTL of commit 51c9593, synthesis ``make b-synth`` (55,990 cells), floorplan
and placement of commit baf6468 (record b-overflow), stages of commit
f954899.

Commands, on four threads each (``set_thread_count 4``, cores pinned):
``make b-global-route b-cts b-route b-trial b-skew b-trial-picture THREADS=8``
and the power check in a folder of its own, ``signoff run
signoff/pamlico_tx_b.toml -D stage=route --only power -j 6 --out
build/signoff/b-trial-power`` (``make b-trial-power`` runs the same and its
tables). Clock trees took about four minutes, routing two (detailed routing
106 s), the extraction and reports half a minute, the power check 368 s.

The stages repeat exactly at four threads: a second run from the same
synthesis in another build folder, on other cores, wrote the same placement,
tree and trial summaries and a routed DEF equal byte for byte.

Timing
------

Slow corner with 5% OCV and the constraints' uncertainties. Placement and
the tree stage estimate wires from placement, the route stage from global
routes, and the trial report reads the routed wires extracted as sign-off
extracts them (1.12 times the nominal capacitance at the slow corner, 0.88 at
the fast).

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup
     - bist setup
     - scan setup (slow)
     - Hold, worst scene
   * - placement, ideal clocks
     - +0.432
     - -0.354 (20 ends)
     - (fast only) +5.198
     - -0.612
   * - clock trees, repaired
     - +0.287
     - +0.018
     - +0.287
     - +0.100
   * - global route
     - +0.278
     - (not timed)
     - (not timed)
     - +0.084 (func_fast)
   * - detailed route, extracted
     - +0.262
     - +0.117
     - +0.369
     - 0.000 (func_fast)

The bist miss at placement is the output buffer's port B, on the core clock
in the memory test, into out_reader's read registers n_word and p_word. The
crossing bound of 8.0 ns holds the macro's read (6.96 ns at the slow corner)
and a buffer and two select gates. The tree stage now repairs setup in every
mode, not only in func as the released stage did, and met it with 0.018 ns.
The worst hold after extraction is 0.00 ns at u_ob_ram2's port A data pins
from out_copy's pool data, at the fast corner; sign-off's layout will need
margin there. No electrical violation in the core; the 38 at output pads
are the board's 10 pF beyond the pads' Liberty limits, which the sign-off
configuration lists.

Clock trees and skew
--------------------

The tree builder made 1,632 buffers for 7,365 sinks in three roots (clk_core
6,878 sinks, 15 levels). ``make b-skew`` runs the project's released skew
check (one session a scene, derates removed, every register and macro clock
pin) on the trial's extraction with revision B's constraints:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst skew (ns)
     - Scene
     - Earliest and latest sink
   * - clk_core
     - 0.322
     - bist_slow
     - u_fft_ram1 BIST clock, u_ob_ram0 port B in BIST
   * - clk_tck
     - 0.512
     - every slow scene
     - TAP state register, the falling-edge TDO flop
   * - clk_sample
     - 0.236
     - func, scan slow
     - out_reader n_word, u_ob_ram0 port B
   * - clk_mac
     - 0.087
     - func, bist slow
     - mac_rx pin_data, pin_take

Every domain is within 0.6 ns in every mode at both corners; at the fast
corner the worst is 0.185 ns (clk_tck). clk_tck's skew counts the falling-edge
TDO flop from the falling edge; the tree builder reported 409 ps for that
tree before routing.

Routing
-------

Global routing after the trees leaves one gcell edge one track over the
adjusted capacity (x 1,922 um, y 785 um, beside u_ob_ram1, with free
tracks). Detailed routing ends with 0 violations, and antenna repair with 0
net and 0 pin violations (133 found after the first global route, 24 after
the first repair). 3,606,091 um of signal wire (Metal2 703,696, Metal3
1,176,223, Metal4 785,328, Metal5 940,842) and 496,268 vias. Near every
macro the route has no violation at all, so the halos hold; the global
route's use beside each macro (build/b/global_route/macros.rpt) peaks at
1.07 of the adjusted Metal2 capacity beside u_ob_ram1 and at 1.00 elsewhere.

.. figure:: ../doc/layout-b-trial.png

   The trial's routed layout (``make b-trial-picture``).

Power
-----

The sign-off's power check on the routed layout (workload of the top
testbench at the typical corner, extracted parasitics):

::

    PASS  power        4 of 4 items passed, 368 s
    figures: power_mw=55.089

By class, against release 1.2's power step (run release-1.2-ref):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (mW)
     - Revision B trial (mW)
     - Change (mW)
   * - Clock network
     - 12.959
     - 9.015
     - -3.944
   * - Registers
     - 30.952
     - 17.544
     - -13.408
   * - Logic
     - 4.181
     - 3.249
     - -0.932
   * - Macros
     - 9.674
     - 1.353
     - -8.321
   * - Pads
     - 23.970
     - 23.928
     - -0.042
   * - Total
     - 81.735
     - 55.089
     - -26.646

The registers and their clock network together fell by 17.35 mW. Revision B
has 438 flops fewer (7,321 against 7,759), which at the 4.94 uW that an
ungated clk_core flop takes for its own clock accounts for about 2.2 mW, so
about 15.2 mW is the clock gating's, against 15.4 mW estimated from the
enable duty before gating. This split is a reading of the two runs, not a
run of revision B without its gates. The macros fell by 8.32 mW, where the
power plan expected 0.69 mW from idle WEN and REN and 1.0 mW from the
collars' clock gate. The memories' Liberty prices each clock edge by the
state of MEN, WEN and REN (port A of the two-port macro: nothing with all
three low, 42.3 energy units with MEN and WEN high), so the estimate was far
low; why it was low was not traced further. By
unit the mapper fell from 8.87 to 3.12 mW, out_copy from 6.38 to 1.93 mW,
the transform from 18.97 to 17.89 mW (its datapath registers load nearly
every cycle and stay ungated) and its four banks from 6.55 to 1.05 mW.

The placed estimate of the same netlist (``make b-place-power``: the placed
database, wires estimated from placement, ideal clocks, typical corner, with
the pins' toggle rates and duties from this power check's workload run, which
name 175,674 of the placed netlist's pins and ports) reads 41.1 mW:

::

    Sequential             9.96e-03   5.31e-04   4.98e-06   1.05e-02  25.5%
    Combinational          9.29e-04   2.29e-03   6.66e-06   3.23e-03   7.8%
    Clock                  2.88e-04   3.61e-04   6.38e-08   6.49e-04   1.6%
    Macro                  1.33e-03   0.00e+00   3.24e-06   1.33e-03   3.2%
    Pad                    2.87e-03   2.26e-02   3.11e-08   2.54e-02  61.8%
    Total                  1.54e-02   2.58e-02   1.50e-05   4.11e-02 100.0%

That is 14.0 mW (25%) below the sign-off's figure on the routed layout,
nearly all of it in the clock trees (0.65 against 9.02 mW) and in the
registers' own clock power, which grows with the real clock slew. A power
goal must therefore come from the routed trial, not from placement.

Not done in this trial
----------------------

No ECO stage, fill, GDS, DRC, LVS, IR drop or full sign-off run; hold at
the fast corner has no margin at u_ob_ram2's port A; the enable-duty table
is still the one measured before gating.
