#!/usr/bin/env python3
# ============================================================================
# layout_digest.py
# Layer and DEF section digests of a routed layout
# ============================================================================

import argparse
import bisect
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import numpy

FORMAT = "layout-digest 1"
TILES = 8
CHUNK = 256
ITEM_WIDTH = 8
SHOWN = 5

# Exit codes: 0 equal, 1 differences found, 2 the comparison could not be made
EQUAL, DIFFERENT, BROKEN = 0, 1, 2


class DigestError(Exception):
    pass


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def short(text):
    return hashlib.sha256(text.encode()).hexdigest()[:ITEM_WIDTH]


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def platform_folder():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return None


def layer_names(platform):
    """Names by "layer/datatype" from the platform's layer properties and map."""
    names = {}
    if not platform:
        return names
    folder = os.path.join(platform, "KLayout")
    try:
        tree = ElementTree.parse(os.path.join(folder, "asap7.lyp"))
    except (OSError, ElementTree.ParseError):
        tree = None
    if tree is not None:
        for entry in tree.iter("properties"):
            source = entry.findtext("source") or ""
            label = entry.findtext("name") or ""
            match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", label).split()
            if match and words:
                names[f"{match.group(1)}/{match.group(2)}"] = ".".join(words[:1] + [w.lower() for w in words[1:]])
    try:
        technology = open(os.path.join(folder, "asap7.lyt")).read()
    except OSError:
        technology = ""
    for name, layer in re.findall(r"'([\w.]+) : (\d+/\d+)'", technology):
        names.setdefault(layer, name)
    return names


def base_name(name):
    return name.split(".")[0]


def select_layers(spec, layers):
    """Keys of the digested layers that a --layers list names."""
    chosen = set()
    for word in filter(None, (w.strip() for w in spec.split(","))):
        span = re.fullmatch(r"([MV])(\d)-[MV]?(\d)", word)
        if word == "base":
            chosen |= {key for key, name in layers.items() if not re.fullmatch(r"[MV][1-9]", base_name(name))}
        elif span:
            wanted = {f"{span.group(1)}{n}" for n in range(int(span.group(2)), int(span.group(3)) + 1)}
            chosen |= {key for key, name in layers.items() if base_name(name) in wanted}
        elif re.fullmatch(r"\d+/\d+", word):
            chosen |= {word} & set(layers)
        elif re.fullmatch(r"\d+", word):
            chosen |= {key for key in layers if key.split("/")[0] == word}
        else:
            chosen |= {key for key, name in layers.items() if word in (name, base_name(name))}
    return chosen


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def transform_table(db):
    """Matrix of each of the eight orientations and their composition."""
    matrices = []
    for code in range(8):
        trans = db.Trans(code % 4, code >= 4, 0, 0)
        x = trans * db.Point(1, 0)
        y = trans * db.Point(0, 1)
        matrices.append(((x.x, y.x), (x.y, y.y)))
    compose = numpy.zeros((8, 8), dtype=numpy.int64)
    for outer in range(8):
        for inner in range(8):
            trans = db.Trans(outer % 4, outer >= 4, 0, 0) * db.Trans(inner % 4, inner >= 4, 0, 0)
            compose[outer, inner] = trans.rot
    return numpy.array(matrices, dtype=numpy.int64), compose


def string_key(text):
    return int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little", signed=True)


class CellShapes:
    def __init__(self):
        self.boxes = []
        self.polygons = {}
        self.holed = []
        self.texts = []


def read_cell_shapes(db, cell, layer_index):
    shapes = CellShapes()
    for shape in cell.shapes(layer_index).each():
        if shape.is_text():
            position = shape.text.trans.disp
            shapes.texts.append((position.x, position.y, string_key(shape.text.string)))
            continue
        if not (shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon()):
            raise DigestError(f"cell {cell.name} holds a shape of type {shape.type()}, which is not digested")
        polygon = shape.polygon
        if polygon.holes():
            shapes.holed.append(polygon)
        elif polygon.is_box():
            box = polygon.bbox()
            shapes.boxes.append((box.left, box.bottom, box.right, box.top))
        else:
            points = [(point.x, point.y) for point in polygon.each_point_hull()]
            shapes.polygons.setdefault(len(points), []).append(points)
    return shapes


