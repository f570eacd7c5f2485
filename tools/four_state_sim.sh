#!/bin/bash
# Four-state simulation of rake_top in Icarus, on the RTL or on netlists
#
# tools/four_state_sim.sh [-n NETLIST]... [-p PATCH] [-w WORK] [-c PERIODS]
#   -n  netlist file (repeat for the top and the partition); without it, the RTL
#   -p  patch applied to a copy of rtl/ first (RTL runs only)
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
WORK=$ROOT/build/dft/four_state
PERIODS=6
PATCH=
NETLISTS=()

while getopts "n:p:w:c:" option; do
  case $option in
    n) NETLISTS+=("$(realpath "$OPTARG")") ;;
    p) PATCH=$(realpath "$OPTARG") ;;
    w) WORK=$OPTARG ;;
    c) PERIODS=$OPTARG ;;
    *) sed -n 4,6p "$0"; exit 2 ;;
  esac
done
mkdir -p "$WORK"
WORK=$(realpath "$WORK")
LOG=$WORK/four_state.log

SRAM_MODELS=(
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

if [ ${#NETLISTS[@]} -eq 0 ]; then

  # RTL as Yosys elaborates it, since Icarus does not read every construct of the sources
  RTL_DIR=$ROOT/rtl
  if [ -n "$PATCH" ]; then
    rm -rf "$WORK/patched"
    mkdir -p "$WORK/patched"
    cp -r "$ROOT/rtl" "$WORK/patched/"
    patch -s -p1 -d "$WORK/patched" < "$PATCH"
    RTL_DIR=$WORK/patched/rtl
  fi
  if ! "$ROOT/tools/rtl_for_icarus.sh" "$RTL_DIR" "$WORK/rake_top_rtl.v"; then
    echo "FOUR-STATE FAIL: the RTL did not elaborate"
    exit 1
  fi
  SOURCES=("$WORK/rake_top_rtl.v" "$ROOT/tools/sim/sg13g2_slgcp_1.v")
  DEFINES=(-DRTL_FLAT)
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
        echo "FOUR-STATE FAIL: the RTL of the top did not elaborate"
        exit 1
      fi
      SOURCES+=("$WORK/rake_top_rtl.v") ;;
  esac
fi

if ! iverilog -g2012 -DFUNCTIONAL "${DEFINES[@]}" -o "$WORK/four_state.vvp" -s rake_four_state_tb \
     "$ROOT/tb/four_state/rake_four_state_tb.sv" "${SOURCES[@]}" "${SRAM_MODELS[@]}" \
     > "$WORK/compile.log" 2>&1; then
  grep -v "sorry: \(constant selects\|ifnone\)" "$WORK/compile.log" | tail -20
  echo "FOUR-STATE FAIL: the bench did not compile ($WORK/compile.log)"
  exit 1
fi
vvp -n "$WORK/four_state.vvp" +periods="$PERIODS" > "$LOG" 2>&1 || true
grep -E "^(FAIL|FOUR-STATE|fng_ready|symbols)" "$LOG" | head -40
grep -q "^FOUR-STATE PASS" "$LOG"
