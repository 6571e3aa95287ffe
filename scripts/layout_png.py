"""Layout picture of a placed or routed design."""

# Run as: klayout -zz -r scripts/layout_png.py -rd def_file=DEF -rd png=PNG -rd lefs="A.lef B.lef"
#         [-rd layers="Metal4 Metal5"]
import pya

width = 900
height = 540

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.load_layout(def_file, options, True)
layout_view.max_hier()

# Show only the named layers, when given
# On a routed design the cell outlines and lower metals cover the die, so the picture shows the
# upper routing layers, the supply straps and the SRAMs instead.
shown = globals().get("layers", "").split()
if shown:
    layer = layout_view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = any(properties.source.startswith(name + " ") or
                                 properties.source.startswith(name + ".") for name in shown)
        layout_view.set_layer_properties(layer, properties)
        layer.next()

# Draw the whole die
print("layout_png: drawing", def_file)
layout_view.zoom_fit()
layout_view.save_image(png, width, height)
print("layout_png: wrote", png)
