Top hold repair inside the fences
=================================

Every synthesized cell of the top is fenced in an exclusive region (the west
strip, the east strip and the control block), and the flow gives each new
cell to the fence that it stands in (``assign_to_fences``) before it
legalizes. A clean checkout stopped at the top's global route when the hold
repair legalized its own buffers before the flow could do that. OpenDP admits
no cell of another group inside an exclusive region, so four buffers deep in
the east strip had no site within the legalizer's reach
(``runs/top_clock_branches.rst``)::

    [INFO DPL-0035]  hold1096 hold1089 hold1097 hold1095
    [ERROR DPL-0036] Detailed placement failed.

A probe showed the cause on release 1.2's tree-stage database: a buffer put
in the middle of the east strip and legalized went to x = 453.8 um, just west
of the fence, whether the region was exclusive or inclusive. With the group
taken off its region (``dbRegion::removeGroup``) the same buffer stayed where
it was, and once the group was back on its region and the buffer added to it,
``check_placement`` passed.

The fix
-------

``lift_fences`` and ``restore_fences`` (``flow/nre_top/config.tcl``) take the
top's groups off their regions for the length of each hold repair: in the tree
stage, at global route and in the ECO. The repair may then legalize anywhere,
and the incremental route after it gives every new cell to the fence it stands
in and legalizes again with the fences in force. Partitions have no fences,
so their stages run as before.

A run with many hold buffers
----------------------------

Both runs below start from release 1.2's tree-stage database (fourth clean
run) and run a copy of the global-route script (``flow/common/grt.tcl``)
with the hold margin raised from 10 to 80 ps, which makes 6,580 endpoints
miss. The copies were made outside the repository, and the margin is all
they change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 flow
     - fences lifted
   * - hold endpoints to repair
     - 6,580
     - 6,580
   * - the repair's own legalization
     - failed on 4,109 buffers (DPL-0034, then a DPL-0035 line for each)
     - no failure
   * - end of the repair
     - none: still legalizing 80 minutes later, stopped by hand
     - 3,992 hold buffers, then the resizer's buffer limit (RSZ-0060)

The release 1.2 flow's log::

    [INFO RSZ-0046] Found 6580 endpoints with hold violations.
    [INFO DPL-0034] Detailed placement failed on the following 4109 instances:
    [INFO DPL-0035]  hold7609
    ...

With the fences lifted::

    [INFO RSZ-0046] Found 6580 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3992 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

So the fix takes away the legalization failure, but a run with this many
misses now stops at the resizer's own limit on inserted buffers, which the
flow leaves at its default. A third run with that limit raised
(``-max_buffer_percent 100``) went to the end of the stage from the same
database. It inserted 20,195 hold buffers, the incremental route gave them to
their fences, and the stage's ``check_placement`` passed, so the stage ended
with status 0 and no legalization failure. With an 80 ps hold margin it left
setup at -82.6 ps and 79% utilization, which is the price of the stress
margin, not of the fix. With a
hold margin of 40 ps (5,542 endpoints) both flows inserted 3,990 buffers and
stopped at the same limit, without a legalization failure in either.

At the normal margin, the development run of ``runs/partition_area.rst``
inserted 206, 374 and 390 hold buffers in the tree stage, at global route
and in the ECO, with release 1.2's top flow, before the fix.
