#!/usr/bin/env python3
"""Write the FFT unit test vectors into a build folder."""

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from loddon import fft  # noqa: E402

SEED = 20261220


def tone(bin_position, amplitude, noise, rng):
    samples = []
    for n in range(fft.POINTS):
        angle = 2 * math.pi * bin_position * n / fft.POINTS
        re = math.floor(amplitude * math.cos(angle) + rng.uniform(-noise, noise) + 0.5)
        im = math.floor(amplitude * math.sin(angle) + rng.uniform(-noise, noise) + 0.5)
        samples.append(fft.pack(fft.saturate(re), fft.saturate(im)))
    return samples


def square_tone(bin_position, phase):
    """Full-scale complex square wave, which drives the butterflies into saturation."""
    samples = []
    for n in range(fft.POINTS):
        angle = 2 * math.pi * bin_position * n / fft.POINTS + phase
        re = 32767 if math.cos(angle) >= 0 else -32768
        im = 32767 if math.sin(angle) >= 0 else -32768
        samples.append(fft.pack(re, im))
    return samples


def cases():
    rng = random.Random(SEED)
    full_scale = [fft.pack(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(fft.POINTS)]
    small = [fft.pack(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(fft.POINTS)]
    return [
        ("random full scale", full_scale),
        ("tone at bin 37", tone(37, 20000, 500, rng)),
        ("tone between bins at -323.4", tone(-323.4, 30000, 0, rng)),
        ("square tone at bin 37", square_tone(37, 0.3)),
        ("constant at the negative limit", [fft.pack(-32768, -32768)] * fft.POINTS),
        ("random small", small),
        ("all zero", [0] * fft.POINTS),
    ]


def write_words(path, words):
    path.write_text("".join(f"{word:08x}\n" for word in words))


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    table = fft.twiddle_table()
    write_words(out / "twiddle.hex", table)

    test_cases = cases()
    write_words(out / "manifest.hex", [len(test_cases)])
    for index, (name, samples) in enumerate(test_cases):
        result, stream = fft.transform(fft.load(samples), table)
        bin_index, word, magnitude = fft.peak(stream)
        write_words(out / f"case{index}_input.hex", samples)
        for bank, image in enumerate(fft.bank_images(result)):
            write_words(out / f"case{index}_bank{bank}.hex", image)
        write_words(out / f"case{index}_peak.hex", [bin_index, word, magnitude])
        print(f"case {index}: {name}, peak bin {bin_index} magnitude {magnitude}")


if __name__ == "__main__":
    main()
