Top clock tree and mid channel
==============================

Two weaknesses of the second routed top were taken at their causes: the
spread of the top's clock-gate branches, which cost about 2,900 hold
buffers, and the global route's overflow in the mid channel. The figures
below come from three runs.

- Before: the clean rebuild at commit ``fa2b5bf`` (top flow as at
  ``b44b807``), read at its tree stage, and the second routed top (run record
  "Second routed top") for the routed figures.
- After, development run: the top's stages from the tree on, rerun in the
  working build on the rebuild's placement with the flow of commit
  ``8bd61e9``, to global route, detailed route and the ECO.
- After, clean run: ``make signoff`` from an empty build folder at commit
  ``d1b9dc8``, whose figures are in the README.

The tree was read by ``scripts/clock_tree_report.tcl`` (arrival by branch,
buffers, and hold misses by the branch pair of their launching and
capturing registers) and the channel by ``scripts/channel_budget.tcl``.

Clock tree
----------

The tree stage's log gave the cause away::

    [INFO CTS-0011]  Clock net "clk" for macros has 35 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 121 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 68 delay buffers

The partitions' clk pins were sinks of the top's tree, and their views carry
the lanes' own insertion delay (252 ps to the latest register at SS). The
builder balanced each clock gate's branch and the free registers against it
separately, each with delay buffers of its own. Gates standing side by side
got different chains::

    branch                                gate_in  bufs  regs  mean_ps
    free                                        -   107   121    540.9   (19 buffers deep)
    u_dec_output.g_entry[0].u_entry_gate      516     9    66    596.7
    u_dec_output.g_entry[1].u_entry_gate      458     9    66    538.6
    u_dec_port.u_clock_gate                   397    17   135    490.2
    registers 3228: branch means 490.2 to 596.8 ps (spread 106.7 ps over 36 branches)

At FF, 1,195 endpoints were under the 10 ps hold margin after the tree
stage's own repair at SS, led by pairs such as ``u_dec_output.u_clock_gate``
to ``g_entry[2]`` (69) and ``g_entry[0]`` (63), exactly the branches that the
private chains had pulled apart.

The tree is now planned in three parts (``flow/nre_top/cts.tcl``, and the
Clock tree section of the floorplan page). The partitions' pins come off the
clk net before the builder runs, so it balances only the top's registers
and gates. The partitions get a branch of their own, a trunk from a buffer
beside the clk port to a tap at the crossing, with the estimator's pin
behind buffers until its latest registers meet the lanes'. One delay,
common to every top register, then lines the two levels up::

    estimator delay buffer 3: estimator 3.9 ps before the lanes
    lanes' latest registers 142.3 ps after the top's mean
    level delay buffer 0: offset 95.3 ps (step 46.9 ps)
    level delay buffer 4: offset 4.7 ps (step 22.7 ps)

Mid channel
-----------

Every wire between the west half and the centre column crosses the mid
channel at the lanes' inner edge, and the same holds in the east. The budget
at the tree stage of the clean rebuild::

    cut    layer   tracks    power     free  derated (a quarter)
    east   M2         307       37      270      202
    east   M4         248        0      248      186
    east   M6         186       24      162      121
    east   all     513 wires of 680 free tracks, 509 after the 25% derate

Global routing held back a quarter of every layer and ended after its 10
rounds with 2,930 overflowing crossings, 2,593 of them on M6, nearly all at
x = 270 to 290 um around the east cut. With 50 rounds it did converge, but
by detours: 401,305 units of demand against 293,984 for the fix below. The
channel holds no cell pins above M3, so the top now holds back a tenth of M4
to M7 (570 tracks at a cut), and global routing must converge::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    Total   4762763    293984   6.17%       0 / 0 / 0

