#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset simulation of the top in Icarus
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/reset_x}
mkdir -p "${out}"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/concentrator.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o "${out}/reset_x.vvp" -s reset_x_tb \
  "${sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "${sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${cells}/sg13g2_udp.v" \
  "${cells}/sg13g2_stdcell.v" \
  ${rtl_files} \
  verif/reset_x/reset_x_tb.sv

vvp -n "${out}/reset_x.vvp" | tee "${out}/reset_x.log"
grep -q '^RESET_X PASS' "${out}/reset_x.log"
