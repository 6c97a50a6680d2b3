# ===========================================================================
# layout_picture.py  Picture of the routed block by unit
# ===========================================================================
# Run by KLayout with Qt off screen, for its fonts:
#   QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_picture.py
# with its inputs given by -rd: def_in, lefs, image_out and revision (base,
# eco, eco_c, lanes8, fast or fast_eco), and for fast_eco the used spares
# in ringed.

import hashlib
import os
import re
import sys

import pya


def fail(message):
    print(f"layout picture: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Units and colours
# ---------------------------------------------------------------------------
# A cell joins the first unit whose pattern matches its instance name. The
# lanes are named by their instance, which is their place on the result
# chain and not their lane number.
UNITS = [
    ("g_lane[0]",                      r"g_lane\[0\]\.",                        "#1f4e9c"),
    ("g_lane[1]",                      r"g_lane\[1\]\.",                        "#4fb553"),
    ("g_lane[2]",                      r"g_lane\[2\]\.",                        "#12a4b5"),
    ("g_lane[3]",                      r"g_lane\[3\]\.",                        "#9bbcf0"),
    ("g_lane[4]",                      r"g_lane\[4\]\.",                        "#b9dc6e"),
    ("g_lane[5]",                      r"g_lane\[5\]\.",                        "#2e6e56"),
    ("g_lane[6]",                      r"g_lane\[6\]\.",                        "#5a3d99"),
    ("g_lane[7]",                      r"g_lane\[7\]\.",                        "#c7a8e8"),
    ("u_snapshot",                     r"u_snapshot\.",                         "#f28e1c"),
    ("u_results",                      r"u_results\.",                          "#8c564b"),
    ("SRAM wrappers",                  r"g_(snapshot|replica)\[\d\]\.|u_sram_", "#b8860b"),
    ("u_msg_rx",                       r"u_msg_rx\.",                           "#f4a6a6"),
    ("u_verifier",                     r"u_verifier\.",                         "#d62728"),
    ("u_marker_gen",                   r"u_marker_gen\.",                       "#9467bd"),
    ("u_code_expander",                r"u_code_expander\.",                    "#e377c2"),
    ("u_control, reset synchronizers", r"u_(control|core_reset|apb_reset)\.",   "#3b3f8f"),
    ("u_regs",                         r"u_regs\.",                             "#7b4173"),
    ("u_apb_bridge",                   r"u_apb_bridge\.",                       "#6b7d2f"),
    ("clock tree",                     r"clkbuf_|sram_clock|(replica|snapshot)\d_clock|clock_tree_delay", "#4d4d4d"),
    ("spare cells",                    r"spare_\d+_",                           "#17becf"),
    ("repair cells, glue",             r"(load_slew|rebuffer|remap|fanout|hold|max_cap|input|output)\d+$|_\d+_|eco_|^ANTENNA_\d+$", "#a3a3a3"),
    ("filler",                         r"FILLER_",                              "#e3e3e3"),
]

# Cells added by the ECO revision and by ECO C, and the speed grade's SRAM
# clock branches, each ringed in its picture
SRAM_BRANCH_CELL = re.compile(r"^sram_clock_root$|^(replica|snapshot)\d_clock_(buffer|delay)")
ECO_CELL = re.compile(r"(^|\.)eco_|chip_km1|near_|guard_block|guard_pending|irq_status\[2\]|irq_enable\[2\]")
ECO_C_CELL = re.compile(r"late_flip|(^|\.)eco_(exp_late|prn_|setting_read|flip_by_period|late_|copy_)")
RINGED = {"eco": ECO_CELL, "eco_c": ECO_C_CELL, "fast": SRAM_BRANCH_CELL}
RINGED_NAMES = {"eco": "ECO cells", "eco_c": "ECO C cells", "fast": "SRAM clock branch cells",
                "fast_eco": "spare cells used by ECO D"}

# ECO D is made of spare cells, named by the caller in ringed
if revision == "fast_eco":
    used = globals().get("ringed", "").split()
    if not used:
        fail("no used spare cells named in ringed")
    RINGED["fast_eco"] = re.compile("^(" + "|".join(re.escape(name) for name in used) + ")$")
ECO_COLOUR = "#e6007e"

# Signal pins by interface
INTERFACES = [
    ("samples",         r"smp_"),
    ("messages",        r"msg_"),
    ("clk, rst_n",      r"(clk|rst_n)$"),
    ("APB",             r"p(clk|resetn|sel|enable|write|addr|wdata|rdata|ready|slverr)\b"),
    ("results",         r"res_"),
    ("irq",             r"irq$"),
    ("scan, test_mode", r"scan_|test_mode$"),
]

# ---------------------------------------------------------------------------
# Cell sizes from the LEF views
# ---------------------------------------------------------------------------
sizes = {}
blocks = set()
site_height = None
for path in lefs.split():
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"\bCLASS\s+BLOCK\b", body):
            blocks.add(name)
    site = re.search(r"^SITE\s+CoreSite\b.*?\bSIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.S | re.M)
    if site:
        site_height = float(site.group(1))
if site_height is None:
    fail("no CoreSite in the LEF files")

# ---------------------------------------------------------------------------
# Rows, components and pins of the DEF
# ---------------------------------------------------------------------------
# Reading stops before the wiring, which is not drawn
die = None
rows = []
components = []
pins = []
section = None
statement = ""
with open(def_in) as handle:
    for line in handle:
        if section is None:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / dbu for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]) / dbu, int(fields[7]) * int(fields[11]) / dbu, int(fields[4]) / dbu))
            elif line.startswith("COMPONENTS"):
                section = components
            elif line.startswith("PINS"):
                section = pins
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
            continue
        if line.startswith("END "):
            section = None
            continue
        statement += line
        if line.rstrip().endswith(";"):
            section.append(" ".join(statement.split()))
            statement = ""
