#!/bin/sh
# Lattice engine unit test: both multiplier counts, several seeds
set -e
cd "$(dirname "$0")/../.."
S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT=build/lattice/unit
RTL="rtl/rake_lattice_schedule.sv rtl/rake_cmul.sv rtl/rake_scalar_unit.sv rtl/rake_lattice_engine.sv
     rtl/rake_coef_store.sv rtl/rake_sram_1p512x64.sv rtl/rake_sram_2p512x32.sv"
KIT="$S/RM_IHPSG13_1P_512x64_c2_bm_bist.v $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v
     $S/RM_IHPSG13_2P_512x32_c2_bm_bist.v $S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
status=0

for cmul in 2 3; do
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -GNUM_CMUL=$cmul --top-module rake_lattice_engine_tb -Mdir $OUT/obj_$cmul \
    $RTL $KIT tb/unit/rake_lattice_engine_tb.sv > $OUT.build_$cmul.log 2>&1
  for seed in 1 2 3; do
    wide=""
    if [ $seed -eq 2 ]; then wide="--wide"; fi
    python3 tb/unit/lattice_golden.py --out $OUT/vectors_$seed --seed $seed --periods 10 $wide
    log=$OUT/run_${cmul}_$seed.log
    $OUT/obj_$cmul/Vrake_lattice_engine_tb +vectors=$OUT/vectors_$seed > $log 2>&1 || true
    result=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -n 1)
    echo "NUM_CMUL=$cmul seed=$seed: $result ($(grep -c '^ERROR' $log) errors)"
    grep "^period 0:" $log || true
    case "$result" in
      "BENCH PASS") ;;
      *) status=1 ;;
    esac
  done
done
exit $status
