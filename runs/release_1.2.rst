Release 1.2
===========

Release 1.2 is commit ``f85092e``. One ``make -j3 signoff`` from a clean
checkout of that commit with an empty build folder (the fourth clean run)
rebuilt every level to GDS, gave SIGNOFF PASS at every level with
``--record`` and passed every project check, in 2 h 5 min (7,477 s)
with exit status 0. The release runs (``signoff run --release``, which
fail on any open item) judged that run's databases in its own build folder,
each with a folder of its own (``--out build/release/LEVEL``; lane and
estimator with ``-j 4``, the top with ``-j 6``). Each started once the
clean run had written its level's final databases and views and its own
sign-off of that level had begun or ended, so they ran beside the clean
run's later steps and changed none of its databases::

    SIGNOFF PASS nre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nre_estimator: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nre_top: 31 passed; not applicable: frozen, antenna, faults

The top's run includes ``rebuilt``, which compared the committed abstract
and slow model (``handoff/nre_top.lef``, ``handoff/nre_top_SS.lib``) with
those that ``make handoff`` built from the same databases inside
``make signoff``; it passed with the files as committed at ``f85092e``.
``make handoff`` read back its 48 files and passed inside ``make signoff``,
and once more on the same databases after the release runs; the top's
abstract and slow model it built are byte for byte the committed ones. The top's DRC deck ran
on the 231 of the die's 1,152 windows that the sign-off tool draws, not on
the whole die.

Figures of the top's release run
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1 (commit ``d90e70c``)
   * - setup, worst mode and corner
     - +56.4 ps (``dec_valid``, SS)
     - +52.4 ps
   * - hold
     - +12.0 ps (FF, a scan input in ``u_tbl_output``)
     - +12.0 ps
   * - port skew, ``clk``, SS / TT / FF (limit 55.6 ps)
     - 10.2 / 13.5 / 15.8 ps (``u_tbl_port`` at FF, late)
     - 27.4 / 13.1 / 10.5 ps
   * - clock skew (``clock_skew_ns``)
     - 31.8 ps
     - 45.7 ps
   * - worst slew, SS (limit 320 ps)
     - 308.1 ps (``_12219_/Y``)
     - 308.1 ps
   * - static IR drop, top (limit 2.25%)
     - 1.65%
     - 1.65%
   * - workload power, TT, whole block
     - 182.7 mW
     - 182.6 mW
   * - top cells
     - 13,555
     - 13,550

The partitions' figures are those of release 1.1: lane setup +17.0 ps and
hold +5.9 ps, estimator +25.6 ps and +5.8 ps.

Repeatability
-------------

Every partition database, netlist and view of the fourth clean run, and
the top's databases up to detailed route, are byte for byte those of the
third clean run (release 1.1); their SPEF files differ only in the date
line. The top's alignment files (``6_align_SS.txt``, ``6_align_FF.txt``),
final database and final netlist are byte for byte those of the
development run of the run record "Top port skew: far-load branches aligned
on extracted parasitics", so the alignment and ECO stages have now given
the same result three times from the same routed top. The GDS files differ,
as they carry the time they were written.

What changed since release 1.1
------------------------------

- ``flow/nre_top/align.tcl`` (``make top-align``) and the top's ECO: the
  strips' far-load clock branches are lined up on the routed top's
  extracted parasitics with 0 to 2 delay buffers a gate (five in all).
- ``flow/synth/synth.sh``: the flow's synthesis make runs serially, since
  its two-target rule for the netlist and its SDC had started yosys twice
  at once for one level under the project's ``-j3``.
- The top's committed slow model (``handoff/nre_top_SS.lib``); its
  abstract is unchanged.
- Documents, the pin plan and the port budgets pages, and the layout
  picture.

Commits after ``f85092e`` change documents and run records only (README,
``doc/``, ``runs/``), the layout picture and the generated pin plan and port
budgets pages, and no flow stage's inputs.
