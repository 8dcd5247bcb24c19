#!/usr/bin/env python3
"""Largest IFFT value at stages 6 and 7 over every PRS layer input, against the saturation limit."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import prs_model as model  # noqa: E402

AMP = 4095
COMBS = (2, 4, 6, 12)
CHUNK = 32768

# Largest fixed-point error against the same arithmetic without rounding, in LSB per part, while
# nothing saturates. A scaled stage rounds up by at most 0.5 after taking the mean of its inputs'
# errors, an unscaled one adds two errors, and a twiddle, whose coefficients are the model's own,
# turns an error of e per part into sqrt(2) e and rounds by at most 0.5.
ERROR_TWIDDLE128 = np.sqrt(2) * (np.sqrt(2) * 1.0 + 0.5 + 1.0) + 0.5
ERROR_STAGE6 = 2 * (ERROR_TWIDDLE128 + 0.5)
ERROR_TWIDDLE32 = np.sqrt(2) * ERROR_STAGE6 + 0.5
ERROR_STAGE7 = 2 * ERROR_TWIDDLE32


def float_ifft(x):
    """The model's IFFT without rounding or saturation, with the outputs of W128, stage 6, W32 and stage 7."""
    batch = x.shape[0]
    taps = {}
    for p in range(4):
        size = model.FFT_SIZE >> (2 * p)
        quarter = size // 4
        blocks = model.FFT_SIZE // size

        # first butterfly
        v = x.reshape(batch, blocks, 2, size // 2)
        scale = 0.5 if 2 * p + 1 <= 5 else 1.0
        v = np.stack([(v[:, :, 0] + v[:, :, 1]) * scale, (v[:, :, 0] - v[:, :, 1]) * scale], axis=2)
        if p == 3:
            taps["stage7"] = v.reshape(batch, model.FFT_SIZE).copy()

        # trivial rotation of the last quarter
        v = v.reshape(batch, blocks, 2, 2, quarter)
        v[:, :, 1, 1] *= 1j

        # second butterfly
        scale = 0.5 if 2 * p + 2 <= 5 else 1.0
        v = np.stack([(v[:, :, :, 0] + v[:, :, :, 1]) * scale, (v[:, :, :, 0] - v[:, :, :, 1]) * scale], axis=3)
        if p == 2:
            taps["stage6"] = v.reshape(batch, model.FFT_SIZE).copy()

        # twiddle
        if p < 3:
            c, s = model._TWIDDLES[size]
            v = v * ((c + 1j * s) / 32768.0)
            if p == 1:
                taps["twiddle128"] = v.reshape(batch, model.FFT_SIZE).copy()
            if p == 2:
                taps["twiddle32"] = v.reshape(batch, model.FFT_SIZE).copy()
        else:
            w8 = (1 + 1j) * 181 / 256
            v[:, :, 1, 0, 1] *= w8
            v[:, :, 1, 1, 1] *= w8 * 1j
            v[:, :, 0, 1, 1] *= 1j
        x = v.reshape(batch, model.FFT_SIZE)

    # last radix-2 stage
    v = x.reshape(batch, model.FFT_SIZE // 2, 2)
    x = np.stack([v[:, :, 0] + v[:, :, 1], v[:, :, 0] - v[:, :, 1]], axis=2).reshape(batch, model.FFT_SIZE)
    return x, taps


def all_c_init():
    n_id = np.arange(4096, dtype=np.int64)[:, None]
    index = np.arange(1, 281, dtype=np.int64)[None, :]
    n_low = n_id % 1024
    values = ((1 << 22) * (n_id // 1024) + (1 << 10) * index * (2 * n_low + 1) + n_low) % (1 << 31)
    return np.unique(values.ravel())


def gold_bits(inits, length):
    x1 = model.X1_AFTER_PRE_ROLL
    x1_bits = np.zeros(length, dtype=np.int64)
    for n in range(length):
        x1_bits[n] = x1 & 1
        x1 = model._step_x1(x1)

    x2 = np.zeros(inits.shape, dtype=np.int64)
    for i, row in enumerate(model.GOLD_JUMP):
        x2 |= (np.bitwise_count(inits & row).astype(np.int64) & 1) << i

    bits = np.zeros((inits.size, length), dtype=np.int8)
    for n in range(length):
        bits[:, n] = (x2 & 1) ^ x1_bits[n]
        feedback = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x2 = (x2 >> 1) | (feedback << 30)
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=model.IFFT_W, help="IFFT width whose limit is judged")
    parser.add_argument("--count", type=int, default=0, help="only the first COUNT values of c_init")
    args = parser.parse_args()
    limit = (1 << (args.width - 1)) - 1

    # check the float pipeline and the sequence against the model
    check = []
    for n_id, slot, symbol in ((0, 0, 1), (1023, 7, 5), (4095, 19, 13)):
        init = model.c_init(n_id, slot, symbol)
        assert np.array_equal(gold_bits(np.array([init]), 288)[0], model.gold(init, 288))
        bits = model.gold(init, 288).astype(np.int64)
        bins = model.subcarrier_to_bin(np.arange(144) * 2)
        re = np.zeros(model.FFT_SIZE, dtype=np.int64)
        im = np.zeros(model.FFT_SIZE, dtype=np.int64)
        re[bins] = AMP * (1 - 2 * bits[0::2])
        im[bins] = AMP * (1 - 2 * bits[1::2])
        fixed_re, fixed_im, _ = model.ifft512(re, im)
        exact, _ = float_ifft((re + 1j * im)[None, :].astype(np.complex128))
        check.append(max(np.max(np.abs(exact[0].real - fixed_re)), np.max(np.abs(exact[0].imag - fixed_im))))
    print(f"float pipeline against the model's IFFT output: largest difference {max(check):.2f} LSB")

    # each tap as a linear map of the 512 bins
    _, taps = float_ifft(np.eye(model.FFT_SIZE, dtype=np.complex128))
    maps = {}
    for name, matrix in taps.items():
        maps[name] = matrix

    inits = all_c_init()
    if args.count:
        inits = inits[:args.count]
    print(f"{inits.size} values of c_init, combs {COMBS} with every offset, AMP {AMP}")
    largest = {name: (0.0, None) for name in maps}
    for start in range(0, inits.size, CHUNK):
        chunk = inits[start:start + CHUNK]
        bits = gold_bits(chunk, 288).astype(np.float32)
        for comb in COMBS:
            count = 288 // comb
            signs = np.concatenate([1 - 2 * bits[:, 0:2 * count:2], 1 - 2 * bits[:, 1:2 * count:2]], axis=1)
            for offset in range(comb):
                bins = model.subcarrier_to_bin(np.arange(count) * comb + offset)
                for name, matrix in maps.items():
                    part = matrix[bins, :]
                    real_map = np.block([[part.real, part.imag], [-part.imag, part.real]]).astype(np.float32)
                    values = np.abs(signs @ real_map) * AMP
                    row, column = np.unravel_index(np.argmax(values), values.shape)
                    if values[row, column] > largest[name][0]:
                        largest[name] = (float(values[row, column]), (int(chunk[row]), comb, offset, int(column)))
        print(f"  {min(start + CHUNK, inits.size)} done: " +
              ", ".join(f"{name} {value:.1f}" for name, (value, _) in largest.items()), flush=True)

    # Twiddle 512 stays below the limit by itself: its inputs are at most 4,095 per part.
    errors = {"twiddle128": ERROR_TWIDDLE128, "stage6": ERROR_STAGE6, "twiddle32": ERROR_TWIDDLE32,
              "stage7": ERROR_STAGE7}
    failed = False
    for name, (value, where) in largest.items():
        below = value + errors[name] < limit
        failed = failed or not below
        verdict = "below" if below else "NOT below"
        part = "imaginary" if where[3] >= model.FFT_SIZE else "real"
        print(f"{name}: largest part {value:.1f} + error {errors[name]:.1f} is {verdict} {limit} "
              f"(c_init {where[0]}, comb {where[1]}, offset {where[2]}, {part} part of position "
              f"{where[3] % model.FFT_SIZE})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
