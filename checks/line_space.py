#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# line_space.py : line-end spacing of one metal over the whole die
# ----------------------------------------------------------------------------
# The kit's rule M4.S.2 asks 40 nm of horizontal spacing between M4 shapes.
# The sign-off command runs the deck on a sample of the die's windows, and
# its deck measures the rule between facing edges. This check measures every
# gap of the metal along the rule's direction on the whole die, whatever the
# length of the edges that bound it: a point outside the metal breaks the
# rule when metal lies on both sides of it along that direction closer
# together than the spacing. The gaps are found by a closing of the merged
# metal with a line of the spacing less one database unit, so a gap of
# exactly the spacing passes and one database unit less fails.
#
#   python3 checks/line_space.py --gds build/ifu/6_final.gds --top ifu \
#     --def build/ifu/6_final.def --lef LEF ... --report build/checks/m4_space.txt
#
# The metal is read from the stream (drawn and pin datatypes). With --def
# and --lef, the stream is left out and the DEF is read with its LEFs
# instead, so that each marker names the nets beside it; with --gds as
# well, the pins of the macros that the DEF places are added to the stream's
# metal, since the macros are black boxes in the stream.
#
# Each gap is a marker: its centre, its narrowest width along the rule's
# direction, and its length across it (the run of the facing edges). Any
# marker fails the check (exit 1). A file that cannot be read, a top cell
# that is missing, or no metal on the layer stops it (exit 2).

import argparse
import math
import sys

import klayout.db as db

NET_PROPERTY = "net"


class CannotRun(Exception):
    pass


def gap_region(metal, dbu, space_um, horizontal):
    """The points outside the metal that have metal on both sides along the
    direction at less than the spacing: the closing of the metal with a line
    of the spacing less one unit, less the metal."""
    reach = int(math.ceil(round(space_um / dbu, 6))) - 1
    if reach < 1:
        raise CannotRun(f"a spacing of {space_um} um is below the database unit {dbu}")
    metal = metal.merged()
    if metal.is_empty():
        return db.Region()
    forward = db.Edge(0, 0, reach, 0) if horizontal else db.Edge(0, 0, 0, reach)
    backward = db.Edge(-reach, 0, 0, 0) if horizontal else db.Edge(0, -reach, 0, 0)
    frame = db.Region(metal.bbox().enlarged(4 * reach, 4 * reach))
    grown = metal.minkowski_sum(forward).merged()
    closed = frame - (frame - grown).minkowski_sum(backward).merged()
    return (closed - metal).merged()


def describe(gap, dbu, horizontal):
    """Centre (um), narrowest width along the direction and length across it
    (nm), and the box (um)."""
    box = gap.bbox()
    # Trapezoids are cut in horizontal bands, so a vertical rule is measured
    # on the gap turned by 90 degrees.
    turned = gap if horizontal else gap.transformed(db.Trans(db.Trans.R90))
    widths = [piece.bbox().width() for piece in turned.decompose_trapezoids(0)]
    width = min(widths) if widths else (box.width() if horizontal else box.height())
    length = box.height() if horizontal else box.width()
    centre = box.center()
    return (centre.x * dbu, centre.y * dbu, width * dbu * 1000, length * dbu * 1000,
            (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))


def stream_metal(path, top_name, layer, datatypes):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")
    metal = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    return layout.dbu, metal


def def_unit(path):
    """The database unit (um) of the DEF's UNITS line."""
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    return 1.0 / int(words[3])
                if words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS line")


