First partition placements
==========================

The first placements ran floorplan, grid, scan and placement with global
placement, ``buffer_ports``, ``repair_design`` and ``detailed_placement``, and
no timing repair.

The lane stopped in legalization::

    [WARNING DPL-0004] Placed in rows check failed (1248).
     PHY_EDGE_ROW_100_2_Left_1613
    [ERROR DPL-0033] detailed placement checks failed.

The end caps at the start of each row beside an SRAM lay inside the hard
placement blockages that the floorplan drew along each pin edge. The keep-out
is now made by cutting the rows back 3 um from each macro (``tapcell
-halo_width_x``), so the end caps sit at the new row ends and the blockages
are gone.

The estimator placed, and missed setup at SS by 335 ps (TNS -142 ns). Its
worst path ran from ``gen_lane[1].u_square.width_square[7]`` through the class
select into the 36-bit sum of ``u_stats.gen_class[3].u_class.sum_wid[28]``,
27 cells deep. The first stage was a scan flop driving a load of 32 at a
321 ps slew::

    32   25.7  321.3  190.7  190.7 ^ gen_lane[1].u_square.width_square[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                            -334.7   slack (VIOLATED)

Two causes were in the flow. There was no setup repair, and the scan flops
were ``dont_use``, so the resizer could not size them up. The placement stage
now runs ``repair_timing -setup`` before legalization, and only non-LVT scan
flops are barred. The next run, on the same RTL, reached -7.3 ps in the lane
and -16.9 ps in the estimator. The estimator's RTL then moved its
accumulators to carry-save form, which the later runs include.

.. list-table::
   :header-rows: 1

   * - level
     - before: WNS / TNS (ns)
     - after: WNS / TNS (ns)
   * - lane
     - stopped in legalization
     - -0.0073 / -0.0425
   * - estimator
     - -0.3347 / -142.4
     - -0.0169 / -0.3419
