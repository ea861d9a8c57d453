# ------------------------------------------------------------------
# gen_cases.py   Testbench vectors from the reference model
# ------------------------------------------------------------------
"""Write the testbench cases into tests/cases/ from the reference model.

Run from the repository root:

    python3 -m model.gen_cases            (writes tests/cases/)
    python3 -m model.gen_cases --check    (compares with the committed files)

Each case is a folder tests/cases/<name>/ holding three files.

samples.hex
    One sample a line, two hex digits {I[3:0], Q[3:0]} (I in the upper
    nibble, both two's complement).  Line n is the n-th sample to present
    at SAMP_I/SAMP_Q, counting from 0.

ops.hex
    One host operation a line, 28 hex digits (112 bits), for $readmemh into
    logic [111:0]:

      bits [111:108]  kind: 1 write, 2 read and compare, 0 end of case
      bits [107:80]   at_sample: samples delivered before this operation
      bits [79:64]    SPI word address
      bits [63:32]    write data, or expected read data
      bits [31:0]     compare mask for a read (1 = compare this bit), else 0

    The operations are listed in the order they must be made.  Before an
    operation the testbench delivers samples until exactly at_sample of
    them have been presented, then stops the sample stream and lets the
    datapath settle (every dump written and every product pass done; 2,000
    core cycles after the last sample entered the FIFO are enough for
    EPOCH_CHIPS 64 and six channels).  A read passes when
    (read_data & mask) == (expected & mask).  Every SPI access is a
    complete frame; consecutive reads or writes to consecutive addresses
    can share one frame.  The end line (kind 0) gives the total sample
    count, which the testbench delivers and then lets settle.

    Within a case the stream runs without gaps at the port rate (one
    sample every SAMP_CLK cycle, 61.38 MHz) except at the pauses that the
    operations make, because the carrier step that an epoch latches
    depends on which loop updates are complete at its first sample.  Every
    case begins from RST_N and writes CTRL = 0 before anything else.

case.txt
    The settings, the satellites and the expected decisions in words.

Unwritten SRAM words are never read.  Registers without a defined reset
value in the register map are written before they are read.
"""

import argparse
import pathlib
import sys

from .signal_gen import Satellite, frequency_word, generate
from .veneer_model import (
    BANK_BASE, CH_CARR_FREQ, CH_CARR_PHASE, CH_CFG, CH_CODE_STEER, CH_CODE_STEP,
    CH_E5AI_INIT, CH_LOOP_INTEG, CH_STATUS, CH_SYMBOLS, COMPONENTS, HISTORY_BASE,
    MASK32, MAX_CH, NOMINAL_CODE_STEP, NUM_CH, REG_BANK, REG_CH_ENABLE, REG_CTRL,
    REG_EPOCH, REG_ID, REG_LAGS, REG_LOOP_CFG, REG_PROD_CFG, REG_STATUS, VeneerModel,
    channel_address, init_word,
)

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# ------------------------------------------------------------------
# Register 2 start values, PRN 1 to 8 (Galileo OS SIS ICD, E5 primary
# code start values; register 1 starts with all ones)
# ------------------------------------------------------------------
START_VALUES = {
    "E5AI": (0o30305, 0o14234, 0o27213, 0o20577, 0o23312, 0o33463, 0o15614, 0o12537),
    "E5AQ": (0o25652, 0o05142, 0o24723, 0o31751, 0o27366, 0o24660, 0o33655, 0o27450),
    "E5BI": (0o07220, 0o26047, 0o00252, 0o17166, 0o14161, 0o02540, 0o01537, 0o26023),
    "E5BQ": (0o03331, 0o06143, 0o25322, 0o23371, 0o00413, 0o36235, 0o17750, 0o04745),
}

STATUS_MASK = 0xFFFFFF07
CH_STATUS_MASK = 0x0000FF3F
BANK_MASK = 0x00000001
ALL_CHANNELS = (1 << NUM_CH) - 1
ID_VALUE = 0x56440100 | NUM_CH

KIND_WRITE = 1
KIND_READ = 2
KIND_END = 0


def prn_inits(prn):
    return {name: init_word(0x3FFF, START_VALUES[name][prn - 1]) for name in COMPONENTS}


def cfg_word(replica, spacing=1, sym_slot=0, sym_len=4, sym_offset=0):
    return (replica | ((spacing - 1) << 4) | (sym_slot << 8)
            | ((sym_len & 0x1F) << 12) | (sym_offset << 20))


