import pya


# A view of the layout that shows only the layers named in colours, each
# filled in its own colour.
def open_view(gds_file, layer_props, colours):
    view = pya.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(layer_props)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current().dup()
        node.visible = node.source in colours
        if node.visible:
            node.fill_color = node.frame_color = colours[node.source]
            node.dither_pattern = 2
        view.set_layer_properties(layer, node)
        layer.next()
    return view, view.cellview(0).layout(), view.cellview(0).cell


# A layer of markers, drawn last.
def show_markers(view, source, colour, pattern, width):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
