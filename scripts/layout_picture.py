#!/usr/bin/env python3
"""usage: layout_picture.py ODB PNG [WIDTH]

Draws the routed block from its OpenROAD database: standard cells coloured
by top-level unit, macros outlined and named, the clock trunk as lines.
"""
import collections
import os
import re
import subprocess
import sys

UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)[./]")
TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("M6", "M7")
MARGIN = 8
TEXT_PX = 11
ROW_PX = 18
ADVANCE = 0.82
LEADING = 1.5

PALETTE = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x9d3ac4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0xfffac8, 0xb03060, 0xaaffc3,
           0x9a9a20, 0xffd8b1, 0x00a0ff, 0x8080ff]
OTHER = 0x505050
BACKGROUND = 0x161616
MACRO_FILL = 0x383838
WHITE = 0xffffff


def fail(message):
    sys.exit(f"layout_picture: {message}")


def arguments():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    odb_path, png = sys.argv[1], sys.argv[2]
    try:
        width = int(sys.argv[3]) if len(sys.argv) == 4 else 900
    except ValueError:
        fail(f"width {sys.argv[3]!r} is not a whole number of pixels")
    if not 300 <= width <= 4000:
        fail(f"width {width} px is outside 300 to 4000")
    if not os.path.isfile(odb_path):
        fail(f"{odb_path} not found")
    try:
        with open(odb_path, "rb") as stream:
            magic = stream.read(8)
    except OSError as error:
        fail(f"{odb_path} cannot be read ({error.strerror})")
    # openroad aborts with a bare iostream error on anything else, so the file is screened here
    if magic != b"EHTABDAN":
        fail(f"{odb_path} is not an OpenROAD database")
    folder = os.path.dirname(os.path.abspath(png))
    if not os.path.isdir(folder) or not os.access(folder, os.W_OK):
        fail(f"cannot write {png}: {folder} is not a writable folder")
    return odb_path, png, width


