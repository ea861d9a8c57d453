#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py   Hand-checked values of the reference model
# ------------------------------------------------------------------
"""Run from the repository root: python3 tests/test_model.py"""

import math
import pathlib
import random
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import altboc  # noqa: E402
from model import gen_cases  # noqa: E402
from model import veneer_model as vm  # noqa: E402
from model.signal_gen import Satellite, generate  # noqa: E402


# ------------------------------------------------------------------
# Rotation
# ------------------------------------------------------------------
def test_rotation_tables():
    assert vm.ROT_COS == [5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2, 0, 2, 4, 5]
    assert vm.ROT_SIN == [0, 2, 4, 5, 5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2]


def test_rotation_values():
    # (3, -2) at p = 3: C = 2, S = 5; (6 - 10) >> 1 = -2, (-4 - 15) >> 1 = -10
    assert vm.rotate(3, -2, 3) == (-2, -10)
    # (-8, -8) at p = 10: C = S = -4; (32 + 32) >> 1 = 32, needs 7 bits
    assert vm.rotate(-8, -8, 10) == (32, 0)
    assert vm.ROTATION_BANK[0x88][10] == (32, 0)
    # byte 0xE3 is I = -2, Q = 3; p = 0 is (5*I) >> 1, (5*Q) >> 1
    assert vm.ROTATION_BANK[0xE3][0] == (-5, 7)


# ------------------------------------------------------------------
# Products and saturation
# ------------------------------------------------------------------
def test_product_plain():
    # x_i = 100*20 + (-50)*30 = 500, x_q = (-50)*20 - 100*30 = -4000, >> 2
    assert vm.scaled_product((100, -50), (20, 30), 2) == (125, -1000)
    # floor on negatives: x_i = -3 >> 1 = -2
    assert vm.scaled_product((-3, 0), (1, 0), 1) == (-2, 0)


def test_product_saturation():
    # x_i = -950,000,000 and x_q = 200,000,000 before the shift by 1
    assert vm.scaled_product((30000, -20000), (-25000, 10000), 1) == (-8388607, 8388607)
    assert vm.sat24(8000000 + 500000) == 8388607
    assert vm.sat24(-(1 << 23)) == -8388607


def test_accumulator_saturation():
    assert vm.sat_acc(32767) == (32767, False)
    assert vm.sat_acc(32768) == (32767, True)
    assert vm.sat_acc(-32768) == (-32767, True)


def test_loop_arithmetic():
    assert vm.loop_error((-5, 7)) == -7
    assert vm.loop_error((0, 7)) == 7
    model = vm.VeneerModel()
    model.ki = 2
    model.kp = 1
    model.records[0].pending = [(0, -100)]
    model.apply_loop_updates(0, 0)
    # integ = -100 >> 2 = -25, word = -25 + (-100 >> 1) = -75
    assert model.records[0].integ == (-25) & vm.MASK32
    assert model.records[0].word == 0xFFFFFFB5


# ------------------------------------------------------------------
# Code generators
# ------------------------------------------------------------------
def test_generator_start():
    # E5a-I PRN 1: register 1 all ones, register 2 octal 30305
    generator = vm.CodeGenerator("E5AI", vm.init_word(0x3FFF, 0o30305))
    chips = []
    for _ in range(3):
        chips.append(generator.bit)
        generator.step()
    assert chips == [0, 0, 1]
    # register 2 after one step: shifted left, feedback 1 from stages 14, 8, 7
    register = vm.CodeRegister(vm.GENERATOR_MASKS["E5AI"][1], 0o30305)
    register.step()
    assert register.state == 0x218B


def test_generator_masks():
    assert vm.GENERATOR_MASKS["E5AI"] == (0x20A1, 0x28D8)
    assert vm.GENERATOR_MASKS["E5BI"] == (0x3408, 0x2992)
    assert vm.GENERATOR_MASKS["E5BQ"] == (0x3408, 0x2331)


def test_generator_period():
    for mask in set(sum(vm.GENERATOR_MASKS.values(), ())):
        register = vm.CodeRegister(mask, 0x3FFF)
        steps = 0
        while steps < 20000:
            register.step()
            steps += 1
            if register.state == 0x3FFF:
                break
        assert steps == 16383, (hex(mask), steps)