class Flattener:
    """Every cell's placements in top-cell coordinates, by orientation."""

    def __init__(self, db, layout, top):
        self.db = db
        self.layout = layout
        self.top = top
        self.matrices, compose = transform_table(db)
        placements = {top.cell_index(): [(numpy.zeros(1, numpy.int64), numpy.zeros((1, 2), numpy.int64))]}
        for index in layout.each_cell_top_down():
            if index not in placements:
                continue
            parent_code, parent_shift = (numpy.concatenate(part) for part in zip(*placements[index]))
            children = {}
            for instance in layout.cell(index).each_inst():
                if instance.is_complex():
                    raise DigestError(f"instance of {instance.cell.name} in {layout.cell(index).name} "
                                      "is magnified or rotated off the 90-degree grid")
                array = instance.cell_inst
                for trans in (array.each_trans() if instance.is_regular_array() else [instance.trans]):
                    children.setdefault(instance.cell_index, []).append((trans.rot, trans.disp.x, trans.disp.y))
            for child, entries in children.items():
                local = numpy.array(entries, dtype=numpy.int64)
                code = compose[parent_code[:, None], local[None, :, 0]].reshape(-1)
                matrix = self.matrices[parent_code]
                moved = numpy.einsum("pij,nj->pni", matrix, local[:, 1:3]) + parent_shift[:, None, :]
                placements.setdefault(child, []).append((code, moved.reshape(-1, 2)))
        self.placements = {}
        for index, parts in placements.items():
            code = numpy.concatenate([part[0] for part in parts])
            shift = numpy.concatenate([part[1] for part in parts])
            self.placements[index] = {int(c): shift[code == c] for c in numpy.unique(code)}

    def apply(self, code, shift, points):
        """Points (..., 2) placed by one orientation at every shift."""
        matrix = self.matrices[code]
        moved = points @ matrix.T
        return moved[None, ...] + shift.reshape((-1,) + (1,) * (points.ndim - 1) + (2,))


def normalize_polygons(points):
    """Clockwise hull starting at its lowest-leftmost point, so that order and mirror don't matter."""
    x = points[..., 0]
    y = points[..., 1]
    area = (x * numpy.roll(y, -1, axis=1) - numpy.roll(x, -1, axis=1) * y).sum(axis=1)
    points = numpy.where((area > 0)[:, None, None], points[:, ::-1, :], points)
    key = points[..., 0] * (1 << 32) + points[..., 1]
    start = key.argmin(axis=1)
    count = points.shape[1]
    order = (start[:, None] + numpy.arange(count)[None, :]) % count
    return numpy.take_along_axis(points, order[..., None], axis=1)


def sorted_rows(rows):
    if len(rows) == 0:
        return rows
    return rows[numpy.lexsort(rows.T[::-1])]


class LayerDigest:
    def __init__(self, key, name, shapes, texts, digest, tiles):
        self.key = key
        self.name = name
        self.shapes = shapes
        self.texts = texts
        self.digest = digest
        self.tiles = tiles


