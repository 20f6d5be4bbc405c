# =============================================================================
# picture.py : shrink an ECO 4 layout image and mark its spares
# =============================================================================

import os
import re
import sys

import numpy as np
import klayout.lay as lay

ISLAND_COLOUR = 0xFFFFFFFF
SPARE_COLOUR = 0xFF6FC8FF
USED_COLOUR = 0xFFFF8C00

# Fraction of its brightness that the layout keeps under the marks
BACKGROUND_LEVEL = 0.4

ISLAND_MARGIN_UM = 0.4
RING_RADIUS_PX = 14
RING_WIDTH_PX = 3


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def read_png(path):
    buffer = lay.PixelBuffer.read_png(path)
    data = buffer.to_bytes()

    # The raw form is width and height as two 32-bit words, then one ARGB
    # word a pixel, row by row. Checked here because the form is not documented.
    size = np.frombuffer(data[:8], dtype=np.uint32)
    if size[0] != buffer.width() or size[1] != buffer.height():
        sys.exit(f"picture: unexpected pixel layout in {path}")
    return np.frombuffer(data[8:], dtype=np.uint32).reshape(buffer.height(), buffer.width()).copy()


def write_png(image, path):
    height, width = image.shape
    header = np.array([width, height], dtype=np.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + np.ascontiguousarray(image).tobytes()).write_png(path)


def shrink(image, factor):
    # Each target pixel takes the brightest source pixel of its block, so
    # cells of one pixel stay visible on the dark background.
    height = image.shape[0] // factor
    width = image.shape[1] // factor
    blocks = image[:height * factor, :width * factor].reshape(height, factor, width, factor)
    blocks = blocks.transpose(0, 2, 1, 3).reshape(height, width, factor * factor)
    level = ((blocks >> 16) & 255) + ((blocks >> 8) & 255) + (blocks & 255)
    brightest = level.argmax(axis=2)
    return np.take_along_axis(blocks, brightest[..., None], axis=2)[..., 0]


def dim(image, level):
    channels = [((image >> shift) & 255).astype(np.float64) * level for shift in (16, 8, 0)]
    red, green, blue = (channel.astype(np.uint32) for channel in channels)
    return 0xFF000000 | (red << 16) | (green << 8) | blue


# -----------------------------------------------------------------------------
# Spare lists
# -----------------------------------------------------------------------------
def read_marks(path):
    area = None
    resolution = None
    spares = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "area":
                area = [float(value) for value in fields[1:5]]
                resolution = float(fields[5])
                continue
            spares[fields[0]] = (fields[1], [float(value) for value in fields[2:6]])
    if area is None:
        sys.exit(f"picture: no area line in {path}")
    return area, resolution, spares


def read_used(path, spares):
    used = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 5:
                sys.exit(f"picture: {path}:{number}: expected instance, master, x, y and role")
            name, master = fields[0], fields[1]
            if name not in spares:
                sys.exit(f"picture: {path}:{number}: {name} is no spare cell of the layout")
            if spares[name][0] != master:
                sys.exit(f"picture: {path}:{number}: {name} is {spares[name][0]} in the layout, not {master}")
            used.append(name)
    return used


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
class Canvas:
    def __init__(self, image, area, scale_x, scale_y):
        self.image = image
        self.area = area
        self.scale_x = scale_x
        self.scale_y = scale_y

    def pixels(self, box):
        left = int((box[0] - self.area[0]) * self.scale_x)
        right = int(np.ceil((box[2] - self.area[0]) * self.scale_x))
        top = int((self.area[3] - box[3]) * self.scale_y)
        bottom = int(np.ceil((self.area[3] - box[1]) * self.scale_y))
        height, width = self.image.shape
        return max(left, 0), min(right, width), max(top, 0), min(bottom, height)

    def fill(self, box, colour):
        left, right, top, bottom = self.pixels(box)
        self.image[top:max(bottom, top + 1), left:max(right, left + 1)] = colour

    def outline(self, box, colour, width=2):
        left, right, top, bottom = self.pixels(box)
        self.image[top:top + width, left:right] = colour
        self.image[bottom - width:bottom, left:right] = colour
        self.image[top:bottom, left:left + width] = colour
        self.image[top:bottom, right - width:right] = colour

    def ring(self, box, colour):
        left, right, top, bottom = self.pixels(box)
        centre_x = (left + right) / 2.0
        centre_y = (top + bottom) / 2.0
        rows, columns = np.ogrid[:self.image.shape[0], :self.image.shape[1]]
        distance = np.hypot(columns - centre_x, rows - centre_y)
        self.image[np.abs(distance - RING_RADIUS_PX) < RING_WIDTH_PX / 2.0] = colour


def mark_spares(image, factor, marks_path, used_path, full_shape):
    area, _, spares = read_marks(marks_path)
    used = read_used(used_path, spares)

    # Scale from the full image's own size, which covers the area exactly
    scale_x = full_shape[1] / (area[2] - area[0]) / factor
    scale_y = full_shape[0] / (area[3] - area[1]) / factor
    canvas = Canvas(dim(image, BACKGROUND_LEVEL), area, scale_x, scale_y)

    islands = {}
    for name, (_, box) in spares.items():
        match = re.match(r"spare_(i\d+)_", name)
        island = match.group(1) if match else name
        if island in islands:
            old = islands[island]
            islands[island] = [min(old[0], box[0]), min(old[1], box[1]),
                               max(old[2], box[2]), max(old[3], box[3])]
        else:
            islands[island] = list(box)

    for box in islands.values():
        canvas.outline([box[0] - ISLAND_MARGIN_UM, box[1] - ISLAND_MARGIN_UM,
                        box[2] + ISLAND_MARGIN_UM, box[3] + ISLAND_MARGIN_UM], ISLAND_COLOUR)
    for name, (_, box) in spares.items():
        canvas.fill(box, USED_COLOUR if name in used else SPARE_COLOUR)
    for name in used:
        canvas.ring(spares[name][1], USED_COLOUR)

    print(f"picture: {len(islands)} islands, {len(spares)} spares, {len(used)} used")
    return canvas.image


if __name__ == "__main__":
    full_path = setting("PICTURE_FULL", "build/cfe_top_eco4/9_eco_full.png")
    target_path = setting("PICTURE_PNG", "build/cfe_top_eco4/cfe_top_routed.png")
    factor = int(setting("PICTURE_SHRINK", "5"))

    full = read_png(full_path)
    image = shrink(full, factor)

    marks_path = setting("PICTURE_MARKS", "")
    if marks_path:
        used_path = setting("PICTURE_USED_SPARES", "build/cfe_part_eco4/used_spares.txt")
        image = mark_spares(image, factor, marks_path, used_path, full.shape)

    write_png(image, target_path)