# ------------------------------------------------------------------
# AltBOC table
# ------------------------------------------------------------------
def test_altboc_entry():
    # all bits 0, segment 0: (1+j)*(2*AS0 + 2*AP0)/(2*sqrt2) = (1+j)/sqrt2
    assert altboc.TABLE[0][0] == 1
    assert abs(altboc.composite(0, 0) - complex(1, 1) / math.sqrt(2)) < 1e-12


def test_altboc_constant_envelope():
    for code in range(16):
        for segment in range(8):
            assert abs(abs(altboc.composite(code, segment)) - 1.0) < 1e-12


def test_altboc_rtl_current():
    text = (ROOT / "rtl" / "vd_altboc_lut.sv").read_text()
    assert text == altboc.render_rtl(), "rtl/vd_altboc_lut.sv is out of date"


# ------------------------------------------------------------------
# Channel count and absent channels
# ------------------------------------------------------------------
def test_identity():
    model = vm.VeneerModel()
    assert vm.NUM_CH == 6
    assert model.read(vm.REG_ID) == 0x56440106


def test_absent_channels():
    model = vm.VeneerModel()
    model.write(vm.REG_CTRL, 0)
    model.write(vm.REG_CH_ENABLE, 0xFF)
    assert model.read(vm.REG_CH_ENABLE) == 0x3F
    model.write(vm.REG_LOOP_CFG, 0x00FF0D09)
    assert model.read(vm.REG_LOOP_CFG) == 0x003F0D09
    for channel in (6, 7):
        model.write(vm.channel_address(channel, vm.CH_CARR_FREQ), 0x1234)
        model.write(vm.channel_address(channel, vm.CH_CFG), 0x3)
        for offset in range(vm.CH_CARR_PHASE + 1):
            assert model.read(vm.channel_address(channel, offset)) == 0
        assert model.read(vm.HISTORY_BASE + 0x100 * channel + 0x10) == 0
    # the last real channel still decodes
    model.write(vm.channel_address(5, vm.CH_CFG), 0x3)
    assert model.read(vm.channel_address(5, vm.CH_CFG)) == 0x3
    model.write(vm.REG_STATUS, 0xFFFF0000)
    assert model.read(vm.REG_STATUS) == 0


# ------------------------------------------------------------------
# Datapath soft reset
# ------------------------------------------------------------------
def test_datapath_reset():
    epoch_chips = 256
    per_epoch = 6 * epoch_chips
    satellite = Satellite(gen_cases.prn_inits(1), delay=4, amplitude=11.0,
                          e5b_data=[0, 1], pilot_seed=61, only="E5BI")
    samples = generate([satellite], 3 * per_epoch, epoch_chips, noise_sigma=0.5, seed=404)
    start_word = 0x0001_2345
    cfg = gen_cases.cfg_word(vm.REPLICA_E5BI, spacing=2, sym_slot=1, sym_len=4, sym_offset=3)

    # a run that saturates, moves the loop and swaps banks
    model = vm.VeneerModel()
    model.write(vm.REG_CTRL, 0)
    model.write(vm.REG_EPOCH, epoch_chips)
    model.write(vm.REG_LOOP_CFG, 0x0001_0400)
    model.write(vm.channel_address(0, vm.CH_CARR_FREQ), start_word)
    model.write(vm.channel_address(0, vm.CH_CODE_STEP), vm.NOMINAL_CODE_STEP + 1)
    model.write(vm.channel_address(0, vm.CH_CFG), cfg)
    model.write(vm.channel_address(0, vm.CH_E5BI_INIT), gen_cases.prn_inits(1)["E5BI"])
    model.write(vm.REG_CH_ENABLE, 1)
    for byte in samples:
        model.push(byte)
    model.write(vm.channel_address(0, vm.CH_CODE_STEER), 0x100)
    model.write(vm.REG_BANK, 2)
    word = model.read(vm.channel_address(0, vm.CH_CARR_FREQ))
    assert model.read(vm.channel_address(0, vm.CH_CODE_STEER)) == 0x100
    assert model.read(vm.REG_BANK) == 1
    assert model.read(vm.REG_STATUS) & 0x0001_0000
    assert word != start_word
    assert model.read(vm.channel_address(0, vm.CH_LOOP_INTEG)) != word

    # held: SAT and ACTIVE clear, a swap is lost, global registers stay
    model.write(vm.REG_CTRL, 1)
    assert model.read(vm.REG_BANK) == 0
    assert model.read(vm.REG_STATUS) == 0
    model.write(vm.REG_BANK, 2)
    assert model.read(vm.REG_BANK) == 0
    assert model.read(vm.REG_EPOCH) == epoch_chips
    assert model.read(vm.REG_CH_ENABLE) == 1

    # released: word kept, integrator loaded from it, channel registers at reset
    model.write(vm.REG_CTRL, 0)
    assert model.read(vm.channel_address(0, vm.CH_CARR_FREQ)) == word
    assert model.read(vm.channel_address(0, vm.CH_LOOP_INTEG)) == word
    assert model.read(vm.channel_address(0, vm.CH_CODE_STEP)) == vm.NOMINAL_CODE_STEP
    assert model.read(vm.channel_address(0, vm.CH_CODE_STEER)) == 0
    assert model.read(vm.channel_address(0, vm.CH_CFG)) == 0
    for offset in range(vm.CH_E5AI_INIT, vm.CH_E5BQ_INIT + 1):
        assert model.read(vm.channel_address(0, offset)) == 0x0000_7FFF
    assert model.read(vm.channel_address(0, vm.CH_STATUS)) == 0
    assert model.read(vm.REG_BANK) == 0
    assert model.read(vm.REG_STATUS) == 0