def tile_digests(rows, corner, grid):
    """Short digest of each tile's rows, by the tile holding each row's corner point."""
    if len(rows) == 0:
        return {}
    x1, y1, x2, y2 = grid
    columns = numpy.clip((corner[:, 0] - x1) * TILES // max(x2 - x1, 1), 0, TILES - 1)
    lines = numpy.clip((corner[:, 1] - y1) * TILES // max(y2 - y1, 1), 0, TILES - 1)
    tile = lines * TILES + columns
    order = numpy.argsort(tile, kind="stable")
    tile = tile[order]
    rows = rows[order]
    bounds = numpy.flatnonzero(numpy.diff(tile)) + 1
    result = {}
    for start, stop in zip(numpy.concatenate(([0], bounds)), numpy.concatenate((bounds, [len(tile)]))):
        result[int(tile[start])] = hashlib.sha256(numpy.ascontiguousarray(rows[start:stop]).astype("<i8").tobytes()).digest()
    return result


def digest_gds(path, names, top_name=None, grid=None, wanted=None):
    """Digest of every layer of the flattened top cell, and the grid of its tiles."""
    if not os.path.isfile(path):
        raise DigestError(f"cannot read GDS {path}: no such file")
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"cannot read GDS {path}: {error}")
    tops = [cell for cell in layout.top_cells() if top_name in (None, cell.name)]
    if len(tops) != 1:
        found = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise DigestError(f"{path}: {'no' if not tops else 'more than one'} top cell to digest (top cells: {found})")
    top = tops[0]
    flat = Flattener(db, layout, top)
    if grid is None:
        box = top.bbox()
        grid = (box.left, box.bottom, box.right, box.top)

    layers = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = f"{info.layer}/{info.datatype}"
        if wanted is not None and key not in wanted:
            continue
        boxes, polygons, holed, texts = [], {}, [], []
        for index, placements in flat.placements.items():
            local = read_cell_shapes(db, layout.cell(index), layer_index)
            for code, shift in placements.items():
                if local.boxes:
                    corners = numpy.array(local.boxes, dtype=numpy.int64).reshape(-1, 2, 2)
                    moved = flat.apply(code, shift, corners)
                    boxes.append(numpy.concatenate((moved.min(axis=2), moved.max(axis=2)), axis=2).reshape(-1, 4))
                for count, hulls in local.polygons.items():
                    moved = flat.apply(code, shift, numpy.array(hulls, dtype=numpy.int64))
                    polygons.setdefault(count, []).append(moved.reshape(-1, count, 2))
                if local.texts:
                    text = numpy.array(local.texts, dtype=numpy.int64)
                    moved = flat.apply(code, shift, text[:, :2])
                    texts.append(numpy.concatenate((moved.reshape(-1, 2),
                                                    numpy.tile(text[:, 2:], (len(shift), 1))), axis=1))
                for polygon in local.holed:
                    for x, y in shift:
                        holed.append(str(polygon.transformed(db.Trans(code % 4, code >= 4, int(x), int(y)))))

        hasher = hashlib.sha256()
        tiles = {}
        count = 0

        def feed(label, rows, corner):
            nonlocal count
            hasher.update(f"{label} {len(rows)}\n".encode())
            hasher.update(numpy.ascontiguousarray(rows).astype("<i8").tobytes())
            for tile, part in tile_digests(rows, corner, grid).items():
                tiles.setdefault(tile, hashlib.sha256()).update(label.encode() + part)
            count += len(rows)

        if boxes:
            rows = sorted_rows(numpy.concatenate(boxes))
            feed("box", rows, rows[:, :2])
        for vertices in sorted(polygons):
            hulls = normalize_polygons(numpy.concatenate(polygons[vertices]))
            rows = hulls.reshape(len(hulls), -1)
            order = numpy.lexsort(rows.T[::-1])
            feed(f"polygon{vertices}", rows[order], hulls[order].min(axis=1))
        if holed:
            holed.sort()
            hasher.update(f"holed {len(holed)}\n".encode() + "\n".join(holed).encode())
            count += len(holed)
        shape_count = count
        text_rows = sorted_rows(numpy.concatenate(texts)) if texts else numpy.zeros((0, 3), numpy.int64)
        if len(text_rows):
            feed("text", text_rows, text_rows[:, :2])
        if count == 0:
            continue
        tile_text = {tile: hasher_.hexdigest()[:ITEM_WIDTH] for tile, hasher_ in sorted(tiles.items())}
        layers.append(LayerDigest(key, names.get(key, key), shape_count, len(text_rows), hasher.hexdigest(), tile_text))
    layers.sort(key=lambda layer: tuple(int(part) for part in layer.key.split("/")))
    return top.name, layout.dbu, grid, layers


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s"]+')
ITEM_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
REQUIRED = ("DIEAREA", "COMPONENTS", "NETS")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRING_INNER = {"SHAPE", "MASK", "STYLE"}
HEADER_KEYS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "NAMESCASESENSITIVE", "TECHNOLOGY"}


