Release 1.3
===========

Release 1.3 is commit ``76e3d50``. One ``make -j3 signoff`` from a clean
checkout of that commit with an empty build folder (the sixth clean run)
rebuilt every level to GDS, gave SIGNOFF PASS at every level with
``--record`` and passed every project check, in 1 h 39 min (5,948 s) with
exit status 0::

    SIGNOFF PASS nre_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nre_estimator: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nre_top: 30 passed; not applicable: frozen, antenna, faults, record

The release runs (``signoff run --release``, which fail on any open item)
judged that run's databases in its own build folder, each with a folder of
its own (``--out build/release/LEVEL``; lane and estimator with ``-j 4``,
the top with ``-j 6``). The partitions' runs started once the clean run had
signed off both partitions, and the top's once the clean run's sign-off of
the top had begun, so they ran beside its later steps and changed none of
its databases::

    SIGNOFF PASS nre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nre_estimator: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nre_top: 31 passed; not applicable: frozen, antenna, faults

The top's run includes ``rebuilt``, which compared the committed abstract
and slow model (``handoff/nre_top.lef``, ``handoff/nre_top_SS.lib``) with
those that ``make handoff`` built from the same databases inside
``make signoff``; it passed with the files as committed at ``76e3d50``.
``make handoff`` read back its 48 files and passed inside ``make signoff``,
and once more on the same databases after the release runs; the top's
abstract and slow model it built are byte for byte the committed ones.
The top's DRC deck ran on the 231 of the die's 1,152 windows that the
sign-off tool draws, not on the whole die.

The project's own checks passed in the same run::

    func  SS  setup    10.4 ps (TNS 0.0, 0 endpoints, boundary 289.2)  hold    25.1 ps (TNS 0.0, 0 endpoints, boundary 26.9)
    func  FF  setup   275.1 ps (TNS 0.0, 0 endpoints, boundary 427.3)  hold     4.2 ps (TNS 0.0, 0 endpoints, boundary 9.5)
    shift SS  setup   771.6 ps (TNS 0.0, 0 endpoints, boundary 5622.6)  hold    25.1 ps (TNS 0.0, 0 endpoints, boundary 26.9)
    shift FF  setup   942.4 ps (TNS 0.0, 0 endpoints, boundary 5760.7)  hold     4.2 ps (TNS 0.0, 0 endpoints, boundary 9.5)
    PASS: flat timing
    PASS: flat clocks
    clock branch layers: PASS
    idle ratio: PASS (2.16% of the workload's standard-cell power, limit 15%)
    cell_mix PASS
    scan nre_estimator: PASS

Boundary clocks, the scan shift of every chain of the three levels and the
four-state reset check passed as well (``build/signoff/checks.rc`` 0).

Figures of the top's release run
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2 (commit ``f85092e``)
   * - setup, worst mode and corner
     - +90.7 ps (``dec_valid``, SS)
     - +56.4 ps
   * - hold
     - +12.1 ps (FF, a scan input in ``u_tbl_output``)
     - +12.0 ps
   * - port skew, ``clk``, func, SS / TT / FF (limit 55.6 ps)
     - 9.4 / 5.1 / 10.0 ps (``u_dec_port``)
     - 10.2 / 13.5 / 15.8 ps
   * - worst slew, SS (limit 320 ps)
     - 290.8 ps (``_16328_/B``)
     - 308.1 ps
   * - static IR drop, top (limit 2.25%)
     - 1.54%
     - 1.65%
   * - workload power, TT, whole block
     - 179.6 mW
     - 182.7 mW
   * - top cells
     - 13,455
     - 13,555
   * - die
     - 471.096 x 235.548 um (110,966 um2)
     - 114,451 um2

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - lane cells, placed
     - 35,187
     - 38,529
   * - lane setup / hold
     - +10.4 / +4.2 ps
     - +17.0 / +5.9 ps
   * - lane workload power
     - 43.0 mW
     - 43.7 mW
   * - estimator cells, placed
     - 19,427
     - 22,606
   * - estimator setup / hold
     - +14.5 / +9.1 ps
     - +25.6 / +5.8 ps
   * - estimator workload power
     - 6.0 mW
     - 6.3 mW

Repeatability
-------------

Every partition database and view of the sixth clean run is byte for byte
that of the fifth clean run (``runs/fifth_clean_run.rst``), and every top
database from placement to the final one, its alignment files and its
final netlist are byte for byte those of the development top built at
``2c74409`` on the fifth clean run's partitions. The figures that
``--record`` wrote to ``runs/signoff.csv`` equal those committed from the
two earlier runs, so the file did not change. The GDS files differ, as they
carry the time they were written.

What changed since release 1.2
------------------------------

- Lane path metrics are 21 bits wide, compared at 2**20, with the bench
  case ``rail_table`` (Specification, Trellis; design review R18).
- Partition synthesis maps to the clock period, and the partitions are
  109.08 um tall (``runs/partition_area.rst``).
- ``scan_en`` is free in the top's shift mode, with input delays, and is
  split at its port into a branch for the partitions and one for the top's
  scan flops. Between the two clocks it is a bounded crossing.
- The top's floorplan has two rows of repeaters along its north and south
  edges, and its ECO inserts only strong buffers and splits long
  single-load wires still over the slew limit
  (``runs/top_edge_corridors.rst``).
- Top hold repairs run with the fences lifted (``runs/top_hold_fences.rst``).
- The idle-power check traces only the design.
- CI runs the top's early sign-off on its netlist with the partitions as
  black boxes.
- The top's committed abstract and slow model (``handoff/``), the
  documents, the pin plan and port budgets pages, and the layout picture.
