"""Streams a layout DEF out to GDS with the kit's cell layouts merged in.

Run as: klayout -zz -r scripts/merge_gds.py -rd def=IN.def -rd gds=OUT.gds
        -rd platform=PLATFORM_DIR
The kit's fake memories have no layout, so they stay as the abstracts that
their LEF gives (pins and obstructions).
"""

import glob
import os
import sys

import klayout.db as db

def_file = globals().get("def")
gds_file = globals().get("gds")
platform = globals().get("platform")
if not def_file or not gds_file or not platform:
    sys.exit("merge_gds: give def, gds and platform with -rd")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *[os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")],
    *[os.path.join(lef_dir, f"{macro}.lef")
      for macro in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x34")],
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the abstracts that the DEF reader drew from the LEFs.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for cell_gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(cell_gds, merge)

missing = [layout.cell(index).name for index in top.called_cells()
           if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fake")]
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[0]}")

# Without dates, the same layout gives the same file byte for byte.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"merge_gds: wrote {gds_file} with top cell {top.name}")
