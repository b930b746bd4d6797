#!/usr/bin/env bash
# ============================================================================
# swap_scan_inputs.sh : slice netlist with scan_in[0] and [1] swapped
# ============================================================================

# Usage: tests/cases/swap_scan_inputs.sh NETLIST OUTPUT
# Each scan input feeds one port buffer, whose input pin names the port.
set -euo pipefail
sed -e 's/(scan_in\[0\])/(scan_in[@])/' \
    -e 's/(scan_in\[1\])/(scan_in[0])/' \
    -e 's/(scan_in\[@\])/(scan_in[1])/' "$1" > "$2"

# Exactly two lines must have changed, or the netlist is not of that form
changed=$( { diff "$1" "$2" || true; } | grep -c '^>.*scan_in')
[ "$changed" -eq 2 ]
