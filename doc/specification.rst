Specification
=============

HUNAN-NRE re-detects one buffered sector after an LDPC failure. Firmware starts
it over APB, the sector's equalized samples stream in once, and four lanes then
run detection passes over their quarters of the sector. After each pass the
estimator turns the lanes' jitter records into a new branch-metric table, which
the lanes use for the next pass. After the last pass the decisions go to the
LDPC decoder and the final table goes to the main soft detector. The block is
built in ASAP7 for a 900 MHz core clock and holds 20 SRAMs and, in the second
routed top, 192,719 standard cells, well above the 122,000 first planned
(Design review, R17).

What is seen at the ports and registers is in :doc:`interface`. This page gives
the structure, the exact arithmetic and the rules that the reference model
(``model/nre_model.py``) and the RTL both follow bit for bit.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells, first estimate
     - own cells, routed
     - SRAMs
   * - top
     - ``nre_top``
     - 1
     - 10,000
     - 15,997
     - none
   * - lane partition
     - ``nre_lane``
     - ``u_lane0`` to ``u_lane3``
     - 23,000 each
     - 38,529 each
     - 3 of 256x128, 2 of 256x64
   * - estimator partition
     - ``nre_estimator``
     - ``u_estimator``
     - 20,000
     - 22,606
     - none

The routed counts leave out taps, fillers and decaps (``make cell-mix`` on
the second routed top's layouts, with the partitions repeated exactly by the
clean rebuild at commit ``fa2b5bf``).

The lane and the estimator are hardened once and placed as macros. The top
instantiates them with no parameter override, and one lane abstract serves all
four placements. ``NUM_CLASSES`` in ``rtl/nre_pkg.sv`` sets the number of jitter
classes kept by the estimator. It may lie between 8 and 16, is chosen from
the placed cell count and is 8.

Sector and pass
---------------

A sector has ``L`` channel bits, a multiple of 256 from 1,024 to 40,960. Each
lane owns ``Q = L / 4`` central bits. The stream carries ``L + 512`` samples
(256 lead-in, the sector, 256 lead-out), eight to a 64-bit beat, so a full
sector is 5,184 beats.

Lane ``k`` keeps stream samples ``k*Q`` to ``k*Q + Q + 511``. We call the index
inside this window the window sample ``i``. Window samples 256 to ``Q + 255``
are the lane's central region, which is exactly sector bits ``k*Q`` to
``k*Q + Q - 1``. Adjacent lanes share 512 samples, and a beat goes to every lane
whose window holds it (up to three lanes when ``L`` is below 2,048). The window
starts on an even beat, so lane ``k`` takes stream beats ``k*Q/8`` to
``k*Q/8 + (Q + 512)/8 - 1`` at window beat addresses 0 upwards.

A pass runs the four lanes together, one sample a cycle each. Each lane's
trellis runs over window samples 0 to ``N_END - 1`` with
``N_END = Q + 256 + D + S``, where ``D = 32`` is the survivor depth and
``S = 4`` the span of the jitter solver. Later samples cannot change a
central decision or a record. Each lane then sends its end marker at a fixed
latency, with or without a record in the same cycle, even if its central region
held no transition. A pass therefore takes ``N_END`` cycles plus the lane's
pipeline latency.

Pass 0 uses the table written over APB. Every later pass uses the table that
the estimator built from the records of the pass before. After the last pass
the estimator's table from that pass is the final table. Statistics are cleared
at a start and after every finalization, so each table comes from the records
of exactly one pass, and a class with no record in that pass has a mean of 0.

Arithmetic
----------

Notation: ``b[n]`` is the decided bit of window sample ``n``, ``y[n]`` the
sample as a signed 8-bit value, ``>>`` a logical and ``>>>`` an arithmetic
(floor) shift, and ``msb(x)`` the index of the highest set bit of ``x``.

Table
~~~~~

