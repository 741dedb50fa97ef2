# ---------------------------------------------------------------------------
# 6_1_gds.py   GDS of the final DEF with the cells' layouts
# ---------------------------------------------------------------------------
# Arguments: final DEF, GDS to write. PLATFORM_DIR names the kit's platform.
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform_dir = os.environ["PLATFORM_DIR"]
lef_dir = os.path.join(platform_dir, "lef")

# ---------------------------------------------------------------------------
# Reader settings
# ---------------------------------------------------------------------------
# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, and a DEF read from elsewhere loses its vias with only a
# warning, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef")]
lefdef.read_lef_with_def = False

# Standard cells take their drawn layouts. The SRAMs have none in the kit
# and stay as their LEF views.
cells = db.Layout()
for flavor in ("R", "L", "SL"):
    cells.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
lefdef.macro_layouts = [cells]

# ---------------------------------------------------------------------------
# Merge
# ---------------------------------------------------------------------------
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "pri":
    sys.exit(f"{def_file}: expected one top cell pri")

# Every standard cell placed must have come with its layout.
flavors = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
drawn = {cell.name for cell in cells.each_cell()}
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.endswith(flavors) and (name not in drawn or instance.cell.bbox().empty()):
        missing.add(name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

layout.write(gds_file)
print(f"{gds_file}: {top.child_instances()} instances")
