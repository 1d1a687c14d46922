# Layout picture of a level from its DEF: die, slices, SRAMs and logic, without fill or wiring
import os
import re

import pya


def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = os.environ["PICTURE_LEFS"].split()
    config.produce_cell_outlines = True

    # The kit's macros name FOREIGN cells, which KLayout leaves empty unless it takes the LEF outline
    config.macro_resolution_mode = 1
    for kind in ["routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages",
                 "labels", "lef_labels", "fills", "regions"]:
        setattr(config, "produce_" + kind, False)
    layout = pya.Layout()
    layout.read(path, options)
    outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == config.cell_outline_layer]
    die = pya.Region(layout.top_cell().shapes(outline[0])).bbox().to_dtype(layout.dbu)
    return layout, die


def placed(layout, masters):
    for cell in layout.each_cell():
        if re.fullmatch(masters, cell.name):
            for parent in cell.each_parent_inst():
                yield parent.child_inst()


sram_masters = r"fake(ram|regfile)_.*"
logic_masters = r"(?!DECAP|FILLER|TAPCELL).*_ASAP7_75t_(L|R|SL)"

layout, die = read_def(os.environ["PICTURE_DEF"])

# Picture layers
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
slice_layer = picture.layer(2, 0)
logic_layer = picture.layer(3, 0)
sram_layer = picture.layer(4, 0)

canvas.shapes(die_layer).insert(die)
for inst in placed(layout, logic_masters):
    canvas.shapes(logic_layer).insert(inst.dbbox())
for inst in placed(layout, sram_masters):
    canvas.shapes(sram_layer).insert(inst.dbbox())

# Slices and their SRAMs
if os.environ.get("PICTURE_SLICE_DEF"):
    slice_layout, slice_die = read_def(os.environ["PICTURE_SLICE_DEF"])
    slice_rams = [inst.dbbox() for inst in placed(slice_layout, sram_masters)]
    slices = list(placed(layout, slice_layout.top_cell().name))
    if not slices:
        raise RuntimeError(f"no instance of {slice_layout.top_cell().name} in {os.environ['PICTURE_DEF']}")

    # The top is read without the slice's LEF, so KLayout puts an empty slice at its DEF location and
    # does not shift a mirrored one by its width. We place the slice's die by the DEF rule instead, with
    # the oriented die's lower left corner on the location.
    for inst in slices:
        orientation = pya.DTrans(-inst.dtrans.disp) * inst.dtrans
        corner = (orientation * slice_die).p1
        placement = pya.DTrans(inst.dtrans.disp - pya.DVector(corner)) * orientation
        canvas.shapes(slice_layer).insert(placement * slice_die)
        for ram in slice_rams:
            canvas.shapes(sram_layer).insert(placement * ram)

# Every level holds SRAMs, so a picture without them means the DEF or LEFs were not read as expected
if canvas.dbbox_per_layer(sram_layer).empty():
    raise RuntimeError(f"no SRAMs found for {os.environ['PICTURE_DEF']}")

# Colours, later layers on top
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, fill, frame, pattern in [(slice_layer, 0xeaf0f7, 0x6c8ebf, 0),
                                    (logic_layer, 0x8c9aa6, 0x8c9aa6, 0),
                                    (sram_layer, 0xd9480f, 0x8a2a05, 0),
                                    (die_layer, 0x333333, 0x333333, 1)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Image
frame = die.enlarged(die.width() * 0.01, die.width() * 0.01)
width = int(os.environ["PICTURE_WIDTH"])
height = round(width * frame.height() / frame.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 2, 0, frame, False)
