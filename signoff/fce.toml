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
reason = "request payload, loaded at the cfg_clk edge that raises the request level and held until the acknowledge is seen; the one-period max delay lets it settle before the two-flop synchronizer passes the level, so the core takes it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_err_reg", "u_regs.resp_rdata[*]_reg"]
reason = "response, loaded at the core_clk edge that raises the acknowledge level and held until the request falls; the one-period max delay lets it settle before the two-flop synchronizer passes the level, so the cfg side takes it only after its synchronized acknowledge"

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

# POWER
# Feed points at the crossings of the assumed chip TopMetal2 grid (doc/integration.rst), written by
# scripts/power_sources.tcl with PITCH=200 FIRST=100 from the power grid stage.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 61.48, 100.00],
  ["TopMetal1", 61.48, 300.00],
  ["TopMetal1", 61.48, 500.00],
  ["TopMetal1", 61.48, 700.00],
  ["TopMetal1", 137.08, 100.00],
  ["TopMetal1", 137.08, 300.00],
  ["TopMetal1", 137.08, 500.00],
  ["TopMetal1", 137.08, 700.00],
  ["TopMetal1", 212.68, 100.00],
  ["TopMetal1", 212.68, 300.00],
  ["TopMetal1", 212.68, 500.00],
  ["TopMetal1", 212.68, 700.00],
  ["TopMetal1", 288.28, 100.00],
  ["TopMetal1", 288.28, 300.00],
  ["TopMetal1", 288.28, 500.00],
  ["TopMetal1", 288.28, 700.00],
  ["TopMetal1", 363.88, 100.00],
  ["TopMetal1", 363.88, 300.00],
  ["TopMetal1", 363.88, 500.00],
  ["TopMetal1", 363.88, 700.00],
  ["TopMetal1", 439.48, 100.00],
  ["TopMetal1", 439.48, 300.00],
  ["TopMetal1", 439.48, 500.00],
  ["TopMetal1", 439.48, 700.00],
  ["TopMetal1", 515.08, 100.00],
  ["TopMetal1", 515.08, 300.00],
  ["TopMetal1", 515.08, 500.00],
  ["TopMetal1", 515.08, 700.00],
  ["TopMetal1", 590.68, 100.00],
  ["TopMetal1", 590.68, 300.00],
  ["TopMetal1", 590.68, 500.00],
  ["TopMetal1", 590.68, 700.00],
  ["TopMetal1", 666.28, 100.00],
  ["TopMetal1", 666.28, 300.00],
  ["TopMetal1", 666.28, 500.00],
  ["TopMetal1", 666.28, 700.00],
  ["TopMetal1", 741.88, 100.00],
  ["TopMetal1", 741.88, 300.00],
  ["TopMetal1", 741.88, 500.00],
  ["TopMetal1", 741.88, 700.00],
  ["TopMetal1", 817.48, 100.00],
  ["TopMetal1", 817.48, 300.00],
  ["TopMetal1", 817.48, 500.00],
  ["TopMetal1", 817.48, 700.00],
  ["TopMetal1", 893.08, 100.00],
  ["TopMetal1", 893.08, 300.00],
  ["TopMetal1", 893.08, 500.00],
  ["TopMetal1", 893.08, 700.00],
  ["TopMetal1", 968.68, 100.00],
  ["TopMetal1", 968.68, 300.00],
  ["TopMetal1", 968.68, 500.00],
  ["TopMetal1", 968.68, 700.00],
  ["TopMetal1", 1044.28, 100.00],
  ["TopMetal1", 1044.28, 300.00],
  ["TopMetal1", 1044.28, 500.00],
  ["TopMetal1", 1044.28, 700.00],
  ["TopMetal1", 1119.88, 100.00],
  ["TopMetal1", 1119.88, 300.00],
  ["TopMetal1", 1119.88, 500.00],
  ["TopMetal1", 1119.88, 700.00],
  ["TopMetal1", 1195.48, 100.00],
  ["TopMetal1", 1195.48, 300.00],
  ["TopMetal1", 1195.48, 500.00],
  ["TopMetal1", 1195.48, 700.00],
  ["TopMetal1", 1271.08, 100.00],
  ["TopMetal1", 1271.08, 300.00],
  ["TopMetal1", 1271.08, 500.00],
  ["TopMetal1", 1271.08, 700.00],
  ["TopMetal1", 1346.68, 100.00],
  ["TopMetal1", 1346.68, 300.00],
  ["TopMetal1", 1346.68, 500.00],
  ["TopMetal1", 1346.68, 700.00],
  ["TopMetal1", 1422.28, 100.00],
  ["TopMetal1", 1422.28, 300.00],
  ["TopMetal1", 1422.28, 500.00],
  ["TopMetal1", 1422.28, 700.00],
  ["TopMetal1", 1497.88, 100.00],
  ["TopMetal1", 1497.88, 300.00],
  ["TopMetal1", 1497.88, 500.00],
  ["TopMetal1", 1497.88, 700.00],
  ["TopMetal1", 1573.48, 100.00],
  ["TopMetal1", 1573.48, 300.00],
  ["TopMetal1", 1573.48, 500.00],
  ["TopMetal1", 1573.48, 700.00],
  ["TopMetal1", 1649.08, 100.00],
  ["TopMetal1", 1649.08, 300.00],
  ["TopMetal1", 1649.08, 500.00],
  ["TopMetal1", 1649.08, 700.00],
  ["TopMetal1", 1724.68, 100.00],
  ["TopMetal1", 1724.68, 300.00],
  ["TopMetal1", 1724.68, 500.00],
  ["TopMetal1", 1724.68, 700.00],
  ["TopMetal1", 1800.28, 100.00],
  ["TopMetal1", 1800.28, 300.00],
  ["TopMetal1", 1800.28, 500.00],
  ["TopMetal1", 1800.28, 700.00],
  ["TopMetal1", 1875.88, 100.00],
  ["TopMetal1", 1875.88, 300.00],
  ["TopMetal1", 1875.88, 500.00],
  ["TopMetal1", 1875.88, 700.00],
  ["TopMetal1", 1951.48, 100.00],
  ["TopMetal1", 1951.48, 300.00],
  ["TopMetal1", 1951.48, 500.00],
  ["TopMetal1", 1951.48, 700.00],
  ["TopMetal1", 2027.08, 100.00],
  ["TopMetal1", 2027.08, 300.00],
  ["TopMetal1", 2027.08, 500.00],
  ["TopMetal1", 2027.08, 700.00],
  ["TopMetal1", 2102.68, 100.00],
  ["TopMetal1", 2102.68, 300.00],
  ["TopMetal1", 2102.68, 500.00],
  ["TopMetal1", 2102.68, 700.00],
  ["TopMetal1", 2178.28, 100.00],
  ["TopMetal1", 2178.28, 300.00],
  ["TopMetal1", 2178.28, 500.00],
  ["TopMetal1", 2178.28, 700.00],
  ["TopMetal1", 2253.88, 100.00],
  ["TopMetal1", 2253.88, 300.00],
  ["TopMetal1", 2253.88, 500.00],
  ["TopMetal1", 2253.88, 700.00],
  ["TopMetal1", 2329.48, 100.00],
  ["TopMetal1", 2329.48, 300.00],
  ["TopMetal1", 2329.48, 500.00],
  ["TopMetal1", 2329.48, 700.00],
  ["TopMetal1", 2405.08, 100.00],
  ["TopMetal1", 2405.08, 300.00],
  ["TopMetal1", 2405.08, 500.00],
  ["TopMetal1", 2405.08, 700.00],
  ["TopMetal1", 2480.68, 100.00],
  ["TopMetal1", 2480.68, 300.00],
  ["TopMetal1", 2480.68, 500.00],
  ["TopMetal1", 2480.68, 700.00],
  ["TopMetal1", 2556.28, 100.00],
  ["TopMetal1", 2556.28, 300.00],
  ["TopMetal1", 2556.28, 500.00],
  ["TopMetal1", 2556.28, 700.00],
  ["TopMetal1", 2631.88, 100.00],
  ["TopMetal1", 2631.88, 300.00],
  ["TopMetal1", 2631.88, 500.00],
  ["TopMetal1", 2631.88, 700.00],
  ["TopMetal1", 2707.48, 100.00],
  ["TopMetal1", 2707.48, 300.00],
  ["TopMetal1", 2707.48, 500.00],
  ["TopMetal1", 2707.48, 700.00],
  ["TopMetal1", 2783.08, 100.00],
  ["TopMetal1", 2783.08, 300.00],
  ["TopMetal1", 2783.08, 500.00],
  ["TopMetal1", 2783.08, 700.00],
  ["TopMetal1", 2858.68, 100.00],
  ["TopMetal1", 2858.68, 300.00],
  ["TopMetal1", 2858.68, 500.00],
  ["TopMetal1", 2858.68, 700.00],
  ["TopMetal1", 2934.28, 100.00],
  ["TopMetal1", 2934.28, 300.00],
  ["TopMetal1", 2934.28, 500.00],
  ["TopMetal1", 2934.28, 700.00],
  ["TopMetal1", 3009.88, 100.00],
  ["TopMetal1", 3009.88, 300.00],
  ["TopMetal1", 3009.88, 500.00],
  ["TopMetal1", 3009.88, 700.00],
  ["TopMetal1", 3085.48, 100.00],
  ["TopMetal1", 3085.48, 300.00],
  ["TopMetal1", 3085.48, 500.00],
  ["TopMetal1", 3085.48, 700.00],
  ["TopMetal1", 3161.08, 100.00],
  ["TopMetal1", 3161.08, 300.00],
  ["TopMetal1", 3161.08, 500.00],
  ["TopMetal1", 3161.08, 700.00],
  ["TopMetal1", 3236.68, 100.00],
  ["TopMetal1", 3236.68, 300.00],
  ["TopMetal1", 3236.68, 500.00],
  ["TopMetal1", 3236.68, 700.00],
  ["TopMetal1", 3312.28, 100.00],
  ["TopMetal1", 3312.28, 300.00],
  ["TopMetal1", 3312.28, 500.00],
  ["TopMetal1", 3312.28, 700.00],
]
sources.VSS = [
  ["TopMetal1", 23.68, 200.00],
  ["TopMetal1", 23.68, 400.00],
  ["TopMetal1", 23.68, 600.00],
  ["TopMetal1", 23.68, 800.00],
  ["TopMetal1", 99.28, 200.00],
  ["TopMetal1", 99.28, 400.00],
  ["TopMetal1", 99.28, 600.00],
  ["TopMetal1", 99.28, 800.00],
  ["TopMetal1", 174.88, 200.00],
  ["TopMetal1", 174.88, 400.00],
  ["TopMetal1", 174.88, 600.00],
  ["TopMetal1", 174.88, 800.00],
  ["TopMetal1", 250.48, 200.00],
  ["TopMetal1", 250.48, 400.00],
  ["TopMetal1", 250.48, 600.00],
  ["TopMetal1", 250.48, 800.00],
  ["TopMetal1", 326.08, 200.00],
  ["TopMetal1", 326.08, 400.00],
  ["TopMetal1", 326.08, 600.00],
  ["TopMetal1", 326.08, 800.00],
  ["TopMetal1", 401.68, 200.00],
  ["TopMetal1", 401.68, 400.00],
  ["TopMetal1", 401.68, 600.00],
  ["TopMetal1", 401.68, 800.00],
  ["TopMetal1", 448.52, 800.00],
  ["TopMetal1", 477.28, 200.00],
  ["TopMetal1", 477.28, 400.00],
  ["TopMetal1", 477.28, 600.00],
  ["TopMetal1", 477.28, 800.00],
  ["TopMetal1", 552.88, 200.00],
  ["TopMetal1", 552.88, 400.00],
  ["TopMetal1", 552.88, 600.00],
  ["TopMetal1", 552.88, 800.00],
  ["TopMetal1", 628.48, 200.00],
  ["TopMetal1", 628.48, 400.00],
  ["TopMetal1", 628.48, 600.00],
  ["TopMetal1", 628.48, 800.00],
  ["TopMetal1", 704.08, 200.00],
  ["TopMetal1", 704.08, 400.00],
  ["TopMetal1", 704.08, 600.00],
  ["TopMetal1", 704.08, 800.00],
  ["TopMetal1", 779.68, 200.00],
  ["TopMetal1", 779.68, 400.00],
  ["TopMetal1", 779.68, 600.00],
  ["TopMetal1", 779.68, 800.00],
  ["TopMetal1", 855.28, 200.00],
  ["TopMetal1", 855.28, 400.00],
  ["TopMetal1", 855.28, 600.00],
  ["TopMetal1", 855.28, 800.00],
  ["TopMetal1", 930.88, 200.00],
  ["TopMetal1", 930.88, 400.00],
  ["TopMetal1", 930.88, 600.00],
  ["TopMetal1", 930.88, 800.00],
  ["TopMetal1", 1006.48, 200.00],
  ["TopMetal1", 1006.48, 400.00],
  ["TopMetal1", 1006.48, 600.00],
  ["TopMetal1", 1006.48, 800.00],
  ["TopMetal1", 1082.08, 200.00],
  ["TopMetal1", 1082.08, 400.00],
  ["TopMetal1", 1082.08, 600.00],
  ["TopMetal1", 1082.08, 800.00],
  ["TopMetal1", 1157.68, 200.00],
  ["TopMetal1", 1157.68, 400.00],
  ["TopMetal1", 1157.68, 600.00],
  ["TopMetal1", 1157.68, 800.00],
  ["TopMetal1", 1233.28, 200.00],
  ["TopMetal1", 1233.28, 400.00],
  ["TopMetal1", 1233.28, 600.00],
  ["TopMetal1", 1233.28, 800.00],
  ["TopMetal1", 1308.88, 200.00],
  ["TopMetal1", 1308.88, 400.00],
  ["TopMetal1", 1308.88, 600.00],
  ["TopMetal1", 1308.88, 800.00],
  ["TopMetal1", 1384.48, 200.00],
  ["TopMetal1", 1384.48, 400.00],
  ["TopMetal1", 1384.48, 600.00],
  ["TopMetal1", 1384.48, 800.00],
  ["TopMetal1", 1460.08, 200.00],
  ["TopMetal1", 1460.08, 400.00],
  ["TopMetal1", 1460.08, 600.00],
  ["TopMetal1", 1460.08, 800.00],
  ["TopMetal1", 1535.68, 200.00],
  ["TopMetal1", 1535.68, 400.00],
  ["TopMetal1", 1535.68, 600.00],
  ["TopMetal1", 1535.68, 800.00],
  ["TopMetal1", 1611.28, 200.00],
  ["TopMetal1", 1611.28, 400.00],
  ["TopMetal1", 1611.28, 600.00],
  ["TopMetal1", 1611.28, 800.00],
  ["TopMetal1", 1686.88, 200.00],
  ["TopMetal1", 1686.88, 400.00],
  ["TopMetal1", 1686.88, 600.00],
  ["TopMetal1", 1686.88, 800.00],
  ["TopMetal1", 1762.48, 200.00],
  ["TopMetal1", 1762.48, 400.00],
  ["TopMetal1", 1762.48, 600.00],
  ["TopMetal1", 1762.48, 800.00],
  ["TopMetal1", 1838.08, 200.00],
  ["TopMetal1", 1838.08, 400.00],
  ["TopMetal1", 1838.08, 600.00],
  ["TopMetal1", 1838.08, 800.00],
  ["TopMetal1", 1913.68, 200.00],
  ["TopMetal1", 1913.68, 400.00],
  ["TopMetal1", 1913.68, 600.00],
  ["TopMetal1", 1913.68, 800.00],
  ["TopMetal1", 1989.28, 200.00],
  ["TopMetal1", 1989.28, 400.00],
  ["TopMetal1", 1989.28, 600.00],
  ["TopMetal1", 1989.28, 800.00],
  ["TopMetal1", 2064.88, 200.00],
  ["TopMetal1", 2064.88, 400.00],
  ["TopMetal1", 2064.88, 600.00],
  ["TopMetal1", 2064.88, 800.00],
  ["TopMetal1", 2140.48, 200.00],
  ["TopMetal1", 2140.48, 400.00],
  ["TopMetal1", 2140.48, 600.00],
  ["TopMetal1", 2140.48, 800.00],
  ["TopMetal1", 2216.08, 200.00],
  ["TopMetal1", 2216.08, 400.00],
  ["TopMetal1", 2216.08, 600.00],
  ["TopMetal1", 2216.08, 800.00],
  ["TopMetal1", 2291.68, 200.00],
  ["TopMetal1", 2291.68, 400.00],
  ["TopMetal1", 2291.68, 600.00],
  ["TopMetal1", 2291.68, 800.00],
  ["TopMetal1", 2367.28, 200.00],
  ["TopMetal1", 2367.28, 400.00],
  ["TopMetal1", 2367.28, 600.00],
  ["TopMetal1", 2367.28, 800.00],
  ["TopMetal1", 2442.88, 200.00],
  ["TopMetal1", 2442.88, 400.00],
  ["TopMetal1", 2442.88, 600.00],
  ["TopMetal1", 2442.88, 800.00],
  ["TopMetal1", 2518.48, 200.00],
  ["TopMetal1", 2518.48, 400.00],
  ["TopMetal1", 2518.48, 600.00],
  ["TopMetal1", 2518.48, 800.00],
  ["TopMetal1", 2594.08, 200.00],
  ["TopMetal1", 2594.08, 400.00],
  ["TopMetal1", 2594.08, 600.00],
  ["TopMetal1", 2594.08, 800.00],
  ["TopMetal1", 2669.68, 200.00],
  ["TopMetal1", 2669.68, 400.00],
  ["TopMetal1", 2669.68, 600.00],
  ["TopMetal1", 2669.68, 800.00],
  ["TopMetal1", 2745.28, 200.00],
  ["TopMetal1", 2745.28, 400.00],
  ["TopMetal1", 2745.28, 600.00],
  ["TopMetal1", 2745.28, 800.00],
  ["TopMetal1", 2820.88, 200.00],
  ["TopMetal1", 2820.88, 400.00],
  ["TopMetal1", 2820.88, 600.00],
  ["TopMetal1", 2820.88, 800.00],
  ["TopMetal1", 2896.48, 200.00],
  ["TopMetal1", 2896.48, 400.00],
  ["TopMetal1", 2896.48, 600.00],
  ["TopMetal1", 2896.48, 800.00],
  ["TopMetal1", 2972.08, 200.00],
  ["TopMetal1", 2972.08, 400.00],
  ["TopMetal1", 2972.08, 600.00],
  ["TopMetal1", 2972.08, 800.00],
  ["TopMetal1", 3047.68, 200.00],
  ["TopMetal1", 3047.68, 400.00],
  ["TopMetal1", 3047.68, 600.00],
  ["TopMetal1", 3047.68, 800.00],
  ["TopMetal1", 3123.28, 200.00],
  ["TopMetal1", 3123.28, 400.00],
  ["TopMetal1", 3123.28, 600.00],
  ["TopMetal1", 3123.28, 800.00],
  ["TopMetal1", 3198.88, 200.00],
  ["TopMetal1", 3198.88, 400.00],
  ["TopMetal1", 3198.88, 600.00],
  ["TopMetal1", 3198.88, 800.00],
  ["TopMetal1", 3274.48, 200.00],
  ["TopMetal1", 3274.48, 400.00],
  ["TopMetal1", 3274.48, 600.00],
  ["TopMetal1", 3274.48, 800.00],
]
