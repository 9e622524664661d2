#!/usr/bin/env python3
"""Fails on any LEF or GDS shape inside the sensor keep-out at the block's north-east corner."""
import argparse
import sys
from fractions import Fraction

import klayout.db as db

KEEPOUT_WIDTH = Fraction(180)
KEEPOUT_HEIGHT = Fraction(150)
OUTLINE_LAYER = (235, 4)
SHOWN = 10

# Statements of a pin that carry no geometry, and the lines that open or
# close a block and so have no ';'
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
             "TAPERRULE", "PROPERTY"}
HEADERS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "DENSITY"}


class Unreadable(Exception):
    pass


def keepout_of(outline):
    """Keep-out box (x1, y1, x2, y2) in the north-east corner of an outline box."""
    _, _, east, north = outline
    return (east - KEEPOUT_WIDTH, north - KEEPOUT_HEIGHT, east, north)


def box_text(box):
    return "(" + " ".join(f"{float(value):g}" for value in box) + ")"


def overlaps(box, keepout):
    """A box counts when it shares area with the keep-out. Touching its edge does not."""
    x1, y1, x2, y2 = box
    kx1, ky1, kx2, ky2 = keepout
    return x1 < kx2 and x2 > kx1 and y1 < ky2 and y2 > ky1


# LEF

def lef_statements(path):
    """(line number, words) for each statement of a LEF file, without its ';'."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    words = []
    start = 0
    for number, line in enumerate(lines, 1):
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            if not words:
                start = number
            if word == ";":
                yield start, words
                words = []
            else:
                words.append(word)
        if words and words[0] in HEADERS:
            yield start, words
            words = []
    if words:
        raise Unreadable(f"{path}:{start}: statement without its ';': {' '.join(words)}")


def number(text, path, line):
    try:
        return Fraction(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: {text} is not a number")


def shape_of(words, path, line):
    """Kind, bounding box and coordinates of a RECT, POLYGON or VIA statement."""
    keyword = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if keyword == "VIA":
        values = values[:2]
    if len(values) % 2 or len(values) < {"RECT": 4, "POLYGON": 6, "VIA": 2}[keyword] or \
            keyword == "RECT" and len(values) != 4:
        raise Unreadable(f"{path}:{line}: cannot judge {' '.join(words)}")
    points = [number(value, path, line) for value in values]
    xs, ys = points[0::2], points[1::2]
    return keyword, (min(xs), min(ys), max(xs), max(ys)), points


def lef_shapes(path):
    """The macro's name and outline, and every pin and obstruction shape as (owner, layer, kind, box, points, line)."""
    name = None
    closed = False
    size = None
    shapes = []
    owner = None
    in_port = False
    layer = None
    for line, words in lef_statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            if name is not None:
                raise Unreadable(f"{path}:{line}: a second MACRO, expected one block")
            name = words[1]
        elif name is None or closed:
            continue
        elif keyword == "END":
            if owner is None:
                closed = words[1:] == [name]
            elif in_port:
                in_port = False
            else:
                owner = None
            layer = None
        elif owner is None:
            if keyword == "SIZE":
                size = (number(words[1], path, line), number(words[3], path, line))
            elif keyword == "ORIGIN" and any(number(word, path, line) for word in words[1:3]):
                raise Unreadable(f"{path}:{line}: cannot judge a macro whose ORIGIN is not 0 0")
            elif keyword == "PIN":
                owner = f"PIN {words[1]}"
            elif keyword == "OBS":
                owner = "OBS"
            elif keyword in HEADERS:
                raise Unreadable(f"{path}:{line}: cannot judge {keyword} in MACRO {name}")
        elif keyword == "PORT" and owner != "OBS" and not in_port:
            in_port = True
        elif owner != "OBS" and not in_port and (keyword in PIN_WORDS or keyword.startswith("ANTENNA")):
            continue
        elif owner == "OBS" or in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON", "VIA"):
                shapes.append((owner, layer or "?", *shape_of(words, path, line), line))
            elif keyword not in ("WIDTH", "CLASS"):
                raise Unreadable(f"{path}:{line}: cannot judge {keyword} in {owner}")
        else:
            raise Unreadable(f"{path}:{line}: cannot judge {keyword} in {owner}")
    if name is None or size is None or not closed:
        raise Unreadable(f"{path} holds no complete MACRO with a SIZE")
    return name, (Fraction(0), Fraction(0), *size), shapes


def polygon_area_inside(points, keepout):
    polygon = db.DPolygon([db.DPoint(float(x), float(y)) for x, y in zip(points[0::2], points[1::2])])
    region = db.Region(polygon.to_itype(0.001)) & db.Region(db.DBox(*(float(value) for value in keepout)).to_itype(0.001))
    return region.area() > 0


