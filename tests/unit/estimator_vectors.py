#!/usr/bin/env python3
"""Stimulus and expected histograms of the estimator unit bench, from the reference model."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.estimator import field_statistics  # noqa: E402
from model.pictures import field_picture  # noqa: E402

DEFAULTS = {"search_min": -24, "strip_blocks": 2, "texture_min": 512, "confidence_min": 64}


def number(text):
    return int(text, 0)


def parse(path):
    """Raster, fields and optional reset of an estimator case file."""
    raster = None
    fields = []
    reset = (-1, 0, 0, 0)
    settings = dict(DEFAULTS)
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, values = words[0], words[1:]
        if command == "raster":
            raster = tuple(number(value) for value in values)
            if len(raster) != 5:
                sys.exit(f"{path}:{number_of_line}: raster W H HBLANK VBLANK GAPS")
        elif command == "set":
            name, value = values
            if name not in settings:
                sys.exit(f"{path}:{number_of_line}: unknown setting {name}")
            settings[name] = number(value)
        elif command == "field":
            flat = "flat" in values
            skip = "skip" in values
            numbers = [number(value) for value in values if value not in ("flat", "skip")]
            if len(numbers) != 4:
                sys.exit(f"{path}:{number_of_line}: field SEED D0 D1 D2 [flat] [skip]")
            fields.append((numbers[0], tuple(numbers[1:]), flat, skip, dict(settings)))
        elif command == "reset":
            reset = tuple(number(value) for value in values)
            if len(reset) != 4:
                sys.exit(f"{path}:{number_of_line}: reset FIELD LINE CLOCK CLOCKS")
        else:
            sys.exit(f"{path}:{number_of_line}: unknown command {command}")
    if raster is None or not fields:
        sys.exit(f"{path}: needs a raster and at least one field")
    return raster, fields, reset


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()

    raster, fields, reset = parse(args.case)
    width, height = raster[0], raster[1]
    args.folder.mkdir(parents=True, exist_ok=True)

    stimulus = [" ".join(str(value) for value in raster), str(len(fields))]
    expected = []
    for seed, disparities, flat, skip, settings in fields:
        stimulus.append(" ".join(str(value) for value in (
            seed, *disparities, int(flat), settings["search_min"] & 0xFFFF, settings["strip_blocks"],
            settings["texture_min"], settings["confidence_min"], int(not skip))))
        picture = field_picture(width, height, seed, disparities, flat=flat)
        bank, _, _ = field_statistics(picture["l"][0], picture["r"][0], settings)
        expected.append(" ".join(str(int(count)) for count in bank.reshape(-1)))
    stimulus.append(" ".join(str(value) for value in reset))

    (args.folder / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (args.folder / "expect.txt").write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
