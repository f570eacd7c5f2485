#!/bin/bash
# Memory BIST run through the TAP in Icarus, on the RTL or on netlists
#
# tools/bist_tap_sim.sh [-n NETLIST]... [-f PARTITION,STORE] [-p PATCH] [-w WORK]
#   -n  netlist file (repeat for the top and the partition); without it, the RTL
#   -f  coefficient store STORE (0 or 1) of partition PARTITION gets a stuck data bit,
#       and the run must report exactly that macro
#   -p  patch applied to a copy of rtl/ first (RTL runs only)
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
WORK=$ROOT/build/dft/bist
FAULT=
PATCH=
NETLISTS=()

while getopts "n:f:p:w:" option; do
  case $option in
    n) NETLISTS+=("$(realpath "$OPTARG")") ;;
    f) FAULT=$OPTARG ;;
    p) PATCH=$(realpath "$OPTARG") ;;
    w) WORK=$OPTARG ;;
    *) sed -n 4,8p "$0"; exit 2 ;;
  esac
done
mkdir -p "$WORK"
WORK=$(realpath "$WORK")

# Macro models; a faulty run swaps the coefficient store's for the project's faulty one
COEF_MODEL=$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v
PLUSARGS=(+expect_map=00000)
if [ -n "$FAULT" ]; then
  PARTITION=${FAULT%,*}
  STORE=${FAULT#*,}
  COEF_MODEL=$ROOT/tb/bist/rake_faulty_sram_1p512x64.sv
  PLUSARGS=(+faulty_partition=u_partition_$PARTITION +faulty_macro=u_coef_store.g_macro[$STORE]
            +expect_map=$(printf "%05x" $((1 << (5 * PARTITION + 3 + STORE)))))
fi
SRAM_MODELS=(
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$COEF_MODEL"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

if [ ${#NETLISTS[@]} -eq 0 ]; then
  RTL_DIR=$ROOT/rtl
  if [ -n "$PATCH" ]; then
    rm -rf "$WORK/patched"
    mkdir -p "$WORK/patched"
    cp -r "$ROOT/rtl" "$WORK/patched/"
    patch -s -p1 -d "$WORK/patched" < "$PATCH"
    RTL_DIR=$WORK/patched/rtl
  fi
  if ! "$ROOT/tools/rtl_for_icarus.sh" "$RTL_DIR" "$WORK/rake_top_rtl.v"; then
    echo "BIST FAIL: the RTL did not elaborate"
    exit 1
  fi
  SOURCES=("$WORK/rake_top_rtl.v" "$ROOT/tools/sim/sg13g2_slgcp_1.v")
else
  # Netlists with delayed register outputs and the kit's cell models. A partition
  # netlist alone runs under the RTL of the top.
  MODULES=$(python3 "$ROOT/tools/dft_netlist.py" delay "$WORK/netlist_delayed.v" "${NETLISTS[@]}")
  SOURCES=("$WORK/netlist_delayed.v" "$STDCELL/sg13g2_udp.v" "$STDCELL/sg13g2_stdcell.v")
  DEFINES=()
  case " $MODULES " in
    *" rake_partition "*) DEFINES=(-DPARTITION_HIER) ;;
  esac
  case " $MODULES " in
    *" rake_top "*) ;;
    *)
      if ! "$ROOT/tools/rtl_for_icarus.sh" "$ROOT/rtl" "$WORK/rake_top_rtl.v" rake_partition; then
        echo "BIST FAIL: the RTL of the top did not elaborate"
        exit 1
      fi
      SOURCES+=("$WORK/rake_top_rtl.v") ;;
  esac
fi

if ! iverilog -g2012 -DFUNCTIONAL "${DEFINES[@]}" -o "$WORK/bist.vvp" -s rake_bist_tap_tb \
     "$ROOT/tb/bist/rake_bist_tap_tb.sv" "${SOURCES[@]}" "${SRAM_MODELS[@]}" \
     > "$WORK/compile.log" 2>&1; then
  grep -v "sorry: \(constant selects\|ifnone\)" "$WORK/compile.log" | tail -20
  echo "BIST FAIL: the bench did not compile ($WORK/compile.log)"
  exit 1
fi
vvp -n "$WORK/bist.vvp" "${PLUSARGS[@]}" > "$WORK/bist.log" 2>&1 || true
grep -E "^(FAIL|BIST|MBIST_STATUS|faulty)" "$WORK/bist.log" | head -40
grep -q "^BIST PASS" "$WORK/bist.log"