if die is None or not rows or not components or not pins:
    fail(f"{def_in} lacks its die area, rows, components or pins")
die_left, die_bottom, die_right, die_top = die

cells = []
for entry in components:
    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not match:
        fail(f"component not placed: {entry[:80]}")
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        fail(f"no LEF view of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(x) / dbu
    y = int(y) / dbu
    halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
    cells.append({
        "name": name.replace("\\", ""),
        "master": master,
        "box": (x, y, x + width, y + height),
        "halo": [int(value) / dbu for value in halo.groups()] if halo else [0.0] * 4,
    })

pin_marks = []
for entry in pins:
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    name = entry.split()[1].replace("\\", "")
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not placed:
        fail(f"pin {name} not placed")
    interface = next((label for label, pattern in INTERFACES if re.match(pattern, name)), None)
    if interface is None:
        fail(f"pin {name} belongs to no interface")
    pin_marks.append((interface, int(placed.group(1)) / dbu, int(placed.group(2)) / dbu))

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------
unit_patterns = [(label, re.compile(pattern)) for label, pattern, colour in UNITS]
by_unit = {label: [] for label, pattern, colour in UNITS}
macros = []
eco_cells = []
strays = []
for cell in cells:
    if cell["master"] in blocks:
        macros.append(cell)
        continue
    if revision in RINGED and RINGED[revision].search(cell["name"]):
        eco_cells.append(cell)
    unit = next((label for label, pattern in unit_patterns if pattern.match(cell["name"])), None)
    if unit is None:
        strays.append(cell["name"])
    else:
        by_unit[unit].append(cell)
if strays:
    fail(f"{len(strays)} cells belong to no unit, such as {', '.join(strays[:5])}")
if len(macros) != 9:
    fail(f"{len(macros)} SRAMs where nine are expected")
if revision in RINGED and not eco_cells:
    fail("no ECO cells found")

# The lane band lies between the halos of Row A (snapshot SRAMs) and Row B
# (replica SRAMs), across the core
row_a = [cell for cell in macros if cell["name"].startswith("g_snapshot")]
row_b = [cell for cell in macros if cell["name"].startswith("g_replica")]
band_bottom = max(cell["box"][3] + cell["halo"][3] for cell in row_a)
band_top = min(cell["box"][1] - cell["halo"][1] for cell in row_b)
core_left = min(x for x, length, y in rows)
core_right = max(x + length for x, length, y in rows)

# ---------------------------------------------------------------------------
# Canvas
# ---------------------------------------------------------------------------
# Pixels across the die, and the margins around it for pin labels, title,
# scale bar and legend
width = 1600
margin_left = 130
margin_right = 130
margin_top = 88
scale = (width - margin_left - margin_right) / (die_right - die_left)
die_height = (die_top - die_bottom) * scale

legend_entries = [(label, colour) for label, pattern, colour in UNITS if by_unit[label]]
legend_columns = 4
legend_rows = -(-(len(legend_entries) + (1 if eco_cells else 0)) // legend_columns)
legend_pitch = 24
legend_top = margin_top + die_height + 88
height = int(legend_top + legend_rows * legend_pitch + 16)


def px(x, y):
    return pya.QPointF(margin_left + (x - die_left) * scale, margin_top + (die_top - y) * scale)


def rect(box):
    x_low, y_low, x_high, y_high = box
    return pya.QRectF(px(x_low, y_high), px(x_high, y_low))


image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
ink = pya.QColor("#1a1a1a")


def pen(colour, line_width, style=pya.Qt.SolidLine):
    line = pya.QPen(pya.QColor(colour))
    line.setWidthF(line_width)
    line.setStyle(style)
    return line


def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face


# Text placed by its anchor, a point on its left, middle or right edge
def label(string, point, size, anchor="left", bold=False, colour=ink):
    face = font(size, bold)
    painter.setFont(face)
    metrics = pya.QFontMetricsF(face)
    text_width = metrics.horizontalAdvance(string)
    x = point.x - {"left": 0, "centre": text_width / 2, "right": text_width}[anchor]
    y = point.y + (metrics.ascent() - metrics.descent()) / 2
    painter.setPen(pya.QColor(colour))
    painter.drawText(pya.QPointF(x, y), string)


# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Filler takes every site that the cells leave free, so the rows are drawn
# in its tone, stacked rows as one rectangle and without smoothing to
# avoid seams between them
stacks = []
for x, length, y in sorted(rows):
    if stacks and stacks[-1][0] == x and stacks[-1][2] == x + length and abs(stacks[-1][3] - y) < 1e-6:
        stacks[-1][3] = y + site_height
    else:
        stacks.append([x, y, x + length, y + site_height])
filler = UNITS[-1]
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for stack in stacks:
    painter.fillRect(rect(stack), pya.QBrush(pya.QColor(filler[2])))
painter.setRenderHint(pya.QPainter.Antialiasing, True)

for name, pattern, colour in reversed(UNITS[:-1]):
    brush = pya.QBrush(pya.QColor(colour))
    for cell in by_unit[name]:
        painter.fillRect(rect(cell["box"]), brush)

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
for cell in macros:
    outline = rect(cell["box"])
    painter.setPen(pen("#404040", 1.5))
    painter.setBrush(pya.QBrush(pya.QColor("#f5f2ea")))
    painter.drawRect(outline)
    row = re.match(r"g_(snapshot|replica)\[(\d)\]\.", cell["name"])
    if row:
        role = {"snapshot": "S", "replica": "R"}[row.group(1)] + row.group(2)
    else:
        role = re.match(r"u_sram_(\w+)\.", cell["name"]).group(1).upper()
    words = re.search(r"_(\d+x\d+)_", cell["master"]).group(1)
    middle = outline.center()
    label(f"{role}  {words}", pya.QPointF(middle.x, middle.y - 9), 15, "centre", bold=True)
    label(cell["name"], pya.QPointF(middle.x, middle.y + 11), 12, "centre")

# ---------------------------------------------------------------------------
# Lane band
# ---------------------------------------------------------------------------
band = rect((core_left, band_bottom, core_right, band_top))
painter.setPen(pen("#202020", 2.0, pya.Qt.DashLine))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(band)
label(f"lane band, {band_top - band_bottom:.1f} um high", pya.QPointF(band.left + 6, band.top - 9), 12, bold=True)

# ---------------------------------------------------------------------------
# Die and pins
# ---------------------------------------------------------------------------
painter.setPen(pen("#202020", 1.5))
painter.drawRect(rect(die))

# Each pin is a tick out of the edge that it stands on, and each interface
# is named once beside its pins
tick = 9
groups = {}
painter.setPen(pen("#1a1a1a", 1.2))
for interface, x, y in pin_marks:
    distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
    side = min(distances, key=distances.get)
    point = px(x, y)
    step = {"west": (-tick, 0), "east": (tick, 0), "south": (0, tick), "north": (0, -tick)}[side]
    painter.drawLine(point, pya.QPointF(point.x + step[0], point.y + step[1]))
    groups.setdefault((interface, side), []).append(point)

for (interface, side), points in groups.items():
    middle = pya.QPointF((min(point.x for point in points) + max(point.x for point in points)) / 2,
                         (min(point.y for point in points) + max(point.y for point in points)) / 2)
    if side == "west":
        label(interface, pya.QPointF(middle.x - tick - 6, middle.y), 15, "right")
    elif side == "east":
        label(interface, pya.QPointF(middle.x + tick + 6, middle.y), 15)
    elif side == "south":
        label(interface, pya.QPointF(middle.x, middle.y + tick + 14), 15, "centre")
    else:
        label(interface, pya.QPointF(middle.x, middle.y - tick - 14), 15, "centre")

# ---------------------------------------------------------------------------
# ECO cells
# ---------------------------------------------------------------------------
ring = 6.0
painter.setPen(pen(ECO_COLOUR, 1.8))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
for cell in eco_cells:
    painter.drawEllipse(rect(cell["box"]).center(), ring, ring)

# ---------------------------------------------------------------------------
# Title, scale bar and legend
# ---------------------------------------------------------------------------
BUILD_NAMES = {"base": "base revision", "eco": "ECO revision", "eco_c": "ECO C", "lanes8": "eight-lane derivative",
               "fast": "122.76 MHz speed grade", "fast_eco": "122.76 MHz speed grade with ECO D"}
title = (f"{design}, {BUILD_NAMES[revision]}, routed ({os.path.basename(def_in)}), "
         f"die {die_right - die_left:,.2f} x {die_top - die_bottom:,.2f} um")
label(title, pya.QPointF(margin_left, 22), 18, bold=True)

bar_left = px(die_left, die_bottom)
bar_y = bar_left.y + 42
bar_length = 500 * scale
painter.setPen(pen("#1a1a1a", 2.0))
painter.drawLine(pya.QPointF(bar_left.x, bar_y), pya.QPointF(bar_left.x + bar_length, bar_y))
for fraction in (0.0, 0.5, 1.0):
    x = bar_left.x + fraction * bar_length
    painter.drawLine(pya.QPointF(x, bar_y - 5), pya.QPointF(x, bar_y + 5))
label("500 um", pya.QPointF(bar_left.x + bar_length + 10, bar_y), 14)

column_width = (width - margin_left - margin_right) / legend_columns
swatch = 14
if eco_cells:
    legend_entries.append((f"{RINGED_NAMES[revision]} ({len(eco_cells)}), ringed", None))
for index, (name, colour) in enumerate(legend_entries):
    column, row = divmod(index, legend_rows)
    x = margin_left + column * column_width
    y = legend_top + row * legend_pitch
    if colour is None:
        painter.setPen(pen(ECO_COLOUR, 1.8))
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.drawEllipse(pya.QPointF(x + swatch / 2, y), ring, ring)
    else:
        painter.setPen(pen("#808080", 1.0))
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.drawRect(pya.QRectF(x, y - swatch / 2, swatch, swatch))
    label(name, pya.QPointF(x + swatch + 10, y), 14)

painter.end()

# The PNG names its generator and the DEF that it was drawn from
with open(def_in, "rb") as handle:
    digest = hashlib.file_digest(handle, "sha256").hexdigest()
image.setText("Description", f"Made by flow/layout_picture.py from {os.path.basename(def_in)}, sha256 {digest[:16]}")
if not image.save(image_out, "PNG"):
    fail(f"cannot write {image_out}")
print(f"layout picture: {len(cells)} components, {len(eco_cells)} ECO cells, {width} x {height} px into {image_out}")
