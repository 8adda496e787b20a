#!/usr/bin/env bash
# ============================================================================
# check_tools.sh : installed tools that no package provides
# ============================================================================

# A missing tool fails the run: none of these can be installed here.
missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad yosys sby; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
