import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db

def_path, png_path = sys.argv[1:3]
lef_paths = sys.argv[3:]

# UNITS AND COLOURS
units = [
    ("u_in_port", "input port", "#1f77b4"),
    ("u_seq", "sequencer", "#17becf"),
    ("u_bs", "strength", "#9467bd"),
    ("u_wbuf", "window buffer", "#2ca02c"),
    ("u_vedge", "vertical edge", "#ff7f0e"),
    ("u_hedge", "horizontal edge", "#d62728"),
    ("u_filter", "filter", "#7f7f00"),
    ("u_above", "above store", "#8c564b"),
    ("u_roi", "ROI store", "#bcbd22"),
    ("u_out_port", "output port", "#e377c2"),
    ("u_regs", "registers", "#1a1a80"),
    ("rst_sync", "reset sync", "#000000"),
    ("other", "clock tree, buffers", "#b4b4b4"),
]
unit_index = {name: index for index, (name, _, _) in enumerate(units)}
other = unit_index["other"]
reset_units = {"u_core_rst_sync", "u_axi_rst_sync"}

interfaces = [
    ("smp_in", "smp_in_*", "#1f4fd0", lambda name: name.startswith("smp_in_")),
    ("prm_in", "prm_in_*", "#00c8c8", lambda name: name.startswith("prm_in_")),
    ("flt_out", "flt_out_*", "#d01f8f", lambda name: name.startswith("flt_out_")),
    ("s_axi", "s_axi_*", "#e0a000", lambda name: name.startswith("s_axi_")),
    ("misc", "clock, reset, scan, test", "#202020", lambda name: True),
]


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float32)


# CELL SIZES
sizes = {}
for path in lef_paths:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# DEF
# The DEF is read line by line. Net routing is skipped, only each net's
# connections are kept for the unit assignment below.
component_re = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection_re = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placed_re = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

dbu = 1000.0
design = ""
die = None
names, masters, boxes = [], [], []
pins = []
net_cells, net_ids = [], []
section = None
statement = ""
net_count = 0
in_connections = False