Entry ``p`` (pattern 0 to 15) is 32 bits: ``ideal[7:0]`` in bits 31:24
(signed), ``invvar[11:0]`` in bits 23:12 and ``logvar[11:0]`` in bits 11:0
(both unsigned). ``invvar`` is about ``2**17 / var`` and ``logvar`` about
``64 * ln(var)``, with ``var`` the noise variance in LSB squared.

Trellis
~~~~~~~

The state after sample ``n`` is ``s = 4*b[n] + 2*b[n-1] + b[n-2]``. The branch
into state ``s`` for sample ``n`` has pattern ``p = 2*s + c``, where ``c`` is
``b[n-3]``, and comes from state ``p & 7``. So ``p = 8*b[n] + 4*b[n-1] +
2*b[n-2] + b[n-3]``.

Branch metric, for each pattern::

    e      = y[n] - ideal[p]                       (9-bit signed)
    bm[p]  = ((e*e * invvar[p]) >> 11) + logvar[p] (18-bit unsigned)

Add-compare-select, for each state, with path metrics modulo ``2**21``::

    cand0  = (pm[(2s) & 7]   + bm[2s])     mod 2**21
    cand1  = (pm[(2s+1) & 7] + bm[2s+1])   mod 2**21
    c      = 1 if (cand1 - cand0) mod 2**21 >= 2**20 else 0
    pm'[s] = c ? cand1 : cand0

Before sample 0 every path metric is 0 and every survivor bit is 0. The largest
branch metric is 134,113 and the trellis memory is three bits, so the path
metrics of the eight states lie within 3 x 134,113 = 402,339 of each other. Two
candidates add one more branch metric to that, so they differ by at most
4 x 134,113 = 536,452. That is below ``2**20``, so the modulo compare picks the
smaller candidate exactly for every table that TABLE can hold.

Survivors
~~~~~~~~~

Each state keeps ``D = 32`` survivor bits, ``surv[s][j] = b[n-3-j]``. On each
sample, ``surv'[s] = {surv[p & 7][D-2:0], c}``. After sample ``n`` with
``n >= D + 2`` the decision for sample ``n - 2 - D`` is ``surv'[0][D-1]``, the
oldest bit of state 0. After the last sample ``N_END - 1`` the best state is
found by scanning states 1 to 7 and keeping ``s`` over the best so far when
``(pm[s] - pm[best]) mod 2**21 >= 2**20``, starting from state 0. Its survivor
bits ``surv[best][D-2]`` down to ``surv[best][0]`` give samples
``N_END - 2 - D`` to ``N_END - 4``, and the state's own bits give
``b[N_END-3] = best[0]``, ``b[N_END-2] = best[1]`` and ``b[N_END-1] = best[2]``.

Decision store and flips
~~~~~~~~~~~~~~~~~~~~~~~~

Decision ``i`` of the window is bit ``i mod 64`` of word ``i / 64``. Only the
central words, 4 to ``4 + Q/64 - 1``, are defined, compared and sent out. The
two decision memories swap roles every pass: pass ``p`` writes
``u_decision_ram0`` when ``p`` is even and ``u_decision_ram1`` when it is odd. In pass ``p >= 1`` the lane counts
``flips``, the central decisions that differ from pass ``p - 1``. Pass 0 reports
0 flips.

Jitter solver
~~~~~~~~~~~~~

The ideal signal is rebuilt from the decisions with the pass's table, and the
error is ``err[m] = y[m] - ideal[pat(m)]`` with
``pat(m) = 8*b[m] + 4*b[m-1] + 2*b[m-2] + b[m-3]``. Every central ``k``
(window samples 256 to ``Q + 255``) with ``b[k] != b[k-1]`` is a transition
and gives one record::

    class  = 8*b[k+1] + 4*b[k] + 2*b[k-2] + b[k-3]
    dp     = err[k] + 3*err[k+1] + 3*err[k+2] + err[k+3]
    dw     = err[k] +   err[k+1] -   err[k+2] - err[k+3]
    pos    = (b[k] ? -dp : dp) >>> 1            (12-bit signed)
    width  = (b[k] ? -dw : dw) >>> 1            (12-bit signed)

