#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

# The RTL may come from a patched copy laid out like the repository.
RTL_ROOT=${FOURSTATE_RTL_ROOT:-.}
BUILD=${FOURSTATE_BUILD:-build/fourstate}
DESIGN=${CIRE_DESIGN:-design.json}
TOP=${CIRE_TOP:-cire}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# FILE LIST
mkdir -p "$BUILD"
python3 -c 'import json; print("\n".join(json.load(open("'"$DESIGN"'"))["files"]))' |
  sed "s|^|$RTL_ROOT/|" > "$BUILD/files.f"
for model in \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
  echo "$model" >> "$BUILD/files.f"
done
echo tests/fourstate/cire_fourstate_tb.sv >> "$BUILD/files.f"

while read -r file; do
  if [ ! -f "$file" ]; then
    echo "four-state simulation: missing $file" >&2
    exit 1
  fi
done < "$BUILD/files.f"

# SIMULATION
start=$(date +%s)
if make -s -f tools/fourstate.mk fourstate-simulation FOURSTATE_BUILD="$BUILD" FOURSTATE_FILES="$BUILD/files.f" FOURSTATE_TOP="$TOP"; then
  echo "four-state simulation passed in $(( $(date +%s) - start )) s"
else
  echo "four-state simulation FAILED, see $BUILD/fourstate.log" >&2
  exit 1
fi
