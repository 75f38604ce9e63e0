Four-state reset check against missing resets
==============================================

The four-state reset check (``tests/xcheck/run.sh``) simulates ``nre_top`` in
Icarus from an all-unknown start. It holds both resets low for the specified
minimum of 80 ns (Interface, section Resets), then watches the
control outputs for 600 ``clk`` cycles and reads the ``ID`` register over APB.
It then runs one sector of the case ``short`` (section First sector after the
reset below).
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

First sector after the reset
----------------------------

The idle run above leaves the partitions' gated clocks off after the reset,
so a register that the reset does not clear but that only changes while a
sector runs stays unknown and unseen. ``registers.py`` cannot list it either,
because it builds its list from the design under test, so a lost reset also
drops the flip-flop from the list. One such fault in ``nre_estimator``, the
end-marker and finalization state cleared by neither reset nor
``ctl_clear``::

    rtl/nre_estimator.sv, line 191
    good:   if (!reset_n || clear_q) begin
    fault:  if (!reset_n && clear_q) begin

passed the whole check at ``3e65af3``, with 567 registers on the list
instead of 608.

After the idle run the bench now programs the case ``short`` over APB
(settings, the 16 table entries and ``CONTROL.START``), streams its 192
sample beats with no gaps and holds ``dec_ready`` and ``tbl_ready`` high.
``sector_after_reset`` passes when every access completes without
``apb_pslverr``, every sample beat is taken, the 16 decision beats and 16 table
beats match ``dec.hex`` and ``tbl.hex`` with ``dec_first`` and ``tbl_first``
on beat 0 only, and ``PASSES_RUN`` reads 2. ``outputs_known_in_sector``
requires ``smp_ready``, ``dec_valid``, ``tbl_valid``, ``apb_pready``,
``apb_pslverr`` and ``scan_out`` to be known in every cycle from the start to
20 cycles after the last beat. ``dec_first`` and ``tbl_first`` qualify beats
(Interface, section Sector operation), so they are compared on beats, and unknown
values while their valid is low are only counted in a ``note:`` line.

Runs of ``bash tests/xcheck/run.sh`` on the working tree on top of
``3e65af3``, the fault in a copy of ``rtl/`` named by ``RTL_DIR``:

.. list-table:: Outcome with the sector
   :header-rows: 1

   * - run
     - RTL run
     - netlist run
   * - good, 68 s
     - PASS: 16 and 16 beats right, 1,480 cycles
     - PASS: 16 and 16 beats right, 0 of 608 registers unknown at the end
   * - lost reset of the estimator's finalization state
     - FAIL: no output beat in 6,000 cycles, ``PASSES_RUN`` 1
     - FAIL: 36 decision and 44 table beats unknown, 126 unknown output
       samples, 478 of 567 registers unknown at the end

Good run::

    netlist: check sector_after_reset: PASS (/work/main/tests/cases/short: 0 refused accesses, 192 of 192 sample beats taken, 16 of 16 decision beats (0 wrong), 16 of 16 table beats (0 wrong), PASSES_RUN 0x00000002 of 0x00000002, 1480 cycles)
    netlist: check outputs_known_in_sector: PASS (1563 clk cycles, 0 unknown samples)
    netlist: note: dec_first or tbl_first unknown with its valid low in 10 of 1563 clk cycles of the sector

With the fault::

    rtl: check sector_after_reset: FAIL (/work/main/tests/cases/short: 0 refused accesses, 192 of 192 sample beats taken, 0 of 16 decision beats (0 wrong), 0 of 16 table beats (0 wrong), PASSES_RUN 0x00000001 of 0x00000002, 6000 cycles)
    netlist: check sector_after_reset: FAIL (/work/main/tests/cases/short: 0 refused accesses, 192 of 192 sample beats taken, 36 of 16 decision beats (36 wrong), 44 of 16 table beats (44 wrong), PASSES_RUN 0x0000000x of 0x00000002, 203 cycles)
    netlist: check outputs_known_in_sector: FAIL (286 clk cycles, 126 unknown samples)
    netlist: check registers_known_at_run_end: FAIL (478 of 567 registers unknown at 2477.400 ns)

In the RTL run Icarus takes the ``else`` arms on the unknown counters, so
the estimator never finalizes the table after pass 0 and the sector stops.
In the netlist run the unknown ``reading`` flag reaches the broadcast bus
and the sequencer. A run with no ``+case`` or with a folder that has no case
files fails both sector checks.

The ten unknown cycles of ``dec_first`` and ``tbl_first`` in the good run
come before the first beat of each stream. The port skid registers load
``out_first`` from the output blocks' ``out_first``, which reset does not
clear (table below), while the valid flag is low.

The testbench (Verilator, started from zeros) does not catch this fault, and
we found no input within the specification that would let it. From a zero
start the four registers are zero again whenever the block is idle: the
sequencer leaves ``TABLE`` only after the estimator has sent entry 15, which
is after its last read, and the finalization left at any moment takes at
most 21 drain and 32 read cycles. A core reset of the specified 80 ns holds
the partitions' clock enable high for about 72 ``clk`` cycles, so that
remainder ends inside the reset. Only a shorter reset, or a power-up state
with a larger remainder (``drain_count`` up to 31 and all end markers set
give about 115 cycles, counted from the RTL, not simulated), leaves the
finalization running into the next sector, where ``ctl_clear`` no longer
stops it. The four-state run is where the unknown power-up state shows.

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
  the end of the run, after the sector. The outputs are checked on every
  cycle.
* A known value can still be the wrong one. The check sees unknown values, not
  wrong reset values.
* Only one reset sequence is simulated: both resets from an unknown start,
  released together, with no traffic, and then one sector of the case
  ``short`` (two passes, 4 units). A reset of one domain alone, a reset in
  mid-traffic and a release in each cycle of a bridge handshake are left to
  the testbench. A register that is loaded before use in ``short`` but not in
  a longer sector, or that matters only from the third pass on, is not seen.
* The faults are resets that never go low. A reset that is stuck low or shorter
  than 80 ns is not among the options. The shorter lengths above were tried
  only in a copy of the bench.
* The run took 26 to 36 s before the sector was added and 68 s with it, about
  47 s of that in the RTL run's sector.
