#!/usr/bin/env bash
# ============================================================================
# require.sh
# Fails at once when a tool of the flow is missing
# ============================================================================
set -euo pipefail

for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad sby; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