# ------------------------------------------------------------------
# Case script
# ------------------------------------------------------------------
class Script:
    """Drives the model and records the operations for the testbench."""

    def __init__(self, name, samples):
        self.name = name
        self.samples = samples
        self.model = VeneerModel()
        self.ops = []
        self.position = 0
        self.notes = []

    def advance(self, at):
        if at < self.position or at > len(self.samples):
            raise ValueError(f"{self.name}: sample position {at} out of order")
        for byte in self.samples[self.position:at]:
            self.model.push(byte)
        self.position = at

    def write(self, address, data, at=None):
        self.advance(self.position if at is None else at)
        self.model.write(address, data)
        self.ops.append((KIND_WRITE, self.position, address, data & MASK32, 0))

    def read(self, address, mask=MASK32, at=None):
        self.advance(self.position if at is None else at)
        value = self.model.read(address)
        if value is None:
            raise ValueError(f"{self.name}: read of unwritten word 0x{address:04X}")
        self.ops.append((KIND_READ, self.position, address, value & MASK32, mask))
        return value

    def setup(self, settings, channels):
        """settings: epoch_chips, lags, scale, prompt_tap, kp, ki, loop_mask."""
        self.write(REG_CTRL, 0)
        self.write(REG_EPOCH, settings["epoch_chips"])
        lags = settings.get("lags", (1, 4, 8, 20))
        self.write(REG_LAGS, sum(lag << (8 * slot) for slot, lag in enumerate(lags)))
        self.write(REG_PROD_CFG, settings["scale"] | (settings.get("prompt_tap", 4) << 4))
        self.write(REG_LOOP_CFG, settings.get("kp", 0) | (settings.get("ki", 0) << 8)
                   | (settings.get("loop_mask", 0) << 16))
        enable = 0
        for channel, setting in channels.items():
            self.configure(channel, setting)
            enable |= 1 << channel
        self.write(REG_CH_ENABLE, enable)

    def configure(self, channel, setting):
        self.write(channel_address(channel, CH_CARR_FREQ), setting["freq_word"])
        self.write(channel_address(channel, CH_CODE_STEP),
                   setting.get("code_step", NOMINAL_CODE_STEP))
        self.write(channel_address(channel, CH_CFG), setting["cfg"])
        for index, name in enumerate(COMPONENTS):
            self.write(channel_address(channel, CH_E5AI_INIT + index), setting["inits"][name])

    def probe_absent(self):
        """ID, and channels beyond NUM_CH: stores are lost, reads give 0."""
        if self.read(REG_ID) != ID_VALUE:
            raise AssertionError(f"{self.name}: ID differs from 0x{ID_VALUE:08X}")
        enable = self.model.ch_enable
        loop_cfg = self.model.read(REG_LOOP_CFG)
        self.write(REG_CH_ENABLE, enable | ((0xFF << NUM_CH) & 0xFF))
        self.read(REG_CH_ENABLE)
        self.write(REG_LOOP_CFG, loop_cfg | 0x00FF0000)
        self.read(REG_LOOP_CFG)
        self.write(REG_LOOP_CFG, loop_cfg)
        values = []
        for channel in range(NUM_CH, MAX_CH):
            self.write(channel_address(channel, CH_CARR_FREQ), 0x00A5A5A5)
            self.write(channel_address(channel, CH_CFG), cfg_word(3, 2, 1, 4, 5))
            for offset in range(CH_CARR_FREQ, CH_CARR_PHASE + 1):
                values.append(self.read(channel_address(channel, offset)))
            values.append(self.read(HISTORY_BASE + 0x100 * channel))
        if any(values) or self.model.read(REG_CH_ENABLE) != enable:
            raise AssertionError(f"{self.name}: an absent channel holds state")

    def readout(self, channels, history_channels):
        self.advance(len(self.samples))
        self.read(REG_STATUS, STATUS_MASK)
        for channel in channels:
            self.read(channel_address(channel, CH_STATUS), CH_STATUS_MASK)
            self.read(channel_address(channel, CH_CARR_FREQ))
            self.read(channel_address(channel, CH_LOOP_INTEG))
            self.read(channel_address(channel, CH_CARR_PHASE))
            self.read(channel_address(channel, CH_SYMBOLS))
            self.read(channel_address(channel, CH_STATUS), CH_STATUS_MASK)
        for channel in history_channels:
            written = min(self.model.records[channel].dumps, 32)
            for address in range(written * 8):
                self.read(HISTORY_BASE + 0x100 * channel + address)
        self.read_bank(channels)

    def read_bank(self, channels):
        self.write(REG_BANK, 2)
        self.read(REG_BANK, BANK_MASK)
        for channel in channels:
            for entry in range(32):
                address = BANK_BASE + 2 * ((channel << 5) | entry)
                self.read(address)
                self.read(address + 1)

    def read_lag_slot(self, channels, lag_slot):
        """Frozen bank words of one lag slot, every tap, I and Q."""
        values = {}
        for channel in channels:
            values[channel] = []
            for tap in range(8):
                address = BANK_BASE + 2 * ((channel << 5) | (tap << 2) | lag_slot)
                values[channel].append(self.read(address))
                values[channel].append(self.read(address + 1))
        return values

    def finish(self):
        self.advance(len(self.samples))
        self.ops.append((KIND_END, len(self.samples), 0, 0, 0))

    def note(self, text):
        self.notes.append(text)

    # --------------------------------------------------------------
    # Files
    # --------------------------------------------------------------
    def render(self):
        samples = "".join(f"{byte:02X}\n" for byte in self.samples)
        ops = "".join(f"{kind:01X}{at:07X}{address:04X}{data:08X}{mask:08X}\n"
                      for kind, at, address, data, mask in self.ops)
        text = "\n".join(self.notes) + "\n"
        return {"samples.hex": samples, "ops.hex": ops, "case.txt": text}


