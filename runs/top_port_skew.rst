Top port skew: far-load branches aligned on extracted parasitics
================================================================

The third clean run (commit ``d90e70c``, release 1.1) left the top's port
skew at SS at 27.4 ps, against 16.2 ps in the second clean run (the limit is
55.6 ps, 5% of the period). The run record "Top clock branches on the clock
layers" gives that as its open item. This record is the second attempt, and
it meets the aim of 16.2 ps at SS.

Which registers set the figure
------------------------------

The sign-off tool's port skew is the largest distance from the top's mean
clock arrival of any register on a path to or from a port. Read from the
third clean run's sign-off tables (each endpoint's worst path and its
startpoint), 191 registers are on port paths, and by block:

.. list-table:: Port registers against the top's mean, third clean run (ps)
   :header-rows: 1

   * - block
     - registers
     - SS
     - TT
     - FF
   * - ``u_intake_west`` (samples)
     - 80
     - -27.4 to -24.2
     - -13.1 to -10.4
     - -6.5 to -3.9
   * - ``u_tbl_port`` (table)
     - 37
     - -14.9 to -12.8
     - -2.8 to -1.1
     - +2.7 to +4.1
   * - ``u_dec_port`` (decisions)
     - 69
     - -6.4 to -2.5
     - +3.0 to +6.4
     - +7.2 to +10.5

All three blocks are the strips' far loads: their clock gates hang behind
the repeated lines through the mid channel (``flow/nre_top/cts.tcl``,
section "Far loads of leaf nets"). Each such branch is early at SS and late
at FF against the rest of the tree, because its long lines carry more wire
delay, which changes less from corner to corner than a cell's.

Why the tree stage cannot line them up
--------------------------------------

The same branches by stage, their registers' mean against the top's mean at
SS (``scripts/clock_tree_report.tcl`` on the third clean run's databases,
the global route read with its guides and ``estimate_parasitics
-global_routing``):

.. list-table:: Far-load branches against the top's mean at SS (ps)
   :header-rows: 1

   * - branch
     - tree stage, placement estimate
     - global route
     - routed, extracted
   * - ``u_intake_west``
     - -1.6
     - -59.8
     - -26.0
   * - ``u_tbl_port``
     - -0.8
     - -52.6
     - -13.8
   * - ``u_dec_port``
     - +8.1
     - -45.8
     - -4.9
   * - ``u_intake``
     - -15.9
     - -11.4
     - -13.9
   * - ``u_tbl_output`` capture and output gates
     - -31.1 and -31.8
     - -22.7 and -23.0
     - -24.5 and -24.9

The estimate at the tree stage, which the builder and the tree stage's own
alignment read, puts the long lines 13 to 24 ps too slow against the rest of
the tree. The global route's parasitics err the other way, by 34 to 41 ps
on the three strips' branches, so aligning them on global-route parasitics, the idea
that the last record left open, would have made them worse. Only the
extracted parasitics of the routed top read them right.

The change
----------

- ``flow/nre_top/align.tcl`` (``make top-align``) reads the routed top and
  its extracted parasitics, one corner a session (SS, then FF). For each
  far-load gate (a clock gate fed by a far-load feed) it writes the earliest
  and latest clock of its registers, their count and the top's mean, and the
  same with one BUFx8 delay buffer inserted ahead of the gate, into
  ``build/nre_top/6_align_SS.txt`` and ``6_align_FF.txt``.
- ``flow/nre_top/eco.tcl`` reads both files first. Of every choice of 0, 1
  or 2 delay buffers for each of the six gates (729 choices), it takes the
  one that keeps all far-load registers closest to the top's mean at both
  corners, the mean moving with the delayed registers, and fewer buffers on
  a tie. It inserts them beside their gates, before the port buffers and the
  hold repair, so that the hold repair and the incremental route take them
  in. A file that is missing, names other gates or has an unparsed line
  stops the stage.
- The stages up to detailed route and extraction are unchanged, and so are
  their databases.

Runs
----

- Development run: ``make top-final`` at commit ``c591e54`` in a copy of the
  third clean run's build folder, so that every partition database and the
  top up to its extracted routed database are those of the third clean run.
  Then ``make clock-tree``, ``make flat-timing``, ``make boundary-clocks``,
  ``make cell-mix``, and ``signoff run signoff/nre_top.toml --only timing``.
- Other machine's placement: the same two stages (``align.tcl`` at SS and
  FF, then ``eco.tcl``) on the routed database that the same flow had built
  from the placed database of the clean checkout that stopped (run record
  "Top clock branches on the clock layers"), then ``signoff run --only
  timing`` and the clock tree report.