def run_in_openroad():
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
               os.path.abspath(__file__)] + sys.argv[1:]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        fail("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        fail("openroad did not finish within 900 s")
    lines = (result.stdout + result.stderr).splitlines()
    own = [line for line in lines if line.startswith("layout_picture")]
    if result.returncode != 0:
        noise = re.compile(r"\s*\d+# |\[(INFO|WARNING) ORD-|Signal \d+ received|Stack trace")
        detail = own or [line for line in lines if line.strip() and not noise.match(line)][-6:]
        print("\n".join(detail), file=sys.stderr)
        fail(f"openroad failed with status {result.returncode}, no picture written")
    print("\n".join(own))


def short_name(name):
    parts = [part.removeprefix("u_").removeprefix("g_") for part in name.replace("\\", "").split(".")]
    leaf = parts[-1].replace("bank", "")
    return parts[0], leaf


def read_block(odb, odb_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{odb_path} holds no block")
    return chip.getBlock()


def collect_cells(block):
    cells, macros = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        match = UNIT.match(inst.getName())
        unit = match.group(1) if match else None
        box = inst.getBBox()
        if master.isBlock():
            macros.append((inst.getName(), unit, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif master.getType() == "CORE":
            cells.append([inst, unit, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2,
                          box.getDX() * box.getDY()])
    return cells, macros


def spread_units(block, cells, macros):
    # most cells are synthesis temporaries or repair buffers without a unit prefix,
    # so they take the majority unit of the cells they share small signal nets with
    index = {cell[0].getId(): number for number, cell in enumerate(cells)}
    macro_units = {block.findInst(name).getId(): unit for name, unit, *_ in macros}
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or not 2 <= net.getITermCount() <= 16:
            continue
        members, fixed = [], []
        for iterm in net.getITerms():
            identity = iterm.getInst().getId()
            if identity in index:
                members.append(index[identity])
            elif macro_units.get(identity):
                fixed.append(macro_units[identity])
        for member in members:
            neighbours[member].append((members, fixed))

    labels = [cell[1] for cell in cells]
    pending = [number for number in range(len(cells)) if labels[number] is None]
    while pending:
        changes = {}
        for number in pending:
            votes = collections.Counter()
            for members, fixed in neighbours[number]:
                votes.update(labels[member] for member in members if labels[member])
                votes.update(fixed)
            if votes:
                changes[number] = votes.most_common(1)[0][0]
        if not changes:
            break
        for number, unit in changes.items():
            labels[number] = unit
        pending = [number for number in pending if number not in changes]
    for cell, unit in zip(cells, labels):
        cell[1] = unit
    return len(pending)


def trunk_segments(odb, block):
    rule = block.findNonDefaultRule(TRUNK_RULE)
    if rule is not None:
        nets = [net for net in block.getNets() if net.getNonDefaultRule() == rule]
        # create_ndr gives the rule an entry on every routing layer, so the trunk layers are
        # the ones where it widens the wire
        layers = set()
        for layer in block.getDataBase().getTech().getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer_rule.getWidth() > layer.getWidth():
                layers.add(layer.getName())
        layers = layers or set(TRUNK_LAYERS)
    else:
        nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
        layers = set(TRUNK_LAYERS)
    segments, drawn = [], set()
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia() or shape.layer.getName() not in layers:
                    continue
                segments.append(shape.shape.getBox())
                drawn.add(net.getName())
    return segments, drawn, sorted(layers)


def draw(block, cells, macros, segments, trunk_label, png, width):
    import klayout.db as kdb
    import klayout.lay as klay

    unit_dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    pixel = die.dx() / (width - 2 * MARGIN)

    units = sorted({cell[1] for cell in cells if cell[1]} | {macro[1] for macro in macros if macro[1]})

    layout = kdb.Layout()
    layout.dbu = 1.0 / unit_dbu
    top = layout.create_cell(block.getName())
    styles = []

    def layer(colour, fill=True, line=1, pattern=0):
        number = len(styles)
        styles.append((number, colour, fill, line, pattern))
        return top.shapes(layout.layer(number, 0))

    # unit map on a grid of bins about three pixels wide
    step = max(1, round(3 * pixel))
    areas = collections.defaultdict(collections.Counter)
    for _, unit, x, y, area in cells:
        areas[((x - core.xMin()) // step, (y - core.yMin()) // step)][unit] += area
    majority = {place: counts.most_common(1)[0][0] for place, counts in areas.items()}
    colours = unit_colours(units, majority)
    regions = collections.defaultdict(kdb.Region)
    for (column, row), counts in areas.items():
        density = sum(counts.values()) / step ** 2
        shade = 2 if density > 0.45 else 1 if density > 0.2 else 0
        x = core.xMin() + column * step
        y = core.yMin() + row * step
        regions[majority[column, row], shade].insert(kdb.Box(x, y, x + step, y + step))
    bins = {}
    for unit in [None] + units:
        for shade, weight in ((0, 0.45), (1, 0.72), (2, 1.0)):
            bins[unit, shade] = layer(blend(colours[unit], BACKGROUND, weight))
            if (unit, shade) in regions:
                bins[unit, shade].insert(regions[unit, shade].merged())

    # die, core and macros
    layer(0xb0b0b0, fill=False).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    layer(0x808080, fill=False, pattern=1).insert(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    macro_fill = layer(MACRO_FILL)
    outlines = {unit: layer(colours[unit], fill=False, line=2) for unit in [None] + units}
    for _, unit, x0, y0, x1, y1 in macros:
        macro_fill.insert(kdb.Box(x0, y0, x1, y1))
        inset = round(pixel)
        outlines[unit].insert(kdb.Box(x0 + inset, y0 + inset, x1 - inset, y1 - inset))

    # clock trunk as a white line with a dark edge
    halo = layer(0x000000)
    trunk = layer(WHITE)
    for box in segments:
        if box.dx() >= box.dy():
            ends = [kdb.Point(box.xMin(), box.yCenter()), kdb.Point(box.xMax(), box.yCenter())]
        else:
            ends = [kdb.Point(box.xCenter(), box.yMin()), kdb.Point(box.xCenter(), box.yMax())]
        halo.insert(kdb.Path(ends, round(2.6 * pixel), round(0.8 * pixel), round(0.8 * pixel)))
        trunk.insert(kdb.Path(ends, round(1.0 * pixel)))

    # macro names, turned along the long side and shrunk to fit, on a plate that hides the trunk
    plates = layer(MACRO_FILL)
    # the view marks every text origin with a dot in the layer colour, so the layer takes the background colour
    texts = layer(BACKGROUND)
    for name, _, x0, y0, x1, y1 in macros:
        unit_name, leaf = short_name(name)
        across, along = sorted((x1 - x0, y1 - y0))
        turned = y1 - y0 > x1 - x0
        lines = [f"{unit_name} {leaf}"]
        size = fitted_size(lines, along, across, pixel)
        if size < 9 * pixel:
            lines = [unit_name, leaf]
            size = fitted_size(lines, along, across, pixel)
        length = ADVANCE * size * max(len(text) for text in lines) + 4 * pixel
        thickness = LEADING * size * len(lines) + 2 * pixel
        plate = kdb.DBox(-length / 2, -thickness / 2, length / 2, thickness / 2)
        if turned:
            plate = plate.transformed(kdb.DTrans.R90)
        centre = kdb.Point((x0 + x1) // 2, (y0 + y1) // 2)
        plates.insert(kdb.Box(plate.moved(centre.x, centre.y)))
        for number, text in enumerate(lines):
            # lower-case names sit below the centre the view aligns on, so they are raised a little
            offset = round(((number - (len(lines) - 1) / 2) * LEADING - 0.25) * size)
            place = (kdb.Point(centre.x + offset, centre.y) if turned
                     else kdb.Point(centre.x, centre.y - offset))
            label = kdb.Text(text, kdb.Trans(kdb.Trans.R90 if turned else kdb.Trans.R0, place.to_v()))
            label.size = round(size)
            label.halign, label.valign = kdb.Text.HAlignCenter, kdb.Text.VAlignCenter
            texts.insert(label)

    # legend under the die
    entries = [(unit, bins[unit, 2], None) for unit in units] + [("no unit", bins[None, 2], None),
               ("macro", macro_fill, outlines[None]), (trunk_label, halo, trunk)]
    per_row = max(1, (width - 2 * MARGIN) // 220)
    rows = -(-len(entries) // per_row)
    column_width = die.dx() / per_row
    top_edge = die.yMin() - 10 * pixel
    swatch = 10 * pixel
    for number, (text, fill, edge) in enumerate(entries):
        x = die.xMin() + (number // rows) * column_width
        y = top_edge - (number % rows + 0.5) * ROW_PX * pixel
        if fill is halo:
            ends = [kdb.Point(x, y), kdb.Point(x + 2 * swatch, y)]
            halo.insert(kdb.Path(ends, round(2.6 * pixel)))
            trunk.insert(kdb.Path(ends, round(1.0 * pixel)))
        else:
            box = kdb.Box(x, y - swatch / 2, x + 2 * swatch, y + swatch / 2)
            fill.insert(box)
            if edge is not None:
                edge.insert(box)
        label = kdb.Text(text, kdb.Trans(kdb.Point(x + 2.6 * swatch, y)))
        label.size = round(TEXT_PX * pixel)
        label.valign = kdb.Text.VAlignCenter
        texts.insert(label)

    bottom = top_edge - rows * ROW_PX * pixel - MARGIN * pixel
    frame = kdb.DBox(die.xMin() - MARGIN * pixel, bottom, die.xMax() + MARGIN * pixel,
                     die.yMax() + MARGIN * pixel).transformed(kdb.DCplxTrans(layout.dbu))
    height = round(frame.height() / (pixel * layout.dbu))

    view = klay.LayoutView()
    for key, value in (("background-color", f"#{BACKGROUND:06x}"), ("grid-visible", "false"),
                       ("text-font", "3"), ("text-color", "#ffffff"), ("apply-text-trans", "true"),
                       ("drawing-workers", "1")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, fill, line, pattern in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if fill else 1
        node.line_style = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if os.path.exists(png):
        os.remove(png)
    view.save_image_with_options(png, width, height, 0, 2, 0, frame, False)
    return len(units), height


def unit_colours(units, majority):
    # there are barely more colours than units, so the largest units choose first and each
    # takes the colour farthest from those of the units it borders
    borders = collections.Counter()
    for (column, row), unit in majority.items():
        for other in (majority.get((column + 1, row)), majority.get((column, row + 1))):
            if other and unit and other != unit:
                borders[frozenset((unit, other))] += 1
    size = collections.Counter(unit for unit in majority.values() if unit)
    colours, free = {None: OTHER}, list(PALETTE)
    for unit in sorted(units, key=lambda name: (-size[name], name)):
        if not free:
            free = list(PALETTE)
        taken = [colours[other] for other in colours if other and borders[frozenset((unit, other))] > 2]
        colours[unit] = max(free, key=lambda colour: min((distance(colour, near) for near in taken),
                                                         default=0))
        free.remove(colours[unit])
    return colours


def distance(first, second):
    return sum((((first >> shift) & 255) - ((second >> shift) & 255)) ** 2 for shift in (16, 8, 0))


def blend(colour, under, weight):
    channels = [round(weight * ((colour >> shift) & 255) + (1 - weight) * ((under >> shift) & 255))
                for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def fitted_size(lines, along, across, pixel):
    longest = max(len(text) for text in lines)
    return min(TEXT_PX * pixel, 0.9 * along / (ADVANCE * longest), 0.8 * across / (LEADING * len(lines)))


def main():
    odb_path, png, width = arguments()
    try:
        import odb
    except ImportError:
        run_in_openroad()
        return

    block = read_block(odb, odb_path)
    cells, macros = collect_cells(block)
    if not cells:
        fail(f"{odb_path} has no placed standard cells")
    orphans = spread_units(block, cells, macros)
    segments, trunk_nets, layers = trunk_segments(odb, block)
    trunk_label = f"clock trunk ({'/'.join(layers)})"
    unit_count, height = draw(block, cells, macros, segments, trunk_label, png, width)
    if not os.path.isfile(png):
        fail(f"KLayout wrote no {png}")
    print(f"layout_picture: {png} {width} x {height} px, {len(cells)} cells in {unit_count} units "
          f"({orphans} without a unit), {len(macros)} macros, {len(trunk_nets)} trunk nets "
          f"in {len(segments)} segments on {'/'.join(layers)}")


if __name__ == "__main__":
    main()
