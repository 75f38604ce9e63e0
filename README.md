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

![The routed top: four lanes with five SRAMs each, the estimator at the centre south, the control block's cells above it, the west and east strips, and the repeaters in the mid channel between the lanes](doc/images/nre_top_layout.png)

The picture is drawn by `scripts/top_picture.py`
(`make top-picture`), from the fourth clean run's databases (commit `f85092e`).

## Status

Release 1.2 is signed off at every level. One `make -j3 signoff` from a
clean checkout with an empty build folder at commit `f85092e` (the fourth
clean run) rebuilt every level to GDS and gave **SIGNOFF PASS** for the lane
(27 checks passed), the estimator (26) and the top (30), each with
`--record`, and every one of the project's own checks passed in the same
run: flat timing, boundary clocks, the top's clock tree by branch and by
layer, idle power, cell mix, scan shift through every chain and the
four-state reset check. The command ended after 2 h 5 min (7,477 s) with no error,
every step's status file at 0, and `signoff/pending` is empty. What is
still open is listed below. The DRC deck at the top ran on 231 of the die's
1,152 windows, as the sign-off tool draws them.

**Release 1.2** is commit `f85092e`. Its release runs (`signoff run
--release`) passed on the fourth clean run's databases: lane 28 checks,
estimator 27, top 31 (`runs/release_1.2.rst`), and `make handoff` passed on
the same databases. **Release 1.1** is commit `d90e70c`
(`runs/release_1.1.rst`) and **release 1.0** is commit `b74ab56`
(`runs/release_1.0.rst`). The repository holds no release tags; each
release is named by its commit.

Main has moved on from release 1.2 towards release 1.3, which is not yet
built from a clean checkout or released. The partitions are now mapped to the
clock period instead of for the least delay (`flow/synth/synth.tcl`,
`runs/partition_area.rst`), and their height is 109.08 um, from which the
die is derived again at 465.48 x 232.74 um (108,336 um2; `doc/floorplan.rst`).
The top's hold repairs now run with its fences lifted, so that the repair's
own legalization can no longer fail inside a strip (`runs/top_hold_fences.rst`).
On a development build of `d66bc8c` the lane signed off (**SIGNOFF PASS**,
27 checks) with 34,855 placed cells (38,529 in release 1.2), 4,873.1 um2 of
standard cells (5,292.2) and 43.1 mW on the workload (43.7), at setup
+21.0 ps and hold +5.9 ps. The estimator signed off with 26 checks, 19,427
cells (22,606), 3,022.9 um2 (3,338.6) and 6.0 mW (6.3), at +14.5 and
+9.1 ps. The top of that build did not sign off: 32 pins over the slew
limit on wires across lane 1, and the idle-power check could not read its
activity dumps (both listed below). The RTL is unchanged. The table below is
still release 1.2's.

Since release 1.1 the top's final stage lines up the strips' far-load clock
branches on the routed top's extracted parasitics before its ECO
(`flow/nre_top/align.tcl`, five clock delay buffers), which took the top's
port skew from 27.4 to 15.8 ps (10.2 ps at SS) against the limit of 55.6 ps
(`runs/top_port_skew.rst`), and the flow's synthesis make runs serially,
since under the project's `-j3` it had started yosys twice at once for one
level. Every partition database, netlist and view of the fourth clean run,
and the top's databases up to detailed route, are byte for byte those of
the third clean run; the top's alignment files, final database and final
netlist are byte for byte those of the development run of
`runs/top_port_skew.rst`. Their SPEF files differ only in the date line.

The top's clock tree and mid channel were rebuilt at their causes
(`runs/top_clock_channel.rst`): the clock gates' branches spread by tens of
ps instead of 106.7 ps, and the global route converges with no overflow
where it left 2,930 crossings (the congestion map before and after is in the
floorplan page). The top's hold buffers then fell from 2,893 to 672
(`runs/top_hold_buffers.rst`), and to 516 once every clock branch stayed on
the clock layers (`runs/top_clock_branches.rst`). Every clock net that
drives no register now has a non-default rule, which the global router
assigns layers to first, and a trunk can no longer fall to M2 where the
lanes' buses fill the clock layers. A clean checkout had stopped at global
route on such a trunk. The lanes' clock pins each hang on a buffer of their
own and are clocked within 3.1 ps of each other at SS and at FF.

**RTL freeze:** the RTL and testbench were frozen at commit `0e45403`. A
later RTL change needs a reason from a report, a review or a failing test,
written in its commit. There has been one: `d63cfb7` arms the lane's two
assertions only after the first reset, because they fired in gate-level
simulation before the lane's registered reset had acted. It is
simulation-only, and the synthesized netlist did not change.

Figures come from the fourth clean run at commit `f85092e`, unless a row
names another run. Sign-off figures are recorded in `runs/signoff.csv`.
Records: `runs/partition_area.rst` (cells by unit, the mapping and the
new outline), `runs/top_hold_fences.rst`, `runs/release_1.2.rst`, `runs/top_port_skew.rst` (the far-load
branches aligned in the ECO), `runs/release_1.1.rst`, `runs/top_clock_branches.rst` (the top's
clock branches on the clock layers), `runs/top_hold_buffers.rst` (the top's hold buffers),
`runs/top_clock_channel.rst` (the top's clock tree and mid channel),
`runs/xcheck_reset_faults.rst`,
`runs/top_route_second.rst`, `runs/mutants_second.rst`.

| target | limit | measured | run |
|---|---|---|---|
| longest pass, full sector | 11,000 cycles | 10,550 | bench `test=workload` |
| pass turnaround | 256 cycles | 76 | bench `test=workload` |
| bench on the RTL | every run passes | 12 of 12 | `signoff run`, every level |
| coverage, lines and branches | 90% | 99.8% and 99.7% | `signoff run --only coverage` on the top (in CI) |
| mutants, all / control | 26 of 30 / 14 of 20 | lane 26 / 19, estimator 28 / 17, top 29 / 18 | `signoff run`, every level; the top's in `make ci` |
| lane sign-off | PASS | PASS (27 passed); release run PASS (28) | fourth clean run; release 1.2 |
| estimator sign-off | PASS | PASS (26 passed); release run PASS (27) | fourth clean run; release 1.2 |
| top sign-off | PASS | PASS (30 passed, `rebuilt` included); release run PASS (31) | fourth clean run; release 1.2 |
| lane setup / hold, worst mode and corner | 0 | +17.0 ps / +5.9 ps | lane sign-off |
| estimator setup / hold | 0 | +25.6 ps / +5.8 ps | estimator sign-off |
| top setup / hold, own registers, partitions by their views | 0 | setup +56.4 ps (`dec_valid` at SS), hold +12.0 ps (FF), both modes at SS, TT and FF | top sign-off |
| top port skew, clk | 55.6 ps | 15.8 ps: 10.2 ps at SS, 13.5 ps at TT, 15.8 ps at FF (`u_tbl_port`, late); release 1.1 27.4 ps at SS (`u_intake_west`, early) | top sign-off |
| slew | 320 ps | worst 308.1 ps at SS (`_12219_/Y`), no pin over | top sign-off |
| core clock, flat across both levels | met | SS setup +17.0 ps, hold +24.8 ps; FF setup +256.9 ps, hold +5.9 ps (inside a lane) | `make flat-timing` |
| shift mode, flat | met | setup +821.9 ps, hold +12.6 ps (FF) | `make flat-timing` |
| clock at partition boundaries | reported | at SS the lanes' registers 15.3 to 18.5 ps and the estimator's 0.9 ps before the top's mean of 400.9 ps; at FF -0.3 to +4.6 ps from the mean of 240.7 ps | `make boundary-clocks` |
| top clock-gate branch spread, SS | a few tens of ps | 44.6 ps at the tree stage, 22.9 ps routed (42.3 ps in release 1.1) | `make clock-tree` |
| lanes' clock pins, routed | within 5 ps | 151.5 to 154.6 ps at SS, 96.2 to 99.3 ps at FF (3.1 ps apart) | `make clock-tree` |
| clock nets without registers on M1 to M3 | at most 10 um each | 4.1 um at most, 0 of 168 over | `make clock-tree` |
| top hold buffers | most of the 2,893 of the second routed top gone | 159 in the tree stage, 319 at global route, 38 in the ECO (516), and 5 clock delay buffers of the alignment | tree stage, global route and ECO logs |
| top global route overflow | 0 | 0 | `make top-grt` |
| routing | no violation | 0 at every level | detailed route, `signoff run` routing |
| DRC, LVS | clean | clean at every level (top: 231 of 1,152 windows drawn; 95,190 markers in the 20 rules that stock blocks break too, not judged by the tool) | sign-off runs |
| static IR drop | 0.75% in a partition, 2.25% at the top, 3% added | lane 0.27%, estimator 0.22%, top 1.65% with each partition loaded with its own run's power; lane and top add to 1.92% | sign-off runs |
| workload power, typical | reported | lane 43.7 mW, estimator 6.3 mW, whole block 182.7 mW | sign-off runs |
| SLVT share | at most 32% per level and whole | lane 17.2%, estimator 6.3%, top 17.8%, whole 15.9% | `make cell-mix` |
| cells | about 122,000 | 190,277 (lane 38,529 x 4, estimator 22,606, top 13,555), taps and fillers left out | `make cell-mix` |
| scan shift through every chain | every chain | lane 4, estimator 4, top 9 (through the partitions): PASS | `make check-scan` |
| idle standard-cell power | at most 15% of the workload's | 2.10% (1.44 mW against 68.63 mW, every pin annotated) | `make idle-power` |
| four-state reset check | no control output unknown, every reset register known | PASS on the RTL and on a netlist of 608 registers; fails on `+skip_apb_reset` and `+skip_core_reset` | `bash tests/xcheck/run.sh` |
| die, 2:1 | 2:1, at most 114,500 um2 | 478.44 x 239.22 um (114,451 um2) | `make top-floorplan` |

`NUM_CLASSES` is 8: the first placement gave about 38,000 cells a lane, so the
block is well above the planned 122,000 cells even at the smallest setting
(Design review, R17). Slacks that touch an SRAM rest on the kit's
typical-only SRAM view with 10% derates, so they are estimates, and so is the
SRAMs' share of the power and IR drop.

## Open items

- The tree stage still lines up the far-load branches on an estimate that
  reads their long lines 13 to 24 ps too slow; the ECO corrects them in
  steps of one delay buffer (about 22 ps at SS and 13 ps at FF), so a
  branch can stay up to half a step from the mean. The worst port register
  is now `u_tbl_port` at FF, 15.8 ps after the mean, where the worst at FF
  was 10.5 ps in release 1.1 (`runs/top_port_skew.rst`).
- The east lanes' clock pins are still about 3 ps later than the west
  ones, from the unequal routes of the partition tap's net.
- The top's global route repairs hold on its own parasitics and leaves
  38 misses to the ECO on the extracted ones.
- Release 1.3 is not built: the outline and mapping above need one clean
  `make -j3 signoff`, release runs, a renewed top abstract and slow model
  (the `rebuilt` check), and the pin plan, budgets and integration notes
  regenerated from that run.
- On the development build the top's `electrical` check failed: 32 pins over
  320 ps at SS, worst `wire1159/A` at 708.9 ps. Repeaters of the output
  lines from the control block to the mid channel stand in the die's top
  rows, so one drives 178 um across the top of lane 1 and back
  (`runs/partition_area.rst`).
- On the same build the idle-power check could not run: OpenSTA's
  `read_vcd` stopped with `Error: stoll` on both activity dumps. The cause
  is not found.
- The lane places 34,855 cells against an aim of 30,000. Mapping settings,
  two branch-metric restructures and the mapping that was kept were tried;
  the branch metrics still hold about 1,213 cells a pattern against a hand
  count of about 950 (`runs/partition_area.rst`). A branch metric with one
  product was not proven equal to the release unit (the SAT proof did not
  finish) and is not in the design.
- A top hold repair with thousands of misses no longer fails in
  legalization (a stress run placed 20,195 hold buffers), but at the flow's
  settings it stops at the resizer's default limit on inserted buffers
  (RSZ-0060) near 4,000 of them (`runs/top_hold_fences.rst`).
- Margins are thin: flat hold is 5.9 ps at FF inside a lane, and the
  partitions' own hold is 5.8 to 5.9 ps.
- Mutant survivors that only a bench at a partition's own ports could reach,
  and logic that no reachable state exercises, are listed in
  `runs/mutants_second.rst`. The bench has twelve runs, the most the
  sign-off tool takes.
- The four-state reset check sees a missing APB reset only in its netlist
  run; its other weaknesses are listed in `runs/xcheck_reset_faults.rst`.
- The DRC deck at the top runs on the windows that the sign-off tool draws,
  not the whole die.
- Cells are 190,277 in release 1.2 and 172,913 on the development build,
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
| `model/` | the bit-exact reference model, the channel stimulus and the case generator |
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
| `make -j3 ci` | the test command that CI runs: model tests, SRAM model test, four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` on the top, the lane through placement with its early sign-off and floorplan check, and early sign-off of the estimator and the top on their netlists (the top's with the partitions as black boxes); 8.3 minutes (495 s) in a clean clone with an empty HOME |
| `make` | every level from synthesis to GDS, with the partitions' views |
| `make -j3 signoff` | everything from a clean checkout to GDS, `signoff run --record` on every level (the partitions while the top is built, the top after them) and the project's own checks; 1 h 53 min in the third clean run, 2 h 5 min in the fourth with the release runs beside it |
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
