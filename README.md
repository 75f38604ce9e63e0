# HUNAN-NRE

HUNAN-NRE is the retry-time media-noise jitter re-estimator of a hard-disk
controller's read channel. When a sector fails LDPC decoding, firmware starts
it over APB, the sector's equalized samples stream in once, and four lanes run
8-state pattern-dependent Viterbi passes over their quarters of the sector.
After each pass the estimator turns the lanes' position and width jitter
records into a new branch-metric table for the next pass. After the last pass
the decisions go to the LDPC decoder and the final table to the main soft
detector. The block is built in ASAP7 for a 900 MHz core clock: four lane
partitions with five SRAMs each, one estimator partition and a top.

![Placed top level: four mirrored lanes, the estimator at the centre south, the west and east strips and the control block](doc/images/nre_top_place.png)

The picture is the placed top (`build/nre_top/4_place.odb`), drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`. Blue boxes are the
lane and estimator partitions, grey the top's own cells and repeaters.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement exist at every level at full size. A first clock
tree stage exists for the partitions (`make lane-cts est-cts`,
`runs/partition_cts_first.rst`: lane +0.3 ps setup and +9.1 ps hold at SS, with
the SRAMs clocked about 90 ps ahead of the flops). Routing, GDS and the full
sign-off run are the next work, so no row below that needs extracted
parasitics or a routed layout has a figure yet. Figures come
from commit `0e45403` (RTL, flow and cases as placed) unless a row names another
run. The bench and mutant figures were taken on that RTL by `make ci`.

| target | limit | measured | run |
|---|---|---|---|
| longest pass, full sector | 11,000 cycles | 10,550 | bench `test=workload` |
| pass turnaround | 256 cycles | 76 | bench `test=workload` |
| bench on the RTL | every run passes | 11 of 11 | `signoff run --only design,bench` |
| mutants, all modules / control | 85% of 30 / 70% of 20 | passed (6 survivors listed in the run) | `signoff run --only mutants` |
| early sign-off (constraints, taps) | PARTIAL with no failure | lane, estimator, top: no failure | `make lane-early est-early top-early` |
| floorplan and scan targets | every check | lane, estimator, top: PASS | `make check-floorplan` |
| lane setup slack, placed, SS | within 55 ps of 1.111 ns | -5.1 ps (TNS -8.7 ps) | `make lane-place` |
| estimator setup slack, placed, SS | within 55 ps | +20.9 ps | `make est-place` |
| top setup slack, placed, SS | within 55 ps | +24.6 ps (estimate) | `make top-place`, partition views with ideal clocks |
| lane utilization, placed | 54% | 52.9% | `make lane-check` |
| estimator utilization, placed | 58% | 55.2% | `make est-check` |
| die, 2:1 | 2:1 | 478.44 x 239.22 um | `make top-floorplan` |
| SLVT share | at most 32% per level and whole | lane 17.4%, estimator 6.4%, top 19.7%, whole 16.2% | placed databases |
| placed cells | about 122,000 | 186,143 (lane 37,941 x 4, estimator 22,167, top 12,212) | placed databases |
| hold, placed, SS | met after the tree | top -3.3 ps before any hold repair | `make top-place` |
| core clock, setup and hold at SS and FF with OCV, flat | met | not run yet | |
| static IR drop | 3% per rail | not run yet | |
| idle standard-cell power | at most 15% of the workload's | not run yet | |

`NUM_CLASSES` is 8: the first placement gave about 38,000 cells a lane, so the
block is well above the planned 122,000 cells even at the smallest setting
(Design review, R17). The top's figures rest on partition views written from
placed partitions with ideal clocks, so they are estimates.

## Open items

- Clock trees, routing, GDS, hand-off views and the full `signoff run` at every
  level. `signoff/pending` is not written yet, since no full run has been made.
- Flat timing across both levels, idle power, the SLVT share of the whole and
  partition boundary skew have no script yet. The scan shift simulation
  (`make check-scan`) covers the two placed partitions, all eight chains
  passing, but not yet the top's own chains.
- The clock-tree stage repairs hold at SS only; a separate FF session showed
  one lane scan input at -1.3 ps.
- The four-state reset check (`tests/xcheck`) passes, but it is blind to a
  missing APB reset: Icarus resolves the APB slave's unknown state through the
  default arm of its case statement, so `tests/xcheck/run.sh +skip_apb_reset`
  still passes.
- The top's placement figures rest on partition timing views written from
  placed partitions without a clock tree, so they are estimates.
- Six mutants survive a passing mutant check (`runs/mutants_first.rst`).
- `make ci` takes about 35 minutes on this machine against an aim of 20: the
  mutants take about 10 and the two partition placements most of the rest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/sim/` the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the channel stimulus and the case generator |
| `tests/` | generated cases, the model's tests, the four-state reset check, the SRAM model test |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the OpenROAD stages of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions read by the sign-off tool |
| `doc/` | specification, interface, floorplan, partitions, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the floorplan check and the layout picture |

## Building and testing

The project needs the machine's EDA tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.
Only a SIGNOFF PASS verdict of `signoff run` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, SRAM model test, four-state reset check, `signoff run --only lock,design,bench,mutants` on the top, the lane through placement with its early sign-off and floorplan check, and early sign-off of the estimator and the top on their netlists |
| `make` | every level from synthesis through placement |
| `make lane-place`, `make est-place`, `make top-place` | one level up to placement (stages: synth, floorplan, pdn, scan, place) |
| `make check-floorplan` | the floorplan and scan targets on each placed level |
| `make check-scan` | shifts a pattern through every scan chain of the placed partitions |
| `make lane-cts`, `make est-cts` | the partitions' first clock-tree stage |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is not committed. A stage reruns only when the
content of its inputs changes. Runs repeat exactly at a fixed `THREADS`
(default 4).
