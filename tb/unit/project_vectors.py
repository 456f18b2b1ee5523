#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import ire_model  # noqa: E402

CASE_ROOT = ROOT / 'tests' / 'cases'


def read_hex(path):
    if not path.is_file():
        raise SystemExit(f'missing case file: {path}')
    return [int(line, 16) for line in path.read_text().split()]


def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def decode_config(words):
    shape, zero_point, _clamp_e, _clamp_d, clamp_p, inputs, outputs, width_tiles, height_tiles = words
    return SimpleNamespace(
        cin=shape & 0x3F,
        cout=shape & 0x3F,
        ce=(shape >> 8) & 0xFF,
        zp_in=zero_point & 0xFF,
        zp_d=(zero_point >> 16) & 0xFF,
        zp_out=(zero_point >> 24) & 0xFF,
        lo_p=clamp_p & 0xFF,
        hi_p=(clamp_p >> 8) & 0xFF,
        input_beats=inputs,
        output_beats=outputs,
        width_tiles=width_tiles,
        height_tiles=height_tiles,
        tiles=width_tiles * height_tiles,
    )


def sections(shape, beats):
    offset = 0
    found = {}
    for name, length in ire_model.section_lengths(shape):
        found[name] = beats[offset:offset + length]
        offset += length
    if offset != len(beats):
        raise SystemExit(f'input stream has {len(beats)} beats, the shape implies {offset}')
    return found


def project_transfers(shape, found):
    # kind 0: weight half {k, half}; kind 1: parameter field of one output channel
    transfers = []
    for k, beat in enumerate(found['project weights']):
        for half in range(2):
            data = (beat >> (128 * half)) & ((1 << 128) - 1)
            transfers.append((0, (k << 1) | half, data))
    for b, beat in enumerate(found['project parameters']):
        for half in range(2):
            data = (beat >> (128 * half)) & ((1 << 128) - 1)
            transfers.append((1, 2 * b + half, data))
    return transfers


def residual_transfers(shape, found):
    windows = found['tile windows']
    size = ire_model.WINDOW * ire_model.WINDOW
    transfers = []
    for tile in range(shape.tiles):
        window = windows[size * tile:size * (tile + 1)]
        for y in range(ire_model.TILE):
            for x in range(ire_model.TILE):
                beat = window[ire_model.WINDOW * (y + 1) + x + 1]
                transfers.append(beat & ((1 << 128) - 1))
                transfers.append(beat >> 128)
    return transfers


def model_case(cin, ce, width, height, seed):
    # Same files as a test case, straight from the model, for shapes that no
    # case covers.
    block = ire_model.random_block(seed, cin, ce, width, height)
    result = ire_model.run(block)
    registers = ire_model.registers(block)
    inputs = ire_model.input_beats(block)
    outputs = ire_model.output_beats(block, result)
    config = [registers[key] for key in ('SHAPE', 'ZERO_POINT', 'CLAMP_E', 'CLAMP_D', 'CLAMP_P')]
    config += [len(inputs), len(outputs), block.width_tiles, block.height_tiles]
    dw = [ire_model.dw_words(block, result, s) for s in range(ire_model.SLICES)]
    return config, inputs, outputs, dw


def case_files(case):
    config = read_hex(case / 'config.hex')
    inputs = read_hex(case / 'in.hex')
    outputs = read_hex(case / 'out.hex')
    dw = [read_hex(case / f'dw{s}.hex') for s in range(ire_model.SLICES)]
    return config, inputs, outputs, dw


def write_lines(path, values, digits):
    path.write_text(''.join(f'{value:0{digits}x}\n' for value in values))


def main():
    parser = argparse.ArgumentParser(description='Writes the vectors of the ire_project unit testbench for one test case.')
    parser.add_argument('case', help='name of a folder under tests/cases, or "model" with --shape')
    parser.add_argument('out', type=Path, help='folder for the vector files')
    parser.add_argument('--shape', type=int, nargs=4, metavar=('CIN', 'CE', 'W', 'H'),
                        help='block drawn by the model instead of a test case')
    parser.add_argument('--seed', type=int, default=1, help='seed of the drawn block')
    args = parser.parse_args()

    if args.shape:
        config, beats, expected, dw = model_case(*args.shape, args.seed)
    else:
        config, beats, expected, dw = case_files(CASE_ROOT / args.case)
    shape = decode_config(config)
    if shape.cin not in ire_model.CIN_VALUES or shape.ce not in ire_model.CE_VALUES:
        raise SystemExit(f'{args.case}: shape {shape.cin}-{shape.ce} is not supported by the project')

    found = sections(shape, beats)
    words_per_slice = shape.tiles * shape.ce // 32 * ire_model.TILE * ire_model.TILE
    if len(expected) != shape.tiles * ire_model.TILE * ire_model.TILE:
        raise SystemExit(f'{args.case}: {len(expected)} result beats for {shape.tiles} tiles')
    for s, words in enumerate(dw):
        if len(words) != words_per_slice:
            raise SystemExit(f'{args.case}: slice {s} has {len(words)} words, expected {words_per_slice}')

    transfers = project_transfers(shape, found)
    residual = residual_transfers(shape, found)

    args.out.mkdir(parents=True, exist_ok=True)
    meta = [shape.cin, shape.ce, shape.zp_in, shape.zp_d, shape.zp_out, shape.lo_p, shape.hi_p,
            shape.tiles, len(transfers), words_per_slice]
    write_lines(args.out / 'meta.hex', meta, 8)
    write_lines(args.out / 'pw.hex', [(kind << 136) | (addr << 128) | data for kind, addr, data in transfers], 35)
    write_lines(args.out / 'rs.hex', residual, 32)
    write_lines(args.out / 'res.hex', expected, 64)
    for s, words in enumerate(dw):
        write_lines(args.out / f'dw{s}.hex', words, 16)
    print(f'{args.case}: {shape.cin}-{shape.ce}-{shape.cout}, {shape.tiles} tiles, '
          f'zp_d {signed8(shape.zp_d)}, {len(transfers)} parameter transfers, '
          f'{words_per_slice} words a slice, {len(expected)} results')
    return 0


if __name__ == '__main__':
    sys.exit(main())