def split_items(tokens, section, path):
    """Items of a counted section: the token lists between '-' and ';'."""
    items = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "-":
            raise DigestError(f"{path}: {section} holds '{tokens[position]}' where an item should start")
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise DigestError(f"{path}: {section} item {tokens[position + 1:position + 2]} has no closing ';'")
        items.append(tokens[position + 1:end])
        position = end + 1
    return items


def net_parts(tokens, section, path):
    """Name, sorted connections, other properties and sorted wiring segments of a net."""
    if not tokens:
        raise DigestError(f"{path}: {section} has an item without a name")
    name = tokens[0]
    connections = []
    position = 1
    while position < len(tokens) and tokens[position] == "(":
        try:
            end = tokens.index(")", position)
        except ValueError:
            raise DigestError(f"{path}: {section} {name} has an open connection")
        connections.append(" ".join(token for token in tokens[position + 1:end]
                                    if token not in ("+", "SYNTHESIZED")))
        position = end + 1
    properties, segments = [], []
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise DigestError(f"{path}: {section} {name} has '{tokens[position]}' where '+' should stand")
        key = tokens[position + 1]
        stop = position + 2
        while stop < len(tokens) and not (tokens[stop] == "+" and stop + 1 < len(tokens)
                                          and tokens[stop + 1] not in WIRING_INNER):
            stop += 1
        body = tokens[position + 2:stop]
        if key in WIRING:
            segment = []
            for token in body + ["NEW"]:
                if token == "NEW":
                    segments.append(key + " " + " ".join(segment))
                    segment = []
                else:
                    segment.append(token)
        else:
            properties.append(key + " " + " ".join(body))
        position = stop
    return name, sorted(connections), sorted(properties), sorted(segments)


class Section:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.items = []

    def digest(self):
        return hashlib.sha256("\n".join(self.records).encode()).hexdigest()


