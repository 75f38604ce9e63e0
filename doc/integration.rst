Integration notes
=================

HUNAN-NRE sits in the read channel between the front-end buffer, the LDPC
decoder and the main soft detector. Firmware programs a sector over APB and
starts it, the front-end buffer streams the sector's equalized samples in once,
and the block runs its detection passes alone. It then sends the decisions to
the LDPC decoder and the final branch-metric table to the soft detector. The
ports, registers and exact outcomes at the ports are given in :doc:`interface`,
and the place and timing of every pin in :doc:`pin_plan`.

Figures on this page come from the fourth clean run (``make signoff`` from
a clean checkout at commit ``f85092e``, release 1.2) unless a row names
another run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - drives
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz
     - the streams, the passes and the registers
   * - ``apb_clk``
     - 100 MHz
     - 100 MHz
     - the APB slave and its half of the bridge

The two clocks are asynchronous, and the block assumes no phase relation
between them. Every path between them stays inside the block and passes the
bridge's synchronizers, and each port belongs to one clock. The partitions'
clocks are gated inside the block, so ``clk`` can keep running between
sectors.

Each clock enters on the north edge and reaches the block's registers after
the insertion delay below, measured on the routed block. Every port budget
counts from the top's register whose clock arrival is nearest the mean over
all of the top's registers (400.9 ps for ``clk`` and 66.4 ps for
``apb_clk`` at SS). Integration must therefore clock the neighbours'
registers to match the block's port registers. A neighbour clocked at the
block's clock port would run about 400 ps ahead of them at SS, which the
block's outputs would lose from their budgets and its inputs would have to
hold for.

.. list-table:: Clock at the port registers, from the clock port (ps)
   :header-rows: 1

   * - interface
     - clock
     - SS, min / mean / max
     - FF, min / mean / max
   * - samples
     - ``clk``
     - 393.3 / 394.9 / 402.0
     - 240.5 / 247.1 / 248.5
   * - decisions
     - ``clk``
     - 391.3 / 392.9 / 402.0
     - 240.5 / 247.1 / 249.3
   * - table
     - ``clk``
     - 402.0 / 406.3 / 407.9
     - 240.5 / 255.2 / 256.5
   * - APB
     - ``apb_clk``
     - 65.2 / 66.3 / 68.6
     - 38.5 / 39.3 / 41.0

These figures take each register midway between its early and late arrival,
and they are generated into :doc:`budgets` by ``scripts/port_budgets.tcl``,
from the same run.

Port budgets
------------

Each interface is timed against the time that the SoC may use outside the
block. The same budget holds for inputs and outputs of an interface, and the
minimum delay is 0 for all of them.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block
   * - samples
     - ``smp_*``
     - ``clk``
     - 450 ps
   * - decisions
     - ``dec_*``
     - ``clk``
     - 550 ps
   * - table
     - ``tbl_*``
     - ``clk``
     - 500 ps
   * - APB
     - ``apb_p*``
     - ``apb_clk``
     - 4 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of its period

The block's constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input and
a 5 fF load on each output. Timing is signed off at SS (0.63 V, 100 C) with
OCV for setup and at FF as well for hold, with 30 ps of setup and 8 ps of hold
uncertainty. What the neighbours must provide on each stream, and how far
away they may sit, is given in :doc:`pin_plan`.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous and active low, one for each
clock. Each must be held low for at least 80 ns (eight ``apb_clk`` periods)
with both clocks running, which covers three periods of the slower clock and
one round trip of the bridge's handshake. They need no order between them,
and either may be asserted alone. Both enter through the block's own
synchronizers, so the SoC need not release them in step with a clock.

At power-up we bring the block out of reset as follows:

