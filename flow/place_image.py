import pya

# Inputs come from klayout -rd: def_file, lef_files (space separated), image.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()  # noqa: F821
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_routing = False
lefdef.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(def_file, options, False)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.add_missing_layers()
view.zoom_fit()
view.save_image(image, 800, 800)  # noqa: F821
