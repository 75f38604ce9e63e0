Top clock branches on the clock layers
======================================

A clean checkout of commit ``d6f7304``, built on another machine with the
Makefile's defaults, stopped at the top's global route after 50 minutes::

    [INFO RSZ-0046] Found 346 endpoints with hold violations.
    ... -163.279 | -20404.607 | u_dec_port.last_sent$_SDFF_PP0_/D
    [INFO DPL-0035]  hold1096 hold1089 hold1097 hold1095
    [ERROR DPL-0036] Detailed placement failed.

Our own clean run at commit ``c490db8`` (the second clean run) had passed
with the same flow. That run's logs, its placed and tree-stage databases and
the SHA-256 of every file in its build folder were compared with our build
folder of the second clean run.

Where the two builds part
-------------------------

Every partition file, the top's synthesis, floorplan and scan databases
were identical. The first file that differs is the top's placement
(``4_place.odb``). Its log is identical line for line up to the mirroring
pass after detailed placement::

    [INFO DPL-0020] Mirrored 3542 instances      (other machine)
    [INFO DPL-0020] Mirrored 3544 instances      (second clean run)

This is not the machine. Four more runs of the same stage here, from the
same scan database at four threads, mirrored 3,541, 3,542, 3,543 and 3,544
cells, so ``optimize_mirroring`` does not repeat at a fixed thread count.
The tree stage then built one gated tree with another fanout split, and its
hold repair inserted 118 buffers where ours inserted 92. The 92 of the run
record "Top hold buffers" and of the README were right for our runs.

The mechanism
-------------

A global route of the other machine's tree-stage database here gave the
same -163.3 ps at FF as its log. The path's capture clock::

    clkbuf_1_1_0_clk/Y (BUFx12)             28.9  168.7
    clk_far_feed_1/Y (BUFx8)               236.6  405.3
    u_dec_port.u_clock_gate.u_icg/GCLK      13.0  418.3

``clknet_1_1_0_clk`` drives buffers only: the far-load feeds of the east
strip's clock gates (run record "Top hold buffers") and three delay
buffers. The global router must keep such a net on M4 to M7, yet its first
pass put 176 um of it on M2, along the mid channel from x = 288 to 452 um.
The global router's layer assignment does this by design: when an edge of
a net has no free track within the net's layers, it lowers the net's bottom
layer for the rest of that net. At the crossing of the mid channel with the
centre column the lanes' buses fill M4 and M6: in the first pass's guides,
the gcell row at y = 117.4 um holds 10 wires on M4 and 8 on M6 at
x = 285 um, and east of x = 330 um only this net, on M2. Our own tree-stage database had the same 174 um of M2 at the
first pass (hold -40.8 ps at the same endpoint). Its repair happened to
route the net again, onto M6, so the run passed. Routed alone, with no
signal net, the same net went on M4 and M5.

The lanes' clock pins had a second form of the same fault. The partition
tap's net drove the four pins. A net that reaches a partition's clock pin
counts for the router as a leaf, which may use any layer, and its east half
ran 40.5 um on M2 and 15.8 um on M3 in all. The east lanes were clocked 26
to 29 ps after the west ones.

Why legalization failed
-----------------------

The four buffers that the legalizer could not place were hold buffers that
the repair put at the paths into ``u_tbl_port`` (x = 454.7 to 460.6 um,
y = 152.3 to 154.7 um), inside the east strip's exclusive fence. A new
buffer belongs to no group, so the legalizer must move it out of the fence.
With this many buffers the repair legalized them itself, with a reach of
500 sites and 100 rows (27 um), before the flow could give new cells to the
fence that holds them. From there the nearest rows outside a fence are in
the mid channel, 27 um and more below, at the edge of that reach, and lane 1
covers the rest, so four of them found no site. In the runs below, whose
worst miss at global route was 33 ps, the repair's log shows no
legalization of its own.

The fix
-------

- Every clock net of the top that drives no register (trunks, branches,
  feeds and the nets into clock gates and partition pins) gets a
  non-default rule (``flow/nre_top/config.tcl``), double spacing on M4 to
  M7 and the default on M1 to M3. The global router assigns layers to nets
  with a rule before all others, so those nets find their tracks on the
  clock layers first. Routing the clock nets first in a global route of
  their own was also tried: the router then crashed in its incremental mode
  when the signal nets were added (signal 11 in ``addDirtyNet``).
- The partition tap drives a buffer beside each lane's pin, and each pin
  hangs on a stub of about a micron (``flow/nre_top/cts.tcl``). The tap's
  net drives buffers only.
