#!/usr/bin/env bash
# ============================================================================
# slice_all_rvt.sh : slice netlist with every cell at RVT, for flat_timing
# ============================================================================

# Usage: tests/cases/slice_all_rvt.sh NETLIST OUTPUT
# The LVT and SLVT cells become RVT, which slows the slice's worst paths by
# several hundred ps at SS.
set -euo pipefail
sed -e 's/_ASAP7_75t_SL /_ASAP7_75t_R /' -e 's/_ASAP7_75t_L /_ASAP7_75t_R /' "$1" > "$2"
if grep -qE '_ASAP7_75t_S?L ' "$2"; then
    echo "slice_all_rvt: cells left at LVT or SLVT in $2" >&2
    exit 1
fi