def lef_faults(path, shapes, keepout):
    faults = []
    for owner, layer, kind, box, points, line in shapes:
        if kind == "VIA":
            # A via's cut reaches past its point on every side, so a point on
            # the keep-out's edge counts.
            x, y = points
            hit = keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]
        elif kind == "POLYGON":
            hit = overlaps(box, keepout) and polygon_area_inside(points, keepout)
        else:
            hit = overlaps(box, keepout)
        if hit:
            faults.append(f"{path}:{line}: {owner} {kind} on {layer} {box_text(box)}")
    return faults


# GDS

def gds_faults(path, top_name, outline):
    """Faults of every shape in the top cell's hierarchy that reaches into the keep-out."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells, expected one")
    top = tops[0]
    if top_name is not None and top.name != top_name:
        raise Unreadable(f"{path}: top cell {top.name}, the LEF's macro is {top_name}")
    unit = layout.dbu

    # The top cell's own outline is the only shape allowed to cover the
    # corner, as the LEF's SIZE does.
    outline_index = layout.find_layer(*OUTLINE_LAYER)
    boxes = []
    if outline_index is not None:
        boxes = [shape.dbbox() for shape in top.shapes(outline_index).each() if shape.is_box()]
    if len(boxes) != 1:
        raise Unreadable(f"{path}: {len(boxes)} outline boxes on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]} in {top.name}, expected one")
    gds_outline = tuple(Fraction(value).limit_denominator(10000) for value in
                        (boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top))
    if outline is None:
        outline = gds_outline
    elif gds_outline != outline:
        raise Unreadable(f"{path}: outline {box_text(gds_outline)} differs from the LEF's {box_text(outline)}")
    keepout = keepout_of(outline)
    area = db.DBox(*(float(value) for value in keepout)).to_itype(unit)
    inner = db.Region(area)

    faults = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = db.RecursiveShapeIterator(layout, top, index, area, True)
        while not iterator.at_end():
            shape = iterator.shape()
            where = iterator.trans()
            owner = layout.cell(iterator.cell_index()).name
            if shape.is_text():
                point = shape.text.transformed(where).trans.disp
                hit = area.left < point.x < area.right and area.bottom < point.y < area.top
            elif shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
                polygon = shape.polygon.transformed(where)
                hit = (inner & db.Region(polygon)).area() > 0
                if not hit and polygon.area() == 0:
                    bbox = polygon.bbox()
                    hit = bbox.left < area.right and bbox.right > area.left and bbox.bottom < area.top and bbox.top > area.bottom
            else:
                hit = True
            if hit and owner == top.name and (info.layer, info.datatype) == OUTLINE_LAYER and shape.is_box() \
                    and shape.dbbox() == boxes[0]:
                hit = False
            if hit:
                box = (where * shape.bbox()).to_dtype(unit)
                faults.append(f"{path}: {info.layer}/{info.datatype} in {owner} "
                              f"{box_text((box.left, box.bottom, box.right, box.top))}")
            iterator.next()
    return keepout, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", help="the block's abstract")
    parser.add_argument("--gds", help="the block's merged GDS")
    args = parser.parse_args()
    if not args.lef and not args.gds:
        sys.exit("FAIL: give --lef, --gds or both")

    faults = []
    name = None
    outline = None
    keepout = None
    try:
        if args.lef:
            name, outline, shapes = lef_shapes(args.lef)
            keepout = keepout_of(outline)
            faults += lef_faults(args.lef, shapes, keepout)
            print(f"{args.lef}: {len(shapes)} pin and obstruction shapes of {name}")
        if args.gds:
            keepout, found = gds_faults(args.gds, name, outline)
            faults += found
    except Unreadable as error:
        sys.exit(f"FAIL: {error}")

    corner = f"x {float(keepout[0]):g} to {float(keepout[2]):g} um, y {float(keepout[1]):g} to {float(keepout[3]):g} um"
    if faults:
        print(f"FAIL: {len(faults)} shape{'' if len(faults) == 1 else 's'} in the sensor keep-out ({corner})")
        for fault in faults[:SHOWN]:
            print(f"  {fault}")
        if len(faults) > SHOWN:
            print(f"  and {len(faults) - SHOWN} more")
        sys.exit(1)
    print(f"PASS: no shape in the sensor keep-out ({corner}) of {', '.join(filter(None, (args.lef, args.gds)))}")


if __name__ == "__main__":
    main()