The position regressor is the target's transition response and the width
regressor its slope. Both estimates lie in -1,020 to 1,020. Records leave a lane
in increasing ``k``, with the raw 4-bit class, so the lane does not depend on
``NUM_CLASSES``.

Estimator
~~~~~~~~~

The estimator folds each record's raw class ``r`` to one of the
``NUM_CLASSES`` classes kept. The neighbour bits are taken relative to the
transition's polarity ``p = r[2]``, so that with 8 classes a falling
transition shares its class with the mirrored rising one::

    n      = 4*(r[3] ^ p) + 2*(r[1] ^ p) + (r[0] ^ p)
    c      = (8*p + n) mod NUM_CLASSES

For each record, ``pos*pos`` and ``width*width`` are added to class ``c``'s
36-bit sums ``sum_pos`` and ``sum_wid`` and its 16-bit ``count`` is incremented.
A pass gives at most 40,960 records, so neither overflows.

At finalization, for each class ``c`` (0 to ``NUM_CLASSES - 1``)::

    if count == 0:  msq_pos = msq_wid = 0
    else:
        m     = msb(count)
        idx   = ((count << (15 - m)) >> 9) & 63
        r     = RECIP_TABLE[idx]
        msq_pos = (sum_pos * r) >> (12 + m)     (21-bit)
        msq_wid = (sum_wid * r) >> (12 + m)

Then for each pattern ``p`` (0 to 15), with ``c = p mod NUM_CLASSES``::

    var    = base_var + ((POS_SENS[p]*msq_pos[c] + WID_SENS[p]*msq_wid[c]) >> 8)
    invvar = 4095                                   if var < 32
           = min(4095, RECIP_TABLE[idx6] >> (m - 5)) otherwise,
             m = msb(var), idx6 = ((var << (17 - m)) >> 11) & 63
    logvar = 0                                      if var == 0
           = min(4095, ((32*m + LOG2_TABLE[idx5]) * 89) >> 6) otherwise,
             idx5 = ((var << (17 - m)) >> 12) & 31
    entry  = {ideal0[p], invvar, logvar}

``var`` is 18 bits. ``ideal0`` is the ideal value of the table written over APB
for the sector, which the estimator keeps. ``RECIP_TABLE[i]`` =
``round(2**18 / (64.5 + i))`` for ``i`` = 0 to 63 (4,064 down to 2,056), and
``LOG2_TABLE[i]`` = ``round(32 * log2(1 + (i + 0.5) / 32))`` for ``i`` = 0 to
31 (1 up to 32). With ``t0``, ``t1`` and ``t2`` set to 1 where pattern ``p``
has ``b[n] != b[n-1]``, ``b[n-1] != b[n-2]`` and ``b[n-2] != b[n-3]``,
``POS_SENS[p] = t0 + 9*t1 + 9*t2`` and ``WID_SENS[p] = t0 + t1 + t2``.

The new table is broadcast in pattern order on one 37-bit bus (``bc_valid``,
``bc_index[3:0]``, ``bc_data[31:0]``) that reaches all four lanes and the top.

Pass turnaround
---------------

The turnaround runs from the last lane's end marker to that lane's first branch
metric under the new table. It must be at most 256 cycles. A lane accepts
broadcast writes only while it is not running a pass, and starts a pass only
after the whole table has arrived.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last end marker to the estimator's input register
     - 2
   * - accumulator drain (records in flight, then carries settled)
     - 21
   * - 32 reads of class sums (position and width for each pattern), one a cycle
     - 32
   * - multiply, variance, inverse and log pipeline, broadcast register
     - 13
   * - ``sts_table_done`` to the lanes' ``ctl_start``, and the first branch metric
     - 8
   * - total, as ``TURN_CYCLES`` reads on the full-sector workload
     - 76

The estimator's share, from the last end marker in its input register to
``sts_table_done``, is 66 cycles. The plan allowed 112 cycles in all.

Partition ports
---------------

Every partition output is driven from a flip-flop and every input lands on a
flip-flop, except ``clk_en``, which drives the partition's clock gate
(``u_clock_gate``). Each partition registers ``rst_n`` once and resets its own
flip-flops synchronously from that register, so all partitions leave reset in
the same cycle. The top holds ``clk_en`` high while the core is in reset.

