#!/usr/bin/env python3
"""Writes the testbench's expected streams into tests/cases/ from the reference model."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import prs_model as model  # noqa: E402

MAGIC = 0x50525343
SATURATION_BASE = 8
SET_BASE = 16
MAX_SETS = 8
ADVANCE_BASE = 176
MAX_ADVANCES = 15
DESCRIPTOR_BASE = 192
MAX_BLOCKS = 128
DATA_BASE = 1024
BLOCK_WORDS = model.NUM_LAYERS * model.FFT_SIZE

ZERO_BLOCK = 1


def layer(enable=True, comb=2, nsym=12, l_start=0, k_off=0, n_id=0, period_log2=2, offset=0,
          muting=0xFFFF_FFFF, amp=2047):
    return dict(enable=enable, comb=comb, nsym=nsym, l_start=l_start, k_off=k_off, n_id=n_id,
                period_log2=period_log2, offset=offset, muting=muting, amp=amp)


def registers(fields):
    comb_code = model.COMB_VALUES.index(fields["comb"]) if fields["comb"] in model.COMB_VALUES else fields["comb"]
    nsym_code = model.NSYM_VALUES.index(fields["nsym"]) if fields["nsym"] in model.NSYM_VALUES else fields["nsym"]
    cfg = (int(fields["enable"]) | (comb_code << 1) | (nsym_code << 4) | (fields["l_start"] << 8)
           | (fields["k_off"] << 16))
    period = fields["period_log2"] | (fields["offset"] << 16)
    return [cfg, fields["n_id"], period, fields["muting"], fields["amp"]]


def occasion_number(period_log2, offset, sfn, slot):
    return ((model.SLOTS_PER_FRAME * sfn + slot - offset) % model.SLOT_INDEX_RANGE) >> period_log2


def slot_offset(period_log2, sfn, slot):
    return (model.SLOTS_PER_FRAME * sfn + slot) % (1 << period_log2)


# Scenarios

def workload():
    tod = 1_766_000_123
    sfn = model.sfn_from_tod(tod)
    first = [layer(l_start=1, k_off=k_off, n_id=n_id, offset=slot_offset(2, sfn, 0))
             for k_off, n_id in ((0, 0), (1, 1023), (1, 1024), (0, 4095))]
    second = [layer(l_start=0, k_off=k_off, n_id=n_id, offset=slot_offset(2, sfn, 1))
              for k_off, n_id in ((1, 17), (0, 2047), (0, 3071), (1, 555))]
    blocks = [(0, 0, symbol) for symbol in range(1, 14)] + [(1, 1, symbol) for symbol in range(0, 3)]
    return tod, [first, second], blocks


def mixed():
    tod = 1_766_001_234
    sfn = model.sfn_from_tod(tod)
    q_first = occasion_number(2, slot_offset(2, sfn, 0), sfn, 0)
    q_muted = occasion_number(7, slot_offset(7, sfn, 0), sfn, 0)
    q_second = occasion_number(5, slot_offset(5, sfn, 1), sfn, 1)
    first = [
        layer(comb=4, nsym=4, l_start=3, k_off=3, n_id=777, period_log2=2, offset=slot_offset(2, sfn, 0),
              muting=1 << (q_first % 32)),
        layer(comb=6, nsym=12, l_start=2, k_off=5, n_id=3000, period_log2=12, offset=slot_offset(12, sfn, 0),
              amp=1500),
        layer(comb=12, nsym=12, l_start=0, k_off=11, n_id=4000, period_log2=7, offset=slot_offset(7, sfn, 0),
              muting=0xFFFF_FFFF ^ (1 << (q_muted % 32))),
        layer(enable=False, comb=12, nsym=2, l_start=13, k_off=13, n_id=5, period_log2=1, offset=5),
    ]
    second = [
        layer(comb=2, nsym=2, l_start=0, k_off=1, n_id=1, period_log2=3, offset=slot_offset(3, sfn, 1),
              amp=1000),
        layer(comb=6, nsym=6, l_start=0, k_off=0, n_id=2500, period_log2=2,
              offset=(slot_offset(2, sfn, 1) + 2) % 4),
        layer(comb=12, nsym=12, l_start=0, k_off=7, n_id=4095, period_log2=5, offset=slot_offset(5, sfn, 1),
              muting=1 << (q_second % 32)),
        layer(comb=4, nsym=12, l_start=1, k_off=2, n_id=99, period_log2=4, offset=slot_offset(4, sfn, 1),
              amp=700),
    ]
    # n_ID 2987 and 1902 saturate positive in symbol 1, 3157 negative in symbol 11
    full_scale = [
        layer(comb=2, nsym=12, l_start=1, k_off=0, n_id=2987, offset=slot_offset(2, sfn, 0), amp=4095),
        layer(comb=2, nsym=12, l_start=1, k_off=1, n_id=3157, offset=slot_offset(2, sfn, 0), amp=4095),
        layer(comb=2, nsym=12, l_start=1, k_off=0, n_id=1902, offset=slot_offset(2, sfn, 0), amp=4095),
        layer(comb=4, nsym=12, l_start=1, k_off=1, n_id=3158, offset=slot_offset(2, sfn, 0), amp=4095),
    ]
    blocks = ([(0, 0, symbol) for symbol in range(1, 14)] + [(1, 1, symbol) for symbol in range(0, 3)]
              + [(2, 0, symbol) for symbol in range(1, 14)])
    unchecked = [(1, 1, symbol) for symbol in range(3, 14)] + [(2, 1, symbol) for symbol in range(0, 3)]
    return tod, [first, second, full_scale], blocks, unchecked


def config():
    tod = 1_700_000_000
    sfn = model.sfn_from_tod(tod)
    offset = slot_offset(2, sfn, 0)
    first = [layer(comb=2, nsym=4, l_start=1, k_off=n % 2, n_id=100 + n, offset=offset, amp=1200 + 100 * n)
             for n in range(4)]
    second = [layer(comb=4, nsym=12, l_start=1, k_off=3 - n, n_id=3000 + 7 * n, offset=offset, amp=2047 - 100 * n)
              for n in range(4)]
    blocks = [(set_index, 0, symbol) for set_index in (0, 1) for symbol in range(1, 7)]
    return tod, [first, second], blocks


def realign():
    tod = 1_800_000_002
    sfn = model.sfn_from_tod(tod)
    first = [
        layer(comb=2, nsym=12, l_start=0, k_off=1, n_id=2024, offset=slot_offset(2, sfn, 0)),
        layer(comb=4, nsym=12, l_start=1, k_off=2, n_id=11, offset=slot_offset(2, sfn, 0)),
        layer(comb=6, nsym=12, l_start=0, k_off=4, n_id=1500, offset=slot_offset(2, sfn, 0)),
        layer(comb=12, nsym=12, l_start=1, k_off=9, n_id=3333, offset=slot_offset(2, sfn, 0)),
    ]
    blocks = [(0, 0, symbol) for symbol in range(1, 7)]
    return tod, [first], blocks


def resets():
    tod = 1_750_000_011
    sfn = model.sfn_from_tod(tod)
    first = [layer(comb=2, nsym=12, l_start=1, k_off=n % 2, n_id=400 * n + 3, offset=slot_offset(2, sfn, 0),
                   amp=2047 - 200 * n)
             for n in range(4)]
    blocks = [(0, 0, symbol) for symbol in range(1, 8)]
    return tod, [first], blocks


def advance():
    tod = 1_760_000_321
    sfn = model.sfn_from_tod(tod)
    first = [
        layer(comb=2, nsym=12, l_start=1, k_off=1, n_id=1234, offset=slot_offset(2, sfn, 0)),
        layer(comb=4, nsym=12, l_start=0, k_off=2, n_id=77, offset=slot_offset(2, sfn, 0), amp=1800),
        layer(comb=6, nsym=6, l_start=1, k_off=5, n_id=4000, offset=slot_offset(2, sfn, 0), amp=1600),
        layer(comb=12, nsym=12, l_start=0, k_off=3, n_id=2222, offset=slot_offset(2, sfn, 0), amp=1400),
    ]
    blocks = [(0, 0, symbol) for symbol in range(1, 8)]

    # advances of the shift run: the edges of symbol 1's limit at PPS_LAT 4, and the range
    outcomes = [model.symbol1_outcome(4, value) for value in range(model.TX_ADVANCE_MAX + 1)]
    first_lost = outcomes.index("underrun")
    values = sorted({0, 1, 1000, first_lost - 1, first_lost, model.TX_ADVANCE_MAX})
    codes = {"exact": 0, "underrun": 2}
    table = [len(values)] + [value | (codes[outcomes[value]] << 16) for value in values]
    return tod, [first], blocks, [], {ADVANCE_BASE: table}


def quiet():
    tod = 1_234_567
    disabled = [layer(enable=False, offset=0) for _ in range(4)]
    return tod, [disabled], []


SCENARIOS = {
    "workload": (workload, True),
    "mixed": (mixed, False),
    "config": (config, False),
    "realign": (realign, False),
    "resets": (resets, False),
    "advance": (advance, False),
    "dpll": (quiet, False),
    "axi": (quiet, False),
    "occ": (quiet, False),
}


def build_case(name):
    scenario, no_saturation = SCENARIOS[name]
    tod, sets, blocks, *rest = scenario()
    unchecked = rest[0] if rest else []
    figures = rest[1] if len(rest) > 1 else {}
    sfn = model.sfn_from_tod(tod)
    assert len(sets) <= MAX_SETS and len(blocks) <= MAX_BLOCKS

    header = [0] * DATA_BASE
    header[0] = MAGIC
    header[1] = len(sets)
    header[2] = len(blocks)
    header[3] = tod & 0xFFFF_FFFF
    header[4] = tod >> 32
    header[5] = sfn

    for set_index, layers in enumerate(sets):
        words = [word for fields in layers for word in registers(fields)]
        header[SET_BASE + 20 * set_index:SET_BASE + 20 * (set_index + 1)] = words

    for base, words in figures.items():
        assert base == ADVANCE_BASE and len(words) <= MAX_ADVANCES + 1
        header[base:base + len(words)] = words

    # A run may stop before or after an unchecked build, so such a build must not
    # saturate for the count of its set to be exact.
    for set_index, slot, symbol in unchecked:
        cfgs = [model.LayerConfig.from_registers(*registers(fields)) for fields in sets[set_index]]
        if model.build_symbol(cfgs, sfn, slot, symbol).saturations:
            raise SystemExit(f"{name}: unchecked set {set_index} slot {slot} symbol {symbol} saturates")

    data = []
    for block_index, (set_index, slot, symbol) in enumerate(blocks):
        cfgs = [model.LayerConfig.from_registers(*registers(fields)) for fields in sets[set_index]]
        build = model.build_symbol(cfgs, sfn, slot, symbol)
        if no_saturation and build.saturations:
            raise SystemExit(f"{name}: set {set_index} slot {slot} symbol {symbol} saturates")
        header[SATURATION_BASE + set_index] += build.saturations
        words = [model.pack_word(build.buffer_i[n][w], build.buffer_q[n][w])
                 for n in range(model.NUM_LAYERS) for w in range(model.FFT_SIZE)]
        zero = not any(words)
        descriptor = DESCRIPTOR_BASE + 4 * block_index
        header[descriptor] = (set_index << 16) | (slot << 8) | symbol
        header[descriptor + 1] = ZERO_BLOCK if zero else 0
        header[descriptor + 2] = len(data) // BLOCK_WORDS
        header[descriptor + 3] = build.saturations
        if not zero:
            data.extend(words)

    return header + data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("names", nargs="*", default=sorted(SCENARIOS))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        words = build_case(name)
        lines = ["// generated by model/gen_cases.py from model/prs_model.py"]
        lines.extend(f"{word:08x}" for word in words)
        (out / f"{name}.hex").write_text("\n".join(lines) + "\n")
        print(f"{name}: {len(words)} words")


if __name__ == "__main__":
    main()
