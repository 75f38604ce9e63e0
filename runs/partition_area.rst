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
