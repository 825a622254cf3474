"""Layout picture from the DEF and LEF that picture.tcl writes out of a database."""

import argparse
import itertools

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--macro", action="append", default=[])
parser.add_argument("--cells", type=int, required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--spares", action="store_true", help="mark the spare clusters (cells named spare_N_*)")
parser.add_argument("picture")
args = parser.parse_args()

# reader
# LEF geometry is taken even where a macro names a foreign GDS cell, so that every cell has its
# outline. Pins, obstructions and special nets stay out, which leaves the power grid undrawn.
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.instance_property_name = "name"
options = db.LoadLayoutOptions()
options.lefdef_config = config
# The reader warns about every layer purpose left out above.
options.warn_level = 0
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()


def find_layer(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


outline = find_layer("OUTLINE")
if outline is None:
    raise SystemExit(f"picture: no cell outlines in {args.def_file}")
die = db.Region(top.shapes(outline)).bbox()
if die.empty():
    raise SystemExit(f"picture: no die area in {args.def_file}")

# cells, macros and spare clusters
cells = db.Region()
macros = {}
clusters = {}
for inst in top.each_inst():
    box = inst.cell.bbox_per_layer(outline)
    if box.empty():
        continue
    box = box.transformed(inst.cplx_trans)
    name = inst.property("name")
    if name in args.macro:
        macros[name] = box
    else:
        cells.insert(box)
        if args.spares and name.startswith("spare_"):
            cluster = name.split("_")[1]
            clusters[cluster] = clusters.get(cluster, db.Box()) + box
if args.spares and not clusters:
    raise SystemExit(f"picture: no spare cells in {args.def_file}")
missing = set(args.macro) - set(macros)
if missing:
    raise SystemExit(f"picture: macros not found in the DEF: {' '.join(sorted(missing))}")
if cells.count() != args.cells:
    raise SystemExit(f"picture: {cells.count()} cells have an outline, the database holds {args.cells}")
print(f"picture: die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")

cell_layer = layout.layer(1000, 0)
macro_layer = layout.layer(1001, 0)
label_layer = layout.layer(1002, 0)
die_layer = layout.layer(1003, 0)
top.shapes(cell_layer).insert(cells.merged())
top.shapes(die_layer).insert(die)

# Each name takes the largest letters that fit its macro, on one line or broken at hierarchy dots.
def fit_label(name, box):
    parts = name.replace(".", ".\n").split("\n")
    best = (0, name)
    for count in range(min(len(parts), 3)):
        for cuts in itertools.combinations(range(1, len(parts)), count):
            bounds = [0, *cuts, len(parts)]
            lines = ["".join(parts[a:b]) for a, b in zip(bounds, bounds[1:])]
            longest = max(len(line) for line in lines)
            size = min(box.width() / longest, 0.43 * box.height() / len(lines), die.height() / 30)
            if size > best[0]:
                best = (size, "\n".join(lines))
    return best


# A cluster is some 30 um wide, so its mark is grown to about eight pixels to stay visible.
spare_layer = layout.layer(1004, 0)
mark = int(8 * die.width() / args.width / 2)
for box in clusters.values():
    centre = box.center()
    top.shapes(spare_layer).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))
if clusters:
    print(f"picture: {len(clusters)} spare clusters marked")

for name, box in macros.items():
    top.shapes(macro_layer).insert(box)
    size, text = fit_label(name, box)
    label = db.Text(text, db.Trans(box.center()))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    label.size = int(size)
    top.shapes(label_layer).insert(label)

# view
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()


def show(index, fill, frame, pattern, width=1):
    info = layout.get_info(index)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones, so the wiring goes first and the cells cover it.
for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
    index = find_layer(name)
    if index is not None:
        show(index, 0x203458, 0x203458, 0, 0)
show(cell_layer, 0x8c8c8c, 0x8c8c8c, 0, 0)
show(macro_layer, 0x101010, 0xffc800, 0, 2)
show(die_layer, 0x000000, 0x707070, 1, 1)
show(spare_layer, 0xff3030, 0xffffff, 0, 1)
show(label_layer, 0xffffff, 0xffffff, 0, 2)

height = round(args.width * die.height() / die.width())
view.save_image_with_options(args.picture, args.width, height, 1, 1, 0, top.dbbox(), False)
print(f"picture: {args.picture}, {args.width} x {height} px")
