#!/bin/bash
# Small-signal capacitance between VDD and VSS of the kit's decap cells, from
# their schematic netlists and the kit's typical MOS models at 1.2 V and
# 27 C. Prints one line a cell: name and capacitance in pF.
set -euo pipefail
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
cdl=$kit/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
models=$kit/libs.tech/ngspice/models
osdi=$kit/libs.tech/ngspice/osdi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
command -v ngspice > /dev/null || { echo "FAIL decap capacitance: ngspice not found" >&2; exit 1; }

for cell in sg13g2_decap_4 sg13g2_decap_8; do
  # The schematic's devices, as subcircuit calls of the kit's model cards.
  devices=$(awk -v cell="$cell" '
    toupper($1) == ".SUBCKT" && $2 == cell { inside = 1; next }
    inside && toupper($1) == ".ENDS" { exit }
    inside && /^M/ { $1 = "X" substr($1, 2); sub(/ m=1/, ""); print }' "$cdl")
  [ -n "$devices" ] || { echo "FAIL decap capacitance: no devices of $cell in $cdl" >&2; exit 1; }
  cat > "$work/$cell.sp" <<DECK
* $cell between VDD and VSS
.lib $models/cornerMOSlv.lib mos_tt
.subckt $cell VDD VSS
$devices
.ends
X1 vdd 0 $cell
V1 vdd 0 dc 1.2 ac 1
.control
pre_osdi $osdi/psp103.osdi
pre_osdi $osdi/psp103_nqs.osdi
ac lin 1 1e6 1e6
let capacitance = -imag(i(V1)) / (2 * pi * 1e6)
print capacitance
.endc
.end
DECK
  value=$(ngspice -b "$work/$cell.sp" 2>&1 | awk '/^capacitance = / { print $3 }')
  [ -n "$value" ] || { echo "FAIL decap capacitance: no result for $cell" >&2; exit 1; }
  awk -v cell="$cell" -v value="$value" 'BEGIN { printf "%s %.4f pF\n", cell, value * 1e12 }'
done
