import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
size = globals().get("size", "1500x1200").split("x")
view.save_image(image, int(size[0]), int(size[1]))
