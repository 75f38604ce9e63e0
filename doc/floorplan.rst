Floorplan
=========

The top level is a 2:1 rectangle holding four lane partitions, the estimator
partition and the top's own logic. The samples enter on the west edge and the
decisions and tables leave on the east edge, but the heaviest sustained traffic
runs between the four lanes and the estimator. We therefore put the estimator
at the centre, put the lanes around it, and bring every lane's ports to one
point, the crossing of the mid channel and the centre column.

.. code-block:: text

    north: apb_*, clocks, resets, scan
   +--+----------------+-----------+----------------+--+
   |w |  u_lane0 (R0)  |  control  |  u_lane1 (MY)  |e |
   |e |                |  block    |                |a |
   |s |            pins|           |pins            |s |
   |t |================ mid channel =================|t |
   |  |            pins| estimator |pins            |  |
   |  |  u_lane2 (MX)  |  pins at  |  u_lane3 (R180)|  |
   |  |                |  north end|                |  |
   +--+----------------+-----------+----------------+--+
    smp_* west                          dec_*, tbl_* east

The floorplan script (``flow/nre_top/floorplan.tcl``) finds every partition and
port by query and takes the sizes from the partitions' abstracts, so the
numbers below follow the abstracts when the partitions change. They are those
of release 1.3 (the sixth clean run, run record "Release 1.3"), with 21-bit
path metrics in the lanes and edge rows at the top. The floorplan stage
prints::

    floorplan: die 471.096 x 235.548 um, strips 24.95 um, lane 176.26 x 109.08 um, estimator 44.93 x 109.08 um

Release 1.2 had lanes of 177.984 x 112.320 um, an estimator of 50.112 x
112.320 um and a die of 478.440 x 239.220 um.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - source
   * - lane partition
     - 176.256
     - 109.080
     - lane abstract
   * - estimator partition
     - 44.928
     - 109.080
     - estimator abstract
   * - mid channel
     - 419.040 (strip to strip)
     - 11.880 (44 rows)
     - set here
   * - plain channel beside the estimator
     - 10.800 (200 sites)
     - 109.080
     - set here
   * - centre column
     - 66.528
     - full height
     - estimator and two channels
   * - west and east strips
     - 24.95 each
     - full height
     - what the width leaves
   * - die
     - 471.096
     - 235.548
     - derived below

Both channel widths sit a little under the 12 um limit, because the macro
placer snaps each partition to the routing tracks and can widen a gap by a
fraction of a micron. In the second routed top the channel east of the
estimator came out at 10.824 um, the west strip at 24.264 um and the east
strip at 24.312 um.

Die size
~~~~~~~~

Each partition's width follows from its synthesized area at the starting
utilization (54% for the lanes, 58% for the estimator) over a core of the
partition's height less 1.08 um at each edge, rounded to a multiple of
1.728 um. The lane holds 4,408.4 um2 of cells and 5,617.9 um2 of SRAMs, so at
109.08 um it is 176.256 um wide, and the estimator's 2,686.8 um2 make it
44.928 um wide.

The die's height follows from the lanes. Each lane takes its own height in
whole rows, its halo of 1.08 um (4 rows) and the two edge rows beyond it
(410 rows of 0.27 um), the mid channel takes 44 rows, and the core sits
1.08 um inside the die on every side. The width is twice the height, rounded
up to four sites, and the height is then half of it::

    height = 2 * 1.08 + (2 * 410 + 44) * 0.27 = 235.44 um
    width  = 2 * height, up to 4 * 0.054 um   = 471.096 um
    height = width / 2                        = 235.548 um

The partitions and the centre column then need ``2 * 176.256 + 66.528 +
2 * 1.08 = 421.20 um`` of the width, which leaves two strips of 24.95 um. A
strip is never narrower than 6 um. If wider partitions ask for more, the width
grows and the height follows it to keep 2:1, and the extra height goes to the
north and south edges.

The partitions' height is the one free choice. A shorter lane is wider, so
the die's height falls while the width that the partitions need grows, and
the two meet at about 104.76 um, where the strips are down to their 6 um
floor and the die is 448.85 x 224.42 um. The strips hold the top's port logic
(1,014 cells at the floorplan) and the room that repair needs beside it, so
we chose the height that kept them closest to their release 1.2 width
(24.30 um): 109.08 um (404 rows). The die was then 465.48 x 232.74 um with
strips of 23.87 um. The path metrics' extra bit (:doc:`specification`,
section Trellis) added 43.6 um2 of cells to the lane and one 1.728 um step
to its width, and the edge rows added 2.7 um to the height and so 5.4 um to
the width. The die is now 471.096 x 235.548 um (110,966 um2, against
114,451 um2 in release 1.2 and the specification's 114,500 um2). The SRAM columns (84 um of sample SRAM, or two
42 um decision SRAMs with a 2 um gap) fit in its 106.92 um core with about
20 um to spare.

