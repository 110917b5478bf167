import gzip
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya


def fail(message):
    sys.stderr.write(f"mask_layers: {message}\n")
    sys.exit(1)


def setting(name):
    value = globals().get(name, "")
    if not value:
        fail(f"no {name} given (-rd {name}=...)")
    return value


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: cannot read the layer map ({error})")
    names = {}
    for node in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        if not source:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        names[(int(source.group(1)), int(source.group(2)))] = label or source.group(0).strip()
    if not names:
        fail(f"{path}: no numbered layers in the layer map")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    try:
        with open(path, "rb") as stream:
            head = stream.read(4)
        if head[:2] == b"\x1f\x8b":
            with gzip.open(path) as stream:
                head = stream.read(4)
    except OSError as error:
        fail(f"{path}: cannot read ({error})")

    # KLayout reads OASIS, DEF and others too, so the GDS HEADER record is checked first.
    if head != b"\x00\x06\x00\x02":
        fail(f"{path}: not a GDS file")

    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path}: cannot read the GDS ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(sorted(cell.name for cell in tops)) or "none"
        fail(f"{path}: {len(tops)} top cells ({names}), expected exactly one")
    return layout, tops[0]


def text_keys(layout, top, index):
    shapes = layout.begin_shapes(top, index)
    shapes.shape_flags = pya.Shapes.STexts
    keys = Counter()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        keys[(text.string, text.x, text.y)] += 1
        shapes.next()
    return keys


started = time.time()
report_path = setting("report")
if os.path.exists(report_path):
    os.remove(report_path)
start_path = setting("start")
revision_path = setting("revision")
map_path = setting("layer_map")

layer_names = read_layer_names(map_path)
start, start_top = read_gds(start_path)
revision, revision_top = read_gds(revision_path)

if start_top.name != revision_top.name:
    fail(f"top cells differ: {start_top.name} in {start_path}, {revision_top.name} in {revision_path}")
if abs(start.dbu - revision.dbu) > 1e-12:
    fail(f"database units differ: {start.dbu} um in {start_path}, {revision.dbu} um in {revision_path}")

# layers of both files
numbers = set()
for layout in (start, revision):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            fail(f"layer {info} has no GDS number")
        numbers.add((info.layer, info.datatype))
if not numbers:
    fail("neither file has a layer, nothing to compare")

# a layer missing from one file is added empty, so that both sides stay deep
store = pya.DeepShapeStore()
store.threads = int(globals().get("threads") or 4)
rows = []
for layer, datatype in sorted(numbers):
    info = pya.LayerInfo(layer, datatype)
    start_index = start.layer(info)
    revision_index = revision.layer(info)

    start_region = pya.Region(start.begin_shapes(start_top, start_index), store)
    revision_region = pya.Region(revision.begin_shapes(revision_top, revision_index), store)
    difference = start_region ^ revision_region
    area = difference.area() * start.dbu * start.dbu

    start_texts = pya.Texts(start.begin_shapes(start_top, start_index), store)
    revision_texts = pya.Texts(revision.begin_shapes(revision_top, revision_index), store)
    start_count = start_region.count() + start_texts.count()
    revision_count = revision_region.count() + revision_texts.count()
    texts_differ = False
    if start_texts.count() or revision_texts.count():
        texts_differ = text_keys(start, start_top, start_index) != text_keys(revision, revision_top, revision_index)

    name = layer_names.get((layer, datatype), f"{layer}/{datatype}")
    changed = not difference.is_empty() or texts_differ
    rows.append((name, f"{layer}/{datatype}", start_count, revision_count, changed, area, texts_differ))

if not any(row[2] or row[3] for row in rows):
    fail(f"no shapes under {start_top.name} in either file, nothing to compare")

# report
lines = [
    f"start     {start_path}",
    f"revision  {revision_path}",
    f"layer map {map_path}",
    f"top cell  {start_top.name}, database unit {start.dbu} um",
    "",
    f"{'layer':<16} {'gds':>7} {'start shapes':>13} {'revision shapes':>16} {'changed':>8} {'xor area um2':>13}",
]
for name, number, start_count, revision_count, changed, area, texts_differ in rows:
    lines.append(
        f"{name:<16} {number:>7} {start_count:>13} {revision_count:>16} {'yes' if changed else 'no':>8} {area:>13.4f}"
    )
text_only = [f"{row[0]} ({row[1]})" for row in rows if row[6] and row[5] == 0]
if text_only:
    lines += ["", "Only the texts differ on " + ", ".join(text_only) + "."]
changed_layers = [f"{row[0]} ({row[1]})" for row in rows if row[4]]
lines += ["", "changed layers: " + (", ".join(changed_layers) if changed_layers else "none")]

os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")

print(f"{len(rows)} layers compared in {time.time() - started:.0f} s, report in {report_path}")
print(lines[-1])