def symbol_bits(value, count):
    """The last count decided bits, oldest first."""
    return [(value >> shift) & 1 for shift in range(count - 1, -1, -1)]


def differential(data):
    return [data[s] ^ (data[s - 1] if s > 0 else 0) for s in range(len(data))]


def describe_satellites(script, satellites):
    script.note("Satellites (delay in samples, Doppler in Hz, amplitude in LSB):")
    for label, satellite in satellites:
        script.note(f"  {label:<6} delay {satellite.delay:5.1f}  Doppler {satellite.doppler:8.1f}"
                    f"  amplitude {satellite.amplitude:4.1f}  E5a data {satellite.e5a_data}"
                    f"  E5b data {satellite.e5b_data}")


# ------------------------------------------------------------------
# Case a: workload
# ------------------------------------------------------------------
def case_workload():
    epoch_chips = 64
    epochs = 40
    per_epoch = 384
    e5a_data = [1, 0, 1]
    e5b_data = [0, 1, 1, 0, 1, 0, 0, 1, 1, 1]
    e5a_channels = NUM_CH // 2
    satellites = []
    channels = {}
    for channel in range(NUM_CH):
        prn = channel + 1
        doppler = -3000.0 + 1200.0 * channel
        satellite = Satellite(prn_inits(prn), delay=4 + (channel % 2) * 4, doppler=doppler,
                              phase=0.7 * channel, amplitude=1.2,
                              e5a_data=e5a_data, e5b_data=e5b_data,
                              e5a_data_epoch=0, e5b_data_epoch=1, pilot_seed=prn)
        satellites.append((f"PRN {prn}", satellite))
        spacing = 1 + (channel % 2)
        if channel < e5a_channels:
            cfg = cfg_word(1, spacing, sym_slot=3, sym_len=20, sym_offset=20)
        else:
            cfg = cfg_word(3, spacing, sym_slot=1, sym_len=4, sym_offset=5)
        channels[channel] = {"freq_word": frequency_word(doppler + 40.0), "cfg": cfg,
                             "inits": prn_inits(prn)}
    samples = generate([sat for _, sat in satellites], epochs * per_epoch, epoch_chips,
                       noise_sigma=1.5, seed=101)

    script = Script("workload", samples)
    settings = {"epoch_chips": epoch_chips, "scale": 4, "kp": 9, "ki": 13,
                "loop_mask": ALL_CHANNELS}
    script.setup(settings, channels)

    # mid-run pause: code steer on channel 2, bank swap, status, absent channels
    pause = 20 * per_epoch + 100
    script.write(channel_address(2, CH_CODE_STEER), 0x20000000, at=pause)
    script.read(channel_address(2, CH_CODE_STEER))
    script.write(REG_BANK, 2)
    script.read(REG_BANK, BANK_MASK)
    script.read(channel_address(0, CH_STATUS), CH_STATUS_MASK)
    script.probe_absent()

    last = NUM_CH - 1
    script.readout(range(NUM_CH), history_channels=(0, last))
    script.finish()

    expected_e5a = differential(e5a_data)[1:2]
    expected_e5b = differential(e5b_data)[1:9]
    for channel in range(NUM_CH):
        expected = expected_e5a if channel < e5a_channels else expected_e5b
        got = symbol_bits(script.model.records[channel].symbols, len(expected))
        if got != expected:
            raise AssertionError(f"workload: channel {channel} decided {got}, sent {expected}")

    script.note(f"Case workload: {NUM_CH} channels tracking, four lags, loop on.")
    script.note(f"EPOCH_CHIPS {epoch_chips}, {epochs} epochs of {per_epoch} samples, "
                "LAGS 1 4 8 20, SCALE 4, PROMPT_TAP 4, KP 9, KI 13, loop on all channels.")
    script.note(f"Channels 0-{e5a_channels - 1} track E5a-I (SYM_SLOT 3, SYM_LEN 20, "
                f"SYM_OFFSET 20), channels {e5a_channels}-{last} E5b-I (SYM_SLOT 1, SYM_LEN 4, "
                "SYM_OFFSET 5).")
    script.note("E5a symbols start at epoch 0 and E5b symbols at epoch 1. Expected decisions: "
                f"E5a channels {expected_e5a}, E5b channels {expected_e5b}.")
    script.note("SPACING is 1 on even channels and 2 on odd ones. Each CARR_FREQ starts "
                "40 Hz above the satellite's Doppler.")
    script.note(f"At sample {pause}: CODE_STEER 0x20000000 on channel 2 and a bank swap, so "
                "the final frozen bank holds the passes after the swap.")
    script.note(f"At the same pause ID reads 0x{ID_VALUE:08X}. CH_ENABLE and LOOP_CFG are "
                f"written with bits {NUM_CH}-7 set and read back without them. Channels "
                f"{NUM_CH}-{MAX_CH - 1} are absent: CARR_FREQ and CH_CFG writes to them are "
                "lost, their registers 0x00-0x0B and their first history word read 0.")
    describe_satellites(script, satellites)
    return script