The first outline of the specification (lane about 152 x 99 um, die about
424 x 212 um) assumed 54% for the lanes at 0.11 um2 a cell. The lanes now need
176.256 x 109.080 um at that utilization, which makes the die 10% wider and
10% taller than the outline.

Placement of the partitions
---------------------------

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - placed at
     - ports face
   * - ``u_lane0``
     - R0
     - north-west, south-east corner at the crossing
     - mid channel, east end
   * - ``u_lane1``
     - MY
     - north-east, south-west corner at the crossing
     - mid channel, west end
   * - ``u_lane2``
     - MX
     - south-west, north-east corner at the crossing
     - mid channel, east end
   * - ``u_lane3``
     - R180
     - south-east, north-west corner at the crossing
     - mid channel, west end
   * - ``u_estimator``
     - R0
     - centre south, top edge on the mid channel
     - mid channel, north end

Every lane has its pins at the east end of its R0 south edge. The mirrors turn
that corner towards the crossing in every quadrant, so all four lanes' ports
end next to it, and one lane abstract serves every placement. Macros are never
rotated by a quarter turn.

Channels and strips
-------------------

The mid channel runs from the west strip to the east strip under no partition.
Its west half carries the sample write bus from the intake port register to the
control block, and its east half carries the decision and table buses to their
port registers. Its rows are tapped like any other, and only the repeaters that
repair adds are placed there. Every synthesized cell of the top is fenced into
one of the three regions below, so the placer puts nothing else in the channel.

A soft placement blockage is not used for the channel. The global placer
charges its area to every fence and then refuses the fences as over 100%.

.. list-table::
   :header-rows: 1

   * - region
     - box
     - holds
   * - ``west_strip``
     - die west edge to the west lanes, full height
     - ``u_intake_west`` (the sample port register) and the gates that only
       feed it or ``smp_*``
   * - ``east_strip``
     - east lanes to the die east edge, full height
     - ``u_dec_port`` and ``u_tbl_port`` (the decision and table port
       registers) and the gates that only feed them or ``dec_*``, ``tbl_*``
   * - ``control_block``
     - centre column north of the mid channel
     - every other cell of the top

Registers and clock gates are fenced by their module's name, which they keep
through synthesis. A gate goes to a strip only if every register or port that
it feeds is in that strip, so each long wire to the control block starts at a
flip-flop. Buffers that repair adds inside a fence are put into that fence
before detailed placement, because the legalizer would otherwise move them out
of it. Buffers that land off the rows, over a partition or in a fence's halo,
are first moved to the nearest row or fence. The legalizer's reach is wide
for the control buses' repeaters, and it once took the clock tree's delay
chain from beside the control block 85 um down into the mid channel. That
moved the mean clock of the top's free registers from 533 ps to 600 ps at SS,
41 ps after the gated ones (run record "Second routed top", section Late free
registers).

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``smp_*``
     - west
     - 60 um centred on the mid channel
   * - ``dec_*``, ``tbl_*``
     - east
     - 60 um centred on the mid channel
   * - ``apb_*``, ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - north
     - 62 um centred on the centre column, within the control block's width

Pins on the west and east edges are on M4 and those on the north edge on M5,
at least 0.192 um apart.
Within its span a pin is placed where the placed logic wants it, after a first
global placement.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps over the top's rows
     - 0.12
     - 5.4
   * - M6
     - straps over the top's rows
     - 0.288
     - 5.4
   * - M7
     - straps over the whole die, joined to each partition's M6 supply pins
     - 0.544
     - 10.8
   * - M8, M9
     - supply mesh, with the top's supply pins on M9
     - 1.6
     - 21.6

The partitions' M6 pins are joined to the M7 straps by a macro grid with a via
pitch of 0.34 by 0.08 um, because the default M6 to M7 via arrays stand too
close for the DRC deck. The M8 to M9 vias use a pitch of 0.114 um for the same
reason. Signals route on M1 to M7 at the top and M1 to M6 inside the
partitions.

Timing before the clock tree
----------------------------

