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

![The routed top: four lanes with five SRAMs each, the estimator at the centre south, the control block's cells above it, the west and east strips, and the repeaters in the mid channel between the lanes and in the edge rows](doc/images/nre_top_layout.png)

The picture is drawn by `scripts/top_picture.py`
(`make top-picture`), from the sixth clean run at commit `76e3d50`
(release 1.3).

## Status

Release 1.3 is signed off at every level. One `make -j3 signoff` from a
clean checkout with an empty build folder at commit `76e3d50` (the sixth
clean run) rebuilt every level to GDS and gave **SIGNOFF PASS** for the lane
(27 checks passed), the estimator (26) and the top (30), each with
`--record`, and every one of the project's own checks passed in the same
run: flat timing, boundary clocks, the top's clock tree by branch and by
layer, idle power, cell mix, scan shift through every chain and the
four-state reset check. The command ended after 1 h 39 min (5,948 s) with
exit status 0, every step's status file at 0, and `signoff/pending` is
empty. What is still open is listed below. The DRC deck at the top ran on
231 of the die's 1,152 windows, as the sign-off tool draws them.

**Release 1.3** is commit `76e3d50`. Its release runs (`signoff run
--release`) passed on the sixth clean run's databases: lane 28 checks,
estimator 27, top 31 (`runs/release_1.3.rst`), and `make handoff` passed
on the same databases. **Release 1.2** is commit `f85092e`
(`runs/release_1.2.rst`), **release 1.1** is commit `d90e70c`
(`runs/release_1.1.rst`) and **release 1.0** is commit `b74ab56`
(`runs/release_1.0.rst`). The repository holds no release tags; each
release is named by its commit.

Since release 1.3 only the bench and the four-state reset check have
changed. Three further draws of
mutants at each level (`signoff run --only mutants --seed N`) missed the
sign-off tool's 85% at the top and the estimator, although the release's
own draw passed: no case gave the estimator's squarers a position estimate
above 243 or a width above 126, and the bench's `STATUS` poll did not hold
`RUNNING` through a sector, and no case set bit 12 of the lanes' last feed
index. The bench cases `low_rail` and `mid_length` and a check of `RUNNING`
raised four of those draws; four of nine still miss 85%
(`runs/mutant_draws.rst`, Open items). The default draws and coverage are
unchanged, and three further DRC draws at the top passed. The four-state
reset check now runs a sector of the case `short` after its idle cycles,
because a lost reset of the estimator's finalization state passed it while
the partitions' clocks were off. The Verilator testbench cannot show that
fault within the specified reset length (`runs/xcheck_reset_faults.rst`).

Since release 1.2 the lanes' path metrics are one bit wider (21 bits,
compared at 2**20), because two add-compare-select candidates can differ by
536,452, more than the 2**19 that a 20-bit compare can order; an APB table
at the rails made a lane keep the larger candidate (bench case
`rail_table`, Specification, Trellis). In the top's shift mode `scan_en` is
free with input delays, so its paths into the partitions and the top's
scan flops are timed. CI runs the top's early sign-off again, on a netlist
of the top with the partitions as black boxes. The partitions are mapped to
the clock period (`runs/partition_area.rst`) and are 109.08 um tall. The
top's floorplan has two rows of repeaters along its north and south edges,
beyond the partitions' halos, and its ECO splits the long wires that are
still over the slew limit (`runs/top_edge_corridors.rst`); the die is
471.096 x 235.548 um (110,966 um2). The fifth clean run (`2f77ca8`,
`runs/fifth_clean_run.rst`), which had no edge rows yet, failed at the top
on slew, setup and `rebuilt`, and those changes followed from it.

The sixth clean run repeated its predecessors exactly: its partition
databases and views are byte for byte the fifth clean run's, and its top's
databases from placement on, alignment files and final netlist are byte for
byte those of the development top built at `2c74409` on the fifth clean
run's partitions. Their GDS files differ only in the time they were
written.

The top's final stage lines up the strips' far-load clock branches on the
routed top's extracted parasitics before its ECO
(`flow/nre_top/align.tcl`, five clock delay buffers), which keeps the
top's port skew at 10.0 ps or less in the functional mode against the limit
of 55.6 ps (`runs/top_port_skew.rst`).

The top's clock tree and mid channel were rebuilt at their causes
(`runs/top_clock_channel.rst`): the clock gates' branches spread by tens of
ps instead of 106.7 ps, and the global route converges with no overflow
where it left 2,930 crossings (the congestion map before and after is in the
floorplan page). The top's hold buffers then fell from 2,893 to 672
(`runs/top_hold_buffers.rst`), and to 516 once every clock branch stayed on
the clock layers (`runs/top_clock_branches.rst`). Every clock net that
drives no register now has a non-default rule, which the global router
assigns layers to first, and a trunk can no longer fall to M2 where the
lanes' buses fill the clock layers. The lanes' clock pins each hang on a
buffer of their own and are clocked within 0.6 ps of each other at SS and
at FF.

