# Picture of the 1.3 fix: its cells and nets over the dimmed wiring of their window
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
via_prefix = config.via_cellname_prefix

# The kit's cells come as LEF abstracts, each with its outline on a layer of its own
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (236/0)"
config.create_other_layers = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The technology's reader settings put net and instance names on property 1
NAME = 1
fix_nets = set(open(nets).read().split())
fix_cells = set(cells.split())
x0, y0, x1, y1 = (float(value) for value in area.split())
window = pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu)

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("sensor_ready_fix")
cell_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
fix_wire_layer = picture.layer(100, 0)
fix_cell_layer = picture.layer(101, 0)
label_layer = picture.layer(102, 0)

# Signal wiring of M1 to M7 (their GDS layers in the technology's map), one picture layer each.
# Supply wiring stays hidden.
metals = {info.layer: index for index, info in zip(layout.layer_indexes(), layout.layer_infos())
          if info.datatype == 0 and info.layer in (19, 20, 30, 40, 50, 60, 70)}
wire_layers = {number: picture.layer(number, 0) for number in metals}
bright = {}
found_nets = set()
for number, index in metals.items():
    dimmed = pya.Region()
    bright[number] = pya.Region()
    for shape in top.shapes(index).each_touching(window):
        net = shape.property(NAME)
        if net in ("VDD", "VSS"):
            continue
        if net in fix_nets:
            bright[number].insert(shape.polygon)
            found_nets.add(net)
        else:
            dimmed.insert(shape.polygon)
    canvas.shapes(wire_layers[number]).insert(dimmed & pya.Region(window))
    canvas.shapes(fix_wire_layer).insert(bright[number] & pya.Region(window))

# Vias carry no net name: a via is the fix's where its metal meets a wire of the fix on the same layer
outline = layout.find_layer(236, 0)
found_cells = {}
vias = []
for instance in top.each_touching_inst(window):
    master = instance.cell
    name = instance.property(NAME)
    if master.name.startswith(via_prefix):
        vias.append(instance)
        continue
    if master.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    box = instance.bbox_per_layer(outline) if outline is not None else instance.bbox()
    if box.empty():
        box = instance.bbox()
    if name in fix_cells:
        canvas.shapes(fix_cell_layer).insert(box)
        found_cells[name] = box
    elif box.width() > round(5 / layout.dbu):
        canvas.shapes(macro_layer).insert(box & window)
    else:
        canvas.shapes(cell_layer).insert(box)

reach = pya.Region()
for region in bright.values():
    reach += region
candidates = pya.Region()
candidates.merged_semantics = False
for instance in vias:
    candidates.insert(instance.bbox())
touching = {(box.left, box.bottom, box.right, box.top)
            for box in (polygon.bbox() for polygon in candidates.interacting(reach).each())}
fix_vias = 0
for instance in vias:
    box = instance.bbox()
    if (box.left, box.bottom, box.right, box.top) not in touching:
        continue
    for number, index in metals.items():
        metal = pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
        if not metal.is_empty() and not metal.interacting(bright[number]).is_empty():
            canvas.shapes(fix_wire_layer).insert(box & window)
            fix_vias += 1
            break

missing = sorted(fix_cells - set(found_cells))
if missing:
    raise RuntimeError("fix cells outside the window: " + " ".join(missing))

# Names above each cell, or below it where they would cover another name or cell. The view's
# outline font 2 scales with the text size and keeps lower case. A name takes about 0.85 of its
# height per letter.
size = round(0.5 / layout.dbu)
gap = round(0.3 / layout.dbu)
taken = list(found_cells.values())
for name, box in sorted(found_cells.items()):
    length = round(0.85 * size * len(name))
    above = pya.Box(box.left, box.top + gap, box.left + length, box.top + gap + size)
    below = pya.Box(box.left, box.bottom - gap - size, box.left + length, box.bottom - gap)
    place = above
    if any(above.enlarged(gap // 2, gap // 2).overlaps(other) for other in taken):
        place = below
    taken.append(place)
    canvas.shapes(label_layer).insert(pya.Text(name, pya.Trans(place.p1), size, 2))

print(f"fix picture: {len(found_cells)} cells, {len(found_nets)} of {len(fix_nets)} nets and {fix_vias} of their vias "
      f"in the window")

# Greys for the rest, one colour for the fix that no layer uses, the fix drawn last
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#ffffff")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()


def show(layer, colour, dither, width=1):
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(cell_layer, 0x303030, 1)
show(macro_layer, 0x404040, 5)
for number, layer in sorted(wire_layers.items()):
    shade = 0x30 + 0x04 * (number // 10)
    show(layer, shade * 0x010101, 1)
show(fix_wire_layer, 0xff00ff, 0, 2)
show(fix_cell_layer, 0xff00ff, 0, 2)
show(label_layer, 0xffffff, 0)

height = round(int(width) * window.height() / window.width())
view.save_image_with_options(out, int(width), height, 0, 2, 0, pya.DBox(x0, y0, x1, y1), False)
print("wrote " + out)
