Scan enable and flop thresholds in placement
============================================

After setup repair, the lane's placement report listed ``scan_en`` at the SE
pins of the scan flops with a slew of about 25 ns::

    u_solver.final_sample[2]$_DFFE_PP_/SE  320.00 25127.10 -24807.10 (VIOLATED)

``scan_en`` drives every scan flop (3,600 to 4,300 a partition), and the
functional SDC holds it at 0. The resizer leaves a net under case analysis
alone, and ``buffer_ports`` skips such an input, so the net stayed as one wire
from the port. We first left ``scan_en`` free for the whole placement. Its
net then got a buffer tree, but timing repair spent itself on ``scan_en``
paths timed at 1.111 ns, which sign-off never times in that mode (lane: 3,241
violating endpoints at the start of repair, flow TNS -7.8 ns). The stage now
frees ``scan_en`` only around ``repair_design`` and repairs setup in
functional mode.

The same report showed repair moving flops to SLVT (``SDFHx4_ASAP7_75t_SL``).
RVT and SLVT scan flops are now ``dont_use``, so flops stay LVT. Slews of up to
326 ps against the 320 ps limit were left after legalization, so
``repair_design`` runs with 10% slew and load margin, and once more after
``detailed_placement``.

Tool lines of the recorded run (``make lane-place est-place``, four threads
each), functional mode at SS, ideal clock::

    lane:      cells 38527 area 5261.6 um2 LVT 16.1% RVT 64.5% SLVT 19.4%
               worst slack max -4.1   worst slack min 26.0   tns max -4.1
    estimator: cells 31229 area 4700.5 um2 LVT 15.6% RVT 78.5% SLVT 5.9%
               worst slack max 7.5    worst slack min 38.2   tns max 0.0

No slew, load or fanout limit is broken at either level after this run, and
both ``signoff run --early`` on the placed databases end in SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passed.

The lane's worst path starts at ``u_sample_store.current_word[2]`` and ends at
``u_branch_metric.square[207]``. About 210 ps of it is the buffer tree that
carries the selected sample to all 16 patterns' subtractors (clock to output
85 ps at a load of 11, then an inverter and two ``BUFx16f``), ahead of the
subtraction and the square. A register of the selected sample in the branch
metric, replicated for groups of patterns, would take that tree out of the
path.

.. list-table::
   :header-rows: 1

   * - level
     - scan_en free in all of placement: WNS / TNS (ns)
     - recorded run: WNS / TNS (ns)
   * - lane
     - -0.0253 / -0.0859 (functional), -0.0371 / -7.843 (flow)
     - -0.0041 / -0.0041
   * - estimator
     - 0.0083 / 0 (functional), -0.0051 / -0.137 (flow)
     - 0.0075 / 0

The same flow on the committed RTL (package tables as functions) gave these
figures::

    lane:      cells 37123 area 5102.4 um2 LVT 15.8% RVT 64.6% SLVT 19.5%
               worst slack max -4.0   worst slack min 27.0   tns max -18.8
    estimator: cells 31436 area 4720.8 um2 LVT 15.9% RVT 75.4% SLVT 8.6%
               worst slack max 40.1   worst slack min 38.7   tns max 0.0

The lane's worst path is now the add-compare-select: from
``u_branch_metric.metric[252]`` through the 20-bit add and modulo compare to
``u_acs.survivor[248]``. The compare result drives the survivor and path
metric selects of its state through a tree of three buffers (about 280 ps), so
a second copy of the compare for the survivor select would shorten it. The
estimator's worst path is the registered reset's fanout to
``u_stats.gen_class[5].u_class.width_total[35]``, with 40 ps to spare.

With ``NUM_CLASSES`` set to 8, the last run (``make lane-early est-early``,
which rebuilt both levels from synthesis) gave the figures that the
partitions document uses. The estimator shrank to 22,379 synthesized cells and
a 48.4 um wide outline, and both early checks passed again::

    lane:      cells 37981 area 5189.0 um2 LVT 15.8% RVT 65.3% SLVT 18.8%
               worst slack max -14.7  worst slack min 26.7   tns max -118.4
    estimator: cells 21792 area 3226.9 um2 LVT 15.5% RVT 79.6% SLVT 4.9%
               worst slack max 8.8    worst slack min 35.0   tns max 0.0

The lane's worst path is again the sample select into
``u_branch_metric.square[139]``, from ``u_sample_store.current_word[1]``.

Hold at this stage is with an ideal clock and says little. Clock tree, hold
repair and routing come after this stage and were not run here.
