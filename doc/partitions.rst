Partitions
==========

The lane and the estimator are hardened once each and placed in the top as
macros, the lane four times (R0, MY, MX and R180). Each is floorplanned from
its own data flow, with its SRAMs on its outer side and its pins where it
meets the other partitions, and one set of port budgets serves every
placement.

Outlines
--------

Each outline is sized from its synthesized netlist, before any buffering, at
the specification's starting utilization: standard-cell plus macro area over
core area, 54% in the lane and 58% in the estimator. Both partitions
are 112.32 um tall, which is one lane row of the top and a whole number of
cell rows (0.27 um) and of the M4 and M6 pitches. The width follows from the
area and is rounded to 1.728 um, a whole number of sites (0.054 um) and of the
M3, M5 and M7 pitches, so that mirrored copies stay on track. The core is
inset 1.08 um on every side, four rows, to leave room for the pins' escape
wires and the end caps.

The floorplan stage computes the outline afresh from each netlist and prints
it. The figures below are those of the frozen netlists, as printed by the
floorplan stage of the clean rebuild at commit ``fa2b5bf``, and the abstracts
of that rebuild have the same sizes.

.. list-table::
   :header-rows: 1

   * - partition
     - cells (um2)
     - SRAMs, LEF (um2)
     - utilization
     - core (um2)
     - outline (um)
   * - lane
     - 4,810
     - 5,618
     - 53.8%
     - 19,369
     - 177.984 x 112.32
   * - estimator
     - 3,012
     - none
     - 57.0%
     - 5,282
     - 50.112 x 112.32

The SRAM area is taken from the LEF sizes (16.72 x 84 um and 16.72 x 42 um),
which are larger than the Liberty areas. Rounding the width moves utilization
by up to 0.3 points in the lane and 1 point in the estimator. The estimator's
width came to 49.3 um at 58% and was rounded up to 50.112 um, so it starts at
57.0%.

Repair and the clock tree then add cells. As routed, the lane holds
38,529 cells at 56.3% and the estimator 22,606 cells at 63.2%, counting cells
and macros over the core without taps, fillers and decaps (the
``make cell-mix`` script on the routed partitions of the clean rebuild at
``fa2b5bf``, which repeat those of the second routed top exactly).

Lane floorplan
--------------

The five SRAMs stand in four columns along the lane's outer (west) side, flush
with its north edge, so that the south edge and the inner corner stay free for
logic. The two decision memories are stacked in the westmost column, and the
three sample banks follow, bank 0 nearest the logic. Every macro is placed MY,
never rotated. Their pins are all on the LEF's west edge, on M4, so the mirror
turns them east, towards the logic. The columns are 10 um apart. Cell rows are
cut back 3 um from each macro's sides, which keeps every pin edge clear for its
escape wires and still leaves a few rows in each channel for the registers next
to the read data. Above M4 the macros are open, so M5 and M6 wires cross them.

The branch-metric, add-compare-select and solver logic fills the 80 um between
the last column and the east edge, and the strip under the macros. All 250
lane pins are on M5 along the south edge, 0.192 um apart (four tracks), in a
48 um span from x = 125.0 um to 172.8 um, which ends 5.2 um from the
south-east corner (lane abstract of the clean rebuild at ``fa2b5bf``). The
script's pin region is 2 um longer than the pins need and ends 4 um from the
corner. From east to west they
are ``clk``, then the reset, clock gate enable and scan pins, the records and
status to the estimator and the top, the broadcast, the pass control, the
decision read and the sample write bus. The south edge faces the mid channel
in every orientation, so all four lanes reach the crossing with the same pin
order.

The pins and the macros are found by query (port names and SRAM masters), so
the floorplan follows renamed or added ports. A port that matches none of the
groups stops the floorplan.

Estimator floorplan
-------------------

The estimator holds no macro. Its 225 pins are on M5 along the north edge,
0.192 um apart and centred in a 43 um span (x = 3.6 um to 46.6 um in the
abstract of the clean rebuild at ``fa2b5bf``). With ``NUM_CLASSES`` at 8 the
estimator is 50.1 um wide, so the span fills most of the edge, and a wider
interface would need the pitch cut to three tracks or the pins continued
down the sides. Lanes 0 and 2 meet the estimator
near its north-west corner and lanes 1 and 3 near its north-east corner, so the
records of lanes 0 and 2 take the west end of the span, those of lanes 1 and 3
the east end, and the clock, control, configuration and broadcast pins the
middle.

Power grid
----------

