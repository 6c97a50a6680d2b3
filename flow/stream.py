# ===========================================================================
# stream.py  GDS of the routed block, merged with the kit's cells
# ===========================================================================
# Run by KLayout in batch mode, with its inputs given by -rd: def_in,
# gds_out, tech, lefs, gds and allow_empty.

import os
import re
import sys

import pya


def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Reader options
# ---------------------------------------------------------------------------
# The reader takes relative paths from the DEF's folder, so the LEF files
# are given in full and the layer map is found beside the technology file.
# Without the technology LEF the vias would be missing with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
lefdef.read_lef_with_def = False

# The cells and SRAMs come from their own GDS, in place of the LEF views
cell_views = []
for path in gds.split():
    view = pya.Layout()
    view.read(path)
    cell_views.append(view)
lefdef.macro_layouts = cell_views
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_in, options)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
tops = list(layout.each_top_cell())
if len(tops) != 1:
    fail(f"{len(tops)} top cells")
top = layout.cell(tops[0])

# Cells of the same name from two GDS files are kept apart with a suffix
# such as $1
empty_allowed = re.compile(f"({allow_empty})(\\$\\d+)?")
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if not empty_allowed.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without layout, such as {', '.join(empty[:5])}")

# The reader only warns of a via that it cannot find, so every via that
# the routes name must have become a cell
with open(def_in) as handle:
    text = handle.read()
routes = text[text.find("\nSPECIALNETS"):text.find("\nEND NETS")]
used = {name for name in re.findall(r"\b(?:Top)?[Vv]ia\w+", routes) if not re.fullmatch(r"(?:Top)?Via\d", name)}
missing = sorted(name for name in used if not layout.has_cell(f"VIA_{name}"))
if missing:
    fail(f"{len(missing)} vias missing, such as {', '.join(missing[:5])}")
via_cells = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]

layout.write(gds_out)
print(f"stream: {top.name} with {layout.cells()} cells and {len(via_cells)} via cells written to {gds_out}")
