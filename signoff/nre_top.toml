# Top level
include = "signoff/nre_top.limits.toml"
design = "designs/nre_top.json"

# The flat top holds about 186,000 cells, so every tool gets four times its time-out
patience = 4

[vars]
views = "build"

[files]
synth = "build/synth/nre_top/1_synth.v"
odb = "build/nre_top/6_final.odb"
gds = "build/nre_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nre_top.shift.sdc"]

# Shift mode keeps the functional port budgets of the streams and APB
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tbl_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan ports: 40% of their chain's clock period to the tester on each side
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
load_ff = 5.0

# scan_en is free in shift mode. Its 300 ps at the port leaves 330 ps of the
# partitions' scan_en budget to the top's distribution.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Partitions, with the abstracts and timing views that their flows write
[[macro]]
name = "nre_lane"
lef = "$views/nre_lane/nre_lane.lef"
gds = "build/nre_lane/6_final.gds"
lib = { slow = "$views/nre_lane/nre_lane_SS.lib", typical = "$views/nre_lane/nre_lane_TT.lib", fast = "$views/nre_lane/nre_lane_FF.lib" }

[[macro]]
name = "nre_estimator"
lef = "$views/nre_estimator/nre_estimator.lef"
gds = "build/nre_estimator/6_final.gds"
lib = { slow = "$views/nre_estimator/nre_estimator_SS.lib", typical = "$views/nre_estimator/nre_estimator_TT.lib", fast = "$views/nre_estimator/nre_estimator_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

# Register bridge toggles and reset flags
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_toggle*"]
reason = "request toggle of the register bridge, APB to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.apb_half_reset*"]
reason = "the APB half's reset, which masks the core half's request strobe"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge_core.ack_toggle*"]
reason = "acknowledge toggle of the register bridge, core to APB"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_reset_sync.rst_n_sync*"]
reason = "the core's synchronized reset, which makes the APB half answer at once with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge_core.core_half_reset*"]
reason = "the core half's reset, which holds an APB access until the core half is out of reset"

# Data held beside the toggles
[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write*", "u_apb_slave.req_index*", "u_apb_slave.req_wdata*"]
reason = "held by the APB half while the request toggle crosses, and taken by the core half on the strobe from the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge_core.ack_rdata*"]
reason = "held by the core half beside the acknowledge toggle, and taken by the APB half once the synchronized toggle matches the request"

# Outside resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "asynchronous resets of the two domains, each entering through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's chains after synthesis, and the RTL ties scan_out[8] low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the two low address bits are not decoded, and every access is decoded from its setup phase, so apb_penable is not needed"

[[retimed]]
registers = ["u_intake.last_index[0]", "u_intake.last_index[1]", "u_intake.last_index[2]", "u_intake.last_index[3]", "u_intake.last_index[4]"]
reason = "the sequencer sets intake_beats in whole 32-beat units, so the low five bits of last_index are ones after every load, and synthesis replaces those registers with constants"

# The top's abstract and slow timing model, committed with their generator
# (make handoff-commit) and compared with the ones make handoff built
[[rebuilt]]
committed = "handoff/nre_top.lef"
built = "build/handoff/lef/nre_top.lef"

[[rebuilt]]
committed = "handoff/nre_top_SS.lib"
built = "build/handoff/lib/nre_top_SS.lib"
