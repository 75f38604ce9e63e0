Results for integration
=======================

The figures below come from the closure run, one ``make signoff`` from a
clean checkout with an empty build folder at commit ``d1b9dc8``. Flat timing
reads every level's final netlist and SPEF in one OpenSTA session a mode and
corner (``make flat-timing``, ``scripts/flat_timing.tcl``), with the sign-off's
5% derates and uncertainties, so the partitions' insides and the top's wires
are timed together rather than through the partitions' views.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
     - worst setup through a partition pin
     - worst hold through a partition pin
   * - func, SS
     - +17.0 ps
     - +16.7 ps
     - +240.3 ps
     - +25.2 ps
   * - func, FF
     - +256.5 ps
     - +5.9 ps
     - +373.5 ps
     - +6.7 ps
   * - shift, SS
     - +823.2 ps
     - +33.6 ps
     - +9,253.6 ps
     - +364.8 ps
   * - shift, FF
     - +973.5 ps
     - +12.2 ps
     - +9,587.2 ps
     - +194.5 ps

No endpoint fails in any mode or corner. The worst setup path at SS lies
inside a lane (``u_sample_store.current_word`` to ``u_branch_metric.square``
in ``u_lane1``) and equals the lane's own sign-off. The worst hold at FF also
lies inside a lane, from one bit of ``u_sample_store.next_word`` to the next
bit's scan input, in lanes 0, 2 and 3 alike. The worst hold through a
partition pin is the estimator's scan output into the top's register
``u_dec_output.in_data[48]``. The flat check reports the worst paths and
the count of failing endpoints, not the count of timed ones. The levels'
sign-off runs timed 19,467 endpoints in a lane and 14,420 in the estimator.

Clock at the partition boundaries
---------------------------------

Latency from the ``clk`` port, midway between early and late arrival
(``make boundary-clocks``).

.. list-table::
   :header-rows: 1

   * - registers
     - mean at SS
     - against the top's mean
     - mean at FF
     - against the top's mean
   * - top (3,228)
     - 434.5 ps
     - 0
     - 260.7 ps
     - 0
   * - lanes 0 and 2 (3,622 each)
     - 391.6 ps
     - -42.8 ps
     - 250.5 ps
     - -10.2 ps
   * - lanes 1 and 3
     - 418.3 and 414.7 ps
     - -16.2 and -19.8 ps
     - 274.3 and 271.1 ps
     - +13.6 and +10.4 ps
   * - estimator (2,873)
     - 408.5 ps
     - -26.0 ps
     - 245.2 ps
     - -15.5 ps

Each lane's SRAMs are clocked about 80 ps ahead of its flip-flops on
purpose, which costs their inputs no hold buffers. The east lanes (1 and 3)
are clocked about 26 ps later than the west ones at SS, although the
partition branch's tap stands midway between them.

Idle power
----------

The bench's ``test=workload`` run gives the gate-level activity of the whole
block, every pin annotated (683,728 of 683,728), over two windows
(``make idle-power``, ``tests/power``).

.. list-table::
   :header-rows: 1

   * - window
     - time
     - standard cells
     - SRAMs
   * - workload
     - 1,612 to 43,505 ns
     - 68.56 mW
     - 51.01 mW
   * - idle, after reset with the clocks running
     - 1,494 to 5,938 ns
     - 1.37 mW
     - 2.58 mW

Idle standard-cell power is 2.00% of the workload's, against a target of at
most 15%, because the clock gates at each partition's entry and in the
top's blocks stop their trees while there is no sector. The SRAM power rests
on the kit's typical-only SRAM view and is an estimate.
