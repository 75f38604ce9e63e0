Partition synthesis
===================

We synthesized the lane and the estimator with ORFS through synthesis only
(``make lane-synth est-synth``), at the WC corner with LVT, RVT and SLVT
allowed, LVT flops, no adder map and ``SYNTH_ARGS = -noabc``. Areas are
Yosys's, standard cells only, buffers included. The first run read the RTL as
it first compiled. The second read the RTL of the first placement with timing repair, after the
estimator's accumulators moved to carry-save form. The last two read the
committed RTL, with ``NUM_CLASSES`` at 16 and then at 8.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - cell area (um2)
     - flops
     - SLVT share
   * - lane, first
     - 40,871
     - 5,173
     - 4,322
     - 19.8%
   * - estimator, first
     - 38,722
     - 4,486
     - 2,329
     - 22.0%
   * - lane, for placement
     - 39,413
     - 4,881
     - 3,622
     - 24.2%
   * - estimator, for placement
     - 32,310
     - 4,317
     - 4,202
     - 10.0%
   * - lane, committed RTL
     - 37,800
     - 4,701
     - 3,622
     - 24.2%
   * - estimator, committed RTL
     - 32,560
     - 4,342
     - 4,217
     - 12.6%
   * - lane, ``NUM_CLASSES`` 8
     - 38,732
     - 4,794
     - 3,620
     - 23.4%
   * - estimator, ``NUM_CLASSES`` 8
     - 22,379
     - 2,971
     - 2,873
     - 9.1%

Both are well above the specification's estimates of 23,000 and 20,000 cells.
ABC maps the adders into XOR, XNOR and majority gates one bit at a time, about
0.13 um2 a cell, so the count runs higher than the area. With four lanes of
37,123 placed cells, the estimator's 31,436 and about 10,000 in the top, the
block comes to about 190,000 placed cells against the planned 122,000. With ``NUM_CLASSES`` at 8 the
estimator placed at 21,792 cells and the lane at 37,981, which still gives
about 184,000. The lanes are most of it.
Synthesis settings were not varied to reduce it here. They were later, and
the partitions are now mapped to the clock period (``runs/partition_area.rst``). Each netlist is under 1.5
times the locked ``cells`` limit of its level (46,000 and 40,000).

The SLVT share stays under 32% at both levels. The first synthesis passed its
partition ports straight through buffers where two outputs carry one register
(``rec_pos[11]`` copies ``rec_pos[10]``, ``sts_done`` copies ``rec_last``), so
those ports come from a flop through a buffer, not from a flop of their own.

The top was synthesized with the same settings and the partitions as black
boxes (``make top-synth``): 11,616 cells, 20.7% SLVT, with ``u_lane0`` to
``u_lane3`` and ``u_estimator`` left as instances. slang reads the partitions'
bodies even when it treats them as black boxes and leaves their localparams on
the instances, which OpenSTA can't read, so a canonicalization script rebuilds
each black box from its ports alone.
