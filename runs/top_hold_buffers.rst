Top hold buffers: scan order and far clock loads
================================================

The closure run left 2,344 hold buffers in the top (320 at the tree stage,
1,658 at global route and 366 in the ECO), against 2,893 in the second
routed top. The run record "Top clock tree and mid channel" put the rest
down to short flop-to-scan-input paths and to a global-route session whose
timing a later session did not repeat. Both were looked at again from the
tree-stage database, and both had a cause in the layout.

Runs
----

All in one working build, from the same placement (the top's flow at
commit ``b74ab56`` up to placement, which the closure run also had):

- Baseline: the top's stages from the tree on with the flow of ``b74ab56``.
  It repeated the closure run at the tree stage and at global route (320 and
  1,658 hold buffers).
- Scan order: the same, with the chains stitched again after the tree
  (``flow/nre_top/scan_order.tcl``), to global route.
- Far loads: scan order and the far-load feeds below, to global route,
  detailed route, the ECO, sign-off and the project's checks (the
  development run, the flow of commit ``c490db8``).
- Lane feeds: far loads and a buffer beside each side's pair of lane clock
  pins (below, "What is still open"), to global route, where it failed.
- Clean run: ``make signoff`` from an empty build folder at commit
  ``c490db8``, whose figures are in the README.
  It repeated the development run stage for stage (92, 539 and 41 hold
  buffers, and every sign-off and flat figure in the table below), gave
  SIGNOFF PASS at every level (lane 27, estimator 26, top 30 with
  ``rebuilt``) and passed every project check, in 1 h 40 min.

Hold misses were counted by ``scripts/hold_report.tcl`` at FF with the
repair's 10 ps margin, on placement estimates at the tree stage, and the
tree by ``scripts/clock_tree_report.tcl``.

Cause 1: chains that hop between clock branches
-----------------------------------------------

The scan stage stitches each top chain by location, in 5 um rows, before
there is a tree. At the tree stage of the baseline, 1,047 of the 1,436
endpoints under the margin at FF were scan inputs, and 1,351 of the 1,978
hold buffers of the tree and global-route stages drove one. A typical miss
launched in one clock gate's branch and captured in another's::

    clkbuf_0_clk/Y                                   144.8 (launch, early)
    u_dec_output.g_entry[2].u_entry_gate.u_icg/GCLK  248.1
    u_dec_output.g_entry[2].word[24]/CLK             282.6
    u_dec_output.g_entry[2].word[24]/QN              311.9 (29.3 ps clock to output)
    u_dec_output.g_entry[0].word[23]/SI              312.0
    u_dec_output.g_entry[0].word[23]/CLK             318.7 (capture, late)
    clock reconvergence pessimism                    -18.7
    slack                                             -0.8

The two flops share the tree only down to its root buffer. The 5% derates
on the 140 ps below it cost about 14 ps, which is what the flop's clock to
output leaves over the hold time and the 8 ps uncertainty. On one leaf
buffer the uncommon part is the leaf wire alone.

``flow/nre_top/scan_order.tcl`` stitches each top chain again after the
tree is built and before the tree stage's repair. A chain keeps its flops
and both ends; its flops are grouped by leaf driver, and the groups are
visited depth first down the tree, each subtree and group entered nearest
first from where the chain stands, the flops of a group by nearest
neighbour. The tree stage's log gives the links of each chain by how far up
the tree its two flops part (on one leaf / one cell up / two / three or
more)::

    scan order chain 4: 805 flops; ... 348 / 140 / 9 / 307 before, 703 / 84 / 5 / 12 after; length 2351 um before, 2042 um after
    scan order chain 5: 806 flops; ... 334 / 100 / 34 / 337 before, 697 / 78 / 14 / 16 after; length 1250 um before, 2030 um after
    scan order chain 6: 805 flops; ... 303 / 151 / 14 / 336 before, 699 / 88 / 4 / 13 after; length 1051 um before, 1894 um after
    scan order chain 7: 806 flops; ... 357 / 140 / 7 / 301 before, 700 / 90 / 2 / 13 after; length 2983 um before, 1969 um after
    scan order chain 8: 79 flops; ... 47 / 31 / 0 / 0 before, 71 / 7 / 0 / 0 after; length 125 um before, 132 um after

Scan-input misses under the margin at FF fell from 1,047 to 35, all
misses from 1,436 to 416, and the chains' wire from 7,760 to 8,067 um. The
chains' lengths, ends and inversions are unchanged, and ``make check-scan``
shifts through every chain.

Cause 2: clock gates on a long leaf net routed on M2
----------------------------------------------------

Most of the remaining large misses (40 to 90 ps) were paths into three
branches: ``u_dec_port``, ``u_tbl_port`` and the ``u_tbl_output`` capture
gate. The builder puts the 35 clock gates on a tree of their own, and it put
four of them, 134 um apart, on one leaf buffer::

    clkbuf_leaf_4_clk at (358, 124) um
      u_tbl_output.u_capture_gate.u_icg  (247, 138)
      u_dec_port.u_clock_gate.u_icg      (457, 142)
      u_tbl_port.u_clock_gate.u_icg      (456, 160)
      u_tbl_output.u_output_gate.u_icg   (271, 163)

