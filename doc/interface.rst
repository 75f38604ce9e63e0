Interface
=========

HUNAN-NRE has three streams on the core clock (samples in, decisions out, table
out), an APB slave on its own clock, two asynchronous resets and the scan ports.
Every stream transfers a beat on a rising edge of ``clk`` at which both valid and
ready are high. A source holds its beat stable while valid is high and ready is
low, and never drops valid before the transfer. This page gives everything that
can be seen at the ports and registers. The arithmetic behind the data is in the
specification (:doc:`specification`, section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, asynchronous, active low
   * - ``smp_valid``
     - in
     - 1
     - sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - sample beat accepted
   * - ``smp_first``
     - in
     - 1
     - beat 0 of a sector
   * - ``smp_data``
     - in
     - 64
     - eight samples, two's complement, sample 0 in bits 7:0
   * - ``dec_valid``
     - out
     - 1
     - decision beat valid
   * - ``dec_ready``
     - in
     - 1
     - decision beat accepted
   * - ``dec_first``
     - out
     - 1
     - beat 0 of a sector's decisions
   * - ``dec_data``
     - out
     - 64
     - 64 decided bits, earliest bit in bit 0
   * - ``tbl_valid``
     - out
     - 1
     - table beat valid
   * - ``tbl_ready``
     - in
     - 1
     - table beat accepted
   * - ``tbl_first``
     - out
     - 1
     - entry 0 of a table
   * - ``tbl_data``
     - out
     - 32
     - table entry ``{ideal[7:0], invvar[11:0], logvar[11:0]}``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - access refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in operation
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in operation
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs

Sector operation
----------------

Firmware writes the sector length, pass settings, base variance and initial
table, then writes ``CONTROL.START``. The start copies these settings into
working registers, so later APB writes only affect the next sector. The block
then raises ``smp_ready`` and takes exactly ``(L + 512) / 8`` sample beats, where
``L`` is the sector length in bits. Beat ``t`` carries stream samples ``8t`` to
``8t + 7``. The stream holds 256 lead-in samples, the ``L`` samples of the
sector and 256 lead-out samples, so sector bit ``m`` is stream sample
``m + 256``.

After a start, beats are accepted and discarded until one arrives with
``smp_first`` high. That beat is beat 0. ``smp_first`` is ignored on later beats
of the sector. A source sets ``smp_first`` on beat 0 only. After the last beat
``smp_ready`` stays low until the next start. A full 40,960-bit sector is
5,184 beats.

When all samples are in, the block runs the detection passes. Each pass takes
exactly ``L / 4 + 310`` cycles as ``PASS_CYCLES`` counts them (10,550 on a
full sector in the bench's ``test=workload``), and the table for the next pass is ready at most 256
cycles after a pass ends. After the last pass two output streams start, in
an order that is free:

* The decisions, ``L / 64`` beats. Beat ``t`` holds sector bits ``64t`` to
  ``64t + 63``, bit ``j`` being sector bit ``64t + j``. ``dec_first`` is high
  with beat 0 only.
* The final table, 16 beats. Beat ``p`` is the entry for pattern ``p``.
  ``tbl_first`` is high with beat 0 only.

The sector is done when both streams have sent their last beat.
``STATUS.BUSY`` then falls and a new start is accepted. The two output streams
do not wait for each other, so holding ``tbl_ready`` low stalls only the table
stream, and holding ``dec_ready`` low stalls only the decisions.

Once intake has begun the block accepts one sample beat every cycle until the
last. ``smp_ready`` rises before the ``START`` access completes. While
``tbl_ready`` is high the table stream sends a beat every cycle. The decision
stream does so within one lane's words, idles three cycles at each of the
three changes of lane and at most two cycles after each stall, so with
``dec_ready`` held high its ``L / 64`` beats take ``L / 64 + 9`` cycles.
``STATUS.BUSY`` falls within two ``clk`` cycles of the last beat, so a read of
``STATUS`` or a ``START`` that begins after the last beat of the later stream
sees the sector done.

Registers
---------

Registers are 32 bits wide and sit in the core domain. APB reads and writes
cross to the core through the bridge, so an access to a register takes six or
seven ``apb_clk`` cycles, setup phase included, outside resets. Bits not listed read
as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E52_4501
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - [0] ``START``: writing 1 starts a sector. Reads as 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``INTAKE``, [2] ``RUNNING``, [3] ``OUTPUT``,
       [7:4] ``PASS`` (index of the pass running or last run)
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``START_BUSY``: a start came while a sector was in progress.
       [1] ``START_CONFIG``: a start came with ``LEN_UNITS`` or ``PASSES`` out
       of range.
   * - 0x010
     - ``SECTOR_LEN``
     - RW
     - 160
     - [7:0] ``LEN_UNITS`` = ``L / 256``, valid from 4 to 160
   * - 0x014
     - ``PASS_CONFIG``
     - RW
     - 0x003
     - [3:0] ``PASSES``, valid from 1 to 15. [8] ``EARLY_STOP``
   * - 0x018
     - ``BASE_VAR``
     - RW
     - 64
     - [15:0] base noise variance in sample LSB squared
   * - 0x01C
     - ``PASSES_RUN``
     - RO
     - 0
     - [3:0] passes completed in the current or last sector
   * - 0x020
     - ``PASS_CYCLES``
     - RO
     - 0
     - [15:0] longest pass of the current or last sector, in ``clk`` cycles
   * - 0x024
     - ``TURN_CYCLES``
     - RO
     - 0
     - [15:0] longest turnaround of the current or last sector, in ``clk``
       cycles
   * - 0x028
     - ``FLIPS``
     - RO
     - 0
     - [15:0] decisions changed in the last completed pass, all lanes
   * - 0x040 + 4p
     - ``TABLE[p]``
     - RW
     - 0
     - initial table entry for pattern ``p`` (0 to 15),
       ``{ideal[7:0], invvar[11:0], logvar[11:0]}``

A start with ``LEN_UNITS`` outside 4 to 160 or ``PASSES`` of 0 is refused and
sets ``ERROR.START_CONFIG``. A start while ``STATUS.BUSY`` is set is refused and
sets ``ERROR.START_BUSY``. A refused start changes nothing else, and the sector
in progress goes on.

``PASS_CYCLES``, ``TURN_CYCLES``, ``PASSES_RUN`` and ``FLIPS`` are cleared by a
start. A pass is counted from the cycle in which the lanes are started to the
cycle in which the top registers the last lane's end marker. A turnaround is
counted from that cycle to the cycle in which the top registers the first
branch-metric event of the next pass. ``STATUS.PASS`` changes when a pass
starts, so firmware (or a testbench) polling it sees one pass plus one
turnaround between changes. ``INTAKE`` is set from an accepted start until
pass 0 starts, ``RUNNING`` from then until the output streams start
(turnarounds and the final table included), and ``OUTPUT`` until the sector
is done. ``PASS`` reads 0 from an accepted start until pass 1 starts.

An access to an address that is not in the table, a write to a read-only
register or a read of ``CONTROL`` completes with ``apb_pslverr`` high after two
``apb_clk`` cycles, setup phase included, and has no effect. A read that completes with ``apb_pslverr`` returns 0.

Early stop
----------

With ``EARLY_STOP`` set, a pass other than pass 0 whose ``FLIPS`` is 0 is the
last pass, even if ``PASSES`` allows more. The final table is then built from
that pass's records. ``PASSES_RUN`` tells how many passes ran.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``START`` while a sector is in progress (intake, passes or output)
     - refused, ``ERROR.START_BUSY`` set, the sector goes on unchanged
   * - APB write to a setting or ``TABLE[p]`` during a sector
     - the register takes the value at once, the sector in progress uses the
       values copied at its start, the next start copies the new value
   * - APB read of a counter while it changes
     - the value of one cycle, never a mix of two
   * - Write of 1 to an ``ERROR`` bit in the cycle it is set again
     - the bit stays set
   * - ``tbl_ready`` held low across the end of the decisions
     - decisions complete, ``BUSY`` stays set until the table is sent, a start
       meanwhile is refused
   * - ``dec_ready`` held low
     - the decision stream stalls, the table stream and the passes are not
       affected
   * - Two APB accesses
     - served strictly in order, each ends before the next begins (APB)

Resets
------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
synchronously inside the block. Each must be held low for at least 80 ns
(eight ``apb_clk`` periods) with both clocks running. The length covers three
periods of the slower clock and one bridge handshake round trip.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - ``rst_n`` alone
     - ``smp_ready``, ``dec_valid`` and ``tbl_valid`` fall at once. Any pass
       ends, every stream is emptied and every core register returns to its
       reset value. An APB access that begins during the reset completes with
       ``apb_pslverr`` within three ``apb_clk`` cycles and has no effect. An
       access in flight when the reset begins ends within four ``apb_clk``
       periods of the assertion. It completes normally if the core answered
       it within three ``apb_clk`` periods of the assertion, and with
       ``apb_pslverr`` otherwise. Either way the registers hold their reset
       values after the reset. An access that begins within four ``apb_clk``
       periods after ``rst_n`` rises completes either with ``apb_pslverr`` and
       no effect or normally. Later accesses complete normally.
   * - ``apb_rst_n`` alone
     - ``apb_pready`` falls at once. The core goes on, and a sector in
       progress completes. Registers keep their values. A write in flight
       takes effect once or not at all, never twice, and no other register
       changes. An access begun while the APB side is in reset, or in the first
       cycles after it, is held with ``apb_pready`` low and then served
       normally.
   * - both
     - as ``rst_n`` alone. An access that begins while both are asserted is
       held with ``apb_pready`` low until the APB side leaves reset, and then
       ends as an access that begins at that moment: with ``apb_pslverr``
       while ``rst_n`` is low, either way within four ``apb_clk`` periods
       after ``rst_n`` rises, and normally after that.

After a core reset the streams restart only with a new start, so the sample
source must begin the next sector with ``smp_first``. A decoder or detector
that was part way through a stream discards it and restarts its count on the
next ``dec_first`` or ``tbl_first``.

Scan
----

In scan shift (``scan_mode`` and ``scan_en`` high, both clocks at 100 MHz) the
nine chains shift one bit a cycle from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 3 run through the four lanes in turn, chains 4 to 7 through the
estimator and the top's core flip-flops, and chain 8 holds the top's
``apb_clk`` flip-flops. Synchronizer stages are not on a chain. In operation
both inputs are 0.
