#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_tools.sh    programs that the build and its checks run
# ----------------------------------------------------------------------------
set -euo pipefail

# The team's tools, the sign-off command and the open tools beside them
required=(signoff gatesyn laypnr eqcheck poppy verilator openroad ngspice tclsh python3 make)

missing=0
for tool in "${required[@]}"; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
