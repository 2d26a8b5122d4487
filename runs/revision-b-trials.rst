Revision B trial syntheses (run revision-b-trials)
==================================================

Revision B's area plan rests on one trial synthesis of each of the three
largest units: the transform, the mapper and out_copy. Each trial changed the
main line's RTL (the release 1.2 function, commit d399fd2) in a copy outside
the repository, and the whole design was synthesized with the synthesis
script as committed, at four threads. The trial RTL is not committed; each
change is described below. Every baseline reproduced the main line's
synthesis exactly (67,145 cells, 7,653 registers, 3,388,957.6 um2 with pads
and macros, slow-corner estimate met with 0.01 ns). Unit figures come from
``scripts/area_by_unit.py``.

A change in one unit redraws the cells of every other unit. Across the
eight whole-design runs made for these trials, the transform moved between
396,937 and 405,609 um2 and the mapper between 173,286 and 177,742 um2
without an RTL change, so only the unit rows of the tables rank a change. The
design totals do not.

Transform: three products per complex multiply
----------------------------------------------

Each lane formed (a + jb)(c + jd) from four 16 by 16 products. The trial
takes c(a + b), a(d - c) and b(c + d) and forms ac - bd and ad + bc from them,
so the rounding and the saturation see exactly the same sums. The twiddle
point hands its lane the word {d - c, c + d, c}. Both sums fit in 15-bit
unsigned table words, like cos and sin, because cos + sin peaks at 23,171.
The generator checked the octant rule for the sums against W(m) for all
3,072 exponents.

Trial 1 stored the sums in the table and formed a + b in the product cycle.
It missed the clock by 0.03 ns, and the transform's own latest path came
second at -0.014 ns, because synthesis built the 17 by 16 product for speed.
Trial 2, the plan's form with the fix, registers a, b and a + b in a cycle of
their own. The old second register held only the saturation, so the
saturation now follows the rounded-sum register and the product leaves the
lane in the same cycle as before. The twiddle point starts one cycle later in
every multiplying pass to meet the new register. Trial 3 keeps trial 2's
pipeline but forms the two sums with 15-bit adders behind the unchanged
table.

.. list-table::
   :header-rows: 1

   * -
     - Baseline
     - Trial 1
     - Trial 2 (sums in the table)
     - Trial 3 (sums by adders)
   * - u_fft cells and flops
     - 32,723 / 2,273
     - 34,886 / 2,321
     - 33,441 / 2,369
     - 31,001 / 2,369
   * - u_fft area (um2)
     - 396,937
     - 422,063
     - 408,194
     - 388,024
   * - three multipliers (um2)
     - 139,907
     - 137,094
     - 123,556
     - 122,416
   * - three twiddle points (um2)
     - 50,131
     - 75,587
     - 75,307
     - 58,704
   * - design cells
     - 67,145
     - 69,923
     - 68,074
     - 65,786
   * - slow-corner estimate (ns)
     - +0.01
     - -0.03
     - 0.000
     - -0.06
   * - symbol_cycles, workload run
     - 4,199
     - not run
     - 4,199
     - 4,199

The multiplier and twiddle rows group the transform's cells by lane instance,
an attribution of unnamed cells rather than an exact count. Storing the sums
doubles each lane's table word from 30 to 60 bits (385 entries, one copy a
lane), which costs about 25,000 um2 against the 16,351 um2 that the products
save, so trial 2 makes the transform 11,257 um2 larger. Only trial 3 is
smaller: 1,722 cells and 8,913 um2 (2.2%) less in u_fft. The misses of trials
1 and 3 are on mapper paths whose RTL is the same in every run (the mapper's
latest path moved between +0.03 and -0.06 ns across the runs), and no
transform path is among the four latest of trials 2 and 3.

