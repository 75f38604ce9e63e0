Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each row below is a case
raised against the plan as first written, with the fix that the design now carries
and the run that covers it. R1 to R12 come from that review, R13 to
R16 were found later by reading the plan, and R17 came from the first
placement. A change to the architecture is
reviewed the same way and adds its rows here.

A high severity means a wrong result, a hang or a check that passes a failing
block. Medium means a failure in a legal but less common case, or a large cost
in area or timing, and low means a wrong margin. A severity of none marks a
case that was judged not to be a fault. Bench runs are named by their
plusargs (``test=workload``). Every bench run that completes a sector checks
each decision and table beat against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lane window runs 256 samples past the last central sample (10,495
       of 10,751 on a full sector). Holding the new table for that tail makes
       the turnaround about 324 cycles against the limit of 256, and not
       holding it lets the broadcast change the table during a pass.
     - high
     - The trellis stops at ``N_END = Q + 256 + D + S`` because later samples
       cannot change a central decision. A lane takes broadcast writes only
       while it is not running a pass (Specification, sections Sector and pass
       and Pass turnaround).
     - ``test=workload`` (``TURN_CYCLES`` and the goal
       ``bench_turnaround_cycles``, at most 256), and the model check of every
       sector run.
   * - R2
     - The plan gave 5,248 beats for a full sector, but
       ``(40,960 + 512) / 8`` is 5,184. An intake built to the plan waits
       forever for 64 beats.
     - medium
     - The intake takes exactly ``(L + 512) / 8`` beats and then holds
       ``smp_ready`` low (Interface, section Sector operation).
     - ``test=workload`` streams 5,184 beats. Every run fails if
       ``smp_ready`` is high outside the intake.
   * - R3
     - At ``L = 1,024`` the lane windows are beats 0 to 95, 32 to 127, 64 to
       159 and 96 to 191, so beats 64 to 127 belong to three lanes. An intake
       that writes two lanes at most leaves words of the previous sector in
       the third.
     - medium
     - Each lane's write enable is decoded from its own window bounds, and a
       beat goes to every lane whose window holds it (Specification, section
       Sector and pass).
     - ``test=two_sectors`` (a 1,024-bit sector after a full sector of other
       data).
   * - R4
     - With sample pins at the far ends of lanes 1 and 3 and decision pins at
       the far ends of lanes 0 and 2, about 220 wires of 300 to 380 um run in
       the 12 um mid channel with no room for repeaters. On M4, 350 um is
       about 470 ps of RC, beyond the slew limit, and the channel has 187 M6
       tracks.
     - medium
     - Every lane pin sits at the lane's inner corner. The intake and the
       decision output register their buses in their edge strips and again in
       the control block, and the mid channel holds rows for repeaters only
       (Specification, section Top, and the floorplan).
     - The channel's track budget is in the floorplan page, section Routing:
       475 and 513 wires cross the two cuts at the centre column against
       680 free horizontal tracks. With a tenth of M4 to M7 held back in the
       channel's place of a quarter, the top's global route converged with
       no overflow, and detailed routing ended with no violation (run record
       "Top clock tree and mid channel"). Its sign-off found no pin over the
       slew limit at SS.
   * - R5
     - A class with no record kept its value from the sector before, so the
       same sector gave different tables after a reset or after another
       sector. APB writes during finalization could mix two tables, and
       lowering ``L`` during intake left the beat counter past its end.
     - medium
     - A start copies the sector settings and the initial table into working
       registers and clears every class. APB writes during a sector take
       effect at the next start (Interface, section Requests that meet).
     - ``test=two_sectors`` (settings and table rewritten during the first
       sector, the second compared with the model run from reset).
   * - R6
     - After an odd number of bridge accesses both toggles hold 1. A core
       reset alone clears the acknowledge toggle, so the core replays the last
       write (restarting the pass that the reset ended) and the next APB
       access completes without being run. An access during a core reset has
       no flag to answer with ``apb_pslverr``. An APB reset alone is the
       mirror case.
     - high
     - Both bridge halves are reset by both resets, the other domain's through
       a synchronizer of its own. A synchronized core-in-reset flag answers
       with ``apb_pslverr`` at once. Each reset is held low for at least 80 ns,
       which covers three periods of the slower clock and one handshake round trip
       (Interface, section Resets).
     - ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both``, each
       sweeping its reset across a bridge access one ``clk`` period at a time
       at the minimum length, then an access right after the release.
   * - R7
     - A lane whose central region decides no transition (an erased stretch,
       or a bad table) sends no record and so no end marker, and the estimator
       waits forever.
     - high
     - Every lane sends ``rec_last`` in every pass at a fixed latency, with or
       without a record (Specification, section Sector and pass).
     - ``test=const_lane`` (lane 2's window at one constant level).
   * - R8
     - With ``tbl_ready`` held low, firmware can start the next sector, whose
       final broadcast overwrites the table not yet delivered.
     - medium
     - A sector ends only when both output streams have sent their last beat,
       and a start while busy is refused with ``ERROR.START_BUSY`` (Interface,
       section Requests that meet).
     - ``test=backpressure`` (``tbl_ready`` held low past the last decision
       beat, with a start attempted meanwhile).
   * - R9
     - The kit's models of ``fakeram_256x128`` and ``fakeram_256x64`` write the
       new data ORed with the old word into memory that starts unknown.
       Sample reads return X, and pass 2's decisions are ORed into pass 0's.
     - high
     - The project's own models of both macros follow the LEF pins. A write
       replaces the word, and read data is unknown after a cycle with
       ``ce_in`` low (Specification, section Memories). They are named as the
       macro models at every level.
     - Every bench run, with ``test=workload`` rewriting each decision memory
       over its three passes, and ``tests/sram`` (in ``make ci``), which writes
       all ones to a word of each model, then a word with fewer ones, and
       reads back the second. With the kit's models in place of ours it fails
       there (``write_replaces_word``, 12 mismatches in each model).
   * - R10
     - SRAM input hold is 50 ps (55 ps with the 10% derate for a typical-only
       view) plus 8 ps of uncertainty, against about 30 ps of flip-flop
       clock-to-output at FF. Several hundred inputs in each lane would need
       padding, some 6,000 to 11,000 hold buffers in all.
     - medium
     - The SRAM clock pins are taken from an earlier point of the lane's clock
       tree than the flip-flops that drive them, since setup into the SRAMs
       has ample slack. The three sample banks share one write data bus.
     - Hold buffer count of the routed lane. The lane needed 12 hold buffers
       in its tree stage and 63 after global route (run record "First routed
       partitions", repeated by the clean rebuild at commit ``fa2b5bf``).
   * - R11
     - The outline used the Liberty area of the SRAMs (5,504 um2 a lane)
       rather than the LEF area (5,618 um2), which put a 150 x 99 um lane at
       54.9% instead of 54%.
     - low
     - The outline is derived from the LEF sizes, 16.72 x 84 um and
       16.72 x 42 um.
     - The floorplan check (``make check-floorplan``, and in CI for the
       lane) computes utilization from the placed design. It found 52.9% in
       the lane and 55.2% in the estimator, within 3 points of 54% and 58%
       (placed databases of the clean rebuild at commit ``fa2b5bf``).
   * - R12
     - The ``cells`` settings of 46,000, 40,000 and 20,000 are twice each
       level's estimate, and the size check allows 1.5 times the setting, so
       a design far beyond its estimate passes.
     - none
     - No change. The setting is twice the estimate on purpose, because
       synthesis options alone move the count by half, and it only has to
       catch a runaway. ``NUM_CLASSES``, chosen from the placed count
       (Specification, section Levels), brings the size as near the planned
       122,000 cells as its range allows, and the run table records the
       cell counts of each run.
     - Cell counts in the run table. The routed levels count lane 38,529,
       estimator 22,606 and top 15,997 cells, each under its setting (second
       routed top, ``make cell-mix``).
   * - R13
     - After an odd number of accesses the core half's last synchronizer
       stage and its edge-detect flop both hold 1. If the synchronized APB
       reset asserts just before a ``clk`` edge and drives their synchronous
       resets, one flop can clear an edge before the other. That looks like a
       request for one cycle and repeats the last write in the running core.
     - high
     - The other domain's reset is synchronized on assertion and on release.
       The receiving half masks its strobe while that reset is asserted, and
       the sending half holds its toggle, address and data until the
       receiving half is in reset (Specification, section Clocks, resets and
       modes).
     - ``test=reset_apb`` sweeps the APB reset across every ``clk`` cycle of
       an access and checks that a write lands once or not at all and that no
       other register changes.
   * - R14
     - The partition abstracts carry no power, yet they hold the 20 SRAMs
       (4 x (3 x 4 + 2 x 2.5) = 68 mW) and about 112,000 cells. The top's drop
       analysis alone then passes its 2.25% while the drop of the whole block
       can exceed 3%.
     - high
     - The top's drop analysis loads each partition's M6 supply pins with that
       partition's full sustained power (its SRAMs at 4 mW and 2.5 mW plus its
       measured cell power) and fails if a partition has no load.
     - Static IR drop of the routed top in its sign-off (clean run at
       commit ``d1b9dc8``). The sign-off's power step loads each lane
       instance with the 43.69 mW and the estimator with the 6.34 mW of its
       own sign-off run, so the drop analysis carries 183 mW in all. It
       lumps a partition's load at one node inside the outline rather than
       spreading it over the M6 supply pins, so the drop there is an
       estimate. The worst drop is 11.5 mV (1.65% of 0.7 V) on each rail, at
       ``u_lane1``, within the top's 2.25%. With the lane's own 0.27%
       (1.9 mV) the levels add to 1.92% per rail, within 3%. The sign-off
       runs the partitions first in ``make signoff``, since a top judged
       before them would load them with nothing.
   * - R15
     - With the statistics cleared only at a start, a class that has records
       in pass 0 and none in pass 1 keeps pass 0's jitter in the final table.
     - medium
     - Sums and counts are cleared after every finalization, so each table
       comes from one pass, and a class with no record in that pass
       contributes 0 (Specification, section Sector and pass).
     - The reference model builds each table from one pass's records.
       ``test=workload`` (three passes) and ``test=early`` (up to 15) are
       compared with it.
   * - R16
     - After a core reset in mid-stream the neighbours lose step. The
       front-end buffer keeps offering beats of the old sector, and a decoder
       that counts beats is misaligned.
     - medium
     - ``smp_first``, ``dec_first`` and ``tbl_first`` mark beat 0 of each
       stream. After a start the intake discards beats until ``smp_first``,
       and the receivers restart their counts on ``dec_first`` and
       ``tbl_first`` (Interface, sections Sector operation and Resets).
     - ``test=reset_core`` and ``test=reset_both`` (a core reset during
       intake, passes or output, then a sector restarted behind one to five
       stale beats).
   * - R17
     - The first placement counted about 38,000 cells in each lane and
       31,000 in the estimator at 16 classes, so the block comes to about
       186,000 placed cells at 8 classes against the planned 122,000. The
       sixteen branch metrics each need a 16 x 12 multiply in every cycle,
       which the plan's lane estimate of 23,000 cells did not allow for.
     - medium
     - ``NUM_CLASSES`` is set to 8, the value within 8 to 16 nearest to the
       plan. Each level stays under 1.5 times its locked ``cells`` ceiling.
       The lane and die outlines are derived from the synthesized areas
       (Floorplan and Partitions pages). No logic was removed to reach the
       plan's figure.
     - Partition synthesis and placement records in ``runs/``. As routed,
       the block counts 192,719 cells (second routed top, ``make cell-mix``).
   * - R18
     - An APB table may pair a high inverse variance with a high log
       variance. Two add-compare-select candidates then differ by up to the
       path metrics' spread plus one branch metric, 4 x 134,113 = 536,452,
       which a 20-bit modulo compare orders wrongly above 2**19, and a lane
       keeps the larger candidate (lane 0, window sample 267, state 7, with
       the table and samples of the bench case ``rail_table``).
     - high
     - Path metrics are 21 bits and compared at 2**20 (Specification,
       section Trellis). The reference model keeps exact path metrics beside
       the modulo ones and stops when a choice differs.
     - ``rail_table`` in ``test=stress`` and alone: it failed on five
       output beats with 20 bits and passes with 21. The model's tests hold
       it to the expected beats and to its stop at 20 bits.