# ------------------------------------------------------------------
# Case b: symbols
# ------------------------------------------------------------------
def case_symbols():
    epoch_chips = 64
    epochs = 64
    per_epoch = 384
    e5a_data = [1, 0, 0, 1]
    e5b_data = [1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 1, 1]
    every_epoch = 5
    disabled = 4
    layout = [
        # channel, prn, component, data epoch, SYM_LEN, SYM_OFFSET
        (0, 1, "E5AI", 3, 20, 23),
        (1, 3, "E5AI", 3, 20, 3),
        (2, 4, "E5BI", 1, 4, 5),
        (3, 6, "E5BI", 2, 4, 2),
        (every_epoch, 8, "E5BI", 1, 1, 5),
    ]
    satellites = []
    channels = {}
    for channel, prn, component, data_epoch, sym_len, sym_offset in layout:
        doppler = 1200.0 - 700.0 * channel
        satellite = Satellite(prn_inits(prn), delay=4, doppler=doppler, phase=1.1 * prn,
                              amplitude=1.4, e5a_data=e5a_data, e5b_data=e5b_data,
                              e5a_data_epoch=data_epoch, e5b_data_epoch=data_epoch,
                              pilot_seed=prn + 20)
        satellites.append((f"PRN {prn}", satellite))
        if component == "E5AI":
            cfg = cfg_word(1, 1, sym_slot=3, sym_len=sym_len, sym_offset=sym_offset)
        else:
            cfg = cfg_word(3, 1, sym_slot=1, sym_len=sym_len, sym_offset=sym_offset)
        channels[channel] = {"freq_word": frequency_word(doppler), "cfg": cfg,
                             "inits": prn_inits(prn)}
    samples = generate([sat for _, sat in satellites], epochs * per_epoch, epoch_chips,
                       noise_sigma=1.5, seed=202)

    script = Script("symbols", samples)
    script.setup({"epoch_chips": epoch_chips, "scale": 4}, channels)

    # the per-epoch channel fills and overflows; read it once mid-run
    pause = 40 * per_epoch + 200
    status = script.read(channel_address(every_epoch, CH_STATUS), CH_STATUS_MASK, at=pause)
    if (status >> 9) & 3 != 3:
        raise AssertionError(f"symbols: channel {every_epoch} is not FULL with SYM_OVF "
                             "at the pause")
    script.read(channel_address(every_epoch, CH_SYMBOLS))
    script.read(channel_address(every_epoch, CH_STATUS), CH_STATUS_MASK)
    script.read(REG_STATUS, STATUS_MASK)
    script.write(REG_STATUS, 1 << (24 + every_epoch))
    script.read(REG_STATUS, STATUS_MASK)

    script.note("Case symbols: data decisions on E5a-I and E5b-I, loop off.")
    script.note(f"EPOCH_CHIPS {epoch_chips}, {epochs} epochs, LAGS 1 4 8 20, SCALE 4, "
                f"CARR_FREQ set to each satellite's Doppler, channel {disabled} disabled.")
    script.note(f"E5a data bits {e5a_data}, differential {differential(e5a_data)}.")
    script.note(f"E5b data bits {e5b_data}, differential {differential(e5b_data)}.")
    script.note("A data bit of 1 is a symbol of -1; the decided bit is 1 when the data "
                "changed from the previous symbol.")

    decided = {}
    for channel, prn, component, data_epoch, sym_len, sym_offset in layout:
        if channel == every_epoch:
            continue
        length = 20 if component == "E5AI" else 4
        data = e5a_data if component == "E5AI" else e5b_data
        expected = []
        start = sym_offset
        while start + sym_len <= epochs:
            valid = start >= length
            if valid:
                symbol = (start - data_epoch) // length
                expected.append(data[symbol] ^ (data[symbol - 1] if symbol > 0 else 0))
            start += sym_len
        decided[channel] = expected

    # a dropped symbol shifts nothing in, so the bit count equals the decisions
    script.advance(len(samples))
    for channel, expected in decided.items():
        if script.model.records[channel].sym_count != len(expected):
            raise AssertionError(f"symbols: channel {channel} shifted in "
                                 f"{script.model.records[channel].sym_count} bits")

    script.readout([channel for channel, *_ in layout], history_channels=(2,))

    # the disabled channel never ran
    for offset in (CH_STATUS, CH_SYMBOLS):
        if script.read(channel_address(disabled, offset)) != 0:
            raise AssertionError(f"symbols: disabled channel {disabled} holds state")
    script.finish()

    for channel, expected in decided.items():
        record = script.model.records[channel]
        got = symbol_bits(record.symbols, len(expected))
        script.note(f"Channel {channel}: {layout_text(layout, channel)}, "
                    f"expected decisions {expected}")
        if got != expected:
            raise AssertionError(f"symbols: channel {channel} decided {got}, sent {expected}")
    per_epoch_bits = []
    for dump in range(5, epochs):
        symbol = (dump - 1) // 4
        per_epoch_bits.append(e5b_data[symbol] ^ e5b_data[symbol - 1])
    record = script.model.records[every_epoch]
    if symbol_bits(record.symbols, 32) != per_epoch_bits[-32:]:
        raise AssertionError(f"symbols: channel {every_epoch} per-epoch decisions differ")
    script.note(f"Channel {every_epoch}: PRN 8 E5BI, symbols start at epoch 1, SYM_LEN 1, "
                "SYM_OFFSET 5. It decides every epoch from dump 5 on and has FULL and SYM_OVF "
                "set at the pause, where SYMBOLS is read and SYM_OVF cleared through STATUS. "
                "The final register holds the decisions of dumps "
                f"32 to 63: {per_epoch_bits[-32:]}.")
    script.note(f"Channel {disabled} is never enabled. Its CH_STATUS and SYMBOLS read 0 "
                "at the end.")
    script.note("Channels 1 and 3 start their first symbol before the symbol lag is valid "
                "(SYM_OFFSET below 20 and 4), so that symbol is dropped.")
    describe_satellites(script, satellites)
    return script


