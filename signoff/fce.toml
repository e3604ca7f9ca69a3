include = "signoff/fce.limits.toml"
design = "designs/fce.json"

[vars]
build = "build/fce"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_shift.sdc"]

# PORT BUDGETS
# The chain ports carry nothing in func. They keep half a core_clk period there, tighter than the shift budget, because
# the flow times func alone.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

# The functional ports keep their neighbours' budgets in shift.
[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CROSSINGS
# The clocks meet only in the register-port handshake. Each level crosses through a two-flop synchronizer, and each
# payload is held by its source until the other side has seen the level that qualifies it.
[[crossing]]
scheme = "synchroniser"
from = ["u_port_cfg.req_level_reg"]
reason = "request level from the cfg side, taken into core_clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level_reg"]
reason = "acknowledge level from the core, taken into cfg_clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_up_reg"]
reason = "core-up level, which shows the core's reset state, taken into cfg_clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port_cfg.req_write_reg", "u_port_cfg.req_addr[*]_reg", "u_port_cfg.req_wdata[*]_reg"]
reason = "request payload, loaded before the request level rises and held until the acknowledge is seen, so the core takes it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_err_reg", "u_regs.resp_rdata[*]_reg"]
reason = "response, loaded before the acknowledge level rises and held until the request falls, so the cfg side takes it only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n"]
reason = "each reset port is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "cfg_rst_n"]
reason = "with scan_mode high each reset port bypasses its synchronizer and drives its domain directly, and the tester holds both resets inactive through shift"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into eight chains after synthesis"
