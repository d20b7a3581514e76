#!/usr/bin/env python3
# ==========================================================================
# gds.py : GDS of a level from its DEF and the cell layouts
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from check_floorplan import read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True, help="LEF/DEF to GDS layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
parser.add_argument("--settings", required=True, help="the level's settings, for its SRAMs")
parser.add_argument("--sram-dir", required=True)
parser.add_argument("--empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The SRAMs that the level's settings name
sram_dir = Path(args.sram_dir)
for cell in read_settings(Path(args.settings)).get("MACRO_CELLS", []):
    args.lef.append(str(sram_dir / "lef" / f"{cell}.lef"))
    args.gds.append(str(sram_dir / "gds" / f"{cell}.gds"))

# --------------------------------------------------------------------------
# DEF with LEF views
# --------------------------------------------------------------------------

# The LEFs are given by absolute path and not looked up beside the DEF,
# because a relative lookup from another folder drops the signal vias with
# a warning only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = str(Path(args.map).resolve())
config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
config.read_lef_with_def = False
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
layout.dbu = 0.001
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit(f"gds.py: {args.def_file} gives no single top cell")
placed = {layout.cell(index).name for index in top.each_child_cell()}
vias = {name for name in placed if name.startswith("VIA_") or "_VIA" in name}

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# The cells' layouts replace their LEF views under the same names
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())
    layout.read(path, merge)

# Cells of the libraries that the design does not use are dropped, so that
# the design's cell is the only top cell
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    sys.exit(f"gds.py: {len(layout.top_cells())} top cells after pruning")

missing = sorted(name for name in placed - vias if name not in drawn)
if missing:
    sys.exit(f"gds.py: no layout for {len(missing)} placed cells: {', '.join(missing[:10])}")

allowed = re.compile(args.empty) if args.empty else None
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name != top.name and not (allowed and allowed.fullmatch(cell.name)))
if empty:
    sys.exit(f"gds.py: {len(empty)} empty cells: {', '.join(empty[:10])}")

# --------------------------------------------------------------------------
# Checks and output
# --------------------------------------------------------------------------

# Every via that the routing uses must have become a cell with shapes,
# since a via whose LEF was not found is dropped with a warning only. A via
# name is the word after a point in the wiring of NETS and SPECIALNETS.
text = Path(args.def_file).read_text()
used = set()
for section in ("SPECIALNETS", "NETS"):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if found is None:
        sys.exit(f"gds.py: {args.def_file} has no {section} section")
    used.update(re.findall(r"\)\s+([A-Za-z_][\w.]*)", found.group(1)))
used -= {"NEW", "RECT", "MASK", "VIRTUAL"}
lost = sorted(name for name in used
              if not layout.has_cell(f"VIA_{name}") or layout.cell(f"VIA_{name}").is_empty())
if not used or lost:
    sys.exit(f"gds.py: {len(used)} vias used in the wiring, {len(lost)} without shapes: {', '.join(lost[:10])}")

# No time stamps, so that the same DEF gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds.py: {args.out}: top {top.name}, {len(placed - vias)} cell types placed, "
      f"{len(used)} via types in the wiring")