Cycles per symbol, pipeline depth and the bank read to write-back are
unchanged. The read to write-back was measured in the unit testbench for each
pass: 7, 7, 9, 9 and 6 cycles (pre-processing, radix 3, the two twiddled radix
8 passes, the last radix 8 pass), equal in the baseline and trials 2 and 3.
The twiddled passes therefore stay at 9 cycles, within the 10-cycle bank read
to write-back that the schedule allows (the two-multiplier build uses all 10,
as the comment in ``fft.sv`` says).
The pass lengths (775, 519, 457, 457 and 390 cycles) are the same in every
version.

The transform's unit testbench passes 16 symbols bit-exact on the baseline and
all three trials with three multipliers, and on the baseline and trials 2 and
3 with two. Its vectors come from ``tests/unit/fft_vectors.py``; with one
expected word changed the baseline failed.

Mapper: the bit count as a tree of pairs
----------------------------------------

The mapper's area splits into the carrier points (26%), the tone-map and mask
words (21%, 512 of its 1,419 flops), the bit count (17%), bit repacking (15%)
and the load port (11%). The bit count has 154 flops but 30,148 um2, because
it adds the 16 carrier counts of a word one after another and its path from
``read_q`` to ``map_bits`` lies 1.14 ns beyond the clock by ideal clocks, so
synthesis built it for speed. The trial adds the 16 counts as a tree of
pairs. The word sum, the accumulator and the count time are unchanged, and no
register moves.

.. list-table::
   :header-rows: 1

   * -
     - Baseline
     - Trial
   * - u_mapper cells and flops
     - 12,856 / 1,419
     - 11,515 / 1,419
   * - u_mapper area (um2)
     - 175,768
     - 162,195
   * - bit count group (um2)
     - 30,148
     - 16,373
   * - slow-corner estimate (ns)
     - +0.01
     - +0.23
   * - symbol_cycles, workload run
     - 4,199
     - 4,199

The unit loses 13,573 um2 (7.7%), three times the mapper's own spread. The
better estimate cannot be credited to the mapper, since the latest path of
both runs is in the transform. ``mapper_tb`` passes on both copies and caught
a wrong bit count planted in a scratch copy (14 errors), and the equivalence
tool proved the new ``mapper_count`` equal to the old one. A second trial,
map words stored as 3-bit modulations, removed 64 flops but made the count
the latest path again and grew the unit, on the old count. It was not tried
on top of the tree.

out_copy: one port A register for each source
---------------------------------------------

out_copy is storage. Of its 1,005 flops, 480 hold 32-bit data: the 8-word pool
(37% of the area), the 4-word stash (27%) and one 41-bit port A register for
each of the three output-buffer macros (16.5%). Port A is written by at most
two sources in a cycle, one write-back word and one pool word, never to the
same macro. The trial keeps one register for each source with three select
bits and steers each to its macro after the register. The enables come from
the same registers, so every write reaches its macro in the same cycle with
the same address and data.

.. list-table::
   :header-rows: 1

   * -
     - Baseline
     - Trial
   * - u_out_copy cells and flops
     - 7,131 / 1,005
     - 6,968 / 967
   * - u_out_copy area (um2)
     - 104,705
     - 102,031
   * - slow-corner estimate (ns)
     - +0.01
     - +0.07
   * - symbol_cycles, workload run
     - 4,199
     - 4,199

The unit loses 38 flops and 2,674 um2 (2.6%), 2,166 um2 below the smallest of
three unchanged runs. While a macro's enable is low its address and data pins
now show the other source's register, which the macro ignores, but a
pin-by-pin equivalence check of out_copy against release 1.2 would report
them. ``out_tb`` needs scenario files that no committed script writes, so four
scenarios (plain, grant stalls, six resets, a slower sample clock) were
written for this run alone. Its own checks passed on both copies and every
port A write, sample and event log was identical between them; that compares
the two copies and does not check the samples themselves. Three other out_copy
changes saved 376 to 1,512 um2 and were not chosen.

Keeping the multipliers' mapping
--------------------------------

