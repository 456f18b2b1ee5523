#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import ire_model  # noqa: E402

KIND_EW = 0
KIND_EP = 1
KIND_DP = 2
KIND_TILE = 3
KIND_PXL = 4
KIND_PXH = 5
KIND_PAD = 6
KIND_TEND = 7

CASES = ROOT / 'tests' / 'cases'
BUILD = ROOT / 'build' / 'slice'
GENERATED = BUILD / 'cases'
MASK128 = (1 << 128) - 1


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def case_folder(name):
    generated = GENERATED / name
    return generated if generated.is_dir() else CASES / name


def generate_case(name, cin, ce, width, height, seed):
    # A block of any supported shape, written in the layout of tests/cases.
    block = ire_model.random_block(seed, cin, ce, width, height)
    result = ire_model.run(block)
    beats = ire_model.input_beats(block)
    registers = ire_model.registers(block)
    config = [registers[key] for key in ('SHAPE', 'ZERO_POINT', 'CLAMP_E', 'CLAMP_D', 'CLAMP_P')]
    config += [len(beats), 64 * block.tiles, block.width_tiles, block.height_tiles]
    folder = GENERATED / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / 'config.hex').write_text(''.join(f'{value:08x}\n' for value in config))
    (folder / 'in.hex').write_text(''.join(f'{value:064x}\n' for value in beats))
    for s in range(ire_model.SLICES):
        words = ire_model.dw_words(block, result, s)
        (folder / f'dw{s}.hex').write_text(''.join(f'{value:016x}\n' for value in words))


def read_case(name):
    folder = case_folder(name)
    config = read_hex(folder / 'config.hex')
    shape, zero_point, clamp_e, clamp_d, _, beats, _, width_tiles, height_tiles = config
    cfg = SimpleNamespace(
        cin=shape & 0x3F,
        ce=(shape >> 8) & 0xFF,
        width_tiles=width_tiles,
        height_tiles=height_tiles,
        zp_in=zero_point & 0xFF,
        zp_e=(zero_point >> 8) & 0xFF,
        zp_d=(zero_point >> 16) & 0xFF,
        lo_e=clamp_e & 0xFF,
        hi_e=(clamp_e >> 8) & 0xFF,
        lo_d=clamp_d & 0xFF,
        hi_d=(clamp_d >> 8) & 0xFF,
    )
    cfg.cout = cfg.cin
    cfg.width = ire_model.TILE * width_tiles
    cfg.height = ire_model.TILE * height_tiles
    cfg.tiles = width_tiles * height_tiles
    beat_list = read_hex(folder / 'in.hex')
    if len(beat_list) != beats:
        raise ValueError(f'{name}: in.hex has {len(beat_list)} beats, config says {beats}')
    return cfg, beat_list


def split_sections(cfg, beats):
    sections = {}
    start = 0
    for name, length in ire_model.section_lengths(cfg):
        sections[name] = beats[start:start + length]
        start += length
    if start != len(beats):
        raise ValueError(f'stream has {len(beats)} beats, the shape implies {start}')
    return sections


def per_slice(section, slice_index):
    share = len(section) // ire_model.SLICES
    return section[slice_index * share:(slice_index + 1) * share]


def parameter_transfers(sections, slice_index):
    transfers = []
    for b, beat in enumerate(per_slice(sections['expand weights'], slice_index)):
        transfers.append((KIND_EW, 2 * b, beat & MASK128))
        transfers.append((KIND_EW, 2 * b + 1, beat >> 128))
    for b, beat in enumerate(per_slice(sections['expand parameters'], slice_index)):
        transfers.append((KIND_EP, 2 * b, beat & MASK128))
        transfers.append((KIND_EP, 2 * b + 1, beat >> 128))
    for b, beat in enumerate(per_slice(sections['depthwise parameters'], slice_index)):
        transfers.append((KIND_DP, 2 * b, beat & MASK128))
        transfers.append((KIND_DP, 2 * b + 1, beat >> 128))
    return transfers


def tile_transfers(cfg, sections):
    windows = sections['tile windows']
    window_size = ire_model.WINDOW * ire_model.WINDOW
    transfers = []
    for t, (tile_x, tile_y) in enumerate(ire_model.tile_order(cfg)):
        halo = tile_x > 0
        top, left = ire_model.window_origin(tile_x, tile_y)
        beats = windows[t * window_size:(t + 1) * window_size]
        transfers.append((KIND_TILE, int(halo), 0))
        for r in range(ire_model.WINDOW):
            for c in range(ire_model.WINDOW):
                if halo and c < 2:
                    continue
                position = (r << 4) | c
                inside = 0 <= top + r < cfg.height and 0 <= left + c < cfg.width
                if inside:
                    beat = beats[ire_model.WINDOW * r + c]
                    transfers.append((KIND_PXL, position, beat & MASK128))
                    transfers.append((KIND_PXH, position, beat >> 128))
                else:
                    transfers.append((KIND_PAD, position, 0))
        transfers.append((KIND_TEND, 0, 0))
    return transfers


