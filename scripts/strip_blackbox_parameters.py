#!/usr/bin/env python3
# ============================================================================
# strip_blackbox_parameters.py : drop parameters from black-box instances
# ============================================================================

# Yosys keeps the local parameters of a black-boxed SystemVerilog module on
# its instances, which the partition's port-only view does not declare.

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: strip_blackbox_parameters.py MODULE NETLIST OUTPUT")

module, source, target = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(\b" + re.escape(module) + r")\s*#\((?:[^()]|\([^()]*\))*\)\s*(\S+\s*\()")
text, count = pattern.subn(r"\1 \2", text)
if count == 0:
    sys.exit(f"no parameterised instance of {module} in {source}")
open(target, "w").write(text)
print(f"{count} instances of {module} written without parameters")
