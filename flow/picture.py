# ==============================================================================
# picture.py : PNG of a drawn layout, shared by image.py and routed_image.py
# ==============================================================================

import klayout.lay as lay


def save_picture(layout, layers, picture, width, height):
    """Draw LAYERS, (order, fill, frame, dither) each, of LAYOUT to PICTURE."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for order, fill, frame, dither in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{order}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, width, height)
