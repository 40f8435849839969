#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : sign-off runs and the project's own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
sl=build/superlayer/results/ihp-sg13g2/superlayer/base
top=build/concentrator/results/ihp-sg13g2/concentrator/base
log=build/signoff/summary.txt
mkdir -p build/signoff
: > "${log}"
failed=0

check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== ${name}"
  if "$@" > "build/signoff/${name}.log" 2>&1; then
    printf '%-24s pass  %5d s\n' "${name}" $((SECONDS - start)) | tee -a "${log}"
  else
    printf '%-24s FAIL  %5d s  build/signoff/%s.log\n' "${name}" $((SECONDS - start)) "${name}" | tee -a "${log}"
    failed=$((failed + 1))
    return 1
  fi
}

# Any verdict other than PASS fails here, OPEN included. The runs write
# their figures to runs/signoff.csv, which is committed after a change.
signoff_level() {
  local level=$1
  local threads=$2
  signoff run "signoff/${level}.toml" -j "${threads}" --record --out "build/signoff/${level}"
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/${level}/report.json"
}

# ----------------------------------------------------------------------------
# Builds and sign-off runs
# ----------------------------------------------------------------------------

# The partition's sign-off run goes on beside the top's build, which
# reads only the partition's views, with half the cores
make --no-print-directory final-superlayer abstract-superlayer || exit 1
check signoff_superlayer signoff_level superlayer $(( (cores + 1) / 2 )) &
partition_run=$!
make --no-print-directory final-concentrator || { wait "${partition_run}"; exit 1; }

# The top's sign-off run goes alone, since its mutant analysis is timed
wait "${partition_run}" || failed=$((failed + 1))
check signoff_concentrator signoff_level concentrator "${cores}"

# The top's scan shift takes about 50 minutes, so it and the kit's
# antenna deck without late diode credit, on the whole layout (partitions
# included), run beside the project checks below
check scan_shift_concentrator python3 scripts/scan_shift.py --top concentrator \
  --netlist "${top}/6_final.v" --netlist "${sl}/6_final.v" --chains "${top}/scan_chains.txt" \
  --chains "u_sl0,u_sl1,u_sl2,u_sl3=${sl}/scan_chains.txt" --out build/signoff/scan_shift_concentrator &
shift_run=$!
check antenna_strict python3 scripts/antenna_strict.py "${top}/6_final.gds" concentrator \
  build/signoff/antenna_strict --threads 4 &
antenna_run=$!

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

check withdrawn_cells python3 scripts/check_withdrawn.py \
  "${sl}/1_2_yosys.v" "${sl}/3_place.odb" "${sl}/4_cts.odb" "${sl}/5_route.odb" "${sl}/6_final.odb" \
  "${top}/1_2_yosys.v" "${top}/3_place.odb" "${top}/4_cts.odb" "${top}/5_route.odb" "${top}/6_final.odb"
check floorplan_superlayer   python3 scripts/check_floorplan.py superlayer "${sl}/6_final.odb" --chains
check floorplan_concentrator python3 scripts/check_floorplan.py concentrator "${top}/6_final.odb" --chains
check clock_lanes python3 scripts/check_clock_lanes.py "${top}/6_final.odb"
check reset_x bash scripts/reset_x.sh "${top}/6_final.v" "${sl}/6_final.v" build/signoff/reset_x
check scan_shift_superlayer python3 scripts/scan_shift.py --top superlayer \
  --netlist "${sl}/6_final.v" --chains "${sl}/scan_chains.txt" --out build/signoff/scan_shift_superlayer
for mode in func shift; do for corner in slow fast; do
  check "flat_timing_${mode}_${corner}" env MODE="${mode}" CORNER="${corner}" sta -exit scripts/flat_timing.tcl
done; done
for corner in slow fast; do
  check "clock_report_${corner}" env CORNER="${corner}" sta -exit scripts/clock_report.tcl
  check "insertion_split_${corner}" env CORNER="${corner}" sta -exit scripts/insertion_split.tcl
done
wait "${shift_run}" || failed=$((failed + 1))
wait "${antenna_run}" || failed=$((failed + 1))

echo "signoff_all: $(grep -c ' pass ' "${log}") passed, ${failed} failed in ${SECONDS} s" | tee -a "${log}"
[ "${failed}" -eq 0 ]