Until the top has its own tree, it reads copies of the partitions' timing
views in which the clock tree paths are set to 0, so the registers of both
levels are clocked ideally and paths across partition pins are timed as a
balanced tree will time them. From the top's tree on, the real views are
read. Their clock tree paths carry each partition's insertion delay (the
latest register 252 ps after the clk pin in a lane and 172 ps in the
estimator at SS, routed partitions).

Clock tree
----------

The top's clock tree is planned in three parts by ``flow/nre_top/cts.tcl``.

- The registers' tree. The partitions' clk pins are taken off the clk net
  and the tree builder balances the top's 35 clock gates and its 121 free
  registers as one tree.
- The partition branch. A buffer beside the clk port drives a trunk to a tap
  in the mid channel at the crossing. The tap drives a buffer beside each
  lane's clk pin, 41 um each way, and each pin hangs on a stub of about a
  micron. The estimator's pin hangs behind buffers next to it, added one at
  a time until its latest registers meet the lanes' latest.
- The level delay. Buffers are added ahead of whichever side is earlier
  (the registers' tree so far), each taking every load of that side, until
  the lanes' latest registers meet the mean of the top's registers. The delay
  is common to every top register, so it adds no skew between them.

Two steps follow the builder in the same stage, before its hold repair.

- Far loads. The global router keeps a clock net on the clock layers (M4 to
  M7) only if it drives no register or clock gate. The builder hangs the 35
  clock gates on a tree of their own, with up to four gates 134 um apart on
  one leaf buffer, and such a net went along M2. Each load more than 20 um
  from a leaf driver that reaches 40 um or more gets a buffer of its own
  beside it, fed from the net ahead of the leaf driver, and delay buffers
  ahead of it until the load passes the clock on where the builder had it.
  Loads within 40 um of each other share one wire from that net, and where
  the wire runs through the mid channel to a strip it gets a repeater for
  every 150 um of its path.
- Scan order. The chains are stitched by location before there is a tree, so
  they hopped between clock gates' branches, where the derates on the
  uncommon part of the tree exceed a flop's clock to output at FF.
  ``flow/nre_top/scan_order.tcl`` stitches each top chain again in tree
  order, with the same flops and ends.

At global route every clock net that drives no register (trunks, branches,
feeds and the nets into clock gates and partition pins) gets the
non-default rule ``clock_branch``, double spacing on M4 to M7. The global
router assigns layers to nets with a rule first. Without it, a net that
found no free track on M4 to M7 at the crossing was moved to M2 for the rest
of its route (run record "Top clock branches on the clock layers").
``make clock-tree`` lists these nets by layer on the routed top and fails on
one with more than 10 um on M1 to M3.

When the partitions were sinks of the same tree, the builder balanced every
clock gate's branch on its own against the lanes' insertion delay with delay
buffers of the branch's own. The gates' inputs then spread from 397 to
516 ps and the free registers sat behind 19 buffers. The planned tree brings
the spread of the branches' means at SS from 106.7 ps to 27.6 ps and the
top's mean arrival from 548 ps to 460 ps after the tree stage, where hold
repair then needs 320 buffers in place of 895 (``scripts/clock_tree_report.tcl``
on the tree stage's database, run record "Top clock tree and mid channel").
The far loads and the scan order take the hold buffers of the tree stage,
global route and the ECO from 320, 1,658 and 366 to 92, 539 and 41, and the
branches then spread by 39.6 ps at the tree stage (run record "Top hold
buffers: scan order and far clock loads"). With the clock branches kept on
the clock layers, the lane pin buffers and the repeaters, the third clean
run (commit ``d90e70c``) needed 159, 319 and 38 hold buffers. Its branches
spread by 44.6 ps at the tree stage and 42.3 ps routed at SS, and the
lanes' clk pins were clocked within 3.1 ps of each other at SS and FF (run
record "Top clock branches on the clock layers").

The strips' clock gates hang behind repeated lines through the mid channel.
The tree stage's estimate reads those lines 13 to 24 ps too slow against the
rest of the tree, and routed, the west strip's port registers were clocked
27.4 ps before the top's mean at SS. The top's ECO therefore lines up these
far-load branches on the routed top's extracted parasitics:
``flow/nre_top/align.tcl`` measures each far-load gate's registers at SS and
FF with and without a delay buffer, and the ECO gives each gate the count of
buffers (0 to 2) that keeps them all closest to the mean at both corners. In
the fourth clean run (commit ``f85092e``, release 1.2) it inserted five, the
port skew fell to 10.2 ps at SS and 15.8 ps at FF, and the branches spread
by 22.9 ps at SS (run record "Top port skew: far-load branches aligned on extracted
parasitics").

Routing
-------

Between each partition and the die's north or south edge the global router
finds horizontal tracks that the mid channel's crossings lack, and it takes
the wires that a crossing cannot hold along a lane there, 180 um. A repeater
must be able to stand on such a wire, so two rows of cells run along the
north and south edges beyond the partitions' halos, over the whole width of
the die (``edge_rows``), and only the buffers that repair adds are placed
there. The fifth clean run had no rows there: it closed M1 to M5 along the
edges and left M6 open, the router still sent about 35 wires that way, and
the top failed its slew limit on 9 pins (run record "Top slew misses along
the die's edges"). The north pins sit above the control block, within its
width.

Everything that crosses between the west half and the centre column passes
the cut at the lanes' inner edge (x = 203.3 um) inside the mid channel,
since the lanes take M1 to M6 over their whole area and the top's only
layer above them, M7, runs north to south. The same holds at the east cut
(x = 275.1 um). ``scripts/channel_budget.tcl`` counts the nets whose pins lie
on both sides of each cut and the horizontal tracks across the channel's
11.88 um that the power grid leaves free.

.. list-table:: Tracks across the mid channel at each cut
   :header-rows: 1

   * - layer
     - tracks
     - under power straps
     - free
     - for global routing
   * - M2
     - 307
     - 37 (rails)
     - 270
     - 202 (a quarter held back)
   * - M4
     - 248
     - 0
     - 248
     - 223 (a tenth held back)
   * - M6
     - 186
     - 24 (straps)
     - 162
     - 145 (a tenth held back)
   * - all
     - 741
     - 61
     - 680
     - 570

.. list-table:: Wires across each cut, after the tree stage
   :header-rows: 1

   * - group
     - west cut
     - east cut
   * - lane to control block and strips
     - 186
     - 186
   * - lane to estimator
     - 60
     - 60
   * - broadcast to the lanes
     - 132
     - 132
   * - strip to control block, clocks and repeated segments
     - 97
     - 135
   * - all
     - 475
     - 513

Each lane brings 250 pins to the crossing on M5, 0.192 um apart in a 48 um
span that ends 5.2 um before the cut, and the estimator's 225 pins span
43 um of its north edge between the cuts. So nearly every lane wire must
cross a cut, and no spreading of the pins would change the count.

With a quarter of every layer held back, the router's capacity at a cut was
509 tracks against 513 wires at the east cut, and global routing ended
with 2,930 overflowing crossings, nearly all on M6 at x = 260 to 300 um.
More rounds of overflow removal alone did converge, but only by detouring
the nets, with 35% more wire than the routed top needs. Above M3 the
channel holds no cell pins to reach, so the top's global route holds back a
tenth of M4 to M7 and a quarter of M2 and M3, which leaves 570 tracks, and
it must end with no overflow. It converged with zero overflow in 13 rounds.

.. figure:: images/top_congestion.png
   :alt: Two congestion maps of the top's global route, one above the other

   The top's global route on the tree-stage database of the closure flow,
   without repair, before (above: a quarter of every layer held back, stopped
   after 10 rounds, 2,756 overflow) and after (below: a tenth of M4 to M7,
   converged, 0 overflow) the change. Each global-route cell shows the guides
   of the busier direction over its nominal tracks, from dark blue (empty)
   through green and yellow to red at 100%; overflowing cells are magenta and
   the partitions' outlines grey. Drawn by ``make top-congestion-picture``
   (``scripts/congestion_guides.tcl``, ``scripts/congestion_picture.py``).

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on each level's
placed database. It prints one line per check and ends with PASS or FAIL, and a
check that cannot run counts as failed.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - cells and macros over the core as synthesized (repair buffers left
       out, each scan flop at its plain twin's area): lane 54% and estimator
       58%, each within 3 points
   * - orientation
     - every macro R0, MX, MY or R180, and the lanes as placed above
   * - pins
     - top ports on their planned edges, lane ports in the inner (east) third
       of its south edge, estimator lane ports on its north edge
   * - crossing
     - at the top, every lane pin on the lane's edge at the mid channel and in
       its inner third, and the estimator's lane ports at its north end
   * - mid_channel
     - only buffers, inverters and taps between the lanes
   * - channels
     - every gap between two facing partitions that no fence claims is at most
       12 um
   * - scan
     - every flip-flop but a synchronizer stage is a scan flop, and each
       ``scan_in[i]`` reaches ``scan_out[i]`` through every scan flop once
   * - layers
     - the placement script routes to the locked top layer, ports and
       partition pins stay under it, partition supply pins are on M6, and the
       supply grid ends on the locked supply layer