The ECO's choice and its prediction (worst far-load register, both corners):

.. list-table::
   :header-rows: 1

   * - run
     - as routed
     - predicted
     - delay buffers
   * - development run
     - 27.4 ps
     - 15.5 ps
     - 1 each on ``u_intake``, ``u_intake_west``, ``u_tbl_output`` capture
       and output, ``u_tbl_port``; none on ``u_dec_port``
   * - other machine's placement
     - 28.5 ps
     - 16.0 ps
     - the same less ``u_tbl_port``

Before and after
----------------

"Before" is the third clean run; "after" the development run, with the
other machine's placement after it where it was measured. Both "after" runs
are ``signoff run --only timing`` (SIGNOFF PARTIAL, 8 groups passed), not a
full sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - other machine's placement, after
   * - port skew at SS, TT and FF (``port_skew_ns`` is the worst)
     - 27.4, 13.1 and 10.5 ps
     - 10.2, 13.5 and 15.8 ps
     - 15.4 (SS) and 9.6 ps (FF)
   * - worst port registers
     - ``u_intake_west`` at SS, -27.4 ps
     - ``u_tbl_port`` at FF, +15.8 ps
     - ``u_tbl_port`` at SS, -15.4 ps
   * - clock skew (``clock_skew_ns``)
     - 45.7 ps
     - 31.8 ps
     - 31.7 ps
   * - top's mean clock arrival, SS and FF
     - 397.6 and 238.7 ps
     - 400.9 and 240.7 ps
     - 398.0 and 238.6 ps
   * - branch spread, routed, SS and FF
     - 42.3 and 24.7 ps
     - 22.9 and 22.7 ps
     - 29.0 and 16.2 ps (44.1 and 25.1 before)
   * - top setup, SS (``dec_valid``)
     - +52.4 ps
     - +56.4 ps
     - +74.0 ps
   * - top hold, FF and SS
     - +12.0 and +33.6 ps
     - +12.0 and +33.6 ps
     - +12.0 ps (FF)
   * - hold buffers in the ECO
     - 38
     - 38
     - 33
   * - lanes' clock pins, routed, SS and FF
     - 151.5 to 154.6, 96.2 to 99.3 ps
     - the same (no change before the ECO)
     -
   * - lanes' registers against the top's mean, SS and FF
     - -12.0 to -15.2, +1.6 to +4.8 ps
     - -15.3 to -18.5, -0.3 to +2.9 ps
     -
   * - estimator's registers against the top's mean, SS and FF
     - +2.4 and +6.5 ps
     - -0.9 and +4.6 ps
     -
   * - flat func SS setup and hold, FF setup and hold
     - +17.0, +24.8, +256.6, +5.9 ps
     - +17.0, +24.8, +256.9, +5.9 ps
     -
   * - flat shift FF hold
     - +12.6 ps
     - +12.6 ps
     -
   * - clock nets without registers over 10 um on M1 to M3
     - 0 of 163
     - 0 of 168
     - 0 of 167
   * - top cells
     - 13,550
     - 13,555
     -

The aim of 16.2 ps at SS is met from both starting points (10.2 and
15.4 ps). The worst port register now sits at FF in the development run
(15.8 ps, ``u_tbl_port``), where it was 10.5 ps: the choice trades the two
corners against each other, and the sign-off figure, the worst of the
three corners, fell from 27.4 to 15.8 ps. The prediction, read with the
probe buffers' new nets unannotated, was 15.5 ps; routed, the worst
far-load register is 16.1 ps from the mean (``u_tbl_port`` at FF, clock
tree report). The top's mean moved 3.3 ps later at SS, so the lanes' registers sit
3.3 ps further before it; the flat timing did not change.

What is still open
------------------

- The tree stage still aligns the far-load branches on an estimate that
  reads their long lines 13 to 24 ps too slow. The ECO corrects them in
  steps of one buffer (about 22 ps at SS and 13 ps at FF), so a branch can
  be left up to half a step from the mean.
- The choice covers the far-load gates only. The other gates' branches, and
  the free registers, stay as the tree stage left them.
- The alignment and ECO stages ran twice on the development build, at the
  Makefile's thread counts: both alignment files, the final database and the
  final netlist were identical, and the SPEF's date line differs (the first
  SPEF was overwritten before the rest of it was compared). From the other
  machine's placement they ran once.
- These figures come from a development run and a partial sign-off. The
  fourth clean run (``make signoff`` from a clean checkout at commit
  ``f85092e``) rebuilt the same alignment files, final database and final
  netlist byte for byte, and its full sign-off and release runs passed with
  the same timing figures (run record "Release 1.2").
