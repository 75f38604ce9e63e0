First clock tree in the partitions
==================================

``flow/common/cts.tcl`` (``make lane-cts est-cts``, four threads each) builds
each partition's tree from the output of its clock gate
(``u_clock_gate.u_icg``), with a ``BUFx12`` LVT root and ``BUFx8`` and
``BUFx12`` LVT buffers. Clock wires are estimated as M5. The stage then
sources the functional SDC again with ``::clock_tree_built`` set, so the port
budgets count from the mean arrival at the registers, propagates the clock,
repairs setup and then hold with a 10 ps margin, and legalizes. Both runs
passed ``check_placement`` and wrote ``5_cts.odb``. All figures are at SS
with placement parasitics, and the SRAM arcs rest on the kit's typical-only
view, so they are estimates.

SRAM clock pins
---------------

The lane's five SRAM clock pins are disconnected before the tree is built and
connected afterwards below the root buffer. We chose this over
``insert_buffer -load_pins`` after the tree because the tree builder would
otherwise give the SRAMs a macro tree of its own, balanced apart from the
flops, and we want them clearly earlier than the flops that drive their
inputs.

In the first run the pins hung straight on the root buffer's net
(``clknet_0_gated_clk``). The SRAM pins (25 fF each) and the wire to all five
macros put 193 ps on that net, so the SRAM clock arrived at about the flops'
mean instead of ahead of it, and the write data still needed hold buffers::

    52.3  173.8 ^ clkbuf_0_gated_clk/Y (BUFx12_ASAP7_75t_L)
   193.1  366.9 ^ u_sample_store.u_sample_ram0.u_macro/clk (fakeram_256x128)
   ...
    8.9   slack (MET)     (hold, ram_write_data[100] to u_sample_ram0)

    clock arrival 403.5 ps at u_decision_store.u_decision_ram0.u_macro/clk
    clock arrival 226.5 ps at u_decision_store.u_decision_ram1.u_macro/clk
    mean clock arrival at the flops 353.6 ps

Each SRAM now gets its own ``BUFx12`` (``sram_clock_buffer_0`` to ``_4``) next
to its clock pin, fed from the root buffer's net. A first try with
``insert_buffer`` stopped at ``[ERROR EST-0104] inconsistent parasitics
state``, so the buffers are created with odb calls. The recorded run also turns
off the tree builder's dummy loads (398 in the lane, 261 in the estimator),
which served only its balancing. Result::

    mean clock arrival at the flops 319.5 ps
    clock arrival 242.0 ps at u_decision_store.u_decision_ram0.u_macro/clk
    clock arrival 220.5 ps at u_decision_store.u_decision_ram1.u_macro/clk
    clock arrival 235.9 ps at u_sample_store.u_sample_ram0.u_macro/clk
    clock arrival 235.4 ps at u_sample_store.u_sample_ram1.u_macro/clk
    clock arrival 240.1 ps at u_sample_store.u_sample_ram2.u_macro/clk

The SRAMs are clocked 78 to 99 ps ahead of the flops' mean. Hold repair in the
lane fell from 82 to 12 buffers (the dummy loads changed in the same step, so
the two causes were not measured apart), and none of the three worst hold paths now
ends at an SRAM. The lane's reported skew (148 ps setup, 161 ps in
``report_clock_latency``) is this intended offset between an SRAM and a flop.

Results
-------

Insertion delay is the mean arrival at the flops from the ``clk`` port,
including the port's driving cell and the clock gate. The flop spread is the
smallest and largest arrival at the flops, midway between early and late,
measured on ``5_cts.odb`` in a separate session.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, SRAMs on the root net
     - lane, recorded run
     - estimator, recorded run
   * - setup WNS / TNS (ps)
     - -0.6 / -0.6
     - 0.3 / 0
     - 2.0 / 0
   * - hold WNS / TNS (ps)
     - 8.9 / 0
     - 9.1 / 0
     - 9.6 / 0
   * - hold buffers
     - 82
     - 12
     - 38
   * - clock buffers (levels)
     - 476 (5)
     - 476 (5)
     - 333 (4)
   * - insertion delay (ps)
     - 353.6
     - 319.5
     - 189.0
   * - flop arrival spread (ps)
     - not measured
     - 305.4 to 331.2
     - 183.5 to 195.2
   * - cells, area (um2)
     - 38,903, 5,324.2
     - 38,437, 5,283.2
     - 22,538, 3,332.5
   * - wall time
     - 1 min 4 s
     - 1 min 6 s
     - 50 s

The lane's worst setup path is still the branch metric
(``table_entry[368]`` to ``u_branch_metric.product_low[191]``, 0.3 ps),
followed by the add-compare-select (``u_acs.path_metric[122]`` to
``u_acs.survivor[253]``, 1.8 ps). The worst hold paths in both partitions
start at input ports (``bc_data[5]`` in the lane, ``cfg_data[17]`` in the
estimator), whose 20 ps minimum input delay now counts from the mean arrival.
The estimator's 38 hold buffers are at such inputs. Every flop in both
partitions lies within 15 ps of the mean, inside the 30 ps that sign-off
allows at port registers.

Hold at FF
----------

The stage loads SS only. We read ``5_cts.odb`` once more in a separate
session with the FF libraries, the same SDC and placement parasitics. The
estimator's worst hold slack was 3.1 ps. The lane had one violating endpoint,
and no SRAM input was among them::

    u_sample_store.current_word[71]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  210.3  209.0   -1.3 (VIOLATED)

So on this placement the SRAM inputs' 50 ps hold costs no buffer at either
corner. That session also warned that an RVT FF library was read twice
(``STA-1140``), since ``read_kit_libs FF`` matches two files.

Not checked
-----------

The stage repairs hold at SS only, so the lane's 1.3 ps at FF stays open
until repair covers both corners. ``report_check_types`` listed no slew, load
or fanout violation in either partition. No ``signoff run`` was made on
``5_cts.odb``, the tree is not routed, and the partition views are still
written from ``4_place.odb``, so the top does not see these insertion delays.
