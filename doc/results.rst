Results for integration
=======================

The figures below come from the fourth clean run, one ``make signoff`` from
a clean checkout with an empty build folder at commit ``f85092e`` (release
1.2), unless a section names another run. Flat timing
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
     - +24.8 ps
     - +243.3 ps
     - +43.5 ps
   * - func, FF
     - +256.9 ps
     - +5.9 ps
     - +386.7 ps
     - +8.5 ps
   * - shift, SS
     - +821.9 ps
     - +33.6 ps
     - +9,297.2 ps
     - +345.7 ps
   * - shift, FF
     - +966.3 ps
     - +12.6 ps
     - +9,601.1 ps
     - +178.8 ps

No endpoint fails in any mode or corner. The worst setup path at SS lies
inside a lane (``u_sample_store.current_word`` to ``u_branch_metric.square``,
in ``u_lane0`` and ``u_lane1`` alike) and equals the lane's own sign-off.
The worst hold at FF also lies inside a lane, from one bit of
``u_sample_store.next_word`` to the next bit's scan input, in all four
lanes. The worst hold through a partition pin runs from the top's register
``u_sequencer.cfg_data`` into the estimator's ``cfg_data_q``. The flat check reports the worst paths and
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
     - 400.9 ps
     - 0
     - 240.7 ps
     - 0
   * - lanes 0 and 2 (3,622 each)
     - 382.6 and 382.3 ps
     - -18.2 and -18.5 ps
     - 240.7 and 240.4 ps
     - -0.0 and -0.3 ps
   * - lanes 1 and 3
     - 385.6 and 385.0 ps
     - -15.3 and -15.9 ps
     - 243.6 and 243.0 ps
     - +2.9 and +2.3 ps
   * - estimator (2,873)
     - 400.0 ps
     - -0.9 ps
     - 245.2 ps
     - +4.6 ps

Each lane's SRAMs are clocked about 80 ps ahead of its flip-flops on
purpose, which costs their inputs no hold buffers. The four lanes'
registers are clocked within 3.3 ps of each other at SS and 3.2 ps at FF,
the east ones (1 and 3) the later. Their clk pins each hang on a buffer that the partition
tap drives, so the tap's net stays on the clock layers (run record "Top
clock branches on the clock layers"). The partitions' databases are
those of release 1.1; the top's mean is 3.3 ps later at SS and 2.0 ps
later at FF than in release 1.1 (397.6 and 238.7 ps), since the top's ECO
now delays five far-load branches.

Idle power
----------

Two gate-level runs of the bench on the final netlists give the activity of
the whole block (``make idle-power``, ``tests/power``). The ``test=workload``
run gives the workload window. The ``test=idle`` run gives the idle window:
after reset it programs the settings and the table over APB and then waits
4,000 cycles with the clocks running and no sector.
Every pin is annotated in both (680,134 of 680,134).

.. list-table::
   :header-rows: 1

   * - window
     - time
     - standard cells
     - SRAMs
   * - workload
     - 1,612 to 43,505 ns
     - 68.63 mW
     - 51.01 mW
   * - idle, after reset with the clocks running
     - 1,494 to 5,938 ns
     - 1.44 mW
     - 2.58 mW

Idle standard-cell power is 2.10% of the workload's, against a target of at
most 15%, because the clock gates at each partition's entry and in the
top's blocks stop their trees while there is no sector. The SRAM power rests
on the kit's typical-only SRAM view and is an estimate.
