Top slew misses along the die's edges
=====================================

The development build of the new outline (commit ``d66bc8c``) failed the
top's ``electrical`` check on 32 pins over the slew limit of 320 ps at SS,
the worst at ``wire1159/A`` with 708.9 ps. The same pattern came back on this
run's first top, at the end of the global-route stage::

    max slew
    Pin                                    Limit    Slew   Slack
    wire1112/A                            320.00  481.67 -161.67 (VIOLATED)
    wire1051/A                            320.00  459.44 -139.44 (VIOLATED)
    wire1110/A                            320.00  453.02 -133.02 (VIOLATED)

Every one of the 23 pins was a repeater of a bus from the control block to
the east strip, driven from the control block's top corner (x = 263 um,
y = 205 to 231 um) across the full width of lane 1 to the top of the east
strip (x = 443 um). One of them, traced from its register::

    u_tbl_output.out_data[5]  SDFHx2     (262.0, 163.1)
    wire367                   BUFx12f    (262.4, 163.3)
    wire1113                  BUFx16f    (263.6, 229.8)
    wire1112                  BUFx16f    (443.5, 197.6)
    wire366                   BUFx12f    (359.3, 119.9)   mid channel
    _10564_                   NAND2x1    (443.7, 163.3)   east strip

Cause
-----

The lanes take M1 to M6 and M7 runs north to south, so a wire can cross a
lane from west to east only in the mid channel or along the die's north or
south edge. The 1.35 um between a lane and the die edge have no rows, and
the lane's abstract (``write_abstract_lef -bloat_occupied_layers``) covers
its layers only up to y = 108.365 um of its 109.08 um, so the last 0.7 um of
the lane are open as well. When the east crossing of the mid channel filled,
the global router's overflow rounds sent wires up the control block and
along that strip. The global-route guides of the first top showed 39 nets
on M2, M4 and M6 above lane 1 and none above lane 0. No repeater can stand
there, and the repairs placed theirs at the two ends, so each crossing was a
180 um wire on M2 or M4 (46.2 and 20.3 ohm/um against 11.9 on M6).

First fix: corridors closed
---------------------------

The top's floorplan put routing obstructions on M1 to M5 over each corridor
between a partition and the die edge, and over a 2.16 um band inside the
partition's outer edge, and left M6 open. Each row below is the top's
global-route stage on the same partitions (a development
build, RTL of ``f1854e7``), from the floorplan on.

.. list-table::
   :header-rows: 1

   * - corridors
     - overflow rounds
     - overflow
     - wires above lane 1
     - slew misses after the stage, worst
   * - open (first top)
     - 26
     - 0
     - 39 on M2, M4, M6
     - 23, 481.7 ps
   * - closed beyond the lane's edge, band open
     - 30
     - 0
     - 22 in the band (M2 9, M4 9, M6 4)
     - 10, 445.5 ps
   * - M1 to M6 closed, band included
     - did not end: round 20 after 15 minutes, stopped
     - --
     - --
     - --
   * - M1 to M3 and M5 closed
     - 26
     - 0
     - on M4 and M6
     - 1, 325.6 ps
   * - M1 to M5 closed
     - 36
     - 0
     - 10 on M6
     - 0

The last was committed (``e8de5d6``) and built in the fifth clean run
(``runs/fifth_clean_run.rst``). Its global route needed 44 rounds and sent
wires along the M6 corridors above lane 1 and below lane 3, and the top
failed on 9 pins over the slew limit (worst ``wire778/A``, 649.6 ps) and on
setup (-54.0 ps). Before the ECO the same database had 7 pins over, worst
394.6 ps, and setup +40.4 ps: each corridor wire was one 180 um span with no
row for a repeater, and the ECO's slew repair, which has parasitics only for
the nets it read, split each one next to its driver with a BUFx2 that then
drove the whole corridor (``wire1462``: 43.6 fF, 215 ps to the next stage).
Closing M6 as well, with a tenth less of M2 held back in the mid channel,
left the global route in its first pass after 17 minutes, and it was
stopped.

Second fix: rows along the edges
--------------------------------

The corridors are useful capacity, so they stay open and get repeater rows.
Each lane's height in the die's derivation now counts its halo (4 rows) and
two edge rows beyond it (``edge_rows`` in ``flow/nre_top/config.tcl``), so
two full-width rows run along the north and south edges clear of the
partitions' halos, and the obstructions are gone. The die grows to
471.096 x 235.548 um (110,966 um2). The ECO's slew repair may insert only
buffers from BUFx12f up (``d9c4a21``).

On the fifth clean run's partitions, with the top built from the floorplan
on at ``d9c4a21``:

.. list-table::
   :header-rows: 1

   * - figure
     - corridors closed (fifth clean run)
     - edge rows
   * - global route overflow rounds
     - 44
     - 24
   * - slew misses after global route
     - 2
     - 2, worst 400.9 ps
   * - hold buffers, tree / global route / ECO
     - 142 / 417 / 38
     - 136 / 316 / 32
   * - slew misses at sign-off, SS
     - 9, worst 649.6 ps
     - 1, ``wire971/A`` 392.2 ps
   * - setup / hold at sign-off
     - -54.0 / +12.1 ps
     - +90.7 / +12.1 ps

The edge-row figures at sign-off are from ``signoff run --only
electrical,slack`` on that build's final database. The one pin left was a
wire of 177 um from the control block's top corner to a repeater in the
north edge row, which the global route laid on M2 (46.2 ohm/um) just inside
the lane's open band, and which the resizer's slew repair in the ECO had
judged from its own estimate and left.

Last step: halfway repeaters
----------------------------

After its slew repair the ECO now reads the slew violators on the extracted
parasitics and gives every single-load wire of 140 um or more a BUFx16f at
its midpoint, which ``assign_to_fences`` puts on the nearest row
(``2c74409``). Run again on the same routed database it placed two, and
``signoff run --only electrical,slack`` passed both checks (setup +90.7 ps,
hold +12.1 ps, no pin over the slew limit). The full sign-off of that top is
in ``runs/fifth_clean_run.rst``.