Lane (``nre_lane``):

.. list-table::
   :header-rows: 1
   :widths: 25 6 69

   * - port
     - dir
     - use
   * - ``clk``, ``rst_n``, ``clk_en``
     - in
     - clock, synchronous reset (active low), clock gate enable
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
     - in
     - scan; ``scan_out[3:0]`` is tied low in the RTL
   * - ``smp_wr_en``, ``smp_wr_addr[10:0]``, ``smp_wr_data[63:0]``
     - in
     - one sample beat at its window beat address. Beats come in address
       order, an even beat before its odd partner.
   * - ``ctl_start``
     - in
     - one-cycle pulse that starts a pass
   * - ``ctl_first_pass``, ``ctl_parity``
     - in
     - with ``ctl_start``: pass 0 (no flip count), and which decision memory
       the pass writes (``u_decision_ram0`` when 0)
   * - ``ctl_len_units[7:0]``
     - in
     - ``L / 256``, stable through a sector
   * - ``ctl_out_start``
     - in
     - one-cycle pulse that sends the central decision words of the last pass
   * - ``dec_rd_valid``, ``dec_rd_data[63:0]``
     - out
     - one decision word, central words in order
   * - ``dec_rd_ready``
     - in
     - the lane sends a word only in a cycle in which its registered copy of
       ``dec_rd_ready`` is high, so at most two words arrive after the top
       lowers it
   * - ``rec_valid``, ``rec_last``, ``rec_class[3:0]``, ``rec_pos[11:0]``, ``rec_width[11:0]``
     - out
     - one record a cycle at most. ``rec_last`` is the end marker, a
       one-cycle pulse in every pass, with or without ``rec_valid``
   * - ``sts_done``, ``sts_flips[13:0]``
     - out
     - pulse in the cycle of ``rec_last``, with the pass's flip count
   * - ``sts_bm_start``
     - out
     - pulse when the first branch metric of a pass is registered
   * - ``bc_valid``, ``bc_index[3:0]``, ``bc_data[31:0]``
     - in
     - table broadcast, taken while the lane is not running a pass

Estimator (``nre_estimator``):

.. list-table::
   :header-rows: 1
   :widths: 25 6 69

   * - port
     - dir
     - use
   * - ``clk``, ``rst_n``, ``clk_en``, ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - as for the lane
   * - ``rec0_*`` to ``rec3_*``
     - in
     - the four lanes' records, no backpressure
   * - ``cfg_valid``, ``cfg_index[3:0]``, ``cfg_data[31:0]``
     - in
     - one initial table entry. The estimator keeps its ideal value and
       broadcasts the entry on ``bc_*`` within four cycles.
   * - ``cfg_base_var[15:0]``
     - in
     - base variance, stable through a sector
   * - ``ctl_clear``
     - in
     - one-cycle pulse at a start: clears the statistics and end markers
   * - ``bc_valid``, ``bc_index[3:0]``, ``bc_data[31:0]``
     - out
     - table broadcast
   * - ``sts_table_done``
     - out
     - pulse in the cycle after entry 15 of any broadcast

The estimator finalizes by itself once it has seen ``rec_last`` from all four
lanes, then clears its statistics and end markers.

Sequencing
----------

A start copies the settings and streams the 16 initial entries to the estimator
(``ctl_clear`` first), which broadcasts them to the lanes. Intake then fills the
lanes' sample memories. When the last beat is written and the initial table has
been broadcast, the sequencer starts pass 0. After each pass (four
``sts_done``) the sequencer waits for ``sts_table_done``. It starts the next
pass unless that pass was the last, by ``PASSES`` or by early stop. After the
last pass it starts the decision output (``ctl_out_start`` to lanes 0 to 3 in
turn) and the table output from the top's copy of the final broadcast.

Top
---

