"""Puts two layout pictures of the same scale side by side on a black
ground, their bottom edges aligned, with a gap between them.

Run with a Python that has the klayout module:
    side_by_side.py LEFT.png RIGHT.png OUT.png [--gap PIXELS]
"""

import argparse
import sys

try:
    import klayout.lay as lay
except ImportError:
    sys.exit('side_by_side: this Python has no klayout module')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('left')
    parser.add_argument('right')
    parser.add_argument('out')
    parser.add_argument('--gap', type=int, default=40)
    args = parser.parse_args()

    left = lay.PixelBuffer.read_png(args.left)
    right = lay.PixelBuffer.read_png(args.right)
    width = left.width() + args.gap + right.width()
    height = max(left.height(), right.height())
    canvas = lay.PixelBuffer(width, height)
    canvas.fill(0xff000000)
    for picture, x0 in ((left, 0), (right, left.width() + args.gap)):
        y0 = height - picture.height()
        for y in range(picture.height()):
            for x in range(picture.width()):
                canvas.set_pixel(x0 + x, y0 + y, picture.pixel(x, y))
    canvas.write_png(args.out)
    print(f'side_by_side: {width} x {height} pixels')


if __name__ == '__main__':
    main()
