#!/usr/bin/env python3
"""Prepares a copy of a layout netlist for the scan equivalence proof."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Pad cells are read from their Verilog models in this proof, and a model
# instance may not carry a '/' in its name.
text, renamed = re.subn(r'^(\s*sg13g2_IOPad(?:In|Out16mA)\s+)\\?(\S+)',
                        lambda match: match.group(1) + match.group(2).replace('/', '_'),
                        text, flags=re.M)

# Supply pads hold no logic and no pins but supplies.
text, dropped = re.subn(r'^\s*sg13g2_IOPad(?:IOVdd|IOVss|Vdd|Vss)\s+[^;]*;\n', '', text, flags=re.M)

if renamed != 62 or dropped != 26:
    sys.exit(f"expected 62 signal pads and 26 supply pads, found {renamed} and {dropped}")
open(target, 'w').write(text)
print(f"{renamed} signal pads renamed, {dropped} supply pads dropped")