- A far-load group's wire through the mid channel gets a repeater for every
  150 um of its path. The builder had timed the wire to the east strip as a
  straight line of 185 um across a lane. Routed through the channel it is
  about 320 um long. At FF the feed's delay with that wire was 114.6 ps in
  our second clean run and 236.6 ps on the other machine, both partly on
  M2, and still 139 ps on M4 and M5 with the rule, where its slew at SS was
  325 ps against the limit of 320.
- Placement leaves out ``optimize_mirroring``, which gained 0.6% of wire
  length. Three runs of the stage from one scan database are now identical.
- ``scripts/clock_tree_report.tcl`` lists every clock net without
  registers by layer and fails on one with more than 10 um on M1 to M3.
  ``make clock-tree`` runs it on the routed top, and ``make signoff`` runs
  that with the other project checks.

Attempts that were left out
---------------------------

- The builder's own clustering of the clock gates, limited to 40 um
  (``-macro_clustering_max_diameter``): it clustered them as asked, but its
  leaf buffers stayed in the centre and the wires to the strips got longer
  (174 um).
- Buffers 50 um apart along each far-load wire, fed from the parent net: the
  gates came 85 ps later than the builder's estimate, and the tree stage
  needed 338 hold buffers. Fed from the clock port instead, 598.
- Buffers 100 um apart: 40 ps late, 202 hold buffers. One repeater for each
  150 um, kept, puts the gates 18 to 23 ps after the builder's estimate,
  and the tree stage needs 159 hold buffers.

Checks of the fix
-----------------

``make clock-tree`` on the second clean run's routed top, the layout
before the fix, fails as it must::

    clk_partitions     buffer 1, partition 4   M2 40.51  M3 15.77  M4 42.09  M5  12.34        FAIL
    clknet_1_1_0_clk   buffer 5                M2  6.64  M3 13.67  M4 31.71  M5  84.73  M6 172.18 FAIL
    clock nets without registers 157, over 10 um on M1 to M3: 2
    clock branch layers: FAIL

On the routed top of the third clean run below it passes, with 0 of 163
nets over the limit. The nets of the partition branch and of the far-load
lines, by layer (um)::

    net                        loads                   M2     M3     M4      M5     M6     M7
    clk_partition_trunk        buffer 1               0.13   0.15  33.80  115.34
    clk_partitions             buffer 5               0.32   1.38  40.28   25.11  41.81
    clk_partition_pin_0 to _3  partition 1 each       0.01   0.01 to 1.19 (stubs), M4 and M5 under 1.2
    clk_far_repeater_net_0_1   buffer 2               0.01   0.55  82.32   41.62
    clk_far_repeater_net_1_1   buffer 1               0.01   0.64 107.19   16.18
    clknet_1_1_0_clk           buffer 4               0.03   0.39 127.40   21.68   0.22  23.42
    clknet_1_0_0_clk           buffer 4               0.03   0.44 107.89   34.12

The most that any of the 163 nets has on M1 to M3 is 4.1 um
(``clknet_1_0__leaf_u_intake.intake_clk``).

Runs
----

- Development run: ``make top-final`` in a working build at commit
  ``652623c``, from the top's placement on.
- Other machine's placement: the top's stages from the tree on, with the
  same flow, from the placed database of the clean checkout that stopped.
- Third clean run: ``make -j3 signoff`` from a clean checkout with an empty
  build folder at commit ``d90e70c``, the release commit of release 1.1
  (run record "Release 1.1"). Its top placement, tree stage, global route,
  detailed route and ECO databases are bit for bit those of the development
  run, and its partitions' databases those of the second clean run.

Four runs of the placement stage from one scan database at four threads
are identical, as are four runs of the tree stage and, in the development
and third clean runs, every later top stage.

Before and after
----------------

