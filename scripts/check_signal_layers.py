#!/usr/bin/env python3
"""Signal and clock wiring stays between Metal2 and the top routing layer."""
import re
import sys

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_ABOVE = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5",
             "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}

def_path, top_layer = sys.argv[1], sys.argv[2]
limit = ORDER.index(top_layer)

# Port pins are left out: every port of the die is a bond pad on TopMetal2,
# and PINS is a section of its own. Only routed wires of NETS are read.
in_nets = False
nets = 0
wired = 0
failures = []
current = None
current_wired = False
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            in_nets = False
            continue
        if not in_nets:
            continue
        if words[0] == "-":
            current = words[1]
            current_wired = False
            nets += 1
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer = words[index + 1]
                if layer not in ORDER:
                    sys.exit(f"FAIL unknown layer {layer} on net {current}")
                if not current_wired:
                    wired += 1
                    current_wired = True
                if ORDER.index(layer) > limit:
                    failures.append((current, layer))
            match = re.match(r"(TopVia\d|Via\d)", word)
            if match and ORDER.index(VIA_ABOVE[match.group(1)]) > limit:
                failures.append((current, word))

if nets == 0 or wired == 0:
    sys.exit(f"FAIL no routed signal nets read from {def_path}")
for net, layer in failures[:10]:
    print(f"FAIL {net}: wire or via on {layer}, above {top_layer}")
print(f"signal layers: {nets} nets, {wired} wired, {len(failures)} shapes above {top_layer}")
sys.exit(1 if failures else 0)
