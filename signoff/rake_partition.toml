include = "signoff/rake_partition.limits.toml"
design = "designs/rake_partition.json"

[files]
synth = "build/rake_partition/results/ihp-sg13g2/rake_partition/rtl/1_2_yosys.v"
odb = "build/rake_partition/results/ihp-sg13g2/rake_partition/eco_ant/6_final.odb"
gds = "build/rake_partition/results/ihp-sg13g2/rake_partition/eco_ant/6_final.gds"

# The final database comes from two ECOs on the second timing round's: the
# initialization pass ends with a read of word 0 (flow/scripts/eco_init_read.tcl),
# and the antenna ECO gives every SRAM input a diode beside its pin and two
# ports' input buffers a larger size (flow/scripts/eco_antenna_diodes.tcl),
# then resizes the drivers that the diodes slowed (flow/scripts/eco_antenna_slew.tcl).
# They add and resize cells and rewire, and leave the pins and the tree alone.
# Four resized cells did not fit at their place and were legalized beside it.
[frozen]
start = "build/rake_partition/results/ihp-sg13g2/rake_partition/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["input8458", "input8393", "place40073", "place40070"]
reason = "resized by the antenna ECO and moved by legalization: the input buffers of cfg_slot_code[15] and bist_addr[2] to buf_8 (33.2 and 33.8 um), and two SRAM BIST data drivers to buf_2 (0.48 and 5.7 um)"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/rake_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rake_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/rake_partition.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rake_partition.bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# Partition budgets, derived from the top's spine stages

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

# BIST with one faulty coefficient macro, which a March of one data value alone would pass
[[extra_bench]]
top = "rake_faulty_tb"
files = [
  "rtl/rake_bist_controller.sv",
  "rtl/rake_pipe_stage.sv",
  "rtl/rake_finger_unit.sv",
  "rtl/rake_output_slice.sv",
  "rtl/rake_sync.sv",
  "rtl/rake_register_block.sv",
  "rtl/rake_register_port.sv",
  "rtl/rake_chip_timer.sv",
  "rtl/rake_sample_packer.sv",
  "rtl/rake_symbol_merger.sv",
  "rtl/rake_tap_controller.sv",
  "rtl/rake_tap.sv",
  "rtl/rake_top.sv",
  "tb/rake_tb_pkg.sv",
  "tb/rake_tb_tap.sv",
  "tb/faulty_sram_1p512x64.v",
  "tb/rake_faulty_tb.sv"
]
plusargs = ["+seed=1"]

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds the reset steady while it shifts and captures"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
reason = "the top's core reset is released again through the partition's own rake_reset_sync"
