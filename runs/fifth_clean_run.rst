Fifth clean run
===============

One ``make -j3 signoff`` from a clean checkout of commit ``2f77ca8`` with an
empty build folder. It carries the lanes' 21-bit path metrics, ``scan_en``
free in the top's shift mode, the top's floorplan with its edge corridors
closed on M1 to M5 (``runs/top_edge_corridors.rst``) and the split of
``scan_en`` at its port. The run ended after 1 h 55 min (6,889 s) with exit
status 2, from the top's sign-off and two of the project's own checks::

    SIGNOFF PASS nre_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nre_estimator: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL nre_top (not signed off): 27 passed; failed: slack, electrical, rebuilt; not applicable: frozen, antenna, faults, record

Each level ran with ``--record``, so its figures are in ``runs/signoff.csv``.

The top's misses
----------------

``electrical`` failed on 9 pins over the slew limit at SS::

    fail slew/func/SS: 9 pins over; worst wire778/A 0.6496 ns (at most 0.32), wire1017/A 0.489 ns (at most 0.32)

and ``slack`` on two setup endpoints::

    fail setup/func/SS: -0.053995 ns (at least 0), u_reset.core_reset$_DFF_P_/QN to u_tbl_port.out_valid$_SDFFE_PP0P_/D; 2 of 7357 endpoints miss, by 0.09733 ns in all

Every violating pin, and the setup path, is on a wire from the control block
to the east strip that the global route sent along an edge corridor on M6,
above lane 1 or below lane 3. One of them, traced from its register::

    u_tbl_output.out_data[23]  SDFHx2     (263.4, 158.2)
    wire392                    BUFx12f    (263.8, 159.0)
    wire1007                   BUFx16f    (263.6, 132.6)
    wire1006                   BUFx16f    (263.6,   2.2)   below the estimator
    wire1466                   BUFx2      (264.5,  10.5)   inserted by the ECO
    wire1005                   BUFx16f    (443.5,  39.1)   east strip
    wire391                    BUFx12f    (362.2, 120.4)   mid channel
    _10639_                    NAND2x1    (443.8, 158.8)   east strip

The placement's repeater ``wire391`` sits in the mid channel between the
control block and the east strip, but the global route of its input net did
not find room at the east crossing of the mid channel and went down the
plain channel beside the estimator, along the south corridor and back, some
400 um. The global-route stage's repair buffered that route at its corners.
The ECO then found the corridor nets over its 10% slew margin at FF on the
extracted parasitics and split each with a BUFx2 next to its driver, sized
for a wire it could not see: the resizer has parasitics only for the routed
nets it read. The BUFx2 drives the whole corridor (``wire1462`` in the
setup path: 43.6 fF, 215 ps to the next stage).

The global route converged with no overflow after 44 rounds of overflow
removal, against 13 in release 1.2. The control block's wires to the east
strip meet the lanes' pin fields at that crossing, which end 5.2 um from it.
The corridors carry what the crossing cannot.

Flat timing failed on the same path, and met everything else::

    func  SS  setup   -54.0 ps (TNS -97.3, 2 endpoints, boundary 281.0)  hold    18.3 ps
    func  FF  setup   251.1 ps  hold     4.2 ps (inside a lane)
    shift SS  setup   799.8 ps  hold    18.3 ps
    shift FF  setup   960.8 ps  hold     4.2 ps

``rebuilt`` compared the committed abstract and slow model of release 1.2
with those that ``make handoff`` built from this run; they are renewed from
it (``handoff/``).

The idle-power check
--------------------

Inside the run the check stopped while building its simulator::

    %Error: tests/power/trace.vlt:3:1: syntax error, unexpected '/'

