Four-state reset check against missing resets
==============================================

The four-state reset check (``tests/xcheck/run.sh``) simulates ``nre_top`` in
Icarus from an all-unknown start. It holds both resets low for the specified
minimum of 80 ns (Interface, section Resets), then watches the
control outputs for 600 ``clk`` cycles and reads the ``ID`` register over APB.
The options ``+skip_core_reset`` and ``+skip_apb_reset`` leave one reset high
from time zero, so each run must fail.

Cause
-----

At commit ``fa2b5bf`` the run with ``+skip_apb_reset`` passed. The reset
synchronizer clears itself when its input stays high, so ``apb_reset`` is
unknown for three ``apb_clk`` edges and then low. Icarus takes the ``else`` arm
of an ``if`` and the ``default`` arm of a ``case`` when the select is unknown,
so the APB slave's ``state`` fell into the ``default`` arm (``IDLE``) on the
next edge and every output read as known. The check looked only at outputs, so
it had no way to see the fault.

Fix
---

The bench now runs twice. The first run is on the RTL, as before. The second
is on the yosys netlist of the same RTL after ``proc`` and ``flatten``, where
every branch is a ``?:`` multiplexer. A multiplexer with an unknown select
gives an unknown output wherever its inputs differ, as gates do. ``pmuxtree``
and ``bwmuxmap`` turn the multiplexers that ``write_verilog`` would print as
``case`` statements, or cannot print, into ``?:`` trees and gates, and
``run.sh`` fails if a ``case`` is left in the netlist.

``tests/xcheck/registers.py`` finds the flip-flops that reset clears. It holds
both resets asserted with scan off, leaves every other input and every
flip-flop unknown, and clocks the netlist in three-valued logic until the
state settles (19 steps). A flip-flop bit that settles to a fixed value is
cleared by reset, through its own reset (``if (reset)``, ``reset_n && valid``,
``core_reset | busy``) or through other flip-flops (for example
``u_sample_store.issued_bank`` takes ``read_word[9:8]``). The script writes the
list and an include file into the build folder, and the netlist run requires
every listed flip-flop to be known at the end of the 80 ns reset and again at
the end of the run.

.. list-table:: Flip-flops in the netlist run
   :header-rows: 1

   * - domain
     - cleared by reset (checked)
     - not cleared (not checked)
   * - ``clk`` and its gated clocks
     - 5,270 bits
     - 15,493 bits
   * - ``apb_clk``
     - 86 bits
     - 0 bits

The 5,356 checked bits form 608 checks, one for each run of bits of one
variable. Five memory arrays (``u_solver.error_window`` in each lane and
``u_estimator.ideal0``) and the 20 SRAM macros are left out, because reset
does not clear memory contents. The SRAM wrappers have no registers of their
own. Their enable and write registers in the lanes (``ram_enable``,
``ram_write``) are on the checked list.

Runs
----

Each run was made on the working tree on top of ``fa2b5bf``, with
``BUILD_DIR`` set to a scratch folder::

    bash tests/xcheck/run.sh
    bash tests/xcheck/run.sh +skip_apb_reset
    bash tests/xcheck/run.sh +skip_core_reset

Good run, 36 s::

    rtl: check outputs_known_after_reset: PASS (600 clk cycles from 103.700 ns, 0 unknown samples)
    registers: core 5270 bits cleared by reset, 15493 not; apb 86 cleared, 0 not; settled in 19 cycles; 608 checks; 5 memories and 20 SRAM macros left out
    netlist: check registers_known_at_reset_end: PASS (0 of 608 registers unknown after 80.0 ns)
    netlist: check outputs_known_after_reset: PASS (600 clk cycles from 103.700 ns, 0 unknown samples)
    netlist: check registers_known_at_run_end: PASS (0 of 608 registers unknown at 770.479 ns)
    xcheck: PASS

``+skip_apb_reset``, 27 s. The RTL run still passes, and the netlist run
fails::

    rtl: check outputs_known_after_reset: PASS (600 clk cycles from 103.700 ns, 0 unknown samples)
    netlist: check registers_known_at_reset_end: FAIL (4 of 608 registers unknown after 80.0 ns)
    netlist: check apb_read_after_reset: FAIL (no apb_pready within 40 apb_clk cycles)
    netlist: check outputs_known_after_reset: FAIL (600 clk cycles from 103.700 ns, 3321 unknown samples)
    netlist: check registers_known_at_run_end: FAIL (570 of 608 registers unknown at 770.479 ns)
    netlist: register apb u_apb_slave.apb_prdata[31:0] unknown at the end of reset
    netlist: register apb u_apb_slave.apb_pslverr[0] unknown at the end of reset
    netlist: register apb u_apb_slave.pready_q[0] unknown at the end of reset
    netlist: register apb u_apb_slave.state[1:0] unknown at the end of reset
    xcheck: FAIL

``+skip_core_reset``, 26 s. Both runs fail::

    rtl: check outputs_known_after_reset: FAIL (600 clk cycles from 103.700 ns, 1800 unknown samples)
    netlist: check registers_known_at_reset_end: FAIL (555 of 608 registers unknown after 80.0 ns)
    netlist: check outputs_known_after_reset: FAIL (600 clk cycles from 103.700 ns, 3000 unknown samples)
    netlist: check registers_known_at_run_end: FAIL (555 of 608 registers unknown at 770.479 ns)
    netlist: register core u_dec_output.count[7:0] unknown at the end of reset
    xcheck: FAIL