"Before" is the second clean run (commit ``c490db8``), "after" the third.
Tree-stage figures are the stage's own estimates from placement, routed
ones come from the extracted parasitics. Lane pins are lanes 0, 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane clk pins, tree stage, SS
     - 208.1, 206.7, 204.5, 203.0 ps
     - 194.1, 193.6, 193.8, 193.3 ps
   * - lane clk pins, tree stage, FF
     - 150.0, 148.6, 146.6, 145.2 ps
     - 125.7, 125.3, 125.4, 124.9 ps
   * - lane clk pins, routed, SS
     - 151.0, 179.7, 151.1, 176.7 ps
     - 151.7, 154.6, 151.5, 154.5 ps
   * - lane clk pins, routed, FF
     - 101.3, 128.5, 101.3, 125.6 ps
     - 96.4, 99.3, 96.2, 99.1 ps
   * - estimator clk pin, routed, SS and FF
     - 253.3 and 149.8 ps
     - 239.9 and 146.9 ps
   * - lanes' registers against the top's mean, routed, SS
     - -45.2, -16.2, -45.2, -19.3 ps (top 435.3 ps)
     - -14.9, -12.0, -15.2, -12.6 ps (top 397.6 ps)
   * - lanes' registers against the top's mean, routed, FF
     - -12.3, +13.7, -12.2, +10.9 ps (top 261.5 ps)
     - +1.9, +4.8, +1.6, +4.2 ps (top 238.7 ps)
   * - estimator's registers against the top's mean, SS and FF
     - -26.4 and -15.6 ps
     - +2.4 and +6.5 ps
   * - top branch spread, SS, tree stage and routed
     - 39.6 and 43.2 ps
     - 44.6 and 42.3 ps
   * - top branch spread, FF, tree stage and routed
     - 32.6 and 44.4 ps
     - 38.5 and 24.7 ps
   * - ``clk_partitions`` on M2 and M3, routed
     - 40.51 and 15.77 um
     - 0.32 and 1.38 um
   * - clock nets without registers over 10 um on M1 to M3
     - 2 of 157
     - 0 of 163
   * - worst hold before repair at global route, FF
     - -68.2 ps (other machine -163.3 ps)
     - -28.9 ps (other machine's placement -27.4 ps)
   * - hold buffers, tree stage / global route / ECO
     - 92 / 539 / 41 (672)
     - 159 / 319 / 38 (516)
   * - flat func SS, setup and hold
     - +17.0 and +24.8 ps
     - +17.0 and +24.8 ps
   * - flat func FF, setup and hold
     - +269.5 and +5.9 ps
     - +256.6 and +5.9 ps
   * - flat shift FF, hold
     - +12.8 ps
     - +12.6 ps
   * - top cells
     - 13,708
     - 13,550
   * - top sign-off: setup (``dec_valid``, SS) and hold (FF)
     - +81.9 and +12.0 ps
     - +52.4 and +12.0 ps
   * - top port skew, clk, SS and FF
     - 16.2 and 29.6 ps
     - 27.4 and 10.5 ps
   * - worst slew, SS
     - 301.4 ps
     - 308.1 ps

From the other machine's placement the same flow inserted 157, 272 and 33
hold buffers, routed with no violation, and gave lane pins within 1.2 ps at
SS (155.3 to 156.5 ps) and 1.5 ps at FF, with ``make clock-tree``'s layer
check passing (0 of 163 nets) and a routed branch spread of 44.1 ps at SS.

The lanes now sit within 3.2 ps of each other at both corners. The east
pins are still about 3 ps later than the west ones, from the unequal
routes of the tap's net to the pin buffers. The flat worst paths are inside
the lanes and did not move. At the tree stage the branch spread grew by
5 ps, because the strips' gates, behind their repeaters, now come 18 to
23 ps after the builder's estimate instead of at it. Routed, it is 0.9 ps
smaller at SS and 19.7 ps smaller at FF.

What is still open
------------------

The aim was to leave the top's port skew at SS no worse than 16.2 ps, and
it rose to 27.4 ps (the limit is 55.6 ps). The early registers are the west
strip's ``u_intake_west.beat_data``, 26 ps before the top's mean. Their
clock gate hangs behind the repeated wire of 245 um to the west strip. At
the tree stage, on estimated wires, that branch sat 1.6 ps before the mean
(440.9 against 442.5 ps); routed, the tree's mean came 45 ps earlier and the
branch 67 ps earlier (371.6 against 397.6 ps). The estimate of the long
repeated wire is therefore 22 ps too slow against the rest of the tree, and
the alignment at the tree stage, which reads that estimate, cannot see it.
At FF the port skew fell from 29.6 to 10.5 ps. Aligning the strips'
branches again on global-route parasitics would address it, and has not
been built. This was one attempt. The second, in run record "Top port
skew: far-load branches aligned on extracted parasitics", found that the
global route's parasitics read those branches worse still, and aligns them
in the ECO on the extracted ones: 10.2 ps at SS.

The top's setup slack at SS, still on ``dec_valid``, fell from +81.9 to
+52.4 ps. Its path was not looked at in detail.
