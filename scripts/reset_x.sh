#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset simulation of the netlists in Icarus
# ============================================================================

# Usage: reset_x.sh TOP_NETLIST PARTITION_NETLIST [OUT_DIR]
# The synthesized or final netlists of both levels are simulated with the
# kit's cell and SRAM models, so every flop starts unknown.

set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist=$1
partition_netlist=$2
out=${3:-build/reset_x}
mkdir -p "${out}"

for file in "${top_netlist}" "${partition_netlist}"; do
  if [ ! -s "${file}" ]; then
    echo "RESET_X FAIL: netlist ${file} missing"
    exit 1
  fi
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

iverilog -g2012 -DFUNCTIONAL -o "${out}/reset_x.vvp" -s reset_x_tb \
  "${sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "${sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${cells}/sg13g2_udp.v" \
  "${cells}/sg13g2_stdcell.v" \
  "${partition_netlist}" \
  "${top_netlist}" \
  verif/reset_x/reset_x_tb.sv > "${out}/build.log" 2>&1 || {
    tail -20 "${out}/build.log"
    echo "RESET_X FAIL: build"
    exit 1
  }

vvp -n "${out}/reset_x.vvp" | tee "${out}/reset_x.log"
grep -q '^RESET_X PASS' "${out}/reset_x.log"