def write_vectors(name, slice_index):
    cfg, beats = read_case(name)
    sections = split_sections(cfg, beats)
    transfers = parameter_transfers(sections, slice_index)
    parameters = len(transfers)
    tiles = tile_transfers(cfg, sections)
    transfers += tiles

    folder = BUILD / name / f'slice{slice_index}'
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f'{kind:x}{addr:02x}{data:032x}' for kind, addr, data in transfers]
    (folder / 'commands.hex').write_text('\n'.join(lines) + '\n')

    expect = case_folder(name) / f'dw{slice_index}.hex'
    words = len(read_hex(expect))
    meta = [len(transfers), parameters, words, cfg.tiles, cfg.width_tiles,
            cfg.cin, cfg.ce, cfg.zp_in, cfg.zp_e, cfg.zp_d,
            cfg.lo_e, cfg.hi_e, cfg.lo_d, cfg.hi_d]
    (folder / 'meta.hex').write_text(''.join(f'{value:08x}\n' for value in meta))
    return folder, expect


# BUILD AND RUN

RTL = ['ire_clock_gate', 'ire_requant', 'ire_sram_256x64', 'ire_sram_32x46', 'ire_regfile_128x64',
       'ire_slice', 'ire_slice_input', 'ire_fill_control', 'ire_expand_params', 'ire_expand_array',
       'ire_expand_lane', 'ire_bank_conflict', 'ire_bank_arbiter', 'ire_depthwise_control',
       'ire_window_buffer', 'ire_depthwise_array']

ICG_MODEL = """\
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def prepare_models():
    # The kit's memory models OR a write into the old word, so simulation uses
    # copies in which a write replaces the word.
    kit = Path('/opt/orfs/flow/platforms/asap7/verilog')
    models = []
    for macro in ('fakeram_256x64', 'fakeram_32x46'):
        text = (kit / f'{macro}.v').read_text()
        fixed = text.replace('(wd_in) | (mem[addr_in])', 'wd_in')
        if fixed == text:
            raise RuntimeError(f'{macro}: write expression not found')
        fixed = re.sub(r'\n *specify.*?endspecify', '', fixed, flags=re.S)
        target = BUILD / f'{macro}.v'
        target.write_text(fixed)
        models.append(target)
    icg = BUILD / 'icg_model.sv'
    icg.write_text(ICG_MODEL)
    models.append(icg)
    models.append(ROOT / 'model' / 'macros' / 'fakeregfile_128x64.sv')
    return models


def build(threads):
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = prepare_models()
    sources += [ROOT / 'rtl' / f'{module}.sv' for module in RTL]
    sources.append(ROOT / 'tb' / 'unit' / 'ire_slice_tb.sv')
    command = ['verilator', '--binary', '--timing', '--assert', '-j', str(threads),
               '--x-assign', 'unique', '--x-initial', 'unique',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-SPECIFYIGN', '-Wno-MULTIDRIVEN',
               '--top-module', 'ire_slice_tb', '--Mdir', str(BUILD / 'obj'),
               '-o', 'ire_slice_tb'] + [str(source) for source in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / 'obj' / 'ire_slice_tb'


def run(binary, folder, expect, extra):
    command = [str(binary), f'+commands={folder / "commands.hex"}', f'+meta={folder / "meta.hex"}',
               f'+expect={expect}', '+verilator+rand+reset+2'] + extra
    return subprocess.run(command).returncode


def main():
    parser = argparse.ArgumentParser(
        description='Write the broadcast command stream of one slice for a case, and run the unit testbench on it.')
    parser.add_argument('case')
    parser.add_argument('--slice', type=int, default=0, choices=range(ire_model.SLICES))
    parser.add_argument('--run', action='store_true', help='build and run the testbench')
    parser.add_argument('--no-build', action='store_true', help='reuse the testbench binary')
    parser.add_argument('--expect', type=Path, help='expected dw words instead of the case file')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--generate', metavar='CIN,CE,WIDTH,HEIGHT,SEED',
                        help=f'make the case from the model under {GENERATED} first')
    parser.add_argument('plusargs', nargs='*', help='extra testbench plusargs, such as +release_delay=500')
    args = parser.parse_intermixed_args()

    if args.generate:
        cin, ce, width, height, seed = (int(value) for value in args.generate.split(','))
        generate_case(args.case, cin, ce, width, height, seed)
    folder, expect = write_vectors(args.case, args.slice)
    print(f'{args.case} slice {args.slice}: vectors in {folder}')
    if not args.run:
        return 0
    binary = BUILD / 'obj' / 'ire_slice_tb'
    if not args.no_build or not binary.exists():
        binary = build(args.threads)
    return run(binary, folder, args.expect or expect, args.plusargs)


if __name__ == '__main__':
    sys.exit(main())
