include = "signoff/rake_top.limits.toml"
design = "design.json"

# The whole-chip DRC with the extra rules runs for hours on the 16 mm2 core
patience = 3

# The partition's views: the routed ones, or the placed abstract for an early run
[vars]
partition_views = "build/rake_partition/abstract_routed"

[files]
synth = "build/rake_top/results/ihp-sg13g2/rake_top/base/1_2_yosys.v"
odb = "build/rake_top/results/ihp-sg13g2/rake_top/eco2/6_final.odb"
gds = "build/rake_top/results/ihp-sg13g2/rake_top/eco2/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/rake_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rake_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/rake_top.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rake_top.bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# Functional ports in shift, and scan ports at speed, at the same shares

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fng_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock and reset pins

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst*"
driver = "sg13g2_buf_4"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, transparent while the launching clock is low"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_reg_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds each reset steady while it shifts and captures"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_core_n", "rst_reg_n"]
reason = "each reset is released through rake_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset clears the TAP directly; it is released with tap_tms high, so the TAP stays in Test-Logic-Reset and no flip-flop changes"

[[crossing]]
scheme = "other"
from = ["u_register_port.request_wdata"]
to = ["scan_out[29]"]
reason = "the last register of a clk_reg scan chain drives its scan output directly; the output carries data only in shift, where every register runs on the tester's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "MBIST_RUN request level from the TAP mode register into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "register port request level into clk_core, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata"]
reason = "the core takes the access while its synchronized request is high and performs it only if the request is still synchronized two core cycles later, so the request was high when it took the fields; the fields reload on clk_reg only once the request has fallen, a clk_reg edge later, under rst_reg_n too"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.core_ack"]
reason = "register port acknowledge level back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.core_rdata"]
reason = "read data held on clk_core while its acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_controller.done"]
reason = "BIST done level into tck for MBIST_STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_bist_controller.pass", "u_bist_controller.fail_map"]
reason = "pass and the fail map are held from done until the next core reset, and captured only once done is seen"

[[extra_bench]]
top = "rake_faulty_tb"
files = ["tb/rake_tb_pkg.sv", "tb/rake_tb_tap.sv", "tb/faulty_sram_1p512x64.v", "tb/rake_faulty_tb.sv"]
plusargs = ["+seed=1"]

[[macro]]
name = "rake_partition"
lef = "$partition_views/rake_partition.lef"
lib = { slow = "$partition_views/rake_partition_slow.lib", typical = "$partition_views/rake_partition_typ.lib", fast = "$partition_views/rake_partition_fast.lib" }
gds = "build/rake_partition/results/ihp-sg13g2/rake_partition/eco_ant/6_final.gds"