**RTL freeze:** the RTL and testbench were frozen at commit `0e45403`. A
later RTL change needs a reason from a report, a review or a failing test,
written in its commit. There have been two. `d63cfb7` arms the lane's two
assertions only after the first reset, because they fired in gate-level
simulation before the lane's registered reset had acted; it is
simulation-only, and the synthesized netlist did not change. `f1854e7`
widens the path metrics to 21 bits, because the bench case `rail_table`
showed a lane keeping the larger candidate with 20 bits (it failed on five
output beats before the change and passes after it).

Figures come from the sixth clean run at commit `76e3d50` and its release
runs (release 1.3), unless a row names another run. Sign-off figures are
recorded in `runs/signoff.csv`. Records: `runs/mutant_draws.rst` (further
mutant and DRC draws on release 1.3), `runs/release_1.3.rst`,
`runs/fifth_clean_run.rst`, `runs/top_edge_corridors.rst` (the top's slew
misses along the die's edges), `runs/partition_area.rst` (cells by unit,
the mapping and the outline), `runs/top_hold_fences.rst`,
`runs/release_1.2.rst`, `runs/top_port_skew.rst` (the far-load branches
aligned in the ECO), `runs/release_1.1.rst`, `runs/top_clock_branches.rst`
(the top's clock branches on the clock layers), `runs/top_hold_buffers.rst`
(the top's hold buffers), `runs/top_clock_channel.rst` (the top's clock
tree and mid channel), `runs/xcheck_reset_faults.rst`,
`runs/top_route_second.rst`, `runs/mutants_second.rst`.

| target | limit | measured | run |
|---|---|---|---|
| longest pass, full sector | 11,000 cycles | 10,550 | bench `test=workload` |
| pass turnaround | 256 cycles | 76 | bench `test=workload` |
| bench on the RTL | every run passes | 12 of 12 (the stress run holds `rail_table`, `low_rail` and `mid_length`) | `signoff run`, every level |
| coverage, lines and branches | 90% | top 99.8% of lines and 99.7% of branches (363 of 364), lane 99.3%, estimator 100% | `signoff run`, every level |
| mutants, all / control | 85% / 70% | lane 26 / 19, estimator 28 / 17, top 29 / 18 in the tool's default draw; draws of seeds 1 to 3 catch 26, 27, 26 in the lane, 25, 27, 25 in the estimator and 27, 25, 25 at the top, four under 85% | `signoff run`, every level, with the bench of this commit (`runs/mutant_draws.rst`) |
| lane sign-off | PASS | PASS (27 passed; release run 28) | sixth clean run |
| estimator sign-off | PASS | PASS (26 passed; release run 27) | sixth clean run |
| top sign-off | PASS | PASS (30 passed, `rebuilt` and `levels` included; release run 31) | sixth clean run |
| lane setup / hold, worst mode and corner | 0 | +10.4 ps / +4.2 ps | lane sign-off |
| estimator setup / hold | 0 | +14.5 ps / +9.1 ps | estimator sign-off |
| top setup / hold, own registers, partitions by their views | 0 | setup +90.7 ps, hold +12.1 ps, both modes at SS, TT and FF | top sign-off |
| top port skew, clk | 55.6 ps | 9.4 ps at SS, 5.1 ps at TT, 10.0 ps at FF (`u_dec_port`, func); 13.2 ps the worst of both modes | top sign-off |
| slew | 320 ps | worst 290.8 ps at SS (`_16328_/B`), no pin over | top sign-off |
| core clock, flat across both levels | met | SS setup +10.4 ps, hold +25.1 ps; FF setup +275.1 ps, hold +4.2 ps (inside a lane) | `make flat-timing` |
| shift mode, flat | met | setup +771.6 ps, hold +4.2 ps (FF), `scan_en` timed | `make flat-timing` |
| clock at partition boundaries | reported | at SS the lanes' registers 19.0 to 19.9 ps before the top's mean of 382.2 ps and the estimator's 10.0 ps after it; at FF -1.2 to +9.5 ps from the mean of 229.9 ps | `make boundary-clocks` |
| top clock-gate branch spread | a few tens of ps | 16.6 ps at SS, 16.9 ps at FF, routed | `make clock-tree` |
| lanes' clock pins, routed | within 5 ps | 133.5 to 134.1 ps at SS, 85.9 to 86.4 ps at FF | `make clock-tree` |
| clock nets without registers on M1 to M3 | at most 10 um each | 0 of 156 over | `make clock-tree` |
| top hold buffers | reported | 136 in the tree stage, 316 at global route, 32 in the ECO, and 2 clock delay buffers of the alignment | tree stage, global route and ECO logs |
| top global route overflow | 0 | 0 after 24 rounds | global-route stage |
| routing | no violation | 0 at every level | detailed route, `signoff run` routing |
| DRC, LVS | clean | clean at every level (top: 231 of 1,152 windows drawn; 95,433 markers in the 21 rules that stock blocks break too, not judged by the tool) | sign-off runs |
| static IR drop | 0.75% in a partition, 2.25% at the top, 3% added | lane 0.31%, estimator 0.40%, top 1.54% with each partition loaded with its own run's power; lane and top add to 1.85% | sign-off runs |
| workload power, typical | reported | lane 43.0 mW, estimator 6.0 mW, whole block 179.6 mW | sign-off runs |
| SLVT share | at most 32% per level and whole | lane 18.5%, estimator 12.0%, top 17.9%, whole 17.7% | `make cell-mix` |
| cells | about 122,000 | 173,630 (lane 35,187 x 4, estimator 19,427, top 13,455), taps and fillers left out | `make cell-mix` |
| scan shift through every chain | every chain | lane 4, estimator 4, top 9 through the partitions: PASS | `make check-scan` |
| idle standard-cell power | at most 15% of the workload's | 2.16% (1.41 mW against 65.42 mW, every one of 615,779 pins annotated) | `make idle-power` |
| four-state reset check | no control output unknown, every reset register known | PASS on the RTL and on a netlist of 608 registers; fails on `+skip_apb_reset` and `+skip_core_reset`. With the sector of `short` added after release 1.3: both sector checks PASS on the RTL and the netlist at commit `209564f` (`make -j3 ci`), and they fail on a lost reset of the estimator's finalization state (`runs/xcheck_reset_faults.rst`) | `bash tests/xcheck/run.sh` |
| die, 2:1 | 2:1, at most 114,500 um2 | 471.096 x 235.548 um (110,966 um2) | top floorplan |

`NUM_CLASSES` is 8: the first placement gave about 38,000 cells a lane, so the
block is well above the planned 122,000 cells even at the smallest setting
(Design review, R17). Slacks that touch an SRAM rest on the kit's
typical-only SRAM view with 10% derates, so they are estimates, and so is the
SRAMs' share of the power and IR drop.

## Open items

- The top's global route needs 24 rounds of overflow removal against 13 in
  release 1.2, since the control block's wires to the east strip meet the
  lanes' pin fields at the mid channel's east crossing, 5.2 um from their
  end. It converges with no overflow.
- The tree stage still lines up the far-load branches on an estimate that
  reads their long lines 13 to 24 ps too slow; the ECO corrects them in
  steps of one delay buffer (about 22 ps at SS and 13 ps at FF), so a
  branch can stay up to half a step from the mean (`runs/top_port_skew.rst`).
- The top's global route repairs hold on its own parasitics and leaves
  misses to the ECO on the extracted ones (32 hold buffers in the sixth
  clean run).
- The lane places 35,187 cells in release 1.3 (34,855 with 20-bit
  path metrics) against an aim of 30,000. Mapping settings,
  two branch-metric restructures and the mapping that was kept were tried;
  the branch metrics still hold about 1,213 cells a pattern against a hand
  count of about 950 (`runs/partition_area.rst`). A branch metric with one
  product was not proven equal to the release unit (the SAT proof did not
  finish) and is not in the design.
- A top hold repair with thousands of misses no longer fails in
  legalization (a stress run placed 20,195 hold buffers), but at the flow's
  settings it stops at the resizer's default limit on inserted buffers
  (RSZ-0060) near 4,000 of them (`runs/top_hold_fences.rst`).
- Margins are thin: flat hold is 4.2 ps at FF inside a lane, the lane's own
  hold 4.2 ps and its setup 10.4 ps (21-bit path metrics), in release 1.3.
- Other mutant draws than the sign-off tool's default miss its 85%: with
  seeds 1 to 3, the top catches 27, 25 and 25 of 30 and the estimator 25,
  27 and 25 (`runs/mutant_draws.rst`). The survivors are the upper bits of
  the estimator's width squarers and class sums, which no case reaches
  (widths above 217, sums above 2**27), clock gates held open, reset and
  status corners, and details of the lanes' sample store and branch
  metrics. No test was written for the last three groups yet.
- Mutant survivors that only a bench at a partition's own ports could reach,
  and logic that no reachable state exercises, are listed in
  `runs/mutants_second.rst`. The bench has twelve runs, the most the
  sign-off tool takes.
- The four-state reset check sees a missing APB reset only in its netlist
  run; its other weaknesses are listed in `runs/xcheck_reset_faults.rst`.
- A lost reset of the estimator's end-marker and finalization registers
  is caught only by the four-state reset check's sector. The testbench and
  the sign-off tool's mutant runs start from zeros, where the finalization
  left at a reset ends inside any reset of the specified 80 ns.
- The DRC deck at the top runs on the windows that the sign-off tool draws,
  not the whole die. Three further draws of 231 windows each passed on
  release 1.3 (`runs/mutant_draws.rst`); their overlap was not counted.
- Cells are 190,277 in release 1.2 and 173,630 in release 1.3,
  against a plan of 122,000 (Design review, R17).

## Hand-off

`make handoff` builds the views for chip integration from the signed-off
databases into `build/handoff/`, reads each one back with a tool that did not
write it, and writes `build/handoff/MANIFEST.rst`.

| view | files |
|---|---|
| GDS | the top with both partitions merged, and each partition's own |
| LEF | the top's abstract, and the lane and estimator abstracts it was built with |
| Liberty | every level at SS, TT and FF, functional and shift mode |
| netlist | every level's final Verilog, SRAMs as the kit's macros |
| SPEF | every level, from the sign-off extraction |
| SDC | every level, mode and corner, self-contained, with the clock arrivals resolved to numbers |

The integration notes (`doc/integration.rst`) say what integration must
provide and may assume.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/sim/` the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the channel stimulus, the case generator and the range of each case's jitter records |
| `tests/` | generated cases, the model's tests, the four-state reset check, the SRAM model test, the scan shift simulation and the idle power check |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the OpenROAD stages of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions read by the sign-off tool |
| `doc/` | specification, interface, floorplan, partitions, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks, the hand-off, the clock tree and channel reports, and the layout picture |

## Building and testing

The project needs the machine's EDA tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.
Only a SIGNOFF PASS verdict of `signoff run` counts as signed off.

| command | what it does |
|---|---|
| `make -j3 ci` | the test command that CI runs: model tests, SRAM model test, four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` on the top, the lane through placement with its early sign-off and floorplan check, and early sign-off of the estimator and the top on their netlists (the top's with the partitions as black boxes); 8.3 minutes (496 s) in a clean clone with an empty HOME at commit `209564f` |
| `make` | every level from synthesis to GDS, with the partitions' views |
| `make -j3 signoff` | everything from a clean checkout to GDS, `signoff run --record` on every level (the partitions while the top is built, the top after them) and the project's own checks; 1 h 53 min in the third clean run, 2 h 5 min in the fourth with the release runs beside it, 1 h 55 min in the fifth, 1 h 39 min in the sixth with the release runs beside it |
| `make handoff` | the hand-off views, read back |
| `make lane-gds`, `make est-gds`, `make top-gds` | one level to GDS (stages: synth, floorplan, pdn, scan, place, cts, grt, route, final, gds; the top's final stage is its ECO, after `make top-align` has measured its far-load branches) |
| `make lane-views`, `make est-views` | a partition's abstract and its Liberty at SS, TT and FF, one corner a session |
| `make lane-report`, `make est-report`, `make top-report` | the routed level's timing in both modes at SS and FF |
| `make flat-timing`, `make boundary-clocks` | both levels timed flat from every level's netlist and parasitics, and the clock at the partition boundaries |
| `make clock-tree` | the routed top's clock tree by branch and at each partition pin at SS and FF, and every clock net without registers by layer; fails on one with more than 10 um on M1 to M3 |
| `make cell-mix`, `make idle-power` | threshold mix, cell counts and utilization of the routed levels, and the idle power ratio |
| `make check-floorplan`, `make check-scan` | the floorplan and scan targets on each placed level, and a shift through every scan chain of the routed levels |
| `make top-picture` | the layout picture above |
| `make top-congestion-picture` | the congestion map of the top's global route before and after the channel's track budget (floorplan page) |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is not committed. A stage reruns only when the
content of its inputs or its command changes. Runs repeat exactly at a fixed
thread count: `THREADS` (default 4) up to the clock tree and `ROUTE_THREADS`
(default 7) from global routing on. The top's placement did not repeat
while it ran OpenROAD's mirroring pass (3,541 to 3,544 cells mirrored in five
runs from one scan database, which then gave different trees); the pass is
left out. Since then four runs of the top's placement and tree stage, and
two of every later top stage, gave identical databases, and the partitions'
databases of the second, third and fourth clean runs and of another
machine's run are identical too, as are the top's databases of the third
and fourth clean runs up to detailed route. `SIGNOFF_JOBS` sets the sign-off
command's cores and changes no layout.