.. list-table:: Outcome before and after
   :header-rows: 1

   * - run
     - ``fa2b5bf``
     - RTL run now
     - netlist run now
   * - good
     - PASS
     - PASS
     - PASS, 0 of 608 unknown
   * - ``+skip_apb_reset``
     - PASS
     - PASS
     - FAIL, 4 of 608 unknown at the end of reset
   * - ``+skip_core_reset``
     - FAIL, 1800 unknown output samples
     - FAIL, 1800 unknown output samples
     - FAIL, 555 of 608 unknown at the end of reset

Without the APB reset, the four registers of the APB slave's access state
machine stay unknown. The bench's ``ID`` read then meets an unknown ``state``,
so ``launch`` and the request toggle go unknown, and the request crosses the
bridge into the core. By the end of the run the unknown values have reached
570 checks in every core block: ``u_apb_bridge_core`` 6, ``u_regfile`` 22,
``u_sequencer`` 50, ``u_estimator`` 200, the lanes 252, and the output and
intake blocks 32, besides 8 in ``u_apb_slave``. In silicon the same state
powers up random, and an access could start or end on its own.

Without the core reset, 555 checks are unknown at the end of the reset: the
lanes 252 (63 each), ``u_estimator`` 200, ``u_sequencer`` 50, ``u_regfile``
21, ``u_dec_output`` 13, ``u_dec_port`` 5, ``u_tbl_port`` 5, ``u_tbl_output``
4, ``u_intake_west`` 3 and ``u_intake`` 2. Of the 53 that stay known, most are
the reset synchronizers and registered resets, the APB slave and the bridge,
which the APB reset clears. The others follow an input that the bench holds
low (``u_intake.in_valid`` from ``smp_valid``, each lane's
``write_enable_q``). The full lists are in ``netlist.log`` in the build
folder.

We also tried shorter resets in a copy of the bench with ``RESET_LENGTH_NS``
edited, on the good design. At 40 ns the check fails on
``u_apb_slave.ack_seen``, the last flip-flop to be cleared, which is reached
through the core reset, the acknowledge toggle and a two-stage synchronizer.
From 50 ns on it passes, so the specified 80 ns leaves at least 30 ns of
margin, and the check does see a reset that is too short.

Not checked
-----------

The flip-flops that reset does not clear are not checked. Most are datapath,
and the rest are pass settings and counters that are loaded when a pass or
transfer starts, or sideband bits that travel with a valid flag that reset
clears. This check does not prove that each one is loaded before it is used.
The control-output check and the testbench cover that.

.. list-table:: Flip-flops not cleared by reset
   :header-rows: 1

   * - block
     - bits
     - variables
   * - lanes (all four)
     - 13,532
     - branch metrics, path metrics and survivors, ``table_entry``, solver
       sample line and sums, decision and sample store words and addresses,
       ``u_acs.scan_state``, ``u_decision_store.output_side``,
       ``u_sample_store.feed_index``, ``write_data_q``
   * - ``u_dec_output``
     - 594
     - ``g_entry[i].word``, ``out_data``, ``out_first``, ``out_last``
   * - ``u_tbl_output``
     - 578
     - ``buffer[i]``, ``bc_data_q``, ``out_data``, ``out_first``, ``out_last``
   * - ``u_intake``
     - 289
     - ``in_data``, ``smp_wr_data``, ``smp_wr_addr[i]``, ``window_start[i]``,
       ``window_end[i]``, ``last_index``
   * - ``u_estimator``
     - 194
     - ``u_entry`` pipeline (variance, reciprocal and log lookups),
       ``u_mean.norm_recip``
   * - ``u_sequencer``
     - 104
     - ``work_passes``, ``work_early_stop``, ``intake_beats``, ``lane_flips[i]``,
       ``flips_pair0``, ``flips_pair1``
   * - ``u_dec_port``, ``u_tbl_port``
     - 100
     - ``skid_data``, ``skid_first``, ``skid_last``
   * - ``u_intake_west``
     - 64
     - ``beat_data``
   * - ``u_apb_bridge_core``
     - 38
     - ``reg_index``, ``reg_wdata``, ``reg_write``

Other limits of the check:

* Only the netlist run sees a missing APB reset. The RTL run keeps Icarus's
  ``if`` and ``case`` behaviour and still passes ``+skip_apb_reset``.
* The netlist is the yosys elaboration after ``proc``, not the synthesized
  gates. Synthesis restructures the logic, so unknown values can spread
  differently in the gate netlist. The netlist run is also pessimistic where an
  unknown reconverges (``x & ~x`` stays unknown), which could fail a good
  design. That has not happened here.
* The SRAM macro models and the clock-gate model are behavioural, and Icarus
  is still optimistic inside them.
* ``registers.py`` does not evaluate ROM lookups, memories or the bench's
  input values. In the good run, 12 variables outside the checked list are
  known at the end of reset (the ``u_entry`` reciprocal and log pipeline,
  ``u_mean.norm_recip``, and the sample data path from ``smp_data``). A
  register that reset clears only through such a path would be left unchecked.
* A register that reset clears but that also takes an input the bench holds
  known (``u_intake.in_valid`` from ``smp_valid``) reads known even without its
  reset, so its own missing reset is not seen.
* The registers are checked at two instants, at the end of the reset and at
  the end of the run (667 ns after release). The outputs are checked on every
  cycle.
* A known value can still be the wrong one. The check sees unknown values, not
  wrong reset values.
* Only one reset sequence is simulated: both resets from an unknown start,
  released together, with no traffic. A reset of one domain alone, a reset in
  mid-traffic and a release in each cycle of a bridge handshake are left to
  the testbench.
* The faults are resets that never go low. A reset that is stuck low or shorter
  than 80 ns is not among the options. The shorter lengths above were tried
  only in a copy of the bench.
* The run takes 26 to 36 s on a loaded machine, most of it Icarus compiling the
  2 MB netlist.
