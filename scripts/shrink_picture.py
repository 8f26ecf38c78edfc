#!/usr/bin/env python3
"""Reduce a layout picture of the flow for runs/pictures: at most WIDTH pixels wide, 256 colours."""
import argparse
import sys

from PIL import Image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=0, help="largest width in pixels; 0 keeps the width")
    args = parser.parse_args()

    try:
        picture = Image.open(args.source).convert("RGB")
    except OSError as error:
        print(f"shrink_picture: {error}", file=sys.stderr)
        return 2

    if args.width and picture.width > args.width:
        height = round(picture.height * args.width / picture.width)
        picture = picture.resize((args.width, height), Image.LANCZOS)

    picture.quantize(256).save(args.target, optimize=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
