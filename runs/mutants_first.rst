First mutant runs
=================

Once the bench passed every run on the RTL, we ran the sign-off tool's mutant
check on the top (``signoff run ... --only mutants``, 5 to 6 cores, about
8 minutes). The first draw missed the bar for all modules by one mutant::

    FAIL  mutants      1 of 2 items passed, 496 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Three of the survivors showed gaps in the cases rather than in the checks:

* ``u_sequencer.work_table[23]`` stuck at 0: no case had an initial invvar of
  2048 or more, so bit 23 of every entry was 0.
* ``g_pattern[5].ideal_extended[7]`` stuck at 0 in a lane's branch metric: the
  default ideal value of pattern 5 is 0, so its sign bit never changed.
* ``core_rst_n_async`` stuck at 1 in the gating of ``tbl_valid``: no core reset
  came while a table beat was offered.

We added the case ``table_b`` (BASE_VAR 40, entries offset pattern by pattern,
invvar up to 4095, negative ideal values) with its own run, and a fourth
phase to the core-reset runs that holds ``tbl_ready`` low until ``tbl_valid``
is high and then resets. The second draw passed::

    PASS  mutants      2 of 2 items passed, 481 s

Survivors of that draw, as the tool printed them, not yet answered:

.. list-table::
   :header-rows: 1

   * - group
     - mutant
   * - all
     - ``nre_top_sequencer.sv:272``, ``work_table[23]`` stuck at 0 in the reset branch
   * - all
     - ``nre_lane_branch_metric.sv:102``, bit 4 of a constant inverted in the high partial sum
   * - control
     - ``nre_estimator.sv:120``, ``reset_n`` inverted in the clear register's reset
   * - control
     - ``nre_top_apb_bridge_core.sv:56``, ``strobe`` stuck at 1 in the write data register's enable
   * - control
     - ``nre_lane_sample_store.sv:58``, the prefetch restart compare stuck at 1
   * - control
     - ``nre_lane_acs.sv:89``, a carry-propagate term of the compare's prefix tree stuck at 0

The first draw's survivor in the estimator's drain count did not come up in the
second draw and was not analysed further. A longer drain only lengthens the
turnaround, which the specification bounds (256 cycles) but does not fix, so the
bench cannot catch it. The survivors above are the next work for the bench.