with open(def_path) as source:
    for line in source:
        if section == "NETS":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                in_connections = True
                net_count += 1
                text = stripped
            elif in_connections:
                text = stripped
            elif stripped.startswith("END NETS"):
                section = None
                continue
            else:
                continue
            cut = text.find("+")
            if cut >= 0 or text.rstrip().endswith(";"):
                in_connections = False
            if cut >= 0:
                text = text[:cut]
            for inst, pin in connection_re.findall(text):
                if inst != "PIN" and pin not in ("SI", "SE"):
                    net_cells.append(inst)
                    net_ids.append(net_count)
            continue

        if section in ("COMPONENTS", "PINS"):
            stripped = line.strip()
            if stripped.startswith("END "):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = component_re.match(text)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"layout_picture: no LEF size for master {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                lx, ly = int(x) / dbu, int(y) / dbu
                names.append(name)
                masters.append(master)
                boxes.append((lx, ly, lx + width, ly + height))
            else:
                if "USE POWER" in text or "USE GROUND" in text:
                    continue
                match = placed_re.search(text)
                if not match:
                    sys.exit(f"layout_picture: unplaced pin in {text[:80]}")
                pins.append((text.split()[1], int(match.group(1)) / dbu, int(match.group(2)) / dbu))
            continue

        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            values = [int(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
            die = (values[0], values[1], values[2], values[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]

if die is None or not names or not pins or not net_cells:
    sys.exit("layout_picture: DEF lacks DIEAREA, COMPONENTS, PINS or NETS")

# CELL CLASSES
boxes = np.array(boxes, dtype=np.float64)
count = len(names)
physical = re.compile(r"^(FILLER|TAP|PHY_EDGE_ROW)")
clock_or_buffer = re.compile(r"^(clkbuf|rebuffer|hold|input|output|load_slew|wire|remap|test_mode_buffer|sram_clock|axi_clk_delay)\d*")
macro = np.array([master.startswith("fakeram") for master in masters])
# Hardened engines of the 96-channel part are drawn as blocks in their
# unit's colour; the flat part has none.
block = np.array([master in ("dbf_vedge", "dbf_hedge") for master in masters])
label = np.full(count, -1, dtype=np.int64)
shown = np.zeros(count, dtype=bool)
buffer = np.zeros(count, dtype=bool)
for index, name in enumerate(names):
    if macro[index] or block[index] or physical.match(name):
        continue
    shown[index] = True
    prefix = re.split(r"[./\\]", name, maxsplit=1)[0]
    if prefix in reset_units:
        label[index] = unit_index["rst_sync"]
    elif prefix in unit_index:
        label[index] = unit_index[prefix]
    elif clock_or_buffer.match(name):
        buffer[index] = True

# UNIT ASSIGNMENT
# Synthesis flattened the design, so most gates carry no unit in their name.
# Each unnamed gate takes the most common unit among the cells on its nets,
# spreading out from the named flops one net at a time. Scan connections and
# nets of more than 32 cells (clocks, resets, enables) are left out, because
# they join units that share no data. Buffers pass a unit on to the gates
# behind them but are drawn as other.
index_of = {name: index for index, name in enumerate(names)}
entry_cell = np.array([index_of.get(name, -1) for name in net_cells], dtype=np.int64)
entry_net = np.array(net_ids, dtype=np.int64)
keep = entry_cell >= 0
entry_cell, entry_net = entry_cell[keep], entry_net[keep]
fanout = np.bincount(entry_net)
keep = (fanout[entry_net] <= 32) & shown[entry_cell]
entry_cell, entry_net = entry_cell[keep], entry_net[keep]

unit_count = len(units)
for _ in range(200):
    known = label[entry_cell] >= 0
    per_net = np.zeros((fanout.size, unit_count), dtype=np.float32)
    np.add.at(per_net, (entry_net[known], label[entry_cell[known]]), 1.0)
    score = np.zeros((count, unit_count), dtype=np.float32)
    np.add.at(score, entry_cell, per_net[entry_net])
    open_cells = (label < 0) & shown & (score.sum(axis=1) > 0)
    if not open_cells.any():
        break
    label[open_cells] = score[open_cells].argmax(axis=1)

unit = np.where(label >= 0, label, other)
unit[buffer] = other
unassigned = int(((label < 0) & shown & ~buffer).sum())

# PICTURE GEOMETRY
# A small die (a hardened engine) is drawn finer, so that the legend fits.
um_per_px = 0.3 if die[2] - die[0] >= 300 else (die[2] - die[0]) / 1100
margin = 20
die_width_px = int(round((die[2] - die[0]) / um_per_px))
die_height_px = int(round((die[3] - die[1]) / um_per_px))
legend_height = 130
width = die_width_px + 2 * margin
height = die_height_px + 2 * margin + legend_height
image = np.full((height, width, 3), 255.0, dtype=np.float32)


def to_px(x, y):
    return margin + (x - die[0]) / um_per_px, margin + (die[3] - y) / um_per_px


# CELL DENSITY PER UNIT
# Every cell is sampled on its site grid (0.054 um) and at two heights, and
# each pixel takes the colour of the unit with the most cell area in it.
site = 0.054
cells = np.nonzero(shown)[0]
sites = np.maximum(np.round((boxes[cells, 2] - boxes[cells, 0]) / site).astype(np.int64), 1)
owner = np.repeat(cells, sites)
step = np.arange(owner.size) - np.repeat(np.cumsum(sites) - sites, sites)
sample_x = boxes[owner, 0] + (step + 0.5) * site
area = np.zeros((unit_count, die_height_px, die_width_px), dtype=np.float32)
for fraction in (0.25, 0.75):
    sample_y = boxes[owner, 1] + fraction * (boxes[owner, 3] - boxes[owner, 1])
    column = np.clip(((sample_x - die[0]) / um_per_px).astype(np.int64), 0, die_width_px - 1)
    row = np.clip(((die[3] - sample_y) / um_per_px).astype(np.int64), 0, die_height_px - 1)
    np.add.at(area, (unit[owner], row, column), 1.0)

smooth = area.copy()
for axis in (1, 2):
    smooth = smooth + np.roll(smooth, 1, axis=axis) + np.roll(smooth, -1, axis=axis)
filled = smooth.sum(axis=0)
majority = smooth.argmax(axis=0)
palette = np.array([rgb(colour) for _, _, colour in units])
density = np.clip(filled / (filled.max() * 0.45), 0.0, 1.0)[..., None]
background = rgb("#f2f2f2")
die_pixels = palette[majority] * density + background * (1.0 - density)
image[margin:margin + die_height_px, margin:margin + die_width_px] = die_pixels


def fill_box(x0, y0, x1, y1, colour, alpha=1.0):
    x0, x1 = int(np.floor(min(x0, x1))), max(int(round(max(x0, x1))), int(np.floor(min(x0, x1))) + 1)
    y0, y1 = int(np.floor(min(y0, y1))), max(int(round(max(y0, y1))), int(np.floor(min(y0, y1))) + 1)
    x0, y0 = max(x0, 0), max(y0, 0)
    x1, y1 = min(x1, width), min(y1, height)
    if x1 > x0 and y1 > y0:
        region = image[y0:y1, x0:x1]
        region[:] = region * (1.0 - alpha) + rgb(colour) * alpha


def outline_box(x0, y0, x1, y1, colour, thickness=2):
    fill_box(x0, y0, x1, y0 + thickness, colour)
    fill_box(x0, y1 - thickness, x1, y1, colour)
    fill_box(x0, y0, x0 + thickness, y1, colour)
    fill_box(x1 - thickness, y0, x1, y1, colour)


# TEXT
font = db.TextGenerator.default_generator()


def draw_text(string, x, y, size, colour, centre=False):
    # Glyphs come as polygons, which are rasterized at a quarter of the pixel
    # pitch and averaged down for smooth edges.
    oversample, pitch = 4, 10
    region = font.text(string, font.dbu(), size * oversample * pitch / font.height())
    if region.is_empty():
        return 0
    columns = (region.bbox().right // pitch // oversample + 1) * oversample
    rows = (region.bbox().top // pitch // oversample + 1) * oversample
    cover = np.array(region.rasterize(db.Point(0, 0), db.Vector(pitch, pitch), columns, rows),
                     dtype=np.float32)[::-1] / (pitch * pitch)
    cover = cover.reshape(rows // oversample, oversample, columns // oversample, oversample).mean(axis=(1, 3))
    text_height, text_width = cover.shape
    left = int(round(x - text_width / 2)) if centre else int(round(x))
    top = int(round(y - text_height / 2)) if centre else int(round(y - text_height))
    for r in range(text_height):
        row = top + r
        if not 0 <= row < height:
            continue
        span = slice(max(left, 0), min(left + text_width, width))
        alpha = cover[r, span.start - left:span.stop - left, None]
        image[row, span] = image[row, span] * (1.0 - alpha) + rgb(colour) * alpha
    return text_width


# SRAM MACROS
store_re = re.compile(r"(luma|chroma|side)_(base|enh)\\\[(\d+)\\\]|roi_(base|enh)_(\d+)")
for index in np.nonzero(macro)[0]:
    x0, y0 = to_px(boxes[index, 0], boxes[index, 3])
    x1, y1 = to_px(boxes[index, 2], boxes[index, 1])
    fill_box(x0, y0, x1, y1, "#ffffff", 0.75)
    outline_box(x0, y0, x1, y1, "#303030")
    match = store_re.search(names[index])
    if match:
        if match.group(1):
            lines = [match.group(1), match.group(2), match.group(3)]
        else:
            lines = ["roi", match.group(4), match.group(5)]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        for offset, text in zip((-16, 0, 16), lines):
            draw_text(text, centre_x, centre_y + offset, 11, "#202020", centre=True)

# HARDENED BLOCKS
block_names = {"dbf_vedge": ("vertical", "engine"), "dbf_hedge": ("horizontal", "engine")}
for index in np.nonzero(block)[0]:
    x0, y0 = to_px(boxes[index, 0], boxes[index, 3])
    x1, y1 = to_px(boxes[index, 2], boxes[index, 1])
    fill_box(x0, y0, x1, y1, dict((name, colour) for name, _, colour in units)[names[index]]
             if names[index] in unit_index else "#808080", 0.85)
    outline_box(x0, y0, x1, y1, "#202020")
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    for offset, text in zip((-16, 0, 16), block_names[masters[index]] + (names[index],)):
        draw_text(text, centre_x, centre_y + offset, 12, "#ffffff", centre=True)

# DIE OUTLINE AND PINS
outline_box(margin - 1, margin - 1, margin + die_width_px + 1, margin + die_height_px + 1, "#404040", 1)
pin_length = 10
pin_width = 1

# Input pins lie closer than a pixel, so the wide sample bus is drawn first
# and the parameter pins among it stay visible.
def pin_order(pin):
    return next(rank for rank, (_, _, _, test) in enumerate(interfaces) if test(pin[0])) != 0


for name, x, y in sorted(pins, key=pin_order):
    colour = next(c for _, _, c, test in interfaces if test(name))
    px, py = to_px(x, y)
    if x <= die[0] + 1.0:
        fill_box(px - pin_length - 1, py - pin_width / 2, px - 1, py + pin_width / 2, colour)
    elif x >= die[2] - 1.0:
        fill_box(px + 1, py - pin_width / 2, px + pin_length + 1, py + pin_width / 2, colour)
    elif y >= die[3] - 1.0:
        fill_box(px - pin_width / 2, py - pin_length - 1, px + pin_width / 2, py - 1, colour)
    else:
        fill_box(px - pin_width / 2, py + 1, px + pin_width / 2, py + pin_length + 1, colour)

# LEGEND
present = [index for index in range(unit_count) if (unit[shown] == index).any()]
top = margin + die_height_px + margin + 4
draw_text(f"{design} final DEF, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, "
          f"1 px = {um_per_px:g} um", margin, top + 13, 12, "#202020")
top += 26
columns = 4
column_width = (width - 2 * margin) // columns
for slot, index in enumerate(present):
    x = margin + (slot % columns) * column_width
    y = top + (slot // columns) * 24
    fill_box(x, y, x + 16, y + 16, units[index][2])
    draw_text(f"{units[index][0]} ({units[index][1]})", x + 22, y + 13, 12, "#202020")
y = top + ((len(present) + columns - 1) // columns) * 24 + 6
x = margin
draw_text("pins:", x, y + 13, 12, "#202020")
x += 50
for _, label_text, colour, _ in interfaces:
    fill_box(x, y + 3, x + 16, y + 9, colour)
    x += 22 + draw_text(label_text, x + 22, y + 13, 12, "#202020") + 28
fill_box(x, y, x + 16, y + 16, "#ffffff")
outline_box(x, y, x + 16, y + 16, "#303030")
draw_text("SRAM (store, layer, index)", x + 22, y + 13, 12, "#202020")

# PNG
pixels = np.clip(np.round(image), 0, 255).astype(np.uint8)
raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

print(f"layout_picture: {int(shown.sum())} cells, {int(macro.sum())} macros, {int(block.sum())} blocks, {len(pins)} pins, "
      f"{unassigned} gates without a unit, {width} x {height} px")
