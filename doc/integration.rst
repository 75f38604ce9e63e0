Integration notes
=================

HUNAN-NRE sits in the read channel between the front-end buffer, the LDPC
decoder and the main soft detector. Firmware programs a sector over APB and
starts it, the front-end buffer streams the sector's equalized samples in once,
and the block runs its detection passes alone. It then sends the decisions to
the LDPC decoder and the final branch-metric table to the soft detector. The
ports, registers and exact outcomes at the ports are given in :doc:`interface`.

Clocks and modes
----------------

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
bridge's synchronizers, and each port belongs to one clock. The modes are
``func`` and ``shift``. The partitions' clocks are gated inside the block, so
``clk`` can keep running between sectors.

Port budgets
------------

Each interface is timed against the time that the SoC may use outside the
block, counted from the clock at the block's port registers. The same budget
holds for inputs and outputs of an interface.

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

The block's constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input and
a 5 fF load on each output. Timing is signed off at SS (0.63 V, 100 C) with
OCV for setup and at FF as well for hold, with 30 ps of setup and 8 ps of hold
uncertainty.

Streams
-------

All three streams follow one rule. A beat transfers on a rising edge of ``clk``
at which valid and ready are both high, and a source holds its beat stable
while valid is high and ready is low.

Front-end buffer
~~~~~~~~~~~~~~~~

The buffer sends exactly ``(L + 512) / 8`` beats for a sector of ``L`` bits,
5,184 for a full 40,960-bit sector. The stream holds 256 lead-in samples, the
sector and 256 lead-out samples, eight signed samples to a beat with the
earliest in bits 7:0. The first beat of the sector must carry ``smp_first``.

``smp_ready`` rises at a start and stays high until the last beat is taken, so
the buffer can send one beat every cycle. Gaps in ``smp_valid`` only lengthen
the intake. Beats that arrive after a start but before the one with
``smp_first`` are taken and dropped, so a buffer left holding beats of an
aborted sector is drained by the next start. A beat beyond the last is not
taken until the next start, and is then dropped in the same way.

LDPC decoder
~~~~~~~~~~~~

The decoder receives ``L / 64`` beats (640 for a full sector). Bit ``j`` of
beat ``t`` is sector bit ``64t + j``, and ``dec_first`` is high on beat 0
only. The decoder can lower ``dec_ready`` at any time, which stalls only the
decisions. The decisions and the table are sent in no fixed order, so the
decoder must not wait for the table or assume that it comes later.

Soft detector
~~~~~~~~~~~~~

The detector receives 16 beats, the entry for pattern ``p`` on beat ``p`` and
``tbl_first`` on beat 0 only. An entry is ``{ideal[7:0], invvar[11:0],
logvar[11:0]}``, the format that firmware writes into ``TABLE[p]``. The
pattern numbering and the scale of each field are given in
:doc:`specification`, sections Trellis and Table.

Note that the sector stays busy until the last table beat has gone. A detector
that holds ``tbl_ready`` low therefore blocks the next start, which firmware
sees as ``ERROR.START_BUSY``.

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
the whole table takes about 1.2 us.

To size a time-out, note that a full sector with three passes and no stall on
any stream takes about 38,200 ``clk`` cycles (42.5 us). This is made up of
5,184 cycles of intake, three passes of about 10,540 cycles, two turnarounds
and the final table within 256 cycles each, and 640 decision beats.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous and active low, one for each clock.
Each must be held low for at least 80 ns with both clocks running. They need no
order between them, and either may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - what the neighbours must do
   * - ``rst_n``
     - The block drops ``smp_ready``, ``dec_valid`` and ``tbl_valid`` at once,
       ends the sector and returns every register to its reset value.
       Firmware must program the settings and table again and start a new
       sector. The buffer sends that sector from its first beat with
       ``smp_first``. The decoder and the detector drop any part of a stream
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
     - as ``rst_n``

Scan
----

In scan shift, ``scan_mode`` and ``scan_en`` are high and both clocks run at
100 MHz. The nine chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 7 shift on ``clk`` and chain 8 on ``apb_clk``, and synchronizer stages are
on no chain. In operation both ``scan_mode`` and ``scan_en`` must be tied to 0.

Pin plan
--------

.. note::

   The pin coordinates are set in :doc:`floorplan`, which is the only source
   for them. This section gives only the edge of each group.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``smp_*``, next to the front-end buffer
   * - east
     - ``dec_*`` and ``tbl_*``
   * - north
     - ``apb_*``, ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, ``scan_*``

The block routes signals on M1 to M7 and carries power on M8 and M9, so the
SoC routes no signal across it and feeds its supply at M9.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, and none of them is kept
in the repository.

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
