# ==============================================================================
# drop_map.py : static drop picture from a sign-off run's voltages
# ==============================================================================
# Run by KLayout: klayout -zz -r drop_map.py -rd ir=DIR -rd sources=TOML
#   -rd def=DEF -rd lefs="A.lef ..." -rd png=OUT [-rd label=TEXT]
# DIR is the ir folder of a sign-off run. Its voltage files give each tile
# and table only one point, at its own supply pin, so blocks are drawn whole
# in the colour of that point.

import csv
import os
import re

import pya

NETS = ("VDD_TRK", "VSS", "VDD")
SUPPLY_VOLTS = 0.7
LIMIT_PCT = 1.9
BIN_UM = 4.0
GAP_UM = 40.0
SCALE = (0xfff5c0, 0xffe08a, 0xfec35a, 0xfd9d3f, 0xf86f2c, 0xe8452a,
         0xc82a2e, 0xa01a33, 0x761236, 0x4a0c30)
OVER = 0xe010e0

ir_dir = globals()["ir"]
def_file = globals()["def"]
lef_files = lefs.split()
png_file = png
sources_file = globals()["sources"]
title = globals().get("label", "")


def die_area(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [float(value) / units for value in match.groups()]
    raise SystemExit(f"no DIEAREA in {path}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def feed_points(path):
    points = {}
    net = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"sources\.(\w+) = \[", line)
            if match:
                net = match.group(1)
                points[net] = []
                continue
            match = re.search(r'\["M9", ([\d.]+), ([\d.]+)\]', line)
            if match and net:
                points[net].append((float(match.group(1)), float(match.group(2))))
    return points


def read_drops(net):
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    ground = net == "VSS"
    drops = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_VOLTS - volts
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop * 1000))
    if not drops:
        raise SystemExit(f"{path} holds no voltage")
    return drops


def block_master(instance):
    if re.fullmatch(r"u_tile\d", instance):
        return "ste_tile"
    if instance.endswith(".u_macro"):
        return "fakeram_256x128"
    return None


def colour_index(drop, limit_mv):
    if drop > limit_mv:
        return len(SCALE)
    return min(int(drop / limit_mv * len(SCALE)), len(SCALE) - 1)


def main():
    left, bottom, right, top = die_area(def_file)
    width = right - left
    height = top - bottom
    sizes = macro_sizes(lef_files)
    sources = feed_points(sources_file)
    limit_mv = SUPPLY_VOLTS * LIMIT_PCT * 10

    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    colours = list(SCALE) + [OVER]
    fills = [layout.layer(index + 1, 0) for index in range(len(colours))]
    frame = layout.layer(100, 0)
    bump = layout.layer(101, 0)
    text = layout.layer(102, 0)
    light_text = layout.layer(103, 0)

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))

    def label(x, y, words, layer=text):
        cell.shapes(layer).insert(pya.DText(words, pya.DTrans(pya.DVector(x, y))))

    for panel, net in enumerate(NETS):
        offset = panel * (width + GAP_UM)
        drops = read_drops(net)

        # Cells, worst drop in each bin
        bins = {}
        for instance, x, y, drop in drops:
            if block_master(instance):
                continue
            key = (int((x - left) // BIN_UM), int((y - bottom) // BIN_UM))
            bins[key] = max(bins.get(key, 0.0), drop)
        for (column, row), drop in bins.items():
            x1 = offset + column * BIN_UM
            y1 = bottom + row * BIN_UM
            box(fills[colour_index(drop, limit_mv)], x1, y1, x1 + BIN_UM, y1 + BIN_UM)

        # Blocks at their own pin's drop
        for instance, x, y, drop in drops:
            master = block_master(instance)
            if not master or master not in sizes:
                continue
            half_width, half_height = sizes[master][0] / 2, sizes[master][1] / 2
            x1, y1 = offset + x - left - half_width, y - half_height
            box(fills[colour_index(drop, limit_mv)], x1, y1, x1 + 2 * half_width, y1 + 2 * half_height)
            if master == "ste_tile":
                dark = colour_index(drop, limit_mv) >= len(SCALE) // 2
                label(offset + x - left - 20, y, f"{drop:.1f} mV", light_text if dark else text)

        for x, y in sources.get(net, []):
            box(bump, offset + x - left - 0.6, y - 0.6, offset + x - left + 0.6, y + 0.6)

        line = 2.0
        box(frame, offset, bottom, offset + width, bottom + line)
        box(frame, offset, top - line, offset + width, top)
        box(frame, offset, bottom, offset + line, top)
        box(frame, offset + width - line, bottom, offset + width, top)

        worst = max(drops, key=lambda item: item[3])
        label(offset, top + 12, f"{net}: worst {worst[3]:.1f} mV ({worst[3] / SUPPLY_VOLTS / 10:.2f}%) at {worst[0]}")

    # Colour scale up to the top's share of the limit
    step = limit_mv / len(SCALE)
    for index, colour in enumerate(colours):
        x1 = left + index * 60
        box(fills[index], x1, bottom - 40, x1 + 60, bottom - 25)
        words = f">{limit_mv:.1f}" if index == len(SCALE) else f"{index * step:.1f}"
        label(x1, bottom - 55, words)
    label(left + len(colours) * 60 + 20, bottom - 38, "mV of drop, the last step past the top's share; dots are bump feed points")
    if title:
        label(left, top + 35, title)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    shown = list(zip(fills, colours)) + [(frame, 0x606060), (bump, 0x000000), (text, 0x000000), (light_text, 0xffffff)]
    for layer, colour in shown:
        info = layout.get_info(layer)
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    view.save_image(png_file, 1800, 560)
    print(f"drop map: {png_file}")


main()
