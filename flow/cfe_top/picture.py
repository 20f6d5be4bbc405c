# =============================================================================
# picture.py : shrink the cfe_top image for the documents
# =============================================================================

import sys

import klayout.lay as lay


def shrink(source_path, target_path, factor):
    source = lay.PixelBuffer.read_png(source_path)
    width = source.width() // factor
    height = source.height() // factor
    target = lay.PixelBuffer(width, height)

    # Each target pixel takes the brightest source pixel of its block, so
    # cells of one pixel stay visible on the dark background.
    for y in range(height):
        for x in range(width):
            best = 0
            best_level = -1
            for dy in range(factor):
                for dx in range(factor):
                    pixel = source.pixel(x * factor + dx, y * factor + dy)
                    level = ((pixel >> 16) & 255) + ((pixel >> 8) & 255) + (pixel & 255)
                    if level > best_level:
                        best_level = level
                        best = pixel
            target.set_pixel(x, y, best)

    target.write_png(target_path)


if __name__ == "__main__":
    shrink(sys.argv[1], sys.argv[2], int(sys.argv[3]))
