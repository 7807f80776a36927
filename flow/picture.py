# ============================================================================
# picture.py
# Layout picture with macros, keep-out, capture flops, spares, revision
# ============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Routed layout with cell outlines and the placement blockage
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "KEEPOUT"
config.instance_property_name = "NAME"
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Marker layers from the placed instances
# ----------------------------------------------------------------------------

# Filler, tap and decap cells fill every row, so only logic cells mark
# the placement. Read capture flops and macros get layers of their own,
# and each kit of spare cells a frame 1.5 um outside its cells, so that
# the islands show at the picture's scale.
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
capture = re.compile(r"^u_rlane[01]\.u_capture\.")
spare = re.compile(r"^(spare_[a-z_0-9]+?_[0-9]+)_[a-z0-9]+_[0-9]+$")
revision = re.compile(r"^u_regs\.u_revision\.")
markers = {name: layout.layer(db.LayerInfo(name)) for name in ("CELLS", "CAPTURE", "MACROS", "SPARES", "REVISION")}
kits = {}

# The tie cell pairs of the revision register get one frame 2 um outside
# them all.
revision_box = db.Box()

outline = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline is None:
    raise SystemExit("picture: the layout has no cell outlines")
counts = dict.fromkeys(markers, 0)
for instance in top.each_inst():
    master = instance.cell.name
    if physical.match(master) or not (master.startswith("fakeram") or "_ASAP7_75t_" in master):
        continue
    if master.startswith("fakeram"):
        kind = "MACROS"
    elif capture.match(instance.property("NAME") or ""):
        kind = "CAPTURE"
    elif spare.match(instance.property("NAME") or ""):
        kit = spare.match(instance.property("NAME")).group(1)
        kits[kit] = kits.get(kit, db.Box()) + instance.bbox(outline)
        counts["SPARES"] += 1
        continue
    elif revision.match(instance.property("NAME") or ""):
        revision_box += instance.bbox(outline)
        counts["REVISION"] += 1
        continue
    else:
        kind = "CELLS"
    top.shapes(markers[kind]).insert(instance.bbox(outline))
    counts[kind] += 1
margin = int(round(1.5 / layout.dbu))
for box in kits.values():
    top.shapes(markers["SPARES"]).insert(box.enlarged(margin, margin))
if not revision_box.empty():
    top.shapes(markers["REVISION"]).insert(revision_box.enlarged(int(round(2.0 / layout.dbu))))
print("Picture:", ", ".join(f"{count} {kind.lower()}" for kind, count in counts.items()), f"in {len(kits)} kits")
if counts["MACROS"] != 7 or counts["CAPTURE"] == 0 or not kits or counts["REVISION"] != 32:
    raise SystemExit("picture: expected 7 macros, the capture flops, the spare kits and 32 revision cells")

# ----------------------------------------------------------------------------
# Picture layout: the top's own wires and the markers, nothing below
# ----------------------------------------------------------------------------

# Vias and cells are instances, whose frames would cover the picture, so
# only the top cell's shapes are copied: routing wires and the markers.
# The first layer listed is drawn on top, so the list goes to the view
# in reverse.
order = ["REVISION", "SPARES", "KEEPOUT", "MACROS", "CAPTURE", "CELLS", "M7", "M6", "M5", "M4", "M3", "M2"]
picture = db.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
for name in order:
    found = [i for i in layout.layer_indexes() if layout.get_info(i).name == name]
    if not found:
        raise SystemExit(f"picture: no layer {name}")
    picture_top.shapes(picture.layer(db.LayerInfo(name))).insert(top.shapes(found[0]))

# ----------------------------------------------------------------------------
# View: placement over light routing, bold macro and keep-out frames
# ----------------------------------------------------------------------------

# name: fill, frame, frame width, dither pattern
styles = {
    "REVISION":(0x00c000, 0x007000, 3, 1),
    "SPARES":  (0xff40ff, 0xc000c0, 2, 1),
    "KEEPOUT": (0xf0c040, 0xb07000, 3, 5),
    "MACROS":  (0xf5d0c0, 0xb22222, 3, 1),
    "CAPTURE": (0x1f5fbf, 0x1f5fbf, 0, 0),
    "CELLS":   (0x606060, 0x606060, 0, 2),
    "M7":      (0xd6d6d6, 0xd6d6d6, 0, 0),
    "M6":      (0xecc9c9, 0xecc9c9, 0, 0),
    "M5":      (0xeadcc0, 0xeadcc0, 0, 0),
    "M4":      (0xc8e6d2, 0xc8e6d2, 0, 0),
    "M3":      (0xd9cce8, 0xd9cce8, 0, 0),
    "M2":      (0xc9d9ec, 0xc9d9ec, 0, 0),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
for name in reversed(order):
    fill, frame, width, dither = styles[name]
    properties = lay.LayerProperties()
    properties.source = f"{name}@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

width = int(os.environ.get("PICTURE_WIDTH", "700"))
box = picture_top.dbbox()
height = int(round(width * box.height() / box.width()))
view.zoom_box(box.enlarged(1.0, 1.0))
view.save_image(os.environ["PICTURE_FILE"], width, height)
print(f"Picture: {width} x {height} pixels, {os.environ['PICTURE_FILE']}")