Release 1.2's proof failed because a change of text anywhere made synthesis
build the multipliers anew. Revision B's synthesis is to keep them when the
text changes elsewhere. We tried building units apart with a fixed script
and reading their netlists into the chip's synthesis
(``make mapping-trial``). A unit is synthesized alone by the synthesis script
as it stands, with only its top, its constraints (``constraints/units/``)
and its netlist name replaced, and with the wire estimate scaled by 1.6,
since a unit alone comes out on a far smaller die than the chip. The chip is
then synthesized with the unit's netlist in place of its RTL, and the unit's
cells and nets are held; without the hold, the chip's synthesis added
inverter pairs on heavy nets of the unit, not the same ones from run to
run. Two copies of the main line differ in VERSION alone (0x0005 and
0x0006), and each pair of netlists went through the cone comparison with the
arguments of ``make cone-check-1.2``.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cone compare
     - Lanes that differ
     - Lane registers with another cone (of 108)
     - Transform registers with another cone (of 2,273)
     - Cells, base / changed
     - Estimate (ns), base / changed
   * - Plain (control)
     - FAIL
     - 0, 1, 2
     - 108
     - 1,668
     - 67,145 / 67,490
     - +0.01 / -0.08
   * - Lanes apart, held
     - FAIL
     - 0, 1, 2
     - 108
     - 1,595
     - 68,365 / 68,540
     - -0.12 / -0.07
   * - Transform apart, read only
     - FAIL
     - 0, 1, 2
     - 108
     - 594
     - 67,834 / 67,773
     - -0.27 / -0.36
   * - Transform apart, held
     - FAIL
     - none
     - 0
     - 104
     - 67,269 / 67,364
     - +0.05 / -0.69

The unit netlists built from the two copies are equal byte for byte. With
the whole transform built apart and held, all 108 product registers keep
their cones cell for cell, so the method keeps the multipliers' mapping::

    group g_lane[0]: 36 registers, 0 with another cone; cone cells 5267 in the base, 5267 in the candidate: equal
    group g_lane[1]: 36 registers, 0 with another cone; cone cells 4977 in the base, 4977 in the candidate: equal
    group g_lane[2]: 36 registers, 0 with another cone; cone cells 4520 in the base, 4520 in the candidate: equal
    cone compare FAIL: 104 of 2273 registers differ; groups that differ: none

The check as a whole still fails, because it compares every register of the
transform, and 104 of them have cones that leave the transform into logic
that the chip's synthesis rebuilds: ``clear`` and the reset from the
register file and the reset synchronizer, and load and copy signals from the
mapper and out_copy. Revision B passes only with those inputs registered at
the transform's border, or with their drivers built apart as well, and
neither was tried. Building the lanes alone does not help, since their cones
run back through the operand choice of the transform, which is rebuilt.

The held transform costs 124 cells and 0.3% of the area against the plain
synthesis, and the unit alone grows 3.2% from the scaled wires. The changed
copy misses the clock by 0.69 ns by the estimate, on a path from the mapper's
load word into ``load_data1_q`` whose cells all lie in the held transform:
held cells cannot be resized, and the chip's rough placement differs between
the copies. The written netlist holds no attribute, so the layout can still
resize and buffer them. Without the scaled wires the held transform missed by
1.9 and 3.1 ns, and synthesis relaxed the whole clock. The unit budgets and
the wire factor were chosen, not swept, and no equivalence check or layout
was run on these netlists. Each is one flat ``pamlico_tx`` module of kit
cells and memories with every register named as in the plain synthesis.

Top testbench runs
------------------

The workload run of the top testbench printed symbol_cycles 4,199 on every
baseline and on transform trials 2 and 3, the mapper trial and the out_copy
trial. The qam917, robo, blocks, mapswitch, long_gi, refused and host runs
passed on the mapper and out_copy trials. They ran in the simulator from each
copy, not under Verilator, and the powerup run was not run on any trial.

Not run
-------

No trial was placed, so every area and slack is a synthesis figure, and the
slow-corner figures are synthesis estimates. No power was computed for a
trial. The schedule model was not run, since no change moves a cycle. The
three chosen changes were not combined in one synthesis, and each
configuration was synthesized once.