1. Start ``clk`` and ``apb_clk`` with both resets low.
2. Hold both resets low for at least 80 ns.
3. Release them in either order.
4. Wait four ``apb_clk`` periods after ``rst_n`` rises before the first APB
   access, or retry an access that ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - what the neighbours must do
   * - ``rst_n``
     - The block drops ``smp_ready``, ``dec_valid`` and ``tbl_valid`` at once,
       ends the sector and returns every register to its reset value.
       Firmware must program the settings and table again and start a new
       sector. After a core reset the buffer drops the aborted sector's
       beat 0 if it was not taken yet, with the beats after it. Beats after
       a beat 0 that was taken carry ``smp_first`` low and are taken and
       dropped by the next start. The decoder and the detector drop any part of a stream
       that they hold and restart their counts on the next ``dec_first`` and
       ``tbl_first``. APB accesses during the reset complete with
       ``apb_pslverr``, and so may those in the first four ``apb_clk``
       periods after it, which firmware retries.
   * - ``apb_rst_n``
     - ``apb_pready`` falls at once, and the core and a running sector go on
       with the registers unchanged. A write in flight lands once or not at
       all, so firmware reads it back if it must know. An access begun during
       the reset or just after it is held with ``apb_pready`` low and then
       served.
   * - both
     - as ``rst_n``. An access begun while both are asserted is held until
       the APB side leaves reset, and may then complete normally (Interface,
       Resets).

Streams
-------

All three streams follow one rule. A beat transfers on a rising edge of ``clk``
at which valid and ready are both high, and a source holds its beat stable
while valid is high and ready is low.

The front-end buffer sends exactly ``(L + 512) / 8`` beats for a sector of
``L`` bits, 5,184 for a full 40,960-bit sector: 256 lead-in samples, the
sector and 256 lead-out samples, eight signed samples to a beat with the
earliest in bits 7:0. The first beat of the sector must carry ``smp_first``.
``smp_ready`` rises at a start and stays high until the last beat is taken,
so the buffer can send one beat every cycle. Beats that arrive after a start
but before the one with ``smp_first`` are taken and dropped.

The decoder receives ``L / 64`` beats (640 for a full sector). Bit ``j`` of
beat ``t`` is sector bit ``64t + j``, and ``dec_first`` is high on beat 0
only. The decoder can lower ``dec_ready`` at any time, which stalls only the
decisions.

The soft detector receives 16 beats, the entry for pattern ``p`` on beat
``p`` and ``tbl_first`` on beat 0 only. An entry is ``{ideal[7:0],
invvar[11:0], logvar[11:0]}``, the format that firmware writes into
``TABLE[p]`` (:doc:`specification`, sections Trellis and Table).

The decisions and the table are sent in no fixed order, so the decoder must
not wait for the table or assume that it comes later. The sector stays busy
until the last table beat has gone. A detector that holds ``tbl_ready`` low
therefore blocks the next start, which firmware sees as
``ERROR.START_BUSY``.

Firmware
--------

Registers keep their values from one sector to the next, so firmware only
writes what changes. A sector is run as follows:

1. Write ``SECTOR_LEN`` with ``LEN_UNITS = L / 256`` (4 to 160).
2. Write ``PASS_CONFIG`` with ``PASSES`` (1 to 15) and ``EARLY_STOP``.
3. Write ``BASE_VAR`` and the 16 entries ``TABLE[0]`` to ``TABLE[15]``.
4. Write 1 to ``CONTROL.START``.
5. Read ``ERROR``. A set bit means that the start was refused and nothing
   else changed. Write 1 to the bit to clear it.
6. Poll ``STATUS.BUSY`` until it falls. The block has no interrupt.
7. Read ``PASSES_RUN`` and ``FLIPS``, and ``PASS_CYCLES`` and ``TURN_CYCLES``
   if needed.

A start copies the settings and the table, so firmware can write the next
sector's values while a sector runs. An access takes about six ``apb_clk``
cycles because it crosses to the core clock, and programming every setting and
the whole table takes about 1.2 us. To size a time-out, note that a full
sector with three passes and no stall on any stream takes about 38,200 ``clk``
cycles (42.5 us): 5,184 cycles of intake, three passes of about 10,550 cycles,
two turnarounds and the final table within 256 cycles each, and 640 decision
beats.

Scan
----

