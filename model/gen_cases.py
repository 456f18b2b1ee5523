#!/usr/bin/env python3
import argparse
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
    'unit_scale': dict(seed=1109, cin=32, ce=32, width=8, height=8,
                       zp_in=4, zp_e=-8, zp_d=3, zp_out=5),
}


# REVISION A1 CASES
# Blocks for the saturation flag, written only into a build tree by
# --revision A1. Their project parameters are set after the draw, so that
# the flag does not depend on where the calibration puts the clamp.
A1_CASES = {
    'no_saturation': dict(seed=1201, cin=8, ce=32, width=8, height=8,
                          zp_in=6, zp_e=-4, zp_d=3, zp_out=-5),
    'at_bound': dict(seed=1202, cin=16, ce=64, width=16, height=8,
                     zp_in=-3, zp_e=8, zp_d=-9, zp_out=4),
    'last_beat': dict(seed=1203, cin=8, ce=32, width=16, height=16,
                      zp_in=-7, zp_e=5, zp_d=-2, zp_out=-7),
    'stale_high': dict(seed=1204, cin=32, ce=32, width=8, height=8,
                       zp_in=2, zp_e=-6, zp_d=10, zp_out=-3),
}

FIT_SPAN = 100
STALE_BIAS = 1 << 30


def fit_project(block, channels, span=FIT_SPAN):
    # Mp and Sp of each listed channel, so that |v - zp_out| stays within span.
    acc = ire_model.project_acc(block, ire_model.run(block).d)
    for o in channels:
        peak = max(int(np.abs(acc[:, :, o]).max()), 1)
        shift = 0
        while shift < 47 and (span << (shift + 1)) // peak <= 0xFFFF:
            shift += 1
        mult = max(min((span << shift) // peak, 0xFFFF), 1)
        block.Mp[o] = mult
        block.Sp[o] = shift
    return block


def unit_scale(block, seed):
    # Every output channel passes its residual alone at Mp = 1, Sp = 0 and
    # rm = 1, so v = x - zp_in + bp + zp_out. The other cases scale their
    # accumulators by about 2^-20, where a low bias bit shows only by chance.
    # Even channels take odd biases and odd channels even ones.
    rng = np.random.default_rng(seed)
    bias = rng.integers(-10, 11, block.cout)
    bias[0::2] |= 1
    bias[1::2] &= ~1
    block.wp = np.zeros_like(block.wp)
    block.rm = np.ones(block.cout, dtype=np.int64)
    block.bp = bias
    block.Mp = np.ones(block.cout, dtype=np.int64)
    block.Sp = np.zeros(block.cout, dtype=np.int64)
    return block


def project_values(block):
    return ire_model.project_unclamped(block, ire_model.run(block).d)


def a1_block(name):
    settings = dict(A1_CASES[name])
    seed = settings.pop('seed')
    cin = settings.pop('cin')
    shape = (seed, cin, settings.pop('ce'), settings.pop('width'), settings.pop('height'))
    settings.update(lo_p=-128, hi_p=127)

    if name == 'no_saturation':
        block = ire_model.random_block(*shape, **settings)
        return fit_project(block, range(cin))

    if name == 'at_bound':
        block = fit_project(ire_model.random_block(*shape, **settings), range(cin))
        values = project_values(block)
        block.lo_p = int(values.min())
        block.hi_p = int(values.max())
        return block

    if name == 'last_beat':
        # Channel Cout-1 carries only its residual, v = x, and the last pixel
        # alone holds x = 127, one above hi_p.
        last = cin - 1
        draw = ire_model.random_block(*shape, **settings)
        x = np.minimum(draw.x, 126)
        x[-1, -1, last] = 127
        wp = draw.wp.copy()
        wp[last, :] = 0
        rm = draw.rm.copy()
        rm[last] = 256
        bp = draw.bp.copy()
        bp[last] = 0
        block = ire_model.random_block(*shape, **settings, x=x, wp=wp, rm=rm, bp=bp)
        block = fit_project(block, range(last))
        block.Mp[last] = 1
        block.Sp[last] = 8
        block.hi_p = 126
        return block

    if name == 'stale_high':
        # Channels 8 and up saturate on any data, and a block with Cout = 8
        # that follows leaves their parameters in the project.
        block = ire_model.random_block(*shape, **settings)
        block.bp[8:] = STALE_BIAS
        block.Mp[8:] = 0xFFFF
        block.Sp[8:] = 16
        return block

    raise KeyError(name)


def build_block(name):
    if name in A1_CASES:
        return a1_block(name)
    settings = dict(CASES[name])
    seed = settings.pop('seed')
    block = ire_model.random_block(seed, settings.pop('cin'), settings.pop('ce'),
                                   settings.pop('width'), settings.pop('height'), **settings)
    if name == 'unit_scale':
        block = unit_scale(block, seed)
    return block


def hex_lines(values, digits):
    return ''.join(f'{value:0{digits}x}\n' for value in values)


NONE = 0xFFFFFFFF


def saturation_words(result):
    # Flag, first saturating beat and its lowest saturating channel, then the
    # counts of saturating outputs and of outputs equal to a bound. A rejected
    # shape runs no block and has none.
    report = result.saturation
    if report is None:
        return [0, NONE, NONE, 0, 0]
    first_beat = NONE if report.first_beat is None else report.first_beat
    first_channel = NONE if report.first_channel is None else report.first_channel
    return [int(report.flag), first_beat, first_channel, report.outputs, report.at_bound]


def case_files(name, revision=None):
    revision = ire_model.revision_name(revision)
    block = build_block(name)
    result = ire_model.run(block, revision)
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
    if revision == 'A1':
        files['saturation.hex'] = hex_lines(saturation_words(result), 8)
    return block, result, files


def case_names(revision):
    return list(CASES) + (list(A1_CASES) if revision == 'A1' else [])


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
    if result.saturation is not None:
        report = result.saturation
        first = '-' if report.first_beat is None else f'beat {report.first_beat} channel {report.first_channel}'
        parts.append(f'saturating {report.outputs} (first {first}), at a bound {report.at_bound}')
    return '  '.join(parts)


def main():
    parser = argparse.ArgumentParser(description='Writes the test cases from the reference model.')
    parser.add_argument('--revision', help=f'A0 or A1, default ${ire_model.REVISION_VARIABLE} or A0')
    parser.add_argument('--out', type=Path, help=f'case folder, default {CASE_ROOT} for A0')
    args = parser.parse_args()
    revision = ire_model.revision_name(args.revision)

    # The committed cases are those of A0. A1 writes its cases into a build tree.
    out = args.out
    if out is None:
        if revision != 'A0':
            parser.error('--out is required for revision A1')
        out = CASE_ROOT
    elif revision != 'A0' and out.resolve() == CASE_ROOT.resolve():
        parser.error(f'revision A1 cases must not be written into {CASE_ROOT}')

    for name in case_names(revision):
        block, result, files = case_files(name, revision)
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        print(summary(name, block, result, files))
    if out.resolve() != CASE_ROOT.resolve():
        (out / 'README.txt').write_text(f'Generated by model/gen_cases.py --revision {revision} from the reference '
                                        f'model. Do not edit, run the generator again.\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