Both partitions route signals on M1 to M6 and end their grid on M6. The rails
run on M1 and M2 along the cell rows. M5 straps (0.12 um) and M6 straps
(0.288 um) repeat every 5.4 um for each supply, and the M6 straps run to the
outline, where they are the partition's supply pins. The top joins them
through M7. Each SRAM gets M5 straps of its own every 2.7 um, which meet the
macro's M4 rails and the M6 straps above. The flow runs ``check_power_grid`` on both
supplies after the grid and again after placement, once the new buffers are
connected, which reports any shape of a supply that is cut off from the rest.

Scan
----

Every flip-flop is mapped to ``DFFHQNx*`` and replaced by ``SDFHx*`` of the
same size and threshold, which adds the SE and SI pins. Synchronizer stages
are left out by name (the partitions have none). The chains are stitched from
a first global placement: the scan flops are cut into four vertical strips of
equal count, one chain each, and each strip is walked in 5 um rows, turning at
the end of each row. ``scan_in[i]`` feeds chain ``i``, its last flop drives
``scan_out[i]`` in place of the RTL's tie cell, and ``scan_en`` drives every SE
pin. A flop whose output is also a port does not end a chain. Since SDFH has
only a QN output, each chain inverts from one flop to the next.

Port budgets
------------

Every partition output comes from a flip-flop and every input lands on one,
except ``clk_en``. A path between partitions, or between a partition and the
top's registers at the centre, is then one register-to-register path in three
parts: the launching side (clock to output, its wire to the pin and its output
buffer), the top (the wire between the pins, with its repeaters, and the skew
between the two clock trees), and the capturing side (input buffer, wire to
the register and setup). Budgets are counted from the mean clock arrival at
each partition's registers.

The longest wire in the top runs from a lane's farthest pin to the estimator's
farthest pin or to a register of the control block. The lane's pin span ends
52 um from its inner corner, the estimator's spans 43 um of its north edge,
and the channel between them is 12 um, so the longest route is about 130 um,
and we design for 150 um. On M4 (20 ohm/um, 0.19 fF/um) that is 3 kohm and
28 fF. Timed at SS against the kit's Liberty, a ``BUFx4_ASAP7_75t_L`` driving
that load takes 66 ps, and the wire adds about 0.38 RC, 33 ps, so one repeater
stage over 150 um takes about 100 ps. A flip-flop's clock to output is 49 ps.

.. list-table::
   :header-rows: 1

   * - part of a boundary path
     - ps
   * - clock period
     - 1,111
   * - setup uncertainty
     - 30
   * - top: 150 um, one repeater stage
     - 100
   * - top: skew between the two partitions' mean arrivals
     - 30
   * - top: spare for a detour or a second repeater
     - 50
   * - left for the two partitions
     - 901
   * - each partition's side
     - 451

Each side's input or output delay is what the other two parts take:
1,111 - 30 - 451 = 630 ps. One value serves inputs and outputs, every
interface and all four lane placements, because the lane pins sit at the inner
corner in every orientation and the distances above hold for each lane.

``clk_en`` is captured by the clock gate at the root of the partition's tree,
which sees the clock one insertion delay (about 250 ps after the tree) before
the registers. Its driver in the top is one register and one repeater stage
away (about 150 ps with skew), so it gets 500 ps outside. That leaves 581 ps
before the tree and about 330 ps after it for the input buffer and the wire to
the gate.

For hold, the earliest launch from another partition is a flip-flop and an
output buffer at FF, about 20 ps, which is the minimum input delay. The
minimum output delay is 0, because the receiving side's input buffer and the
top's wire cover its own hold.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay, min / max (ps)
     - output delay, min / max (ps)
   * - all data and control ports, both partitions
     - 20 / 630
     - 0 / 630
   * - ``clk_en``
     - 20 / 500
     - none

Each input is driven by a ``BUFx4_ASAP7_75t_L``, the clock included, and each
output drives 5 fF, about 25 um of top wire and a repeater. The scan shift
mode keeps the same budgets at its 10 ns period.

Modes
-----

In functional mode ``scan_en`` is held at 0, which also holds the clock gate's
test enable low. In shift mode ``scan_mode`` is held at 1 and ``scan_en`` is
left free, so that the shift and the capture edge are both timed at the shift
clock. ``scan_mode`` reaches no cell in the partitions. The placement flow
repairs timing in functional mode, and frees ``scan_en`` only for the
electrical repair, because the resizer leaves a net under case analysis
unbuffered and ``scan_en`` drives every scan flop.