The comment of its new Verilator configuration began with the tool's name,
which Verilator reads as a directive. With the comment reworded
(``e4735f0``), the check ran on this run's final netlists and parasitics
(``POWER_NETLISTS`` set to the run's build folder)::

    workload          1612-43505     616029 of 616029    100.0%       65.4353    51.0143
    idle               1494-5938     616029 of 616029    100.0%        1.4307     2.5780
    idle ratio: PASS (2.19% of the workload's standard-cell power, limit 15%)

The first rerun with the fixed comment still failed, by name, on three real
variables in the workload dump (the bench's watchdog block and its package);
tracing is now off for those as well (``6cd1b23``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fifth clean run
     - release 1.2 (``f85092e``)
   * - lane cells, placed
     - 35,187
     - 38,529
   * - lane standard-cell area
     - 4,910.4 um2
     - 5,292.2 um2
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
   * - top cells
     - 13,580
     - 13,555
   * - whole design cells
     - 173,755
     - 190,277
   * - SLVT share, whole
     - 17.7%
     - 15.9%
   * - die
     - 465.48 x 232.74 um (108,336 um2)
     - 478.44 x 239.22 um (114,451 um2)
   * - top hold buffers, tree / global route / ECO
     - 142 / 417 / 38
     - 159 / 319 / 38
   * - top global route overflow rounds
     - 44
     - 13
   * - top worst slew, SS
     - 649.6 ps, 9 pins over 320 ps
     - 308.1 ps, none over
   * - top setup, SS
     - -54.0 ps
     - +56.4 ps
   * - flat hold, FF
     - +4.2 ps (inside a lane)
     - +5.9 ps
   * - lanes' clock pins, SS / FF
     - 133.1 to 134.0 / 85.2 to 86.0 ps
     - 151.5 to 154.6 / 96.2 to 99.3 ps
   * - top clock-gate branch spread, SS routed
     - 26.3 ps
     - 22.9 ps

With 20-bit path metrics on the same mapping and outline (development build
of ``d66bc8c``, ``runs/partition_area.rst``) the lane met setup by +21.0 ps;
with 21 bits it meets it by +10.4 ps at SS.

The other project checks passed in the run: boundary clocks, the clock tree
(0 of 158 clock nets without registers over 10 um on M1 to M3), cell mix,
scan shift through every chain of every level, and the four-state reset
check. The top's DRC ran on the windows that the sign-off tool draws and
passed.

The top built again
-------------------

After the run, the top's floorplan got its edge rows and its ECO the strong
buffers and the halfway repeaters (``runs/top_edge_corridors.rst``). The top
was then built again from its floorplan to its GDS with the flow of
``2c74409``, on this run's partitions and synthesized top netlist, in a
build folder of its own. Its stages ran one after another outside ``make``,
in the order that ``make`` runs them, so it is a development build and not a
clean checkout. ``make handoff`` on it gave the committed top abstract and slow
model (``e6151bc``). Its sign-off, with ``--record`` and this run's
partition runs linked into its ``build/signoff`` so that ``levels`` finds
them::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
    PASS  levels       2 of 2 items passed
    SIGNOFF PASS nre_top: 30 passed; not applicable: frozen, antenna, faults, record

Setup +90.7 ps (SS) and hold +12.1 ps (FF) in both modes, worst slew
290.8 ps at SS, port skew 13.2 ps at worst (limit 55.6 ps), static IR drop
1.54% (limit 2.25%), 179.6 mW for the whole block on the workload at TT,
13,455 top cells, 95,433 DRC markers in the 21 rules that stock blocks break
too and none in the others.

The first sign-off of that build, without the links, had passed every check
but ``levels`` (29 passed). The project's checks on it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - PASS: func SS setup +10.4 ps (inside a lane), hold +25.1 ps; FF setup
       +275.1 ps, hold +4.2 ps; shift SS setup +771.6 ps, FF hold +4.2 ps
   * - boundary clocks
     - PASS: at SS the lanes' registers 19.0 to 19.9 ps before the top's
       mean of 382.2 ps, the estimator's 10.0 ps after it
   * - clock tree
     - PASS: branch spread 16.6 ps at SS, lanes' clock pins 133.5 to
       134.1 ps; 0 of 156 clock nets without registers over 10 um on M1 to M3
   * - idle power
     - PASS: 2.16%, 1.41 mW against 65.42 mW, 615,779 of 615,779 pins
       annotated
   * - cell mix
     - PASS: 173,630 cells (top 13,455), SLVT 17.7%
   * - scan shift
     - PASS: the top's nine chains through the partitions
   * - four-state reset check
     - PASS on the RTL and on the netlist
