#!/bin/sh
# Partition unit bench: model case, Verilator build and run
set -e
cd "$(dirname "$0")/../.."
OUT=build/partition/unit
S=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ENGINE=${ENGINE:-"rtl/rake_lattice_engine.sv rtl/rake_cmul.sv rtl/rake_scalar_unit.sv rtl/rake_coef_store.sv rtl/rake_lattice_schedule.sv"}
mkdir -p $OUT

python3 tb/unit/gen_partition_case.py --out $OUT/case --partition 1 --seed 5

verilator --binary --timing -DFUNCTIONAL -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rake_partition_tb -Mdir $OUT/obj -o rake_partition_tb \
  tools/sim/sg13g2_slgcp_1.v $S/RM_IHPSG13_1P_256x64_c2_bm_bist.v $S/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v $S/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  rtl/rake_sram_1p256x64.sv rtl/rake_sram_1p512x64.sv rtl/rake_sram_2p512x32.sv rtl/rake_clock_gate.sv \
  rtl/rake_reset_sync.sv rtl/rake_sync.sv $ENGINE \
  rtl/rake_sample_rings.sv rtl/rake_code_generator.sv rtl/rake_despreader.sv rtl/rake_scheduler.sv \
  rtl/rake_finger_table.sv rtl/rake_combiner.sv rtl/rake_output_fifo.sv rtl/rake_bist_collar.sv \
  rtl/rake_partition.sv tb/unit/rake_partition_tb.sv > $OUT/build.log 2>&1 || { tail -30 $OUT/build.log; exit 1; }

$OUT/obj/rake_partition_tb +case=$OUT/case | tee $OUT/run.log
grep "^BENCH " $OUT/run.log | tail -1 | grep -q "BENCH PASS"