def def_layout(path, lefs, macros_only):
    """The DEF read with its LEFs: routing with a net property on each shape,
    and the macros' LEF pins. With macros_only, the routing is left out."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = list(lefs)
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.net_property_name = NET_PROPERTY
    config.produce_routing = not macros_only
    config.produce_special_routing = not macros_only
    config.produce_via_geometry = not macros_only
    config.produce_pins = not macros_only
    config.produce_lef_pins = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Mode 1 draws each LEF macro from its LEF, pins included.
    config.macro_resolution_mode = 1
    config.dbu = def_unit(path)
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path} with its LEFs: {error}")
    return layout


def def_metal(layout, layer_name, macros):
    """The metal of the named layer (every purpose that is metal: routing,
    special routing, vias, pins) as two regions: the design's own, and the
    LEF pins of the instances of masters whose name starts with macros; and
    the layers they came from."""
    top = layout.top_cell()
    if top is None:
        raise CannotRun("the DEF gave no top cell")
    indexes = []
    for index in layout.layer_indexes():
        base, _, purpose = (layout.get_info(index).name or "").partition(".")
        if base == layer_name and purpose not in ("LABEL", "LEFLABEL", "OBS", "BLK", "FILL", "OUTLINE"):
            indexes.append(index)
    design, abstract = db.Region(), db.Region()
    for index in indexes:
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            shape = found.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                inside = layout.cell(found.cell_index()).name.startswith(macros)
                (abstract if inside else design).insert(shape.polygon.transformed(found.trans()))
            found.next()
    return design, abstract, indexes


def owners(layout, indexes, box):
    """The nets (or macro masters) of the shapes that touch the box. A via
    is an instance of a cell of its own, which carries no net, so a via's
    net is that of the wiring, on any layer, that overlaps the via."""
    names = set()
    top = layout.top_cell()
    for index in indexes:
        found = top.begin_shapes_rec_touching(index, box)
        while not found.at_end():
            shape = found.shape()
            net = shape.property(NET_PROPERTY)
            cell = layout.cell(found.cell_index())
            if net is not None:
                names.add(str(net))
            elif cell.name.startswith("VIA") and found.path():
                # the wiring of the top cell that overlaps a shape of the via
                # on the shape's own layer
                place = found.path()[0].inst().cplx_trans
                nets = set()
                for level in layout.layer_indexes():
                    for part in cell.shapes(level).each():
                        wiring = top.begin_shapes_rec_overlapping(level, part.bbox().transformed(place))
                        wiring.max_depth = 0
                        while not wiring.at_end():
                            value = wiring.shape().property(NET_PROPERTY)
                            if value is not None:
                                nets.add(str(value))
                            wiring.next()
                names.update(nets if nets else {cell.name})
            else:
                names.add(cell.name)
            found.next()
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="the stream to measure")
    parser.add_argument("--top", help="its top cell (default: the stream's top cell)")
    parser.add_argument("--def", dest="def_path", help="the DEF: with --gds its macros' pins are added, "
                        "without it the DEF is measured, with net names")
    parser.add_argument("--lef", action="append", default=[], help="a LEF of the DEF (tech LEF first)")
    parser.add_argument("--macros", default="fake", help="prefix of the masters that are black boxes in the stream")
    parser.add_argument("--layer", type=int, default=40, help="GDS layer of the metal")
    parser.add_argument("--datatypes", default="0,251", help="its metal datatypes in the stream")
    parser.add_argument("--layer-name", default="M4", help="its name in the LEF")
    parser.add_argument("--space-nm", type=float, default=40.0, help="the rule's spacing")
    parser.add_argument("--direction", choices=("horizontal", "vertical"), default="horizontal")
    parser.add_argument("--rule", default="M4.S.2")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="count only markers whose centre lies in this box (um)")
    parser.add_argument("--report", help="write the markers here as well")
    arguments = parser.parse_args()
    horizontal = arguments.direction == "horizontal"
    lines = []
    try:
        if not arguments.gds and not arguments.def_path:
            raise CannotRun("give --gds, --def or both")
        if arguments.def_path and not arguments.lef:
            raise CannotRun("--def needs its LEFs (--lef)")
        named = None
        if arguments.gds:
            dbu, metal = stream_metal(arguments.gds, arguments.top,
                                      arguments.layer, [int(value) for value in arguments.datatypes.split(",")])
            abstract = db.Region()
            source = arguments.gds
            if arguments.def_path:
                macro_layout = def_layout(arguments.def_path, arguments.lef, True)
                _, abstract, _ = def_metal(macro_layout, arguments.layer_name, arguments.macros)
                scale = macro_layout.dbu / dbu
                if abs(scale - 1) > 1e-9:
                    abstract = abstract.transformed(db.ICplxTrans(scale))
                source += f" with the macro pins of {arguments.def_path}"
        else:
            named = def_layout(arguments.def_path, arguments.lef, False)
            dbu = named.dbu
            metal, abstract, indexes = def_metal(named, arguments.layer_name, arguments.macros)
            source = arguments.def_path
        if metal.is_empty():
            raise CannotRun(f"{source} has no shape on the layer")
        # A gap between two pins of one abstract is the abstract's own.
        space = arguments.space_nm / 1000.0
        gaps = (gap_region(metal + abstract, dbu, space, horizontal) - gap_region(abstract, dbu, space, horizontal)).merged()
    except CannotRun as error:
        print(f"line_space: cannot run: {error}")
        return 2

    markers = []
    for gap in gaps.each():
        x, y, width, length, place = describe(gap, dbu, horizontal)
        if arguments.window:
            x1, y1, x2, y2 = arguments.window
            if not (x1 <= x < x2 and y1 <= y < y2):
                continue
        nets = owners(named, indexes, gap.bbox().enlarged(1, 1)) if named is not None else []
        markers.append((x, y, width, length, place, nets))
    markers.sort(key=lambda item: (item[1], item[0]))
    direction = "horizontal" if horizontal else "vertical"
    lines.insert(0, f"# {arguments.rule}: {direction} spacing of {arguments.layer_name} under "
                    f"{arguments.space_nm:g} nm on the whole die of {source}")
    lines.append(f"# metal       {metal.count()} shapes, {abstract.count()} macro pin shapes, database unit {dbu * 1000:g} nm")
    for x, y, width, length, place, nets in markers:
        lines.append(f"gap {arguments.rule} at {x:.4f} {y:.4f} um width {width:.2f} nm length {length:.2f} nm"
                     f" box {' '.join(f'{value:.4f}' for value in place)} um"
                     + (f" nets {' '.join(nets)}" if nets else ""))
    short = sum(1 for marker in markers if marker[3] < 24.0)
    verdict = "FAIL" if markers else "PASS"
    lines.append(f"LINE_SPACE {verdict} {arguments.rule}: {len(markers)} gaps under {arguments.space_nm:g} nm, "
                 f"{short} of them shorter across than 24 nm")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if markers else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is no verdict
        print(f"line_space: cannot run: {error!r}")
        sys.exit(2)