def layout_text(layout, channel):
    for entry in layout:
        if entry[0] == channel:
            _, prn, component, data_epoch, sym_len, sym_offset = entry
            return (f"PRN {prn} {component}, symbols start at epoch {data_epoch}, "
                    f"SYM_LEN {sym_len}, SYM_OFFSET {sym_offset}")
    return ""


# ------------------------------------------------------------------
# Case c: loop pull-in
# ------------------------------------------------------------------
def case_loop():
    epoch_chips = 128
    epochs = 40
    per_epoch = 768
    offsets = {0: 5000.0, 1: -6000.0, 2: 3000.0, 3: -4000.0, 4: -3000.0, 5: 6000.0}
    satellites = []
    channels = {}
    truth = {}
    for channel, offset in offsets.items():
        prn = channel + 1
        doppler = 1600.0 * (channel - 2.5)
        truth[channel] = doppler
        satellite = Satellite(prn_inits(prn), delay=4, doppler=doppler, phase=0.4 * prn,
                              amplitude=3.5, e5a_data=[0, 1], e5b_data=[0, 1, 1, 0, 1],
                              e5a_data_epoch=0, e5b_data_epoch=0, pilot_seed=prn + 40,
                              only="E5AI" if channel % 2 == 0 else "E5BI")
        satellites.append((f"PRN {prn}", satellite))
        replica = 1 if channel % 2 == 0 else 3
        channels[channel] = {"freq_word": frequency_word(doppler + offset),
                             "cfg": cfg_word(replica, 1, sym_slot=1, sym_len=4, sym_offset=4),
                             "inits": prn_inits(prn)}
    samples = generate([sat for _, sat in satellites], epochs * per_epoch, epoch_chips,
                       noise_sigma=0.4, seed=303)

    script = Script("loop", samples)
    lags = (1, 4, 8, 31)
    settings = {"epoch_chips": epoch_chips, "lags": lags, "scale": 2, "kp": 5, "ki": 6,
                "loop_mask": ALL_CHANNELS}
    script.setup(settings, channels)

    # reload the last channel off frequency in mid-run; the loop must pull in again
    pause = 12 * per_epoch + 50
    reload_offset = 4000.0
    last = NUM_CH - 1
    script.write(channel_address(last, CH_CARR_FREQ),
                 frequency_word(truth[last] + reload_offset), at=pause)
    script.read(channel_address(last, CH_CARR_FREQ))
    script.read(channel_address(last, CH_LOOP_INTEG))

    # Lag 31 is valid from the 32nd dump on. A swap a few dumps earlier
    # freezes a bank whose lag-31 entries still hold the first-pass zeros,
    # and the new bank sums lag 31 from dump 31 to the end.
    swap = 29 * per_epoch + 300
    script.write(REG_BANK, 2, at=swap)
    swap_dumps = script.model.records[0].dumps
    script.read(REG_BANK, BANK_MASK)
    early = script.read_lag_slot(range(NUM_CH), 3)
    if any(record.count > 31 for record in script.model.records):
        raise AssertionError("loop: lag 31 is valid before the mid-run swap")
    if any(any(values) for values in early.values()):
        raise AssertionError("loop: lag-31 entries are not zero before lag 31 is valid")

    # loop word over the last ten epochs, taken mid-epoch from the model state
    words = {channel: [] for channel in truth}
    for epoch in range(epochs - 10, epochs):
        script.advance(epoch * per_epoch + per_epoch // 2)
        for channel in truth:
            words[channel].append(to_hertz(script.model.records[channel].word))

    first_readout = len(script.ops)
    script.readout(range(NUM_CH), history_channels=(0,))
    script.finish()

    late = {channel: 0 for channel in range(NUM_CH)}
    for kind, _, address, data, _ in script.ops[first_readout:]:
        offset = address - BANK_BASE
        if kind == KIND_READ and 0 <= offset < 512 and (offset >> 1) & 3 == 3:
            late[offset >> 6] += int(data != 0)
    if not all(late.values()):
        raise AssertionError(f"loop: final lag-31 entries read zero on some channel: {late}")

    script.note(f"Case loop: frequency loop pull-in on {NUM_CH} channels.")
    script.note(f"EPOCH_CHIPS {epoch_chips}, {epochs} epochs, LAGS {' '.join(map(str, lags))}, "
                f"SCALE 2, KP 5, KI 6, loop on channels 0-{last}.")
    script.note("Even channels track E5a-I and odd channels E5b-I, each satellite sending "
                "that component alone. Start offsets of CARR_FREQ from the Doppler (Hz): "
                f"{offsets}.")
    script.note(f"At sample {pause} channel {last} is reloaded {reload_offset:.0f} Hz above "
                "its Doppler.")
    final_dump = script.model.records[0].dumps - 1
    script.note(f"At sample {swap}, after {swap_dumps} dumps, the banks are swapped and the "
                "lag-31 entries of every channel read 0 in the frozen bank. Lag 31 is valid "
                "from dump 31 on (history count 32), so the final frozen bank holds lag-31 "
                f"sums over dumps 31 to {final_dump}. Non-zero lag-31 words by channel: "
                f"{late}.")
    script.note("With 12.5 us epochs a lag-1 product resolves frequency only to about 1 kHz "
                "an epoch, so the word still moves by several hundred hertz once pulled in.")
    for channel, doppler in truth.items():
        mean = sum(words[channel]) / len(words[channel])
        final = to_hertz(script.model.records[channel].word)
        script.note(f"Channel {channel}: Doppler {doppler:.0f} Hz, word over the last ten "
                    f"epochs {mean:.0f} Hz on average, final {final:.0f} Hz")
        if abs(mean - doppler) > 700.0:
            raise AssertionError(f"loop: channel {channel} averages {mean:.0f} Hz, "
                                 f"Doppler {doppler:.0f} Hz")
    describe_satellites(script, satellites)
    return script


def to_hertz(word):
    word = word - (1 << 32) if word >> 31 else word
    return word * 61.38e6 / 2 ** 32


# ------------------------------------------------------------------
# Case d: saturation
# ------------------------------------------------------------------
def case_saturation():
    epoch_chips = 256
    epochs = 4
    per_epoch = 6 * epoch_chips
    satellite = Satellite(prn_inits(1), delay=4, doppler=0.0, phase=0.0, amplitude=11.0,
                          e5b_data=[0, 1], pilot_seed=61, only="E5BI")
    samples = generate([satellite], epochs * per_epoch, epoch_chips, noise_sigma=0.5, seed=404)
    channels = {
        0: {"freq_word": 0, "cfg": cfg_word(3, 1), "inits": prn_inits(1)},
        1: {"freq_word": 0, "cfg": cfg_word(0, 1), "inits": prn_inits(1)},
        2: {"freq_word": 0, "cfg": cfg_word(0, 4), "inits": prn_inits(2)},
    }

    script = Script("saturation", samples)
    script.setup({"epoch_chips": epoch_chips, "scale": 0, "lags": (1, 2, 3, 1)}, channels)
    script.readout(range(3), history_channels=(0, 1, 2))
    record = script.model.records
    if not record[0].sat or record[2].sat:
        raise AssertionError("saturation: SAT flags not as designed")
    sat_channel1 = int(record[1].sat)

    script.read(REG_STATUS, STATUS_MASK)
    script.write(REG_STATUS, 0x00010000)
    script.read(REG_STATUS, STATUS_MASK)
    script.read(channel_address(0, CH_STATUS), CH_STATUS_MASK)
    script.finish()

    clipped = sum(1 for byte in samples if byte == 0x88)
    script.note("Case saturation: a strong, clipped E5b-I signal saturates the prompt taps.")
    script.note(f"EPOCH_CHIPS {epoch_chips} ({per_epoch} samples an epoch), {epochs} epochs, "
                "LAGS 1 2 3 1, SCALE 0, loop off.")
    script.note("Channel 0: E5b-I on PRN 1, prompt taps saturate (SAT set, products "
                "clamp at 24 bits). Channel 1: full AltBOC on PRN 1. Channel 2: full AltBOC "
                "on PRN 2 (absent), SPACING 4, SAT stays clear.")
    script.note(f"The stream holds {clipped} samples of (-8, -8), whose rotations at "
                "p = 2, 6, 10 and 14 reach magnitude 32.")
    script.note(f"SAT of channel 1: {sat_channel1}. The final writes clear SAT of "
                "channel 0 through STATUS.")
    describe_satellites(script, [("PRN 1", satellite)])
    return script


# ------------------------------------------------------------------
# Case e: full AltBOC search
# ------------------------------------------------------------------
def case_search():
    epoch_chips = 64
    epochs = 24
    per_epoch = 384
    sat_a = Satellite(prn_inits(1), delay=4, doppler=500.0, phase=0.2, amplitude=1.6,
                      e5a_data=[0, 1], e5b_data=[1, 0, 0, 1, 1, 0], pilot_seed=81)
    sat_b = Satellite(prn_inits(2), delay=12, doppler=-1500.0, phase=2.0, amplitude=1.6,
                      e5a_data=[1], e5b_data=[0, 0, 1, 0, 1, 1], pilot_seed=82)
    sat_c = Satellite(prn_inits(3), delay=2, doppler=3000.0, phase=1.0, amplitude=1.6,
                      pilot_seed=83)
    satellites = [("PRN 1", sat_a), ("PRN 2", sat_b), ("PRN 3", sat_c)]
    samples = generate([sat for _, sat in satellites], epochs * per_epoch, epoch_chips,
                       noise_sigma=1.5, seed=505)
    channels = {
        0: {"freq_word": frequency_word(500.0), "cfg": cfg_word(0, 1), "inits": prn_inits(1)},
        1: {"freq_word": frequency_word(500.0), "cfg": cfg_word(0, 2), "inits": prn_inits(1)},
        2: {"freq_word": frequency_word(-1500.0), "cfg": cfg_word(0, 4), "inits": prn_inits(2)},
        3: {"freq_word": frequency_word(-1500.0), "cfg": cfg_word(0, 1), "inits": prn_inits(2)},
        4: {"freq_word": frequency_word(3000.0), "cfg": cfg_word(0, 3), "inits": prn_inits(3)},
        5: {"freq_word": frequency_word(0.0), "cfg": cfg_word(0, 1), "inits": prn_inits(4)},
    }
    channels[4]["code_step"] = NOMINAL_CODE_STEP + 0x00100000
    second = {
        3: {"freq_word": frequency_word(500.0), "cfg": cfg_word(2, 1), "inits": prn_inits(1)},
        5: {"freq_word": frequency_word(-1500.0), "cfg": cfg_word(4, 2), "inits": prn_inits(2)},
    }

    script = Script("search", samples)
    script.setup({"epoch_chips": epoch_chips, "scale": 6, "prompt_tap": 3,
                  "lags": (1, 2, 3, 5)}, channels)

    # After eight epochs channels 3 and 5 leave their first hypotheses for the
    # quadrature replicas. The pause falls on an epoch boundary, so the new
    # hypotheses stay aligned with the satellites' epochs.
    pause = 8 * per_epoch
    script.advance(pause)
    for channel in second:
        for address in range(8 * 8):
            script.read(HISTORY_BASE + 0x100 * channel + address)
    remaining = ALL_CHANNELS & ~sum(1 << channel for channel in second)
    script.write(REG_CH_ENABLE, remaining)
    for channel, setting in second.items():
        script.configure(channel, setting)
    script.write(REG_CH_ENABLE, ALL_CHANNELS)

    script.readout(range(NUM_CH), history_channels=(0, NUM_CH - 1))
    peaks = peak_taps(script, range(NUM_CH))
    script.finish()

    script.note("Case search: full AltBOC replica on several code and frequency hypotheses.")
    script.note(f"EPOCH_CHIPS {epoch_chips}, {epochs} epochs, LAGS 1 2 3 5, SCALE 6, "
                "PROMPT_TAP 3, loop off.")
    script.note("Channel 0: PRN 1, SPACING 1, peak around tap 4. Channel 1: PRN 1, SPACING 2, "
                "peak on tap 2. Channel 2: PRN 2, SPACING 4, peak on tap 3. Channel 4: PRN 3 "
                "with CODE_STEP 0x00100000 above nominal and SPACING 3, so the peak moves from "
                "tap 0 towards tap 4.")
    script.note("Channels 3 and 5 hold two hypotheses each. For the first eight epochs "
                "channel 3 searches PRN 2 at SPACING 1 (delay beyond tap 7) and channel 5 "
                f"PRN 4 (absent). At sample {pause} their history is read, both are disabled, "
                "set to the new hypothesis and enabled again, so their next pass restarts "
                "the bank entries from zero. Channel 3 then takes E5a-Q on PRN 1 (peak on "
                "tap 4) and channel 5 E5b-Q on PRN 2 at SPACING 2 (peak near tap 6).")
    script.note(f"Strongest lag-1 tap in the final bank, by channel: {peaks}.")
    describe_satellites(script, satellites)
    return script


def peak_taps(script, channels):
    """Tap with the largest lag-1 product magnitude in the frozen bank."""
    bank = script.model.banks[script.model.bank_active ^ 1]
    peaks = {}
    for channel in channels:
        power = [abs(complex(*bank[(channel << 5) | (tap << 2)])) for tap in range(8)]
        peaks[channel] = power.index(max(power))
    return peaks


CASES = {
    "workload": case_workload,
    "symbols": case_symbols,
    "loop": case_loop,
    "saturation": case_saturation,
    "search": case_search,
}


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args(argv)

    failures = 0
    for name in args.cases:
        script = CASES[name]()
        folder = args.out / name
        reads = sum(1 for op in script.ops if op[0] == KIND_READ)
        for filename, text in script.render().items():
            path = folder / filename
            if args.check:
                if not path.exists() or path.read_text() != text:
                    print(f"DIFFERS {path}")
                    failures += 1
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(f"{name:<11} samples {len(script.samples):6d}  ops {len(script.ops):5d}"
              f"  reads {reads:5d}")
    if failures:
        print(f"FAIL: {failures} files differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