It converged in 13 rounds. Detailed routing of the development run ended
with zero violations in 13.5 minutes, and the ECO's incremental route too.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after, development run
   * - mean clock arrival of the top's registers, SS, tree stage / routed
     - 548.3 ps / 495 ps
     - 459.9 ps / 434.5 ps
   * - spread of the branches' means, SS, tree stage / routed
     - 106.7 ps / about 110 ps
     - 27.6 ps / 40.8 ps
   * - clock gates' input arrival, SS, tree stage
     - 397 to 516 ps
     - 339 to 399 ps
   * - builder's delay buffers
     - 68
     - 21, and 5 shared level buffers
   * - hold buffers: tree stage, global route, ECO
     - 895, 1,436, 562 (2,893)
     - 320, 1,658, 366 (2,344)
   * - global-route overflow
     - 2,930
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - flat func SS setup / hold
     - +10.7 ps / +21.0 ps
     - +17.0 ps / +16.7 ps
   * - flat func FF setup / hold
     - +249.6 ps / +5.9 ps
     - +256.5 ps / +5.9 ps
   * - flat shift FF hold
     - +12.0 ps
     - +12.2 ps
   * - partitions' registers against the top's mean, SS / FF
     - 10 to 38 ps before / within 5 ps
     - 16 to 43 ps before / 15.5 ps before to 13.6 ps after
   * - top port skew at SS / FF (closure run's sign-off)
     - 28.8 ps / 33.1 ps
     - 18.6 ps / 27.3 ps
   * - top sign-off setup (``dec_valid``, SS) / hold (FF)
     - +37.8 ps / +11.7 ps
     - +77.8 ps / +11.9 ps
   * - worst slew at SS, limit 320 ps
     - 270.8 ps
     - 316 ps
   * - top cells (taps, fillers and decaps left out)
     - 15,997
     - 15,352

The flat hold at FF (+5.9 ps) lies inside a lane in both runs and did not
move. The worst slew rose and now sits 4 ps under its limit.

What did not improve
--------------------

Hold buffers fell by a fifth, not by most. After the tree stage the misses
at FF are no longer led by branch pairs: they are short paths within one
branch or between neighbours a few ps apart, mostly flop to scan input. The
global-route stage's own final report at FF showed the ``u_tbl_output``
capture gate's clock 113.6 ps late through a 56 ps leaf buffer, while the same
database read again with its guides gave 12.5 ps and 21.1 ps there; the
cause of the difference was not found in that run.

Both were taken further in the run record "Top hold buffers: scan order and
far clock loads". The scan-input misses were links between clock gates'
branches, which a chain stitched before the tree makes; the late gate sat on
a leaf net that the global router had taken along M2 for 77 um, so the
global-route session was right about its own routes. The hold buffers fell
from 2,344 to 672 there.

The lanes on the east side are clocked about 26 ps later than those on the
west at SS (pins at 179 and 153 ps), although the tap sits midway between
them. The same record finds the cause: the tap's net, which drives the lanes'
pins, is routed on signal layers, and its east half went along M2.

The congestion map before and after the change is the figure in the
floorplan page's Routing section (``doc/images/top_congestion.png``, drawn by
``make top-congestion-picture``, on the closure flow's tree-stage database
rebuilt at ``b74ab56``). Of the 375 overflowing global-route cells that the
before route lists, 46 lie at x = 195.5 to 202.4 um, just west of the west
cut, and 329 at x = 274.7 to 283.3 um, at the east cut, all between
y = 112.3 and 128.3 um in the mid channel; the after route lists none.

Worst paths of the closure run
------------------------------

The closure run repeated the development run's top stage for stage (the
same delay buffers, 320, 1,658 and 366 hold buffers, zero overflow and zero
violations). Its worst paths:

- The top's port output ``dec_valid`` at SS, +77.8 ps in the sign-off's
  timing report (+37.8 ps in the second routed top). It starts at the core
  reset synchronizer in the control block and crosses to the east strip
  through seven repeaters to the NOR gate that forces the flag low::

      0.4582 ^ u_reset.u_core_reset_sync.rst_n_sync$_DFF_PN0_/CLK
      0.5220 v u_reset.u_core_reset_sync.rst_n_sync$_DFF_PN0_/QN
      0.8197 v wire724/Y (BUFx4f_ASAP7_75t_L)
      0.8667 ^ _18746_/Y (NOR2x1_ASAP7_75t_SL)
      0.9157 ^ dec_valid (out)
      0.0778   slack (MET)

  The gating is combinational on purpose. Interface, section Resets, has
  ``dec_valid`` and ``tbl_valid`` fall at once when ``rst_n`` is asserted,
  without a clock edge, and a register in the east strip would hold the flag
  for a cycle. Only the release of the reset is timed, and it meets its
  budget, so the RTL stays as frozen.
- Flat setup at SS, +17.0 ps, inside a lane (``u_sample_store.current_word``
  to ``u_branch_metric.square``), equal to the lane's own sign-off.
- Flat hold at FF, +5.9 ps, inside lanes 0, 2 and 3, from one bit of
  ``u_sample_store.next_word`` to the next bit's scan input. The partitions'
  own worst hold is +5.9 ps (lane) and +5.8 ps (estimator), at FF in both
  modes.

Not checked in the development run: sign-off, DRC and the project's other
scripts, which the clean run covers.
