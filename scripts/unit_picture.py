"""Unit picture"""

import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

from setup_lef import setup_lef_files

# Cells that the layout adds, drawn in greys of their own and the spares in black
LAYOUT_BUFFERS = [
    ("clock tree", re.compile(r"clk(buf|load|inv)_|cts_"), 0x303030),
    ("port buffers", re.compile(r"(input|output)\d+$"), 0x707070),
    ("hold buffers", re.compile(r"hold\d+$"), 0xa0a0a0),
    ("scan enable tree", re.compile(r"scan_enable_buffer_"), 0xc8c8c8),
    ("spare cells", re.compile(r"spare_"), 0x000000),
]
UNASSIGNED = ("no unit found", 0xff00ff)
SCAN_PINS = {"SI", "SE"}
RESET_GROUP = "reset synchronizers"

# Units take these colours in name order, so that neighbours in the list
# differ.
PALETTE = [0x000075, 0xe6194b, 0x3cb44b, 0xf58231, 0x911eb4, 0x9a6324, 0x42d4f4, 0x808000,
           0x469990, 0x800000, 0xffe119, 0x4363d8, 0xbfef45, 0xdcbeff, 0xaaffc3, 0xfabed4]

# First hierarchy level of a flattened name: up to an unescaped . or /
UNIT_NAME = re.compile(r"((?:[^.\\/]|\\.)+)[./]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"Unit picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def checked_lef_files(setup):
    """Return the LEF files that the technology setup reads, failing on a missing setup or LEF."""
    if not os.path.isfile(setup):
        fail(f"no technology setup at {setup}")
    files = setup_lef_files(setup)
    if not files:
        fail(f"{setup} reads no LEF")
    for path in files:
        if not os.path.isfile(path):
            fail(f"{setup} names {path}, which is missing")
    return files


def read_lef(files):
    """Return each LEF macro's class, size in um and pin directions, and the row height."""
    masters = {}
    row_height = None
    for path in files:
        macro = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and site and macro is None:
                    row_height = row_height or float(words[3])
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                elif key == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and macro is masters.get(words[1]):
                    macro = None
                elif key == "END" and len(words) > 1 and words[1] == site:
                    site = None
    if row_height is None:
        fail("the LEF files define no site, so the core rows have no height")
    return masters, row_height


def read_def(path):
    """Return the die, the rows, the placed components and the nets' connections."""
    layout = {"design": "", "dbu": None, "die": None, "rows": [], "components": {}, "nets": [], "unplaced": [],
              "declared": {}}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]

            # Read the header
            if section is None:
                if key == "DESIGN" and len(words) > 1:
                    layout["design"] = words[1]
                elif key == "UNITS":
                    layout["dbu"] = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif key == "ROW":
                    if len(words) < 12 or words[6] != "DO":
                        fail(f"{path}:{number}: unreadable row: {line.strip()}")
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif key in ("COMPONENTS", "NETS"):
                    section = key
                    layout["declared"][key] = int(words[1])
                continue
            if key == "END" and words[1:2] == [section]:
                section = None
                continue

            # Read a component, which can run over several lines
            if section == "COMPONENTS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                parts = text.split()
                if len(parts) < 3 or parts[0] != "-":
                    fail(f"{path}:{number}: unreadable component: {text.strip()[:120]}")
                placement = PLACEMENT.search(text)
                if placement is None:
                    layout["unplaced"].append((parts[1], parts[2]))
                    continue
                layout["components"][parts[1]] = (parts[2], int(placement.group(2)), int(placement.group(3)),
                                                  placement.group(4))

            # Read a net's connections and skip its wiring
            elif section == "NETS":
                if key == "-":
                    net = []
                    layout["nets"].append(net)
                    body = line.split(None, 2)[2] if len(words) > 2 else ""
                elif key == "(" and net is not None:
                    body = line
                else:
                    body = ""
                if body and net is not None:
                    plus = body.find("+")
                    net.extend(CONNECTION.findall(body if plus < 0 else body[:plus]))
                    if plus >= 0:
                        net = None
                if line.rstrip().endswith(";") or key == "+" or key == "NEW":
                    net = None

    # Check that the file was read whole
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    found = {"COMPONENTS": len(layout["components"]) + len(layout["unplaced"]), "NETS": len(layout["nets"])}
    for key, count in layout["declared"].items():
        if found[key] != count:
            fail(f"{path} declares {count} {key.lower()} but {found[key]} were read")
    return layout