The global router keeps a clock net on the clock layers (M4 to M7) only if
it drives no register, and it counts a clock gate as one. That net's guides
ran 77 um along M2. At global route the gates' inputs broke the 320 ps slew
limit at SS (335 ps), the gates took 106 to 122 ps at FF, and their
registers were clocked about 100 ps late, so hold repair padded every path
into them. This is the difference that the earlier record saw between the
global-route session and a later reading: the session was right about its
own routes.

The tree stage now gives each load more than 20 um from a leaf driver that
reaches 40 um or more a buffer of its own beside it, fed from the net ahead
of the leaf driver, so that the long wire drives buffers only and is routed
on the clock layers. Each fed load is then clocked early, since its gate no
longer sees the long wire's slew, and buffers go ahead of the feed until the
load passes the clock on within half a buffer of where the builder had it
(``flow/nre_top/cts.tcl``)::

    far loads of clknet_leaf_4_clk: 4 of 4 fed from clknet_1_1_0_clk (farthest 133 um)
    far loads of clknet_leaf_8_clk: 3 of 3 fed from clknet_1_0_0_clk (farthest 140 um)
    far load u_tbl_output.u_capture_gate.u_icg/GCLK: clock at 292.2 ps, 294.8 ps as built, after 3 delay buffers
    far load u_dec_port.u_clock_gate.u_icg/GCLK: clock at 298.4 ps, 291.6 ps as built, after 0 delay buffers

Seven feeds and eleven delay buffers: 18 cells. After the tree stage
(its own repair at SS done) the misses under the margin at FF fell from 416
(scan order alone) to 260, read on placement estimates with the platform's
clock wire resistance, which is higher than the clock layers' and makes the
fed gates' long nets look slow; 186 of them start at input ports. At global
route, with the nets on their routed layers, the repair at SS and FF
together inserted 539 buffers in place of 834. In the routed top the worst slew at SS is 301.4 ps (``_18688_/Y``)
against 316 ps in the closure run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - closure run
     - scan order
     - far loads (development run)
   * - hold buffers: tree stage, global route, ECO
     - 320, 1,658, 366 (2,344)
     - 135, 834, not routed
     - 92, 539, 41 (672)
   * - misses under 10 ps at FF after the tree (placement estimates)
     - 1,436 (1,047 scan inputs)
     - 416 (35 scan inputs)
     - 260 (35 scan inputs, 186 from ports)
   * - branch spread at SS, tree stage / routed
     - 27.6 ps / 40.8 ps
     - 27.6 ps / not routed
     - 39.6 ps / 43.2 ps
   * - mean clock arrival of the top's registers at SS, tree stage / routed
     - 459.9 ps / 434.5 ps
     - 459.8 ps / not routed
     - 469.6 ps / 435.3 ps
   * - top sign-off setup (SS) / hold (FF)
     - +77.8 ps / +11.9 ps
     - not signed off
     - +81.9 ps / +12.0 ps
   * - top port skew, clk, SS / FF (limit 55.6 ps)
     - 18.6 ps / 27.3 ps
     - not signed off
     - 16.2 ps / 29.6 ps
   * - worst slew at SS (limit 320 ps)
     - 316 ps
     - not routed
     - 301.4 ps
   * - flat func SS setup / hold
     - +17.0 ps / +16.7 ps
     - not routed
     - +17.0 ps / +24.8 ps
   * - flat func FF setup / hold
     - +256.5 ps / +5.9 ps
     - not routed
     - +269.5 ps / +5.9 ps
   * - flat shift FF hold
     - +12.2 ps
     - not routed
     - +12.8 ps
   * - top cells (taps, fillers and decaps left out) / whole block
     - 15,352 / 192,074
     - not routed
     - 13,708 / 190,430
   * - idle standard-cell power
     - 2.00%
     - not routed
     - 2.05%

Against the second routed top (2,893 hold buffers) the top now has 672, 77%
fewer. The flat hold at FF (+5.9 ps) still lies inside a lane and did not
move; the port skew at FF rose by 2.3 ps and stays under half its limit. The
development run's sign-off passed every check but ``rebuilt``, whose
committed slow model was that of the closure run; the commit carries the new
one.

What is still open
------------------

- The east lanes are still clocked later than the west lanes. In the
  development run's ``make boundary-clocks`` the lanes' registers' means are
  390.1 ps (lanes 0 and 2) against 419.1 and 416.0 ps (lanes 1 and 3) at SS,
  and 249.3 ps against 275.2 and 272.4 ps at FF. The
  cause is in the routed partition branch: the tap's net drives the lanes'
  clock pins, which the global router treats like register pins, so it
  routes that net on signal layers, and its guides take the east half 40 um
  along M2 and the west half on M4. One attempt was made, a buffer in the
  channel beside each side's pair of lane pins so that the tap's net drives
  buffers only. At the tree stage it lined the four lane pins up within
  0.4 ps at SS, but at global route the hold repair met a 168.7 ps miss from
  the ``dec_ready`` port to ``u_dec_port.last_sent`` and its legalization
  failed (DPL-0036). It was not taken further in this run and is not in the
  flow.
- The global-route session repairs hold at SS and FF together on global-route
  parasitics, and 41 misses were still left for the ECO on the extracted
  ones; the ECO's margin (12 ps) covers the difference that flat timing
  reads across the partitions' pins, and it is applied to every path.
- The tree stage's branch spread rose from 27.6 to 39.6 ps, since each far
  load is lined up in whole delay buffers of about 20 ps.
