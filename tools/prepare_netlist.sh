#!/bin/bash
# Prepare a netlist copy for equivalence
# The checker does not carry a held port value through the pad cells' inout pins, so each input pad
# becomes the assignment that its Liberty function states (p2c = pad). With a second word, the
# scan_end buffers' inputs are tied low again as the RTL leaves them.
set -euo pipefail
netlist=$1
perl -0pi -e 's/sg13g2_IOPadIn\s+(\\?\S+)\s*\(\s*\.p2c\(([^()]*)\)\s*,\s*\.pad\(([^()]*)\)\s*\);/assign $2 = $3;/g; s/sg13g2_IOPadIn\s+(\\?\S+)\s*\(\s*\.pad\(([^()]*)\)\s*,\s*\.p2c\(([^()]*)\)\s*\);/assign $3 = $2;/g' "$netlist"
left=$(grep -c "sg13g2_IOPadIn " "$netlist" || true)
echo "eq: input pads written as assignments in $(basename "$netlist"), $left left"
[ "$left" -eq 0 ] || { echo "eq: an input pad was not rewritten"; exit 1; }
if [ $# -gt 1 ]; then
  perl -0pi -e 's/(u_scan_end_\d+\.u_cell\s+\(\s*\.A\()[^)]*\)/${1}1\x27b0)/g' "$netlist"
  count=$(grep -c "u_scan_end_[0-9]*\.u_cell *(\.A(1'b0)" "$netlist" || true)
  echo "eq: scan_end inputs tied low in the copy: $count"
  [ "$count" -eq 8 ] || { echo "eq: expected 8 scan_end buffers"; exit 1; }
fi