def unit_of(name):
    """Return the first hierarchy level of an instance name, or None at the top level."""
    match = UNIT_NAME.match(name)
    if match is None:
        return None
    unit = match.group(1).replace("\\", "")
    return RESET_GROUP if "reset" in unit else unit


def tint(colour, share=0.35):
    """Return a colour mixed with white."""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    red, green, blue = (round(255 - share * (255 - channel)) for channel in channels)
    return (red << 16) | (green << 8) | blue


def macro_label(name):
    """Return a macro's name in two parts, its unit's first word and the rest of its path."""
    parts = name.replace("\\", "").split(".")
    while parts and parts[-1] in ("u_macro", "u_ram"):
        parts.pop()
    words = [re.sub(r"^[gu]_|_ram$", "", part) for part in parts]
    return [words[0].split("_")[0], " ".join(words[1:])] if len(words) > 1 else words


def majority(votes):
    """Return the unit with the most votes, or None for no votes or a tie."""
    if not votes:
        return None
    ranked = votes.most_common(2)
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        return None
    return ranked[0][0]


def assign_units(cells, masters, nets):
    """Give every cell without a unit name the unit of its neighbours, loads first, then drivers.

    Named neighbours (registers, clock gates, macros) outvote traced ones.
    """
    # Join the nets on either side of a layout buffer
    # The walk then sees the connections as synthesis left them, so hold,
    # port and clock buffers neither hide a load nor count as one.
    parent = list(range(len(nets)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    pins_of = collections.defaultdict(list)
    for index, connections in enumerate(nets):
        for instance, pin in connections:
            if instance != "PIN" and instance in cells:
                pins_of[instance].append((pin, index))
    for name, cell in cells.items():
        if cell["group"] != "buffer":
            continue
        directions = masters[cell["master"]]["pins"]
        sides = {"INPUT": [], "OUTPUT": []}
        for pin, index in pins_of[name]:
            sides.get(directions.get(pin), []).append(index)
        if len(sides["INPUT"]) == 1 and len(sides["OUTPUT"]) == 1:
            parent[root(sides["INPUT"][0])] = root(sides["OUTPUT"][0])

    # List the drivers and loads of each joined net
    # Scan inputs are left out, because the scan chains run from unit to unit.
    # Macro inputs are left out too, because the logic that drives a macro's
    # data sits in the unit that sends it (the read datapath's rotator feeds
    # the staging macros' write data directly).
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    scan_nets = set()
    for name, cell in cells.items():
        if cell["group"] == "buffer":
            continue
        directions = masters[cell["master"]]["pins"]
        for pin, index in pins_of[name]:
            direction = directions.get(pin)
            if direction == "OUTPUT":
                drivers[root(index)].add(name)
            elif direction == "INPUT" and pin in SCAN_PINS:
                scan_nets.add(root(index))
            elif direction == "INPUT" and not cell.get("macro"):
                loads[root(index)].add(name)
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for index in drivers:
        for driver in drivers[index]:
            fanout[driver] |= loads[index]
        for load in loads[index]:
            fanin[load] |= drivers[index]
    open_cells = [name for name, cell in cells.items() if cell["group"] == "walk"]
    unit = {name: cell["unit"] for name, cell in cells.items() if cell["unit"]}

    def ordered(edges):
        """Return the open cells, each after every open cell of its edges."""
        pending = {name: sum(1 for other in edges[name] if other in open_set) for name in open_cells}
        reverse = collections.defaultdict(list)
        for name in open_cells:
            for other in edges[name]:
                if other in open_set:
                    reverse[other].append(name)
        ready = collections.deque(sorted(name for name, count in pending.items() if count == 0))
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for other in reverse[name]:
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
        # Cells on a loop of open cells follow in name order
        placed = set(order)
        order.extend(sorted(name for name in open_cells if name not in placed))
        return order

    open_set = set(open_cells)
    unanimous = 0

    def vote(neighbours):
        """Return the unit of most named neighbours, else of most neighbours with a unit, and the votes."""
        named = collections.Counter(unit[other] for other in neighbours if other in unit and other not in open_set)
        choice = majority(named)
        if choice:
            return choice, named
        traced = collections.Counter(unit[other] for other in neighbours if other in unit)
        return majority(traced), traced

    for name in ordered(fanout):
        choice, votes = vote(fanout[name])
        if choice:
            unit[name] = choice
            cells[name]["method"] = "loads"
            unanimous += len(votes) == 1
    for name in ordered(fanin):
        if name in unit:
            continue
        choice, votes = vote(fanin[name])
        if choice:
            unit[name] = choice
            cells[name]["method"] = "drivers"
    for name in open_cells:
        cells[name]["unit"] = unit.get(name)

    # Put the rest that only feed scan pins with the scan enable tree
    outputs = collections.defaultdict(set)
    for index in drivers:
        for driver in drivers[index]:
            outputs[driver].add(index)
    scan_cells = set()
    for name in ordered(fanout):
        if name in unit:
            continue
        if outputs[name] & scan_nets or fanout[name] & scan_cells:
            scan_cells.add(name)
            cells[name]["group"] = "buffer"
            cells[name]["buffer"] = "scan enable tree"
    return unanimous


def main():
    started = time.time()
    build_dir = os.environ.get("BUILD_DIR", "build")
    def_file = os.environ.get("LAYOUT_DEF", f"{build_dir}/pnr/6_place.def")
    picture = os.environ.get("LAYOUT_PNG", f"{build_dir}/pnr/unit_picture.png")
    width = int(os.environ.get("LAYOUT_WIDTH", "1000"))
    small_picture = os.environ.get("LAYOUT_SMALL_PNG", "")
    small_width = int(os.environ.get("LAYOUT_SMALL_WIDTH", "600"))

    # Read the setup's LEF files and the layout
    if not os.path.isfile(def_file):
        fail(f"no DEF at {def_file}")
    lef_files = checked_lef_files(f"{build_dir}/tech/setup.tcl")
    masters, row_height = read_lef(lef_files)
    print(f"Unit picture: read {len(masters)} masters from {len(lef_files)} LEF files")
    layout = read_def(def_file)
    dbu = layout["dbu"]
    if dbu is None or layout["die"] is None:
        fail(f"{def_file} has no UNITS or DIEAREA line")
    if "COMPONENTS" not in layout["declared"]:
        fail(f"{def_file} has no COMPONENTS section")
    if "NETS" not in layout["declared"]:
        fail(f"{def_file} has no NETS section, so cells cannot be traced to a unit")
    print(f"Unit picture: read {def_file}: {len(layout['components'])} placed components, "
          f"{len(layout['unplaced'])} unplaced, {len(layout['nets'])} nets")

    # Sort the components into macros, physical cells and logic cells
    cells = {}
    macros = {}
    physical = 0
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in masters or masters[master]["size"] is None:
            fail(f"{def_file}: component {name} has master {master}, which no LEF defines")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros[name] = (master, x, y, orient)
        elif kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP")):
            physical += 1
        else:
            cell = {"master": master, "x": x, "y": y, "orient": orient, "unit": unit_of(name), "method": "name"}
            cell["group"] = "unit" if cell["unit"] else "walk"
            for label, pattern, _ in LAYOUT_BUFFERS:
                if cell["group"] == "walk" and pattern.match(name):
                    cell["group"] = "buffer"
                    cell["buffer"] = label
            cells[name] = cell
    if not cells:
        fail(f"{def_file} has no placed standard cell, and {len(layout['unplaced'])} unplaced components")
    if layout["unplaced"]:
        name, master = layout["unplaced"][0]
        fail(f"{def_file} has {len(layout['unplaced'])} unplaced components, such as {name} ({master}), "
             f"which the picture would leave out")
    print(f"Unit picture: {len(cells)} standard cells, {len(macros)} macros, "
          f"{physical} fill, decap and tap cells left out")

    # Trace the cells without a unit name
    # The macros take part as named neighbours.
    nodes = dict(cells)
    for name, placement in macros.items():
        nodes[name] = {"master": placement[0], "unit": unit_of(name), "method": "name", "macro": True}
        nodes[name]["group"] = "unit" if nodes[name]["unit"] else "macro"
    unanimous = assign_units(nodes, masters, layout["nets"])
    methods = collections.Counter(cell["method"] if cell["unit"] else cell.get("buffer", "none")
                                  for cell in cells.values())
    total = len(cells)
    by_name = methods["name"]
    by_loads = methods["loads"]
    by_drivers = methods["drivers"]
    buffers = sum(methods[label] for label, _, _ in LAYOUT_BUFFERS)
    missing = methods["none"]
    share = 100.0 * (by_name + by_loads + by_drivers) / total
    print(f"Unit picture: unit by name {by_name}, by loads {by_loads} ({unanimous} unanimous), "
          f"by drivers {by_drivers}, layout buffers {buffers}, none {missing}")
    print(f"Unit picture: {share:.1f}% of {total} standard cells have a unit")

    # Report where each unit lies
    units = sorted({cell["unit"] for cell in cells.values() if cell["unit"]})
    if len(units) > len(PALETTE):
        fail(f"{len(units)} units but only {len(PALETTE)} colours")
    print(f"Unit picture: {'unit':<24} {'cells':>7} {'area um2':>9}  x 10-90% um     y 10-90% um")
    summary = {}
    for name in units:
        members = [cell for cell in cells.values() if cell["unit"] == name]
        area = sum(masters[cell["master"]]["size"][0] * masters[cell["master"]]["size"][1] for cell in members)
        xs = sorted(cell["x"] / dbu for cell in members)
        ys = sorted(cell["y"] / dbu for cell in members)
        low, high = len(xs) // 10, len(xs) * 9 // 10
        summary[name] = len(members)
        print(f"Unit picture: {name:<24} {len(members):>7} {area:>9.1f}  {xs[low]:6.1f} {xs[high]:6.1f}   "
              f"{ys[low]:6.1f} {ys[high]:6.1f}")

    # Build a layout of boxes, one layer for each colour
    canvas = db.Layout()
    canvas.dbu = 1.0 / dbu
    top = canvas.create_cell("picture")
    styles = []

    def layer(colour, fill=True, frame=None, line=1):
        index = canvas.layer(len(styles) + 1, 0)
        styles.append((index, colour, fill, frame if frame is not None else colour, line))
        return index

    die = db.Box(*layout["die"])
    x_rows = [row[0] for row in layout["rows"]] or [die.left]
    y_rows = [row[1] for row in layout["rows"]] or [die.bottom]
    core = db.Box(min(x_rows), min(y_rows),
                  max(row[0] + row[2] * row[3] for row in layout["rows"]) if layout["rows"] else die.right,
                  max(y_rows) + round(row_height * dbu))
    top.shapes(layer(0xf2f2f2)).insert(core)
    print(f"Unit picture: die {die.width() / dbu:.2f} x {die.height() / dbu:.2f} um, "
          f"core {core.width() / dbu:.2f} x {core.height() / dbu:.2f} um")
    unit_layers = {name: layer(PALETTE[index]) for index, name in enumerate(units)}
    buffer_layers = {label: layer(colour) for label, _, colour in LAYOUT_BUFFERS}
    missing_layer = layer(UNASSIGNED[1])

    # Draw the standard cells
    for name, cell in cells.items():
        width_um, height_um = masters[cell["master"]]["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        box = db.Box(cell["x"], cell["y"], cell["x"] + round(width_um * dbu), cell["y"] + round(height_um * dbu))
        if cell["unit"]:
            target = unit_layers[cell["unit"]]
        elif cell["group"] == "buffer":
            target = buffer_layers[cell["buffer"]]
        else:
            target = missing_layer
        top.shapes(target).insert(box)

    # Draw the macros in a pale tint of their unit's colour, with their names
    # A name is written in two columns up the macro, the unit's first word
    # and then the rest of the path, because the context macros are 16.8 um
    # tall.
    tint_layers = {name: layer(tint(PALETTE[index]), frame=0x000000, line=2) for index, name in enumerate(units)}
    plain_tint = layer(0xe0e0e0, frame=0x000000, line=2)
    label_layer = layer(0x000000, fill=False, line=0)
    text_size = round(2.2 * dbu)
    for name, (master, x, y, orient) in sorted(macros.items()):
        width_um, height_um = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width_um, height_um = height_um, width_um
        box = db.Box(x, y, x + round(width_um * dbu), y + round(height_um * dbu))
        top.shapes(tint_layers.get(unit_of(name), plain_tint)).insert(box)
        for column, words in enumerate(macro_label(name)):
            anchor = db.Vector(box.center().x + (column * 2 - 1) * text_size * 3 // 4 + text_size // 2,
                               box.bottom + text_size // 2)
            text = db.Text(words, db.Trans(db.Trans.R90, anchor))
            text.size = text_size
            text.font = 3
            top.shapes(label_layer).insert(text)

    # Draw the die and core outlines
    top.shapes(layer(0x000000, fill=False, line=2)).insert(die)
    top.shapes(layer(0x909090, fill=False, line=1)).insert(core)

    # Draw the title and the legend under the die
    scale = die.width() * 1.03 / width
    text_height = round(12 * scale)
    row_pitch = round(18 * scale)
    swatch = round(11 * scale)
    entries = [(name, PALETTE[index], summary[name]) for index, name in enumerate(units)]
    entries += [(label, colour, methods[label]) for label, _, colour in LAYOUT_BUFFERS]
    entries.append((UNASSIGNED[0], UNASSIGNED[1], missing))
    titles = [f"{layout['design']}, {os.path.basename(def_file)}: standard cells coloured by unit, macros in a pale tint",
              f"{by_name:,} of {total:,} by name, {by_loads + by_drivers:,} through their connections, "
              f"{buffers:,} layout buffers, {missing:,} without a unit"]
    y = die.bottom - round(8 * scale)
    for title in titles:
        y -= row_pitch
        text = db.Text(title, db.Trans(db.Vector(die.left, y)))
        text.size = text_height
        text.font = 3
        top.shapes(label_layer).insert(text)
    columns = 3
    column_width = die.width() // columns
    legend_top = y - round(8 * scale)
    for index, (label, colour, count) in enumerate(entries):
        column, row = index % columns, index // columns
        x = die.left + column * column_width
        y = legend_top - (row + 1) * row_pitch
        top.shapes(layer(colour)).insert(db.Box(x, y, x + swatch, y + swatch))
        text = db.Text(f"{label} ({count:,})", db.Trans(db.Vector(x + swatch + round(5 * scale), y)))
        text.size = text_height
        text.font = 3
        top.shapes(label_layer).insert(text)
    rows = (len(entries) + columns - 1) // columns
    bottom = legend_top - rows * row_pitch - round(8 * scale)

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("bitmap-oversampling", "1")
    index = view.show_layout(canvas, False)
    view.max_hier()
    view.clear_layers()
    for layer_index, colour, fill, frame, line in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0 if fill else 1
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    margin = die.width() * 0.015
    area = db.DBox(die.left - margin, bottom, die.right + margin, die.top + margin) * canvas.dbu
    view.zoom_box(area)

    # Write the picture, and the small copy if one is asked for
    # The small copy is drawn anew rather than scaled, so that it keeps the
    # exact unit colours for a palette PNG.
    outputs = [(picture, width)]
    if small_picture:
        outputs.append((small_picture, small_width))
    for path, size in outputs:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        if os.path.exists(path):
            os.remove(path)
        height = round(size * area.height() / area.width())
        view.save_image(path, size, height)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no picture was written to {path}")
        print(f"Unit picture: wrote {path} ({size} x {height})")
    print(f"Unit picture: done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
