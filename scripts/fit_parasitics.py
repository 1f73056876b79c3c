# Per-layer wire resistance and capacitance of routed signal nets, fitted to an extracted SPEF.
# Run as: openroad -python -no_init -no_splash scripts/fit_parasitics.py ROUTED.odb CORNER.spef
# It prints the set_layer_rc and set_wire_rc values in the flow's units (kohm and pF per um).

import sys
import collections

import numpy
import odb
from openroad import Design, Tech

odb_path, spef_path = sys.argv[-2], sys.argv[-1]
layers = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Extracted totals per net
names = {}
capacitance = {}
resistance = collections.Counter()
scale = None
section = None
net = None
with open(spef_path) as spef:
    for line in spef:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            if unit != "PF":
                sys.exit(f"{spef_path}: capacitance unit {unit}, expected PF")
            scale = float(value)
        elif line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
            sys.exit(f"{spef_path}: resistance unit is not 1 OHM")
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*PORTS"):
            section = None
        elif line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            net = names.get(key, key).replace("\\", "")
            capacitance[net] = float(total) * scale
            section = None
        elif line.startswith("*RES"):
            section = "resistors"
        elif line.startswith("*"):
            if section == "names":
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "resistors":
                section = None
        elif section == "resistors":
            fields = line.split()
            if len(fields) == 4:
                resistance[net] += float(fields[3])
if scale is None:
    sys.exit(f"{spef_path}: no *C_UNIT line")

# Routed length per layer and via count per net, minimum-width wire only
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
rows = []
capacitances = []
resistances = []
for db_net in block.getNets():
    if db_net.getSigType() != "SIGNAL" or db_net.getWire() is None:
        continue
    name = db_net.getName().replace("\\", "")
    if name not in capacitance:
        continue
    length = collections.Counter()
    vias = 0
    iterator.begin(db_net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                vias += 1
                continue
            width = min(shape.getDX(), shape.getDY())
            run = max(shape.getDX(), shape.getDY()) - width
            length[shape.getTechLayer().getName()] += run / block.getDbUnitsPerMicron()
    rows.append([length[layer] for layer in layers] + [vias])
    capacitances.append(capacitance[name])
    resistances.append(resistance[name])

if len(rows) < 1000:
    sys.exit(f"only {len(rows)} nets matched between {odb_path} and {spef_path}")
lengths = numpy.array(rows)
wire = lengths[:, :len(layers)]
cap_fit = numpy.linalg.lstsq(wire, numpy.array(capacitances), rcond=None)[0]
res_fit = numpy.linalg.lstsq(lengths, numpy.array(resistances), rcond=None)[0]

print(f"# {len(rows)} signal nets, {wire.sum():.0f} um, capacitance scale {scale}")
for layer, cap, res in zip(layers, cap_fit, res_fit):
    print(f"set_layer_rc -layer {layer} -resistance {res / 1000:.3e} -capacitance {cap:.3e}")
print(f"# via {res_fit[-1]:.1f} ohm a cut")
print(f"set_wire_rc -signal -resistance {res_fit[:len(layers)].mean() / 1000:.3e} "
      f"-capacitance {sum(capacitances) / wire.sum():.3e}")