The top holds sample intake (skid buffer, beat counter, per-lane window decode),
the pass sequencer with its counters, decision output (lanes in order, central
words only), the table output buffer, the APB slave with its clock-domain bridge
and register file, reset synchronizers and the clock gates. The intake and
decision output register their ports in their strips and again in the control
block at the centre, with only repeaters between.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - everything but the APB slave
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB slave and its half of the bridge

The clocks are asynchronous. The modes are ``func`` and ``shift`` (``scan_en``
and ``scan_mode`` at 1). APB accesses to core registers use a toggle request
and acknowledge, each through a two-flop synchronizer, with address and data
held stable while the toggle crosses. Every crossing path is bounded by one
core period with ``set_max_delay -ignore_clock_latency``.

Each bridge half is reset by both resets, the other domain's through a
synchronizer of its own whose assertion and release are both synchronized. The
receiving half masks its request or acknowledge strobe while that synchronized
reset is asserted, and the sending half holds its toggle, address and data
until the receiving half is in reset. After a reset the sending half starts no
new toggle until the receiving half has left reset, which it learns from its own
synchronized copy of the other domain's reset. A synchronized core-in-reset flag lets the
APB half answer at once with ``apb_pslverr``. The core reset reaches the
partitions as a registered synchronous reset. Flip-flops other than the
synchronizers use synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. ``smp_ready``, ``dec_valid``, ``tbl_valid`` and
``apb_pready`` are forced low by the asynchronously asserted reset of their
domain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - wrapper
     - instances in a lane
     - use
   * - samples
     - ``fakeram_256x128``
     - ``nre_sram_256x128``
     - ``u_sample_ram0`` to ``u_sample_ram2``
     - window sample ``i`` in word ``i/16``, bank ``(i/16)/256``, bits
       ``8*(i mod 16) + 7`` to ``8*(i mod 16)``
   * - decisions
     - ``fakeram_256x64``
     - ``nre_sram_256x64``
     - ``u_decision_ram0``, ``u_decision_ram1``
     - current and previous pass

The project's own models of both macros (``rtl/sim/``) follow the LEF pins: a
write replaces the word, and read data is undefined after a cycle with
``ce_in`` low. The kit's models OR each write into the old word and are not
used.

Power
-----

Partitions route signals on M1 to M6 and end their grid on M6 straps, which are
their supply pins. The top routes signals on M1 to M7, carries power on M8 and
M9, and reaches each partition's M6 pins through M7. The static drop limit of 3%
per rail is shared as 2.25% for the top and 0.75% for each partition, taking
4 mW for each active 256x128 SRAM and 2.5 mW for each 256x64. Because the drops
of the two levels add, the top's drop analysis loads each partition's M6 supply
pins with that partition's full sustained power (its SRAMs at these figures plus
its measured cell power), and fails if a partition has no load.

Standard-cell power with the clocks running and no sector loaded must be at
most 15% of that on the sustained workload. The gate at each partition's clock
entry is what makes this possible, and the top's own units have gates too. LVT
is the primary threshold (flip-flops and clock tree), and SLVT is kept to at
most 32% of the cells of each level and of the whole.

Clock tree
----------

``clk`` enters on the north edge and is taken to the crossing at the centre,
from where short, matched branches reach the four lane clock pins, the
estimator's and the top's units. Each partition's tree starts at its own clock
gate, so partition insertion delay includes the gate. The top's tree is
balanced to the partitions' insertion delay as their abstracts give it, and
hold between partitions is closed on this tree in flat timing across both
levels. In a lane the SRAM clock pins are taken from an earlier point of the
tree than the flip-flops that drive them, because the SRAM input hold of 50 ps
would otherwise cost thousands of hold buffers, and setup into the SRAMs has
ample slack.

Test
----

Every flip-flop except synchronizer and reset-synchronizer stages is on a scan
chain. Flip-flops are mapped to ``DFFHQN`` and swapped to ``SDFH`` by a database
script, and chains are stitched by location, one clock domain a chain. Each
partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, declared in
the RTL with the outputs tied low, and the top joins them to its own nine
chains as :doc:`interface` (section Scan) describes. Shift runs at 100 MHz on
both clocks.