In scan shift, ``scan_mode`` and ``scan_en`` are high and both clocks run at
100 MHz. In operation both must be tied to 0. The nine chains run from
``scan_in[i]`` to ``scan_out[i]``, and synchronizer stages are on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - through
     - flip-flops each
   * - 0 to 3
     - ``clk``
     - chain ``i`` of lanes 0, 1, 2 and 3 in turn
     - 3,620, 3,624, 3,620, 3,624
   * - 4 to 7
     - ``clk``
     - chain ``i - 4`` of the estimator, then the top's core flip-flops
     - 1,523, 1,524, 1,523, 1,525
   * - 8
     - ``apb_clk``
     - the top's ``apb_clk`` flip-flops
     - 79

The lengths add the chains that the scan stage of each level stitched in
the fourth clean run (``scan_chains.txt`` of each level). Loading the longest chain takes
3,624 cycles, 36.2 us at 100 MHz. ``make check-scan`` shifts a pattern through
every chain of the routed top and partitions, and it passed in the fourth
clean run.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and no power switch. Its
supply pins are the top's M9 straps, 22 for each net, 1.6 um wide every
21.6 um and running the full height of the die (``VSS`` from x = 4.28 um,
``VDD`` from x = 6.28 um). The sign-off's static IR-drop check feeds each net
at all of its M9 pins, so the SoC grid must reach every M9 strap of both
nets. The drops of the two levels add, so the 3% allowed per rail is shared
as 2.25% for the top (from the M9 pins to the partitions' M6 pins) and 0.75%
inside each partition. The drop above M9 is the SoC's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, top / lane / estimator
     - 1.65% / 0.27% / 0.22% (limits 2.25%, 0.75%, 0.75%)
     - sign-off of each level in the fourth clean run, the top with each
       partition loaded with its own run's power
   * - power on the sustained workload, TT, lane / estimator
     - 43.7 mW / 6.3 mW
     - sign-off of the partitions in the fourth clean run (bench
       ``test=workload``)
   * - power on the sustained workload, TT, whole block
     - 183 mW
     - sign-off of the top in the fourth clean run (the power its drop analysis
       carries)
   * - standard-cell power, workload / idle, TT
     - 68.6 mW / 1.44 mW (2.10%)
     - ``make idle-power`` in the fourth clean run
   * - whole block idle, TT
     - 4.0 mW, of which 2.6 mW in the SRAMs' typical views
     - ``make idle-power`` in the fourth clean run

Idle means both clocks running, no sector loaded and the partitions' clock
gates closed, which is how the block spends almost all of its time. SRAM
figures rest on the kit's typical-only SRAM model and are estimates.

Routing layers
--------------

The block routes signals on M1 to M7 and carries its supply on M8 and M9
over the whole die. Its abstract obstructs M1 to M9 over its full area, so
the SoC routes no signal across it and meets its pins only at the edges.

Constraints
-----------

The block is timed in two modes with ``constraints/nre_top.func.sdc`` and
``constraints/nre_top.shift.sdc``. Both give their port delays relative to
the mean clock arrival at the block's registers, which the SDC finds on the
routed clock tree as it is read, with a helper of the sign-off tool.
``make handoff`` writes the constraints resolved on the routed block into
``build/handoff/sdc``, one file for each mode and corner, which need neither
the helper nor the routed database. Integration should read those files, not
the sources.

Hand-off views
--------------

``make handoff`` writes every view of the routed levels into
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - contents
   * - GDS
     - the layout of the routed top and of each partition
   * - LEF
     - the block's abstract: size, pins and obstructions
   * - Liberty
     - the block's timing model, one file for each sign-off corner
   * - netlist
     - the final gate-level Verilog of the top and of each partition
   * - SPEF
     - parasitics extracted from the routed layout of each level, one file
       for each corner
   * - SDC
     - the block's constraints for ``func`` and for ``shift``

The Liberty model times the block at its ports only. Timing that reaches into
the partitions needs the netlists and SPEF of all levels read together.