# ------------------------------------------------------------------
# First epoch of one channel, recomputed directly
# ------------------------------------------------------------------
def reference_code(init, masks, length):
    stages1 = [(init >> k) & 1 for k in range(14)]
    stages2 = [((init >> 14) >> k) & 1 for k in range(14)]
    bits = []
    for _ in range(length):
        bits.append(stages1[13] ^ stages2[13])
        feedback1 = sum(stages1[k] for k in range(14) if (masks[0] >> k) & 1) & 1
        feedback2 = sum(stages2[k] for k in range(14) if (masks[1] >> k) & 1) & 1
        stages1 = [feedback1] + stages1[:13]
        stages2 = [feedback2] + stages2[:13]
    return bits


def test_first_epoch_taps():
    rng = random.Random(7)
    samples = [rng.randrange(256) for _ in range(500)]
    step = vm.NOMINAL_CODE_STEP
    carrier_word = 0x0123_4567
    init = vm.init_word(0x3FFF, 0o14234)
    spacing = 2

    model = vm.VeneerModel()
    model.write(vm.REG_CTRL, 0)
    model.write(vm.REG_EPOCH, 64)
    model.write(vm.channel_address(0, vm.CH_CARR_FREQ), carrier_word)
    model.write(vm.channel_address(0, vm.CH_CFG), vm.REPLICA_E5AI | ((spacing - 1) << 4))
    model.write(vm.channel_address(0, vm.CH_E5AI_INIT), init)
    model.write(vm.REG_CH_ENABLE, 1)
    for byte in samples:
        model.push(byte)

    code = reference_code(init, (0x20A1, 0x28D8), 64)
    cos = [5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2, 0, 2, 4, 5]
    sin = [0, 2, 4, 5, 5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2]
    replica = []
    taps = [[0, 0] for _ in range(8)]
    n = 0
    while True:
        total = n * step
        chip = total >> 32
        phase = total & vm.MASK32
        segment = (12 * chip + ((phase >> 24) * 12 >> 8)) % 8
        replica.append((-segment + 4 * code[chip]) % 8)
        carrier = ((n * carrier_word) & vm.MASK32) >> 28
        i = samples[n] >> 4
        q = samples[n] & 15
        i = i - 16 if i > 7 else i
        q = q - 16 if q > 7 else q
        for tap in range(8):
            late = n - tap * spacing
            index = replica[late] if late >= 0 else 0
            p = (carrier + 2 * index) % 16
            taps[tap][0] += (i * cos[p] + q * sin[p]) >> 1
            taps[tap][1] += (q * cos[p] - i * sin[p]) >> 1
        n += 1
        if ((n * step) >> 32) == 64:
            break
    assert model.records[0].dumps == 1
    assert model.records[0].history[0:8] == [tuple(tap) for tap in taps]


# ------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------
def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
