Partition area by unit
======================

Release 1.2 (``f85092e``) places 38,529 standard cells in each lane and
22,606 in the estimator, against the specification's first estimates of
23,000 and 20,000. ``make cell-breakdown`` runs ``scripts/cell_breakdown.tcl``
on each partition's synthesized netlist and, once routed, on its final
database. A register, clock gate or SRAM belongs to the unit that its instance
name gives. A combinational cell belongs to the unit whose register inputs it
reaches without passing another register, and a cell that reaches two units
is counted as shared. Adder cells are XOR, XNOR, MAJ, FA and HA. Areas are
the cells' footprints in um2.

Release 1.2 lane
----------------

The synthesized netlist of the fourth clean run (``build/synth/nre_lane/1_synth.v``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
     - flops
     - adder
     - inverter
     - buffer
     - other logic
   * - branch metrics
     - 23,236
     - 2,804.4
     - 1,054
     - 7,324
     - 1,665
     - 784
     - 12,409
   * - add-compare-select
     - 5,693
     - 691.2
     - 471
     - 1,470
     - 576
     - 468
     - 2,708
   * - decision store
     - 3,130
     - 419.9
     - 598
     - 260
     - 200
     - 260
     - 1,810
   * - sample store
     - 2,241
     - 283.7
     - 436
     - 4
     - 351
     - 177
     - 1,270
   * - solver
     - 1,656
     - 229.9
     - 391
     - 220
     - 335
     - 82
     - 628
   * - lane control and table
     - 2,034
     - 325.6
     - 672
     - 10
     - 46
     - 208
     - 1,098
   * - shared
     - 755
     - 54.6
     - 0
     - 8
     - 185
     - 555
     - 7
   * - all (with 5 SRAMs, 1 clock gate, 4 unconnected buffers and a tie)
     - 38,751
     - 4,809.9
     - 3,622
     - 9,296
     - 3,358
     - 2,538
     - 19,930

The routed lane of the same run (``build/nre_lane/6_final.odb``, 38,529
cells without the SRAMs) has the same units within 700 cells. Placement takes
out most of the synthesized buffers and puts in its own, and the clock tree
adds 481 buffers that reach no register input.

The branch metric unit holds 60% of the lane's cells. For each of the 16
patterns it forms a 9-bit difference and its magnitude, an 8-bit square with
36 partial-product bits, and a 16 by 12 product with 192 partial-product bits
in two halves, plus three carry-propagate adders and 66 flops. A careful
hand count gives about 950 cells a pattern for this arithmetic with full
adders of three cells each, against 1,452 in the netlist. The add-compare-select
loop is already written as carry-save rows with its own prefix tree and needs
its speed. The stores and the solver are registers, multiplexers and counters
near what their function needs.

Release 1.2 estimator
---------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
     - flops
     - adder
     - inverter
     - buffer
     - other logic
   * - class statistics
     - 11,423
     - 1,615.8
     - 1,642
     - 3,216
     - 631
     - 583
     - 5,351
   * - squares
     - 5,189
     - 596.8
     - 360
     - 937
     - 341
     - 398
     - 3,153
   * - mean
     - 3,230
     - 407.1
     - 299
     - 1,059
     - 327
     - 145
     - 1,400
   * - table entry
     - 1,346
     - 176.3
     - 198
     - 270
     - 147
     - 66
     - 665
   * - estimator control
     - 1,352
     - 196.1
     - 374
     - 7
     - 140
     - 97
     - 734
   * - shared
     - 218
     - 18.9
     - 0
     - 0
     - 29
     - 52
     - 137
   * - all (with 1 clock gate, 4 unconnected buffers and a tie)
     - 22,764
     - 3,011.6
     - 2,873
     - 5,489
     - 1,615
     - 1,345
     - 11,440

The class statistics hold the per-class carry-save accumulators, which are
mostly flops. The squares of the four lanes' jitter estimates show the same
excess of other logic over adder cells as the branch metrics.

Where the excess comes from
---------------------------

Both units with the excess are wide arithmetic, and both have slack: at
placement the lane's worst path at SS ran from the sample store into the
branch metric's first stage, and the estimator met its setup with 20.9 ps to
spare. The ORFS speed script that ``flow/synth/common.mk`` used
(``abc_speed.script``) runs ``&if -g`` and ``&synch2`` five times. These
rebalance every cone for the least delay whatever its slack, which duplicates
logic and takes the adders' prefix trees apart, so the lane's cell count
follows the mapping more than the form of the RTL.

Mapping to the clock period
---------------------------

Yosys's own ABC script for a Liberty library with a clock target maps with
``&nf`` to the target and then recovers area on every path with slack. The
partitions now use it (``flow/synth/abc_target.script``, run by
``flow/synth/synth.tcl`` in place of the ORFS synthesis script, whose steps
it keeps up to mapping). The top still uses the ORFS script. The RTL is the
release's. Placement figures are from ``make lane-place est-place`` on a
development build at ``839529e`` with the new mapping, which has scan flops,
the clock gate, OCV and the uncertainties of every sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, release 1.2
     - lane, target mapping
     - estimator, release 1.2
     - estimator, target mapping
   * - synthesized cells
     - 38,751
     - 34,550
     - 22,764
     - 19,354
   * - synthesized cell area (um2)
     - 4,809.9
     - 4,364.8
     - 3,011.6
     - 2,686.8
   * - branch metric cells
     - 23,236
     - 19,408
     -
     -
   * - outline (um)
     - 177.984 x 112.320
     - 169.344 x 112.320
     - 50.112 x 112.320
     - 44.928 x 112.320
   * - placed cells
     - 37,941
     - 34,243
     - 22,167
     - 19,021
   * - placed cell area (um2)
     - 5,194.9
     - 4,775.2
     - 3,269.3
     - 2,956.5
   * - setup at placement, SS (ps)
     - -5.1
     - +11.9
     - +20.9
     - -4.6
   * - hold at placement (ps)
     - +25.7
     - +26.0
     - +35.6
     - +36.4
   * - SLVT share at placement
     - 17.4%
     - 21.0%
     - 6.4%
     - 12.2%

Synthesis of a partition now takes about 37 s instead of 95 s.

Other attempts
--------------

The settings and RTL forms below were synthesized in a scratch folder with
the release RTL unless named, each through the same ORFS synthesis with one
change. None of them was placed. Cell counts are of the whole lane.

.. list-table::
   :header-rows: 1

   * - change
     - lane cells
     - result
   * - none (ORFS speed script)
     - 38,751
     - the release netlist, reproduced
   * - ``synth -booth`` (radix-4 Booth for every multiplier)
     - 45,411
     - worse
   * - ``synth -arith_tree`` (carry-save trees)
     - 39,798
     - worse
   * - ``synth -booth -arith_tree``
     - 45,867
     - worse
   * - ORFS area script (``ABC_AREA``)
     - 40,715
     - worse
   * - branch metrics kept apart and mapped with ``map -a``, the rest flat
     - 36,325
     - the branch metrics fell to 19,624 but the add-compare-select rose
       from 5,693 to 7,283, since ABC saw it without its neighbours
   * - branch metrics with one 16 by 12 product (speed script)
     - 36,212
     - placed at 35,647 cells, but the formal proof against the release
       unit did not finish (below)
   * - the same unit with the target mapping
     - 34,651
     - no gain over the release RTL with the same mapping
   * - branch metrics with the release's arithmetic a stage later, 272
       fewer flops (speed script)
     - 38,451
     - proven equal, but placement began 175 ps short at SS
   * - kit adder map (FAx1, HAxp5) on one pattern's product
     - 1,448 against 1,197
     - worse, since every FAx1 output needs an inverter

The one-product branch metric unit matched the release unit over 300,000
random cycles in Icarus. Its equivalence was run as a four-cycle unrolled
miter in ABC (``iprove``) and through SBY with yices, z3 and PDR. None
finished within 15 to 50 minutes, because the two units add the same 192
partial products in different orders, which SAT solvers cannot match up.
With the 12 invvar bits fixed, single cases took 10 to 70 s each, so a proof
by cases would take days. The retimed unit, which keeps the release's
arithmetic, was proven equal from the third cycle on in 25 s by the same
unrolled miter, and the miter failed on a copy with logvar shifted one more
bit. Neither unit is in the design: the target mapping gave the lane more
than either, and the RTL stays as it was frozen.

What limits the lane
--------------------

At 34,243 placed cells the lane is still 4,243 above the aim of 30,000. Its
branch metrics hold 19,408 cells, 1,213 a pattern, against a hand count of
about 950 for their arithmetic. The other units were left as they were.
Three well-founded attempts missed the aim: mapping settings (Booth, carry-save
trees, area scripts, per-unit mapping), the branch metric restructured in two
ways, and the target mapping that was kept. The kit's don't-use list leaves
out every cell smaller than x1 (the xp cells), which holds most of the
inverting complex gates; it was not changed.

Development run of the whole design
-----------------------------------

A development build at ``d66bc8c`` (target mapping, partitions 109.08 um
tall, release 1.2's top flow) ran every level to GDS through the Makefile's
targets, then ``signoff run`` on each level (the top with its own ``--out``
and without ``--record``), ``make signoff-checks`` and ``make handoff``.
It was not a clean checkout in one command, so it is not a release run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - development run
   * - lane sign-off
     - PASS, 27 checks
     - PASS, 27 checks
   * - lane cells, placed and routed
     - 38,529
     - 34,855
   * - lane standard-cell area (um2)
     - 5,292.2
     - 4,873.1
   * - lane workload power (mW)
     - 43.7
     - 43.1
   * - lane setup / hold (ps)
     - +17.0 / +5.9
     - +21.0 / +5.9
   * - estimator sign-off
     - PASS, 26 checks
     - PASS, 26 checks
   * - estimator cells
     - 22,606
     - 19,427
   * - estimator standard-cell area (um2)
     - 3,338.6
     - 3,022.9
   * - estimator workload power (mW)
     - 6.3
     - 6.0
   * - estimator setup / hold (ps)
     - +25.6 / +5.8
     - +14.5 / +9.1
   * - top cells
     - 13,555
     - 14,066
   * - whole design cells
     - 190,277
     - 172,913
   * - SLVT share of the whole
     - 15.9%
     - 19.4%
   * - die (um)
     - 478.44 x 239.22
     - 465.48 x 232.74
   * - final utilization, cells and macros over the core: lane, estimator, top
     - 56.3%, 63.2%, 77.8%
     - 56.9%, 66.1%, 78.0%
   * - top global route overflow
     - 0
     - 0
   * - top hold buffers: tree stage, global route, ECO
     - 159, 319, 38
     - 206, 374, 390
   * - flat func SS setup / hold (ps)
     - +17.0 / +24.8
     - +14.5 / +29.4
   * - flat func FF setup / hold (ps)
     - +256.9 / +5.9
     - +261.0 / +5.9
   * - flat shift FF hold (ps)
     - +12.6
     - +12.9

The lane's placed cells, standard-cell area and workload power are all
below release 1.2's, and both partitions sign off in both modes at every
corner. The top did not sign off. Its ``electrical`` check found 32 pins over
the 320 ps slew limit at SS, worst ``wire1159/A`` at 708.9 ps. The nets are
the table and decision outputs' repeated lines from the control block towards the
mid channel (for example ``u_tbl_output.out_first`` at (263.4, 155.0) um,
whose line continues at a repeater at (360.3, 117.7) um in the mid channel). Their
repeaters stand in the die's top rows: a BUFx2 at (264.5, 211.1) um drives
178 um across the top of lane 1 to a BUFx16f at (443.0, 230.0) um in the east
strip's top row, which drives back down to the mid channel. Our reading of
the layout is that the electrical repair placed these repeaters over lane 1,
where there are no rows, and that legalization moved them to the nearest
rows, at the north edge. This was not checked stage by stage. Its
``rebuilt`` check failed as expected, since the committed abstract and slow
model are release 1.2's, and ``record`` failed because the die, core, cell
area and wire length no longer match the figures that the fourth clean run
recorded in ``runs/signoff.csv``. The other 28 checks passed, DRC and
mutants among them. The idle-power check could not run: OpenSTA's
``read_vcd`` stopped with ``Error: stoll`` on both of this run's activity
dumps, which the release 1.2 dumps did not do, and the cause was not found.
The other project checks passed: flat timing, boundary clocks, the clock
tree by layer (0 of 166 nets over 10 um on M1 to M3), cell mix, scan shift
through every chain and the four-state reset check.
