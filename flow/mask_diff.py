#!/usr/bin/env python3
# ============================================================================
# mask_diff.py : layer by layer XOR of two GDS files
# ============================================================================

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 2
TEXT_PROPERTY = "text"


def error(message):
    print(f"mask_diff: {message}", file=sys.stderr)
    sys.exit(2)


def kit_names(tech_path):
    if not os.path.isfile(tech_path):
        error(f"no technology file {tech_path}")
    technology = db.Technology()
    technology.load(tech_path)
    names = {}

    # layer properties
    properties = os.path.join(technology.default_base_path, technology.layer_properties_file)
    if not os.path.isfile(properties):
        error(f"no layer properties file {properties}")
    for entry in ElementTree.parse(properties).iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name", "")).split()
        if source and words:
            purpose = " ".join(words[1:]).lower() or "drawing"
            names[(int(source[1]), int(source[2]))] = (words[0], purpose)

    # The properties leave the die area (235/0) without a name, so the DEF
    # reader's layer map of the same technology fills the gaps. Each object
    # on the way is held in a name, because the binding frees a temporary
    # while its layer map is still in use.
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    layer_map = lefdef.layer_map
    for line in layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            name, _, purpose = match[1].partition(".")
            names.setdefault((int(match[2]), int(match[3])), (name, purpose.lower() or "drawing"))
    return names


def given_names(entries, kit):
    names = {}
    for entry in entries:
        match = re.fullmatch(r"(\d+)/(\d+)=(\w+)", entry)
        if not match:
            error(f"--name {entry} is not LAYER/DATATYPE=NAME")
        key = (int(match[1]), int(match[2]))
        if key in kit:
            error(f"--name {entry} renames the kit layer {' '.join(kit[key])}")
        if match[3].upper() in {name.upper() for name, _ in kit.values()}:
            error(f"--name {entry} takes the name of a kit layer")
        names[key] = (match[3], "-")
    return names


def allowed_names(text, known):
    names = set()
    for token in text.split(","):
        token = token.strip().upper()
        span = re.fullmatch(r"([A-Z_]+)(\d+)\.\.\1(\d+)", token)
        if span:
            names.update(f"{span[1]}{number}" for number in range(int(span[2]), int(span[3]) + 1))
        elif token:
            names.add(token)
    unknown = sorted(names - known)
    if unknown:
        error(f"--allowed names layers that the kit does not have: {' '.join(unknown)}")
    return names


def label(row):
    layer, datatype = row["key"]
    if row["purpose"] == "-":
        return f"{row['name']}({layer}/{datatype})"
    return f"{row['name']}.{row['purpose']}({layer}/{datatype})"


def read_top(path, top_name):
    if not os.path.isfile(path):
        error(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        error(f"cannot read {path}: {problem}")
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells()) or "none"
        error(f"{path} holds no cell {top_name} (top cells: {tops})")
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def layer_shapes(top, index, store):
    if index is None:
        return db.Region(), db.Texts()
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store)
    return region, texts


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", help="layers that may differ, as M2,M3 or M2..M5")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tech", help="KLayout technology (.lyt) of the kit")
    parser.add_argument("--name", action="append", default=[],
                        help="LAYER/DATATYPE=NAME for a layer that the kit leaves unnamed")
    arguments = parser.parse_args()

    # A failed run must not leave the report of an earlier one behind.
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    # layer names
    tech_path = arguments.tech
    if tech_path is None:
        if "FLOW_HOME" not in os.environ:
            error("no --tech given and FLOW_HOME is not set")
        tech_path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
    names = kit_names(tech_path)
    names.update(given_names(arguments.name, names))
    allowed = None
    if arguments.allowed is not None:
        allowed = allowed_names(arguments.allowed, {name.upper() for name, _ in names.values()})

    # layouts
    old_layout, old_top = read_top(arguments.old, arguments.top)
    new_layout, new_top = read_top(arguments.new, arguments.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        error(f"database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    old_keys = layer_keys(old_layout)
    new_keys = layer_keys(new_layout)
    keys = sorted(set(old_keys) | set(new_keys))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        error(f"the kit names no layer {' '.join(unnamed)} (see --name)")

    # The regions stay hierarchical, so the XOR of the flattened top is
    # worked out cell by cell and the top is never flattened in memory. Flat,
    # the top of this design holds about 51 million polygons per file.
    store = db.DeepShapeStore()
    store.threads = THREADS
    area_unit = old_layout.dbu * old_layout.dbu
    rows = []
    for key in keys:
        old_region, old_texts = layer_shapes(old_top, old_keys.get(key), store)
        new_region, new_texts = layer_shapes(new_top, new_keys.get(key), store)
        xor = old_region ^ new_region

        # Texts have no area. Each is drawn as a small box that carries its
        # string, and a box without an equal partner in the other file counts.
        text_changes = 0
        if old_texts.count() or new_texts.count():
            old_marks = old_texts.polygons(1, TEXT_PROPERTY)
            new_marks = new_texts.polygons(1, TEXT_PROPERTY)
            constraint = db.Region.SamePropertiesConstraint
            text_changes = (old_marks.not_(new_marks, constraint).count()
                            + new_marks.not_(old_marks, constraint).count())

        name, purpose = names[key]
        rows.append({
            "name":     name,
            "purpose":  purpose,
            "key":      key,
            "old":      old_region.count() + old_texts.count(),
            "new":      new_region.count() + new_texts.count(),
            "area":     xor.area() * area_unit,
            "texts":    text_changes,
            "verdict":  "same" if xor.is_empty() and text_changes == 0 else "differs",
        })

    # table
    lines = [
        f"old  {arguments.old}",
        f"new  {arguments.new}",
        f"top  {arguments.top}",
        "",
        f"{'layer':<14} {'purpose':<10} {'gds':>7} {'old shapes':>12} {'new shapes':>12} "
        f"{'xor um2':>14} {'texts':>7}  verdict",
    ]
    for row in rows:
        number = "{}/{}".format(*row["key"])
        lines.append(f"{row['name']:<14} {row['purpose']:<10} {number:>7} {row['old']:>12} {row['new']:>12} "
                     f"{row['area']:>14.6f} {row['texts']:>7}  {row['verdict']}")
    differing = [row for row in rows if row["verdict"] == "differs"]
    lines.append("")
    lines.append("differing layers: " + (" ".join(label(row) for row in differing) or "none"))

    # allowed layers
    status = 0
    if allowed is not None:
        scope = ",".join(sorted(allowed)) or "none"
        refused = [row for row in differing if row["name"].upper() not in allowed]
        if refused:
            status = 1
            lines.append(f"FAIL differs outside {scope}: " + " ".join(label(row) for row in refused))
        else:
            lines.append(f"PASS no layer outside {scope} differs")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.report, "w") as handle:
        handle.write(text)
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"mask_diff: {len(keys)} layers in {time.time() - started:.0f} s, peak memory {memory:.0f} MB")
    sys.exit(status)


if __name__ == "__main__":
    main()
