import argparse
import os
import re
import sys

import klayout.db as kdb

# Signal routing: M1 to M7 and the vias between them. M8, M9 and their vias
# carry only the power mesh, and the base and cell layers and fill are never
# touched by a metal-only change, so every other layer must be equal.
ROUTING = re.compile(r"^(M[1-7]|V[1-6])(\..*)?$")

parser = argparse.ArgumentParser(description="XOR the non-routing layers of two GDS files")
parser.add_argument("reference")
parser.add_argument("revised")
parser.add_argument("--threads", type=int, default=3)
arguments = parser.parse_args()

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)
    sys.stdout.flush()


def leave():
    print(f"{'FAIL' if failures else 'PASS'} layer XOR: {failures} failures")
    sys.exit(1 if failures else 0)


# LAYER MAP
# The map that the flow streams the GDS with gives each layer name its
# GDS layer and datatype.
layer_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")
names = {}
if os.path.isfile(layer_map):
    with open(layer_map) as tech:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech.read()):
            names[(int(layer), int(datatype))] = name
routing = {pair for pair, name in names.items() if ROUTING.match(name)}
routing_names = sorted({names[pair].split(".")[0] for pair in routing})
report(len(routing_names) == 13, f"routing layers from {layer_map}: {' '.join(routing_names)} "
       f"({' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(routing))})")
if len(routing_names) != 13:
    leave()

# LAYOUTS
layouts = []
for path in (arguments.reference, arguments.revised):
    if not os.path.isfile(path):
        report(False, f"{path} not found")
        leave()
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report(False, f"{path} cannot be read: {error}")
        leave()
    tops = layout.top_cells()
    report(len(tops) == 1, f"{path}: top cells {[cell.name for cell in tops]}")
    if len(tops) != 1:
        leave()
    layouts.append((layout, tops[0]))
(reference, reference_top), (revised, revised_top) = layouts
report(reference.dbu == revised.dbu and reference_top.name == revised_top.name,
       f"units {reference.dbu} and {revised.dbu} um, top cells {reference_top.name} and {revised_top.name}")
if failures:
    leave()


def layer_indices(layout, top):
    indices = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            indices[(info.layer, info.datatype)] = index
    return indices


reference_layers = layer_indices(reference, reference_top)
revised_layers = layer_indices(revised, revised_top)
compared = sorted((set(reference_layers) | set(revised_layers)) - routing)
report(bool(compared), f"{len(compared)} non-routing layers with shapes, "
       f"{len(set(reference_layers) & routing)} routing layers left out")

# XOR
# Hierarchical, so that each standard cell's shapes are compared once.
store = kdb.DeepShapeStore()
store.threads = arguments.threads
for pair in compared:
    label = f"layer {pair[0]}/{pair[1]} ({names.get(pair, 'cell layer')})"
    if pair not in reference_layers or pair not in revised_layers:
        side = arguments.revised if pair not in reference_layers else arguments.reference
        report(False, f"{label}: shapes only in {side}")
        continue
    difference = kdb.Region(reference_top.begin_shapes_rec(reference_layers[pair]), store) ^ \
        kdb.Region(revised_top.begin_shapes_rec(revised_layers[pair]), store)

    texts = []
    for layout, top, layers in ((reference, reference_top, reference_layers), (revised, revised_top, revised_layers)):
        shapes = kdb.Texts(top.begin_shapes_rec(layers[pair]))
        texts.append(sorted((text.string, text.x, text.y) for text in shapes.each()))
    moved_texts = len(set(texts[0]) ^ set(texts[1]))

    first = ""
    if not difference.is_empty():
        box = difference.bbox()
        first = f", within ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f}) to " \
                f"({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um"
    report(difference.is_empty() and moved_texts == 0,
           f"{label}: {difference.count()} polygons and {moved_texts} labels differ{first}")

leave()
