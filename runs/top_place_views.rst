Top placement on the flow's own views
=====================================

The first top placement ran on stand-in inputs (see the first top placement
record). This run took the flow's own top netlist (``make top-synth``) and the
partition views that ``flow/common/views.tcl`` writes from the placed
partitions, and showed two faults in those views.

Clock tree path of an unplaced tree
-----------------------------------

The views came from placed partitions without a clock tree. Each partition's
gated clock then drives every flop on one unbuffered net, and
``write_timing_model`` puts that net's delay into the view as the clock tree
path. The top took it as the partitions' insertion delay and put every
boundary path about 3 ns out::

    u_lane0/clk (nre_lane)
    -3504.17 -2423.17   macro clock tree delay
    -3056.04   slack (VIOLATED)     (scan_in[0] to u_lane0)
    worst slack max -3056.04

The views now carry a clock tree path of 0 until the partitions have their
trees, which times both levels with ideal clocks as the partitions' own
placement does. The data arcs were not affected: ``bc_valid`` of the
estimator's SS view reads 153 ps at the smallest load, from the register.
With that change the same placement read::

    worst slack max 23.93
    worst slack min -5.05
    cells 12209 area 2086.6 um2 LVT 30.4% RVT 49.9% SLVT 19.6%

The views are also written one corner a session now, SS, TT and FF, because the
top's early check reads a typical and a fast view and a session with several
corners gives the fast view the slow clock-to-output.

A constant record bit
---------------------

The early check of the placed top then failed on four endpoints::

    fail endpoints/func: 4 endpoints are unconstrained: u_estimator/rec0_class[3], ...

With ``NUM_CLASSES`` at 8 the lanes folded the class before sending it, so
``rec_class[3]`` was a constant 0 in every lane and the estimator's pins had a
setup check but no arriving path. The lanes now send the raw 4-bit class and
the estimator folds it, taking the neighbour bits relative to the polarity.
Every record bit then carries data, and the lane no longer depends on
``NUM_CLASSES``. The bench passes all eleven runs on the new fold, and the
model's cases were generated again.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - early check
   * - flow netlist, views with the unplaced clock tree path
     - -3,056
     - -1,103,741
     - not reached
   * - clock tree path 0, one corner a session
     - +23.9
     - 0
     - 4 unconstrained endpoints
   * - raw class from the lanes
     - +24.6
     - 0
     - PARTIAL, 5 passed, no failure
