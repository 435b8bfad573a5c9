"""A blank KLayout view to draw boxes and text on, shared by the layout pictures."""

import klayout.db as db
import klayout.lay as lay


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-font", "0")
        self.view.set_config("default-font-size", "1")
        self.view.set_config("text-color", "#000000")
        self.view.set_config("apply-text-trans", "true")
        self.view.show_layout(self.layout, False)
        self.view.clear_layers()
        self.numbers = iter(range(1, 1000))

    # the view draws the layer made last on top
    def layer(self, colour, outline=None, fill=True, line_width=1):
        number = next(self.numbers)
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.frame_color = colour if outline is None else outline
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = line_width
        self.view.insert_layer(self.view.end_layers(), properties)
        return self.top.shapes(self.layout.layer(number, 0))

    def save(self, out, width, height, oversampling, frame):
        self.view.max_hier()
        self.view.save_image_with_options(out, width, height, 1, oversampling, 1.0 / oversampling, frame, False)
