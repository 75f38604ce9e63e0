Mutant and DRC draws on release 1.3
===================================

The sign-off tool draws 30 mutants (and 20 in control logic) and a share of
the DRC windows from a fixed seed, and ``--seed`` draws others. We ran three
further draws of each on the sixth clean run's build (release 1.3, commit
``76e3d50``), each with ``signoff run CONFIG --only drc --seed N`` or
``--only mutants --seed N`` and a folder of its own. Every DRC draw passed.
The mutant draws showed that the bench's kill rate is lower than the
release's default draw suggests: the top and the estimator missed the
tool's 85% on several of them.

DRC
---

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows drawn
     - result
     - markers in the rules that stock blocks break too
   * - top
     - 1, 2, 3
     - 231 of 1,152 each
     - PASS each
     - 95,270, 93,383, 94,492
   * - lane
     - 1, 2
     - 40 of 198 each
     - PASS each
     - 12,067, 11,406
   * - estimator
     - 1
     - 36 of 55
     - PASS
     - 12,060

The draws may overlap, and we did not count the windows that all of them
cover together. The whole die is still not checked in one run.

Mutants
-------

Caught of 30 (all) and of 20 (control), with the bench of release 1.3:

.. list-table::
   :header-rows: 1

   * - level
     - default draw (release 1.3)
     - seed 1
     - seed 2
     - seed 3
   * - top
     - 29 / 18
     - **24** / 19
     - **24** / 17
     - **25** / 19
   * - lane
     - 26 / 19
     - 26 / 18
     - 27 / 19
     - 26 / 17
   * - estimator
     - 28 / 17
     - **23** / 19
     - 26 / 15
     - **25** / 17

Bold marks a draw under 85% (26 of 30). Most of the estimator's survivors,
and two of the top's, sit in the upper bits of the estimator's squarers and
carry-save trees, and ``model/record_range.py`` shows why. Across every
case of release 1.3's bench the largest position estimate is 243 and the largest width
estimate 126 (case ``noisy``, lane 3, and ``null_ends``, lane 2), against a
range of -1,020 to 1,020 (Specification, Jitter solver). The squarers take
11-bit magnitudes, so their upper partial products never saw a one::

    case         lane  records  largest |pos|  bit pairs  largest |width|  bit pairs
    full            0    15687            116     28/66               45     20/66
    noisy           3      398            243     36/66               70     24/66
    null_ends       2      129            130     23/66              126     26/66

A new case, ``low_rail``, draws its samples evenly from -128 to 127 against
a table whose ideal values are -128 (newest bit 0) and -100 (newest bit 1).
The trellis can then never come close to the samples, so errors reach
255 LSB::

    low_rail        0      202            851     55/66              217     36/66
    low_rail        1      201            871     55/66              207     36/66

55 of 66 bit pairs is every pair that a position of at most 1,020 can set.
It runs in ``+test=stress``, before ``rail_table``, since the bench already
has the twelve runs that the tool takes. With one expected table entry
changed in a copy of its files, the stress run failed::

    fail run/test=stress: BENCH FAIL, after: ERROR at 20047.440 ns: case low_rail table beat 1 is 0x8000c254, expected 0x8000c255

The top's survivor in ``nre_top_sequencer.sv:233`` (``state == TABLE``
stuck at 0 in ``STATUS.RUNNING``) showed that the bench's poll of
``STATUS`` during a sector checked ``RUNNING`` only until it first saw it.
It now fails when ``RUNNING`` is clear while ``BUSY`` is set and ``OUTPUT``
is not, after the passes began (Interface, Registers). With that mutant
written into a copy of the RTL, five runs failed::

    fail run/test=workload: BENCH FAIL, after: ERROR at 19182.846 ns: STATUS.RUNNING clear in pass 0 before the output streams started

On the RTL as it is, every level's ``--only lock,design,bench,mutants,coverage``
passed with both changes, and the default draws are unchanged: top 29 / 18,
lane 26 / 19, estimator 28 / 17, with the same coverage.

The top's survivor in ``nre_lane_sample_store.sv:57`` (bit 12 of the
lanes' last feed index stuck at 0) needs a sector whose index has that bit
set. At 4, 16 and 160 units, the only lengths the cases used, it is 0. A
third case, ``mid_length``, runs a sector of 96 units with one pass in the
stress run, which now ends at 36 us of its 50 us limit. With one expected
decision bit changed in a copy of its files, the stress run failed::

    fail run/test=stress: BENCH FAIL, after: ERROR at 32663.956 ns: case mid_length decision beat 1 is 0x77ab5cbe59a4d110, expected 0x77ab5cbe59a4d111

Every level's ``--only lock,design,bench,mutants,coverage`` passed again with
all three changes, with the default draws and coverage unchanged.

The same draws with the three changes in the bench:

.. list-table::
   :header-rows: 1

   * - level
     - seed 1
     - seed 2
     - seed 3
   * - top
     - 27 / 19 (was 24)
     - **25** / 17 (was 24)
     - **25** / 19
   * - lane
     - 26 / 18
     - 27 / 19
     - 26 / 17
   * - estimator
     - **25** / 19 (was 23)
     - 27 / 15 (was 26)
     - **25** / 17

The new case caught the squarer survivors of the position trees (estimator
seed 1, survivors 5 and 19; top seed 1, survivor 3; top seed 2, survivor
17), the new check the top's ``STATUS.RUNNING`` survivor (seed 1) and
``mid_length`` the feed index (seed 1). Four of the nine draws still
miss 85%.

What survives
-------------

The survivors left in these draws fall into four groups.

- **Width estimates above 255 and sums above 2**27.** No case gives a
  width estimate above 217. It would need errors of opposite sign near
  255 LSB within one transition, and the trellis always takes the nearer
  ideal value where the table's ideals span both rails. A table with
  ``invvar`` 0, whose ``logvar`` alone steers the trellis, was tried in the
  model: its streamed decisions stayed at 0 whatever cycle ``logvar``
  favoured. The cycle's phases are equally cheap, so the survivors never
  merge and state 0's survivor is the same at every step. With ``invvar``
  of 1 or 4, so that the samples pick a phase, pass 0 still gave no record,
  and we did not follow it further. The classes' 36-bit sums
  pass 2**27 only in a long sector of large errors. Survivors: estimator
  ``nre_estimator_class.sv:58`` (bit 19 of a width square),
  ``nre_estimator_compress.sv:47`` (width trees), ``nre_estimator_class.sv:42``
  (bit 28 of a class total), ``nre_estimator_class.sv:55``.
- **Clock gates held open.** ``test_enable`` or the enable stuck at 1, or
  the gate's clock inverted. A gate held open changes only power. An
  inverted gate clock moves a partition's registers to the falling edge,
  which a zero-delay bench does not see.
- **Reset and status corners.** A core reset of the decoder port's data
  register while ``dec_valid`` is low (``nre_top_skid.sv:45``), the bridge's
  read data during a core reset (``nre_top_apb_bridge_core.sv:70``), the
  APB half's hold during its own reset (``nre_top_apb_slave.sv:88``), and
  the estimator's clear and drain counters (``nre_estimator.sv:119``,
  ``:186``, ``:204``).
- **Lane details.** A branch metric's square bit
  (``nre_lane_branch_metric.sv:83``), the sample store's pending start
  (``nre_lane_sample_store.sv:181``, ``:183``), a record class bit and the
  end of the best-state scan.

We have not traced, mutant by mutant, why the bench misses the last three
groups, and wrote no further test for them.

Not run: any draw on a gate-level netlist.
