"""Draw the final GDS as a small picture: cells, macros and the lower metals."""
import sys
import klayout.db as db
import klayout.lay as lay
gds, lyp, png = sys.argv[1:4]
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
keep = {(1, 0), (19, 0), (20, 0), (40, 0), (235, 0), (100, 0)}
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    src = (props.source_layer, props.source_datatype)
    props.visible = src in keep
    view.set_layer_properties(it, props)
    it.next()
view.zoom_fit()
view.save_image(png, 1020, 640)
