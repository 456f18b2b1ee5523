#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

import ire_model

CASE_ROOT = Path(__file__).resolve().parent.parent / 'tests' / 'cases'

CASES = {
    'workload': dict(seed=1101, cin=32, ce=128, width=24, height=24,
                     zp_in=-9, zp_e=14, zp_d=-6, zp_out=5),
    'relu6_pad': dict(seed=1102, cin=16, ce=128, width=16, height=24,
                      zp_in=11, zp_e=-128, zp_d=-17, zp_out=8,
                      lo_e=-128, hi_e=127),
    'small': dict(seed=1103, cin=8, ce=32, width=8, height=8,
                  zp_in=5, zp_e=-3, zp_d=7, zp_out=-2,
                  lo_p=-100, hi_p=100),
    'small_wide': dict(seed=1104, cin=8, ce=32, width=16, height=16,
                       zp_in=-4, zp_e=9, zp_d=-12, zp_out=3),
    'mid': dict(seed=1105, cin=24, ce=96, width=16, height=8,
                zp_in=13, zp_e=-7, zp_d=4, zp_out=-10,
                lo_d=-96, hi_d=90),
    'ce64': dict(seed=1106, cin=32, ce=64, width=8, height=16,
                 zp_in=-2, zp_e=6, zp_d=-15, zp_out=1,
                 lo_e=-110, hi_e=120),
    'c32_ce32': dict(seed=1110, cin=32, ce=32, width=8, height=8,
                     zp_in=-21, zp_e=12, zp_d=-5, zp_out=9,
                     lo_e=-100, hi_e=100, lo_d=-90, hi_d=105,
                     lo_p=-110, hi_p=99),
    'c16_ce32': dict(seed=1107, cin=16, ce=32, width=24, height=8,
                     zp_in=7, zp_e=-11, zp_d=2, zp_out=-6,
                     lo_p=-120, hi_p=110),
    'bad_shape': dict(seed=1108, cin=12, ce=32, width=8, height=8,
                      zp_in=3, zp_e=-5, zp_d=6, zp_out=-1),
}


def build_block(name):
    settings = dict(CASES[name])
    return ire_model.random_block(settings.pop('seed'), settings.pop('cin'), settings.pop('ce'),
                                  settings.pop('width'), settings.pop('height'), **settings)


def hex_lines(values, digits):
    return ''.join(f'{value:0{digits}x}\n' for value in values)


def case_files(name):
    block = build_block(name)
    result = ire_model.run(block)
    inputs = ire_model.input_beats(block)
    outputs = ire_model.output_beats(block, result)
    registers = ire_model.registers(block)
    config = [registers[key] for key in ('SHAPE', 'ZERO_POINT', 'CLAMP_E', 'CLAMP_D', 'CLAMP_P')]
    config += [len(inputs), len(outputs), block.width_tiles, block.height_tiles]
    files = {
        'config.hex': hex_lines(config, 8),
        'in.hex': hex_lines(inputs, 64),
        'out.hex': hex_lines(outputs, 64),
    }
    for s in range(ire_model.SLICES):
        files[f'dw{s}.hex'] = hex_lines(ire_model.dw_words(block, result, s), 16)
    return block, result, files


def clamp_share(values, lo, hi):
    values = np.asarray(values)
    return float((values == lo).mean()), float((values == hi).mean())


def summary(name, block, result, files):
    size = sum(len(text) for text in files.values())
    parts = [f'{name:11s} {size / 1024:6.1f} kB']
    if ire_model.shape_supported(block):
        for stage, values, lo, hi in (('e', result.e, block.lo_e, block.hi_e),
                                      ('d', result.d, block.lo_d, block.hi_d),
                                      ('y', result.y, block.lo_p, block.hi_p)):
            at_lo, at_hi = clamp_share(values, lo, hi)
            parts.append(f'{stage} lo {100 * at_lo:5.1f}% hi {100 * at_hi:4.1f}%')
    else:
        parts.append('unsupported shape, no beats')
    return '  '.join(parts)


def main():
    for name in CASES:
        block, result, files = case_files(name)
        folder = CASE_ROOT / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        print(summary(name, block, result, files))
    return 0


if __name__ == '__main__':
    sys.exit(main())
