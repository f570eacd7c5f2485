#!/bin/bash
# Elaborate the RTL with Yosys into plain Verilog that Icarus reads
#
# tools/rtl_for_icarus.sh RTL_DIR OUTPUT [MODULE]...
#   MODULE  a module left as an instance, for a netlist to fill in
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_DIR=$1
OUTPUT=$2
shift 2
BLACKBOXES=""
for module in "$@"; do
  BLACKBOXES="$BLACKBOXES --blackboxed-module $module"
done

# The macros and the clock gate stay instances, so that a run can choose their models
cat > "$OUTPUT.ys" <<YOSYS
read_verilog -lib -DFUNCTIONAL $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v
read_verilog -lib -DFUNCTIONAL $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v $ROOT/tools/sim/sg13g2_slgcp_1.v
read_slang --top rake_top$BLACKBOXES $(ls "$RTL_DIR"/*.sv | tr '\n' ' ')
hierarchy -top rake_top
proc
bwmuxmap
opt_clean
write_verilog -noattr $OUTPUT
YOSYS
if ! yosys -q -l "$OUTPUT.log" -s "$OUTPUT.ys" > /dev/null; then
  tail -20 "$OUTPUT.log"
  echo "rtl_for_icarus: the RTL did not elaborate ($OUTPUT.log)"
  exit 1
fi

# A netlist takes no parameters
for module in "$@"; do
  perl -0pi -e "s/\\b$module #\\(\\s*(\\.\\w+\\([^)]*\\),?\\s*)*\\)/$module/g" "$OUTPUT"
done
