First top placement
===================

This run took the top through floorplan, scan and placement for the first time
and settled how the floorplan script fences the top's logic. Two inputs were
not yet the flow's own, so every figure below is an estimate:

* ``make top-synth`` stopped in elaboration (``rtl/nre_lane.sv:168:3: error:
  unknown module 'nre_lane_sample_store'``), so the top netlist came from a
  plain Yosys run with the partitions as black boxes (9,262 cells, 3,315
  flops, the same module and register names).
* The partitions' flows write no abstracts yet. Their LEF and SS, TT and FF
  views were written from the partitions' placed databases with
  ``write_abstract_lef`` and ``write_timing_model``, one corner a session. The
  partitions have no clock tree yet, so their views gave insertion delays of
  3.9 to 5.1 ns, and we set those arcs to 0. The top is then timed as if the
  partitions' trees were balanced against its own.

Fixes on the way
----------------

A soft blockage over the mid channel stopped the global placer, which charges
the blockage's area to every fence::

    [INFO GPL-0017] Fixed instances area:         4444.421 um^2
    [ERROR GPL-0301] Utilization 100.632 % exceeds 100%.

The blockage went. Every synthesized cell is fenced, so the channel gets only
repair buffers anyway.

Repair put repeaters of the strip-to-control buses over the lanes, where there
are no rows, and legalization at the default displacement failed
(``[INFO DPL-0034] Detailed placement failed on the following 191
instances``). Detailed placement now runs with a displacement of 600 sites by
400 rows, and moved no cell more than 64 um in the final run.

Timing-driven global placement kept buffers that belong to no fence, and one
of them landed inside the west strip while driving ``dec_valid`` on the east
edge::

    place2139 28188 130950 BUFx6f_ASAP7_75t_L    (driver of dec_valid)
    -1000.73   slack (VIOLATED)                   (rst_n_sync to dec_valid)

Global placement is now wirelength-driven, and the buffers that repair adds
join the fence that they were placed in.

The scan stage rebuilds every flop as its scan twin, and the new instances had
left their fences. The floorplan check showed it::

    FAIL mid_channel   11.88 um high, 788 repeaters and taps, 2816 other cells

The scan stage now puts each rebuilt flop back into its fence.

An early estimator view had a ``scan_en`` pin of 3,355 fF, and the top's driver
reached a slew of 2,994 ps. The estimator's flow now buffers ``scan_en``, and
its view from the current database has 16 fF.

Result
------

Tool lines of the final run (floorplan, scan, placement, four threads), SS,
estimated parasitics, ideal clocks::

    floorplan: die 478.440 x 239.220 um, strips 15.66 um, lane 176.26 x 112.32 um, estimator 70.85 x 112.32 um
    scan flops: 3222 on clk, 79 on apb_clk, 14 left off
    [INFO RSZ-0038] Inserted 837 buffers in 295 nets.
    cells 10098 area 1965.4 um2 LVT 93.0% RVT 6.8% SLVT 0.2%
    worst slack max 147.94
    worst slack min -7.91
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - note
   * - first, timing-driven global placement
     - -1000.7
     - -174,333
     - abstracts of the planned sizes, no partition timing views
   * - final
     - +147.9
     - 0
     - no slew, load or fanout violation

The worst setup paths are the forced-low handshake outputs, from the core
reset synchronizer in the control block to ``dec_valid`` (+148 ps) and
``tbl_valid`` (+199 ps) on the east edge, about 290 um of buffered wire. The
partition-to-partition paths have room: the estimator's broadcast reaches the
lanes in 355 ps (slack +567 ps) and the records reach the estimator in 279 ps
(slack +615 ps). The floorplan check passed every item, with 776 repeaters and
taps in the mid channel and plain channels of 11.88 um at most. The early
sign-off run on this database ended in SIGNOFF PARTIAL with lock, placement,
constrained, exceptions and sdc passed, and a crossings-only run that took
this database as the layout passed all 10 items, with every synchronizer,
held-data and reset entry matched.

Not checked: hold (no hold repair before the clock tree, worst -7.9 ps), the
clock tree, routing and extracted timing. The figures must be taken again on
the flow's own top netlist and on views written from the partitions' routed
databases.
