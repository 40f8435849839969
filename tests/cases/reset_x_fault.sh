#!/usr/bin/env bash
# ============================================================================
# reset_x_fault.sh : deliberate test bug for the four-state reset check
# ============================================================================

# Takes the reset off the ul_valid flop in a copy of the top netlist and
# makes it hold its own state, as a state register without a reset would,
# so ul_valid stays unknown after reset. The check must fail.

set -euo pipefail
cd "$(dirname "$0")/../.."

top_netlist=$1
partition_netlist=$2
out=${3:-build/reset_x_fault}
mkdir -p "${out}"

python3 - "${top_netlist}" "${out}/faulty_top.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"sg13g2_sdfrbpq_\d\s+\\u_ul_tx\.ul_valid\S*\s*\((.*?)\);", text, re.S)
if match is None:
    sys.exit("ul_valid flop not found")
body = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(1))
body = re.sub(r"\.D\([^)]*\)", ".D(ul_valid)", body)
text = text[:match.start(1)] + body + text[match.end(1):]
open(sys.argv[2], "w").write(text)
PYTHON

if bash scripts/reset_x.sh "${out}/faulty_top.v" "${partition_netlist}" "${out}"; then
  echo "reset_x_fault: the check passed on a faulty netlist"
  exit 1
fi
echo "reset_x_fault: the check failed as it must"
