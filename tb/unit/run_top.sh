#!/bin/sh
# Builds and runs the top-level unit testbench
set -e
cd "$(dirname "$0")/../.."
out=build/top/unit
mkdir -p "$out"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module rake_top_units_tb -Mdir "$out" -o rake_top_units_tb \
  rtl/rake_sync.sv rtl/rake_reset_sync.sv rtl/rake_pipe_stage.sv rtl/rake_chip_timer.sv \
  rtl/rake_sample_packer.sv rtl/rake_finger_unit.sv rtl/rake_symbol_merger.sv \
  rtl/rake_output_slice.sv rtl/rake_register_port.sv rtl/rake_register_block.sv \
  rtl/rake_tap_controller.sv rtl/rake_tap.sv rtl/rake_bist_controller.sv \
  tb/unit/rake_top_units_tb.sv > "$out/build.log"
"$out/rake_top_units_tb" | tee "$out/run.log"
grep -q '^UNIT PASS' "$out/run.log"
