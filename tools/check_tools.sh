#!/usr/bin/env bash
# Tool presence check
set -euo pipefail

# Fail early on a missing tool
for tool in make sha256sum tclsh gatesyn laypnr eqcheck poppy openroad yosys signoff verilator; do
  command -v "$tool" > /dev/null || { echo "tools: $tool is missing" >&2; exit 1; }
  echo "tools: found $tool"
done
