#!/usr/bin/env python3
"""Digest of a layout: shape count and sha256 of every GDS layer, and of the cells, pins and wiring of its DEF."""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path


class DigestError(Exception):
    pass


def sha256(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def layer_names(lyp_path=None, map_path=None):
    """Names by (layer, datatype), from the kit's layer properties and, for what they lack, its stream map."""
    names = {}
    if lyp_path:
        try:
            root = ElementTree.parse(lyp_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise DigestError(f"{lyp_path}: {error}")
        for node in root.iter("properties"):
            name = node.findtext("name")
            source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
            if name and source:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if map_path:
        try:
            lines = Path(map_path).read_text().splitlines()
        except OSError as error:
            raise DigestError(f"{map_path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                names.setdefault((int(words[2]), int(words[3])), words[0])
    if (lyp_path or map_path) and not names:
        raise DigestError("no layer names in the kit's layer files")
    return names


# gds

def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_simple_polygon():
        return f"polygon {shape.simple_polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_edge_pair():
        return f"edge_pair {shape.edge_pair}"
    raise DigestError(f"shape of unknown kind: {shape}")


def placement_text(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def read_gds(path, top_name):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DigestError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise DigestError(f"no cell {top_name} in {path}")
    ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise DigestError(f"{path}: {len(ghosts)} cells without layout, such as {ghosts[0]}")
    return layout, top


def gds_entries(path, top_name, names):
    """One entry (layer/datatype, name, shape count, digest) for every layer drawn under the top cell.

    A cell's digest on a layer covers its own shapes and, for each child instance, the child's digest
    on that layer with the instance's transformation, so that a moved, added or removed shape anywhere
    below changes the top cell's digest. Cell names and shape properties are left out."""
    layout, top = read_gds(path, top_name)
    used = set(top.called_cells()) | {top.cell_index()}
    layers = list(layout.layer_indexes())
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in used:
            continue
        cell = layout.cell(cell_index)
        lines = defaultdict(list)
        counts = defaultdict(int)
        for layer in layers:
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            for shape in shapes.each():
                lines[layer].append(shape_text(shape))
            counts[layer] += len(lines[layer])
        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if not child:
                continue
            placement = placement_text(instance)
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            for layer, (count, digest) in child.items():
                lines[layer].append(f"{digest} {placement}")
                counts[layer] += count * repeat
        digests[cell_index] = {layer: (counts[layer], sha256(lines[layer])) for layer in lines if counts[layer]}

    entries = []
    for layer, (count, digest) in digests[top.cell_index()].items():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        entries.append((key, ("gds", f"{info.layer}/{info.datatype}", names.get(key, "unnamed"), count, digest)))
    if not entries:
        raise DigestError(f"{path}: nothing drawn under {top_name}")
    return [entry for _, entry in sorted(entries)]


# def

BLOCK = re.compile(r"^[ \t]*([A-Z]+)(?:[ \t]+(\d+))?[ \t]*;?[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
HEADER = {"VERSION": "header", "DIVIDERCHAR": "header", "BUSBITCHARS": "header", "NAMESCASESENSITIVE": "header",
          "TECHNOLOGY": "header", "HISTORY": "header", "DESIGN": "design", "UNITS": "design", "DIEAREA": "design",
          "ROW": "rows", "TRACKS": "tracks", "GCELLGRID": "gcellgrid"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STATES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def statements(body, section, path):
    found = []
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise DigestError(f"{path}: cannot read {section} statement '{' '.join(words)[:60]}'")
        found.append(words)
    return found


def component_line(words, path):
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            place = words[index:index + 6]
        elif word == "UNPLACED" and words[index - 1] == "+":
            place = ["UNPLACED"]
    if len(words) < 3 or place is None or (len(place) > 1 and (place[1] != "(" or place[4] != ")")):
        raise DigestError(f"{path}: cannot read component '{' '.join(words)[:60]}'")
    return " ".join(words[1:3] + [word for word in place if word not in ("(", ")")])


def point(values, previous, where):
    if len(values) not in (2, 3):
        raise DigestError(f"{where}: cannot read point ( {' '.join(values)} )")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DigestError(f"{where}: '*' without a previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    return (coordinates[0], coordinates[1], values[2] if len(values) == 3 else "")


def spot(place):
    return ",".join(str(value) for value in place if value != "")


def parenthesis(words, start, where):
    try:
        end = words.index(")", start)
    except ValueError:
        raise DigestError(f"{where}: unclosed '('")
    return words[start + 1:end], end + 1


def route_segment(net, state, words, section, where, wiring):
    """Splits one routed segment (layer, options, points, vias, rectangles) into wires, vias and rectangles."""
    layer = words[0]
    options = []
    previous = None
    vias = 0
    mask = ""
    drawn = 0
    index = 1
    try:
        while index < len(words):
            word = words[index]
            if word == "(":
                values, index = parenthesis(words, index, where)
                current = point(values, previous, where)
                if previous is not None and previous != "virtual":
                    ends = sorted([previous, current])
                    level = layer if vias == 0 else f"{layer}+{vias}"
                    wiring[(section, level)].append(
                        f"{net} {state} {' '.join(options)} {spot(ends[0])} {spot(ends[1])} {mask}")
                    drawn += 1
                previous = current
                mask = ""
            elif word == "VIRTUAL":
                values, index = parenthesis(words, index + 1, where)
                previous = point(values, previous, where)
            elif word == "RECT":
                values, index = parenthesis(words, index + 1, where)
                if previous is None or len(values) != 4:
                    raise DigestError(f"{where}: cannot read RECT of {net}")
                box = [int(value) for value in values]
                corners = (previous[0] + box[0], previous[1] + box[1], previous[0] + box[2], previous[1] + box[3])
                wiring[(section, layer)].append(f"{net} {state} rect {spot(corners)} {mask}")
                drawn += 1
                mask = ""
            elif word == "MASK":
                mask = f"mask {words[index + 1]}"
                index += 2
            elif word == "+":
                options += words[index + 1:index + 3]
                index += 3
            elif previous is None:
                options.append(word)
                index += 1
            else:
                orient = ""
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                wiring[(f"{section}.vias", layer)].append(
                    f"{net} {state} {word} {orient} {previous[0]} {previous[1]} {' '.join(options)} {mask}")
                vias += 1
                drawn += 1
                mask = ""
                index += 1
    except (ValueError, IndexError):
        raise DigestError(f"{where}: cannot read the wiring of {net} on {layer}")
    if previous is not None and drawn == 0:
        wiring[(section, layer)].append(f"{net} {state} {' '.join(options)} point {spot(previous)}")


def net_entries(words, section, path, wiring, connections):
    try:
        read_net(words, section, path, wiring, connections)
    except IndexError:
        raise DigestError(f"{path}: {section} {words[1]} ends in the middle of a statement")


def read_net(words, section, path, wiring, connections):
    net = words[1]
    where = f"{path}: {section} {net}"
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        values, index = parenthesis(words, index, where)
        pins.append(" ".join(values))
    attributes = []
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise DigestError(f"{where}: cannot read '{' '.join(words[index:index + 4])}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ROUTE_STATES or keyword == "SHIELD":
            state = keyword
            if keyword == "SHIELD":
                state = f"SHIELD {words[index]}"
                index += 1
            segment = []
            while index < len(words):
                word = words[index]
                if word == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] in ("RECT", "POLYGON", "VIA"):
                        index = special_shape(net, state, words, index + 1, section, where, wiring)
                        continue
                    break
                if word == "NEW":
                    route_segment(net, state, segment, section, where, wiring)
                    segment = []
                else:
                    segment.append(word)
                index += 1
            if segment:
                route_segment(net, state, segment, section, where, wiring)
        elif keyword in ("RECT", "POLYGON", "VIA"):
            index = special_shape(net, "", words, index - 1, section, where, wiring)
        else:
            attribute = [keyword]
            while index < len(words) and words[index] != "+":
                attribute.append(words[index])
                index += 1
            attributes.append(" ".join(attribute))
    connections.append(f"{net} {' '.join(sorted(pins))} {' '.join(attributes)}")


def special_shape(net, state, words, index, section, where, wiring):
    """Special wiring given as + RECT, + POLYGON or + VIA; returns the index after it."""
    keyword = words[index]
    name = words[index + 1]
    index += 2
    options = []
    while index < len(words) and words[index] == "+" and words[index + 1] == "MASK":
        options.append(f"mask {words[index + 2]}")
        index += 3
    if keyword == "VIA" and index < len(words) and words[index] in ORIENTS:
        options.append(words[index])
        index += 1
    points = []
    previous = None
    while index < len(words) and words[index] == "(":
        values, index = parenthesis(words, index, where)
        previous = point(values, previous, where)
        points.append(previous)
    if not points:
        raise DigestError(f"{where}: {keyword} without points")
    if keyword == "VIA":
        for place in points:
            wiring[(f"{section}.vias", "-")].append(f"{net} {state} {name} {' '.join(options)} {spot(place)}")
    else:
        wiring[(section, name)].append(
            f"{net} {state} {keyword.lower()} {' '.join(options)} {' '.join(spot(place) for place in points)}")
    return index


def def_entries(path):
    """Entries (section, layer or '-', count, digest) of the cells, pins, special and regular wiring of a DEF."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise DigestError(f"{path}: {error.strerror or error}")
    end = re.search(r"^[ \t]*END[ \t]+DESIGN[ \t]*$", text, re.M)
    if not end:
        raise DigestError(f"{path}: no END DESIGN, the file is cut short")
    text = text[:end.start()]

    groups = defaultdict(list)
    rest = []
    last = 0
    for block in BLOCK.finditer(text):
        rest.append(text[last:block.start()])
        last = block.end()
        section, declared, body = block.group(1), block.group(2), block.group(3)
        if section == "PROPERTYDEFINITIONS":
            groups[("propertydefinitions", "-")] += [" ".join(line.split()) for line in body.split(";") if line.split()]
            continue
        found = statements(body, section, path)
        if declared is not None and len(found) != int(declared):
            raise DigestError(f"{path}: {section} says {declared}, found {len(found)}")
        if section == "COMPONENTS":
            groups[("components", "-")] += [component_line(words, path) for words in found]
        elif section in ("NETS", "SPECIALNETS"):
            name = section.lower()
            connections = groups[(f"{name}.connections", "-")]
            for words in found:
                net_entries(words, name, path, groups, connections)
        else:
            groups[(section.lower(), "-")] += [" ".join(words) for words in found]
    rest.append(text[last:])

    for statement in "".join(rest).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] not in HEADER:
            raise DigestError(f"{path}: cannot read '{' '.join(words)[:60]}'")
        groups[(HEADER[words[0]], "-")].append(" ".join(words))

    for required in ("design", "components", "pins", "specialnets.connections", "nets.connections"):
        if not groups.get((required, "-")):
            raise DigestError(f"{path}: no {required} read")
    order = ["header", "design", "rows", "tracks", "gcellgrid", "vias", "nondefaultrules", "components", "pins",
             "blockages", "specialnets.connections", "specialnets", "specialnets.vias",
             "nets.connections", "nets", "nets.vias"]
    rank = {name: position for position, name in enumerate(order)}
    keys = sorted(groups, key=lambda key: (rank.get(key[0], len(order)), key[0], key[1]))
    return [("def", section, layer, len(groups[(section, layer)]), sha256(groups[(section, layer)]))
            for section, layer in keys]


# digest file

def write_digest(path, entries, comments):
    lines = [f"# {comment}" for comment in comments]
    lines.append("# source key name count sha256")
    lines += [" ".join(str(field) for field in entry) for entry in entries]
    lines.append(f"end {len(entries)} entries")
    Path(path).write_text("\n".join(lines) + "\n")


def read_digest(path):
    """Entries of a digest file by (source, key, name); fails on any line that it cannot read."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DigestError(f"{path}: {error.strerror or error}")
    entries = {}
    closed = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if closed is not None:
            raise DigestError(f"{path}:{number}: text after the end line")
        if words[0] == "end" and len(words) == 3 and words[1].isdigit() and words[2] == "entries":
            closed = int(words[1])
            continue
        if (len(words) != 5 or words[0] not in ("gds", "def") or not words[3].isdigit()
                or not re.fullmatch(r"[0-9a-f]{64}", words[4])):
            raise DigestError(f"{path}:{number}: cannot read '{line[:60]}'")
        key = tuple(words[:3])
        if key in entries:
            raise DigestError(f"{path}:{number}: {' '.join(key)} given twice")
        entries[key] = (int(words[3]), words[4])
    if closed is None:
        raise DigestError(f"{path}: no end line, the file is cut short")
    if closed != len(entries):
        raise DigestError(f"{path}: the end line says {closed} entries, found {len(entries)}")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", default="fdpch")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--map", help="the kit's stream layer map, for names that the properties lack")
    parser.add_argument("--label", help="what the layout is, for the file's first lines")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.lyp, arguments.map)
        entries = gds_entries(arguments.gds, arguments.top, names) + def_entries(arguments.def_file)
    except DigestError as error:
        print(f"FAIL: {error}")
        return 1

    kit_files = " and ".join(Path(name).name for name in (arguments.lyp, arguments.map) if name)
    comments = [f"generated by {sys.argv[0]}, do not edit",
                f"from {arguments.gds} (top cell {arguments.top}) and {arguments.def_file}",
                f"layer names from the kit's {kit_files}"]
    if arguments.label:
        comments.insert(1, arguments.label)
    write_digest(arguments.output, entries, comments)
    layers = sum(1 for entry in entries if entry[0] == "gds")
    print(f"{arguments.output}: {layers} GDS layers and {len(entries) - layers} DEF entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