def read_def(path):
    """Sections of a DEF, each with its sorted records and, where named, its items."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DigestError(f"cannot read DEF {path}: {error.strerror}")
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    tokens = TOKEN.findall(text)
    sections = {}
    header = Section("HEADER")
    position = 0
    ended = False
    while position < len(tokens):
        key = tokens[position]
        if key == "END" and position + 1 < len(tokens) and tokens[position + 1] == "DESIGN":
            ended = True
            break
        counted = (position + 2 < len(tokens) and re.fullmatch(r"\d+", tokens[position + 1])
                   and tokens[position + 2] == ";")
        if counted or key == "PROPERTYDEFINITIONS":
            start = position + (3 if counted else 1)
            try:
                end = next(index for index in range(start, len(tokens) - 1)
                           if tokens[index] == "END" and tokens[index + 1] == key)
            except StopIteration:
                raise DigestError(f"{path}: section {key} has no END {key}")
            body = tokens[start:end]
            section = sections.setdefault(key, Section(key))
            if section.records or section.items:
                raise DigestError(f"{path}: section {key} appears twice")
            if counted:
                items = split_items(body, key, path)
                declared = int(tokens[position + 1])
                if len(items) != declared:
                    raise DigestError(f"{path}: {key} declares {declared} items, {len(items)} read")
                section_items(section, items, path)
            else:
                section.records = sorted(" ".join(body).split(" ; "))
            position = end + 2
            continue
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise DigestError(f"{path}: statement {key} has no closing ';'")
        record = " ".join(tokens[position:end])
        if key in HEADER_KEYS:
            header.records.append(record)
        else:
            sections.setdefault(key, Section(key)).records.append(record)
        position = end + 1
    if not ended:
        raise DigestError(f"{path}: no END DESIGN")
    for key in REQUIRED:
        if key not in sections:
            raise DigestError(f"{path}: no {key} section")
    if len(sections["DIEAREA"].records) != 1:
        raise DigestError(f"{path}: DIEAREA given {len(sections['DIEAREA'].records)} times")
    header.records.sort()
    sections["HEADER"] = header
    for section in sections.values():
        if section.name not in ITEM_SECTIONS:
            section.records.sort()
    return sections


def section_items(section, items, path):
    if section.name == "COMPONENTS":
        for tokens in items:
            name, master = (tokens + ["", ""])[:2]
            placement = f"{master} UNPLACED"
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
                    x, y, close, orientation = tokens[index + 2:index + 6]
                    if close != ")" or not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y):
                        raise DigestError(f"{path}: COMPONENTS {name} has an unreadable location")
                    placement = f"{master} {token} {x} {y} {orientation}"
            if not master or master == "+":
                raise DigestError(f"{path}: COMPONENTS {name or '(unnamed)'} has no master")
            section.items.append((name, f"{name} {placement}"))
    elif section.name in ("NETS", "SPECIALNETS"):
        for tokens in items:
            name, connections, properties, segments = net_parts(tokens, section.name, path)
            wired = " | ".join([name, " ".join(f"( {c} )" for c in connections), " + ".join(properties),
                                " NEW ".join(segments)])
            section.items.append((name, f"{name} " + " ".join(f"( {c} )" for c in connections), wired))
    else:
        for tokens in items:
            if not tokens:
                raise DigestError(f"{path}: {section.name} has an item without a name")
            section.items.append((tokens[0], " ".join(tokens)))
    section.items.sort(key=lambda item: item[0])
    names = [item[0] for item in section.items]
    if len(set(names)) != len(names):
        doubled = next(a for a, b in zip(names, names[1:]) if a == b)
        raise DigestError(f"{path}: {section.name} names {doubled} twice")
    section.records = [item[-1] for item in section.items]


def def_digests(sections):
    """Lines (item, count, sha256) of every DEF section; NETS has two."""
    lines = []
    for key in sorted(sections):
        section = sections[key]
        count = len(section.items) if section.name in ITEM_SECTIONS else len(section.records)
        if key in ("NETS", "SPECIALNETS"):
            connections = hashlib.sha256("\n".join(item[1] for item in section.items).encode()).hexdigest()
            lines.append((f"{key}.connections", count, connections))
            lines.append((f"{key}.routing", count, section.digest()))
        else:
            lines.append((key, count, section.digest()))
    return lines


def item_code(section, item):
    if section in ("NETS", "SPECIALNETS"):
        return short(item[1]) + short(item[2])
    return short(item[1])


# ----------------------------------------------------------------------------
# Digest file
# ----------------------------------------------------------------------------

def write_digests(args):
    names = layer_names(platform_folder())
    sections = read_def(args.def_path)
    top, dbu, grid, layers = digest_gds(args.gds, names, args.top)
    if not layers:
        raise DigestError(f"{args.gds}: the top cell {top} holds no shapes")

    lines = [f"# Generated by scripts/layout_digest.py write from {os.path.basename(args.def_path)} "
             f"and {os.path.basename(args.gds)}",
             f"# def {os.path.basename(args.def_path)} sha256 {sha256_file(args.def_path)}",
             f"# gds {os.path.basename(args.gds)} sha256 {sha256_file(args.gds)}",
             f"format {FORMAT}",
             f"gds top {top} dbu {dbu:g} bbox {' '.join(str(v) for v in grid)} tiles {TILES}x{TILES}"]
    for layer in layers:
        lines.append(f"layer {layer.key} {layer.name} shapes {layer.shapes} texts {layer.texts} "
                     f"sha256 {layer.digest}")
    for item, count, digest in def_digests(sections):
        lines.append(f"def {item} count {count} sha256 {digest}")
    for layer in layers:
        lines.append(f"tiles {layer.key} " + " ".join(f"{tile}:{code}" for tile, code in layer.tiles.items()))
    for key in ITEM_SECTIONS:
        if key not in sections:
            continue
        items = sections[key].items
        for number, start in enumerate(range(0, len(items), CHUNK)):
            chunk = items[start:start + CHUNK]
            lines.append(f"chunk {key} {number} count {len(chunk)} first {chunk[0][0]} last {chunk[-1][0]}")
            lines.append(f"items {key} {number} " + "".join(item_code(key, item) for item in chunk))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"layout_digest: {len(layers)} layers, "
          + ", ".join(f"{key} {len(sections[key].items)}" for key in ITEM_SECTIONS if key in sections)
          + f", written to {args.out}")


class Stored:
    def __init__(self):
        self.grid = None
        self.top = None
        self.dbu = None
        self.layers = {}
        self.tiles = {}
        self.sections = {}
        self.chunks = {}


def read_digests(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DigestError(f"cannot read digest file {path}: {error.strerror}")
    stored = Stored()
    seen_format = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            kind = words[0]
            if kind == "format":
                if " ".join(words[1:]) != FORMAT:
                    raise DigestError(f"{path}: format '{' '.join(words[1:])}', this script reads '{FORMAT}'")
                seen_format = True
            elif kind == "gds":
                stored.top, stored.dbu = words[2], float(words[4])
                stored.grid = tuple(int(value) for value in words[6:10])
            elif kind == "layer":
                stored.layers[words[1]] = (words[2], int(words[4]), int(words[6]), words[8])
            elif kind == "def":
                stored.sections[words[1]] = (int(words[3]), words[5])
            elif kind == "tiles":
                stored.tiles[words[1]] = dict(word.split(":") for word in words[2:])
            elif kind == "chunk":
                stored.chunks.setdefault(words[1], []).append([words[6], words[8], int(words[4]), None])
            elif kind == "items":
                chunk = stored.chunks[words[1]][int(words[2])]
                code = words[3] if len(words) > 3 else ""
                width = len(code) // chunk[2] if chunk[2] else 0
                if width * chunk[2] != len(code):
                    raise DigestError(f"{path}:{number}: items of {words[1]} chunk {words[2]} do not match its count")
                chunk[3] = [code[index:index + width] for index in range(0, len(code), width)]
            else:
                raise DigestError(f"{path}:{number}: unknown line '{kind}'")
        except (IndexError, ValueError, KeyError):
            raise DigestError(f"{path}:{number}: unreadable line")
    if not seen_format or stored.grid is None or not stored.layers or not stored.sections:
        raise DigestError(f"{path}: not a complete digest file (format, gds, layer or def lines missing)")
    return stored


def tile_span(tile, grid):
    x1, y1, x2, y2 = grid
    column, line = tile % TILES, tile // TILES
    left = x1 + (x2 - x1) * column // TILES
    right = x1 + (x2 - x1) * (column + 1) // TILES
    bottom = y1 + (y2 - y1) * line // TILES
    top = y1 + (y2 - y1) * (line + 1) // TILES
    return left, bottom, right, top


def named_differences(key, stored_chunks, items):
    """Names of the items that differ from the stored chunks, and a count of stored items unmatched."""
    names = [item[0] for item in items]
    codes = [item_code(key, item) for item in items]
    shown, unmatched = [], 0
    claimed = set()
    for first, last, count, stored_codes in stored_chunks:
        start = bisect.bisect_left(names, first)
        stop = bisect.bisect_right(names, last)
        claimed.update(range(start, stop))
        current = codes[start:stop]
        if current == stored_codes:
            continue
        if len(current) == len(stored_codes):
            for index, (now, then) in enumerate(zip(current, stored_codes)):
                if now != then:
                    what = "differs"
                    if key in ("NETS", "SPECIALNETS"):
                        what = "connections differ" if now[:ITEM_WIDTH] != then[:ITEM_WIDTH] else "routing differs"
                    shown.append(f"{names[start + index]} {what}")
            continue
        before = set(stored_codes)
        for index, now in enumerate(current):
            if now not in before:
                shown.append(f"{names[start + index]} differs or is new")
        unmatched += len(set(stored_codes) - set(current))
    for index, name in enumerate(names):
        if index not in claimed:
            shown.append(f"{name} is new")
    return shown, unmatched


def check_digests(args):
    stored = read_digests(args.against)
    names = layer_names(platform_folder())
    layers = {key: value[0] for key, value in stored.layers.items()}
    wanted = set(layers)
    if args.layers:
        wanted = select_layers(args.layers, layers)
        if not wanted:
            raise DigestError(f"--layers {args.layers} selects none of the {len(layers)} digested layers")
    sections = read_def(args.def_path)
    top, dbu, grid, current = digest_gds(args.gds, names, args.top, stored.grid, None if args.layers is None else wanted)
    if not current:
        raise DigestError(f"{args.gds}: the top cell {top} holds no shapes on the layers compared")
    differences = []
    if top != stored.top or abs(dbu - stored.dbu) > 1e-12:
        differences.append(f"gds: top {top} dbu {dbu:g}, digest has top {stored.top} dbu {stored.dbu:g}")
    if grid != stored.grid:
        differences.append(f"gds: bbox {grid}, digest has {stored.grid}")
    current_by_key = {layer.key: layer for layer in current}
    for key in sorted(wanted | (set(current_by_key) if args.layers is None else set()),
                      key=lambda k: tuple(int(p) for p in k.split("/"))):
        name = layers.get(key) or names.get(key, key)
        layer = current_by_key.get(key)
        if key not in stored.layers:
            differences.append(f"layer {key} {name}: {layer.shapes} shapes, not in the digest")
            continue
        _, shapes, texts, digest = stored.layers[key]
        if layer is None:
            differences.append(f"layer {key} {name}: no shapes, the digest has {shapes}")
            continue
        if layer.digest == digest and layer.texts == texts and layer.shapes == shapes:
            continue
        tiles = stored.tiles.get(key, {})
        changed = sorted(tile for tile in set(map(int, tiles)) | set(layer.tiles)
                         if tiles.get(str(tile)) != layer.tiles.get(tile))
        where = "; ".join("x {:.3f}..{:.3f} y {:.3f}..{:.3f} um".format(*(v * dbu for v in (a, c, b, d)))
                          for a, b, c, d in (tile_span(tile, stored.grid) for tile in changed[:3]))
        differences.append(f"layer {key} {name}: {layer.shapes} shapes {layer.texts} texts, digest has "
                           f"{shapes} shapes {texts} texts; differs in {len(changed)} of {TILES * TILES} tiles"
                           + (f" ({where})" if where else ""))

    chosen = None
    if args.sections:
        chosen = {word.strip() for word in args.sections.split(",") if word.strip()}
    current_lines = {item: (count, digest) for item, count, digest in def_digests(sections)}
    items_compared = 0
    located = {}
    for item in sorted(set(stored.sections) | set(current_lines)):
        section = item.split(".")[0]
        if chosen is not None and section not in chosen and item not in chosen:
            continue
        items_compared += 1
        then = stored.sections.get(item)
        now = current_lines.get(item)
        if then == now:
            continue
        if then is None or now is None:
            differences.append(f"def {item}: {'absent from the digest' if then is None else 'absent from the DEF'}")
            continue
        detail = f"def {item}: {now[0]} items, digest has {then[0]}"
        if section in stored.chunks and section in sections:
            if section not in located:
                located[section] = named_differences(section, stored.chunks[section], sections[section].items)
            shown, unmatched = located[section]
            if item.endswith(".connections"):
                shown = [entry for entry in shown if not entry.endswith("routing differs")]
            if shown:
                detail += f"; {len(shown)} differ: " + ", ".join(shown[:SHOWN]) + (", ..." if len(shown) > SHOWN else "")
            if unmatched:
                detail += f"; {unmatched} items of the digest not found"
        differences.append(detail)
    if chosen is not None and items_compared == 0:
        raise DigestError(f"--sections {args.sections} selects no DEF section of the digest")

    compared = f"{len(wanted)} layers, {items_compared} DEF items"
    if differences:
        for line in differences:
            print(f"DIFFERS {line}")
        count = len(differences)
        print(f"layout_digest: FAIL, {count} item{'s differ' if count > 1 else ' differs'} "
              f"({compared} compared with {args.against})")
        return DIFFERENT
    print(f"layout_digest: PASS, {compared} equal to {args.against}")
    return EQUAL


def compare_gds(args):
    names = layer_names(platform_folder())
    top_a, dbu_a, grid, first = digest_gds(args.gds, names, args.top)
    top_b, dbu_b, _, second = digest_gds(args.gds_b, names, args.top, grid)
    if not first or not second:
        raise DigestError("a GDS without shapes in its top cell cannot be compared")
    by_key = [{layer.key: layer for layer in side} for side in (first, second)]
    keys = sorted(set(by_key[0]) | set(by_key[1]), key=lambda k: tuple(int(p) for p in k.split("/")))
    print(f"A: {args.gds} (top {top_a})")
    print(f"B: {args.gds_b} (top {top_b})")
    print(f"{'layer':8}  {'name':16}  {'shapes A':>10}  {'shapes B':>10}  {'texts A':>8}  {'texts B':>8}  result")
    changed = []
    for key in keys:
        a, b = by_key[0].get(key), by_key[1].get(key)
        same = a is not None and b is not None and a.digest == b.digest
        name = (a or b).name
        if not same:
            changed.append(name)
        print(f"{key:8}  {name:16}  {a.shapes if a else 0:>10}  {b.shapes if b else 0:>10}  "
              f"{a.texts if a else 0:>8}  {b.texts if b else 0:>8}  {'same' if same else 'differs'}")
    if dbu_a != dbu_b:
        print(f"database units differ: {dbu_a:g} and {dbu_b:g}")
        changed.append("dbu")
    print(f"layout_digest: {len(changed)} of {len(keys)} layers differ" + (": " + ", ".join(changed) if changed else ""))
    return DIFFERENT if changed else EQUAL


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Digests of a routed layout's GDS layers and DEF sections")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the digest file of a DEF and GDS")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--gds", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--top", help="top cell of the GDS, if it has more than one")
    check = commands.add_parser("check", help="compare a DEF and GDS with a digest file")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--against", required=True)
    check.add_argument("--top")
    check.add_argument("--layers", help="layers compared: L/D, L, names (M5, M5.drawing), spans (M5-M9) or base")
    check.add_argument("--sections", help="DEF items compared, e.g. COMPONENTS,NETS.connections")
    compare = commands.add_parser("compare", help="table of the layers of two GDS files")
    compare.add_argument("--gds", required=True)
    compare.add_argument("--gds-b", required=True)
    compare.add_argument("--top")
    args = parser.parse_args()

    try:
        if args.command == "write":
            write_digests(args)
            return EQUAL
        if args.command == "check":
            return check_digests(args)
        return compare_gds(args)
    except DigestError as error:
        print(f"layout_digest: ERROR {error}", file=sys.stderr)
        return BROKEN
    except MemoryError:
        print("layout_digest: ERROR out of memory", file=sys.stderr)
        return BROKEN


if __name__ == "__main__":
    sys.exit(main())
