"""Wiring that the ECO changed, by layer: the routed segments and vias of each
net in the start DEF against the ECO DEF."""
import re
import sys
from collections import Counter


def net_wiring(path):
    wiring = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"no NETS section in {path}")
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if name is None:
            continue
        pieces = Counter()
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^\n]*)", entry):
            pieces[(layer, rest.strip())] += 1
        wiring[name.group(1)] = pieces
    return wiring


start = net_wiring(sys.argv[1])
final = net_wiring(sys.argv[2])
changed = sorted(name for name in start.keys() | final.keys() if start.get(name) != final.get(name))
layers = Counter()
for name in changed:
    before = start.get(name, Counter())
    after = final.get(name, Counter())
    for (layer, rest), count in ((before - after) + (after - before)).items():
        layers[layer] += count
print(f"nets with changed wiring: {len(changed)}")
for name in changed:
    print(f"  {name}")
print("route statements (wires with their vias) added or removed, by layer:")
for layer in sorted(layers):
    print(f"  {layer} {layers[layer]}")
if not changed:
    sys.exit("no wiring changed, so the ECO DEF is not the ECO's")
