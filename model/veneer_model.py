# ------------------------------------------------------------------
# veneer_model.py   Bit-accurate datapath and register model
# ------------------------------------------------------------------
"""Reference model of the Veneer-Demod datapath, seen from its ports.

The model takes host register accesses (``write``, ``read``) and 4-bit
samples (``push``) in the order that the sample port and the SPI slave see
them, and holds the state that the host can read: registers, history SRAMs
and product banks.  Every value it returns is the exact value the RTL must
produce.  A read of SRAM content that was never written returns None.

Rules that the model fixes
--------------------------
Sample order.  A channel sees every sample delivered by the FIFO from its
enable on.  At enable the code and carrier NCO phases, the chip counter and
the epoch counter are 0, the four code generators hold their INIT values,
the tap delay line holds replica index 0 in every entry, the accumulators
are 0 and the history count is 0.  The first sample after enable is in
epoch 0, chip 0.

Per sample, in this order (one cycle of the slice):

  1. If the sample is the first of an epoch, the carrier step is latched
     from the loop's frequency word, and a pending CODE_STEER value is added
     to CODE_STEP for this sample's code NCO update only (clamped to
     [0, 2^32-1]).
  2. The subcarrier segment is taken from the code NCO state *before* this
     sample's update: seg = (4*chip[0] + ((phase[31:24]*12) >> 8)) mod 8,
     with the code bits of the generators' current outputs.  The replica
     index r is formed from them (section Replica below).
  3. r enters the tap delay line.  Tap k uses the index entered k*SPACING
     samples earlier (tap 0 uses this sample's r).
  4. Carrier index c = carrier_phase[31:28], also the value before update.
     Tap k accumulates rotation (c + 2*r_k) mod 16 of the sample.
  5. carrier_phase += latched step; code_phase += code step.  A carry out of
     the code phase advances the chip counter and all four generators; when
     the chip counter reaches EPOCH_CHIPS it returns to 0, the generators
     reload INIT, and this sample closes the epoch: the taps are dumped and
     the accumulators restart from 0 with the next sample.

Carrier step.  The step latched at the first sample of an epoch is the
loop's word at that moment.  Loop updates for dump k are complete before the
first sample of epoch k+2 and after the first sample of epoch k+1, so epoch
k+2 uses the word after dumps 0..k, and epochs 0 and 1 the word present at
enable.  This holds while samples arrive at the port rate (the FIFO drains
faster than the product unit needs).  When the host pauses the stream and
lets the datapath settle, every pending update is complete before the next
host access, which the model reproduces by applying pending updates before
any register access.  A pause at an epoch boundary therefore lets the next
epoch use the update of the dump just made.

First symbol.  At enable (and reset) a channel's symbol unit loads a wait
counter with SYM_OFFSET.  Each dump with a non-zero wait counter decrements
it and is part of no symbol.  Later dumps are summed into symbols of SYM_LEN
dumps each, so the first symbol starts at the dump whose history count
(before saturation) equals SYM_OFFSET + 1.  A symbol is shifted in at its
last dump unless one of its dumps had the SYM_SLOT product skipped.

History.  hist_epoch is the slot of the next dump (dumps since enable mod
32), which CH_STATUS[15:11] shows.  The history count saturates at 32 and a
lag-d product is valid when count > d, counting the current dump.

Readback.  CARR_PHASE is the carrier phase that the next sample will use.
CARR_FREQ is the loop's word, LOOP_INTEG its integrator.  The loop computes
integ = integ + (e >>> KI) first and then word = integ + (e >>> KP) from the
new integ.  A symbol bit shifted in while FULL is kept (the oldest bit is
lost) and sets SYM_OVF; the bit count stays at 32.  Enable clears a
channel's symbol register, bit count and FULL, but not SAT or SYM_OVF,
which a STATUS write or the datapath reset clears.  The history SRAM keeps
its content across enable, and a bank swap makes every channel's next pass
a first pass.  The model leaves unmodelled (and refuses) channel register
access while DP_RESET is set, and does not model BIST, TPULSE or the FIFO
and queue overflow flags, which it reads as 0.

Datapath reset.  Setting DP_RESET clears every channel register except
CARR_FREQ (CODE_STEP, CODE_STEER, CH_CFG and the INIT words return to their
reset values), the runs, symbol units, SAT, pending loop updates and
integrators, and the active bank select.  While it is held BANK.ACTIVE
reads 0 and a SWAP is lost, because the select is held in reset.  The
carrier words keep their values (RST_N alone clears them), and the release
loads every integrator from its word and starts every enabled channel as
at its enable.  Global registers and SRAM contents are kept.

Absent channels.  Channel numbers from NUM_CH to 7 have no hardware.  Their
register and history addresses read 0 and ignore writes, and their bits
in CH_ENABLE, LOOP_CFG and STATUS are not stored.  The product bank keeps
the address {ch[2:0], tap[2:0], lag[1:0]}, so its entries for absent
channels are never written and never read.

Replica
-------
REPLICA 0 is the full AltBOC table of model.altboc.  1 to 4 are single
components (code bit b, 0 means +1):
  E5a-I  r = (-seg + 4b) mod 8        E5a-Q  r = (-seg + 2 + 4b) mod 8
  E5b-I  r = ( seg + 4b) mod 8        E5b-Q  r = ( seg + 2 + 4b) mod 8

Code generators
---------------
Each register is state' = {state[12:0], parity(state & MASK)}, output
state[13], with MASK = bits [14:1] of the octal generator polynomial of the
Galileo OS SIS ICD (E5 primary code generation).  Bit 0 of the polynomial is
the feedback input itself and takes no tap.  Start value bit 0 is stage 1.

Rotation results span -32..32 (the sample (-8, -8) at p = 2, 6, 10, 14 gives
magnitude 32), so they need 7 bits.
"""

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------
import math

from .altboc import TABLE as ALTBOC_TABLE

NUM_CH = 6
MAX_CH = 8
MASK32 = 0xFFFFFFFF
ID_BASE = 0x56440100
NOMINAL_CODE_STEP = 715827883
RESET_EPOCH_CHIPS = 10230
RESET_LAGS = (1, 4, 8, 20)
RESET_PROMPT_TAP = 4
ACC_LIMIT = 32767
PRODUCT_LIMIT = (1 << 23) - 1
SYMBOL_MAX = (1 << 31) - 1
SYMBOL_MIN = -(1 << 31)
HISTORY_DEPTH = 32
DELAY_DEPTH = 7 * 4 + 1

REPLICA_FULL = 0
REPLICA_E5AI = 1
REPLICA_E5AQ = 2
REPLICA_E5BI = 3
REPLICA_E5BQ = 4

COMPONENTS = ("E5AI", "E5AQ", "E5BI", "E5BQ")

# Generator polynomials (octal) of the Galileo OS SIS ICD, E5 primary codes
POLYNOMIALS = {
    "E5AI": (0o40503, 0o50661),
    "E5AQ": (0o40503, 0o50661),
    "E5BI": (0o64021, 0o51445),
    "E5BQ": (0o64021, 0o43143),
}
GENERATOR_MASKS = {name: tuple((poly >> 1) & 0x3FFF for poly in pair)
                   for name, pair in POLYNOMIALS.items()}

# Register map
REG_ID = 0x0000
REG_CTRL = 0x0001
REG_CH_ENABLE = 0x0002
REG_STATUS = 0x0003
REG_IRQ_MASK = 0x0004
REG_LAGS = 0x0005
REG_PROD_CFG = 0x0006
REG_BANK = 0x0007
REG_LOOP_CFG = 0x0008
REG_EPOCH = 0x0009
REG_TPULSE = 0x000A
REG_BIST = 0x000B

CH_BASE = 0x0100
CH_STRIDE = 0x20
CH_CARR_FREQ = 0x00
CH_CODE_STEP = 0x01
CH_CODE_STEER = 0x02
CH_CFG = 0x03
CH_E5AI_INIT = 0x04
CH_E5AQ_INIT = 0x05
CH_E5BI_INIT = 0x06
CH_E5BQ_INIT = 0x07
CH_SYMBOLS = 0x08
CH_STATUS = 0x09
CH_LOOP_INTEG = 0x0A
CH_CARR_PHASE = 0x0B

HISTORY_BASE = 0x1000
BANK_BASE = 0x2000


def channel_address(channel, offset):
    return CH_BASE + CH_STRIDE * channel + offset


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------
def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


ROT_COS = [round_half_away(5 * math.cos(2 * math.pi * p / 16)) for p in range(16)]
ROT_SIN = [round_half_away(5 * math.sin(2 * math.pi * p / 16)) for p in range(16)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate(i, q, p):
    """Sample times exp(-j*2*pi*p/16), scaled by 5/2 with floor."""
    c = ROT_COS[p]
    s = ROT_SIN[p]
    return (i * c + q * s) >> 1, (q * c - i * s) >> 1


def unpack_sample(byte):
    return signed(byte >> 4, 4), signed(byte, 4)


# Every rotation of every sample byte, [byte][p] -> (rot_i, rot_q)
ROTATION_BANK = [[rotate(*unpack_sample(byte), p) for p in range(16)]
                 for byte in range(256)]


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat_acc(value):
    """16-bit accumulator clamp; returns (value, saturated)."""
    if value > ACC_LIMIT:
        return ACC_LIMIT, True
    if value < -ACC_LIMIT:
        return -ACC_LIMIT, True
    return value, False


def sat24(value):
    return clamp(value, -PRODUCT_LIMIT, PRODUCT_LIMIT)


def scaled_product(current, past, scale):
    """current * conj(past) >>> scale, each part clamped to 24 bits."""
    ci, cq = current
    pi, pq = past
    xi = ci * pi + cq * pq
    xq = cq * pi - ci * pq
    return sat24(xi >> scale), sat24(xq >> scale)


def loop_error(product):
    """Im(x) * sign(Re(x)), with Re(x) = 0 counted as positive."""
    xi, xq = product
    return xq if xi >= 0 else -xq


# ------------------------------------------------------------------
# Code generators
# ------------------------------------------------------------------
def parity(value):
    return bin(value).count("1") & 1


class CodeRegister:
    def __init__(self, mask, start):
        self.mask = mask
        self.state = start & 0x3FFF

    @property
    def output(self):
        return (self.state >> 13) & 1

    def step(self):
        feedback = parity(self.state & self.mask)
        self.state = ((self.state << 1) & 0x3FFF) | feedback


class CodeGenerator:
    """Two 14-stage registers; code bit = out1 ^ out2."""

    def __init__(self, component, init_word):
        mask1, mask2 = GENERATOR_MASKS[component]
        self.component = component
        self.register1 = CodeRegister(mask1, init_word & 0x3FFF)
        self.register2 = CodeRegister(mask2, (init_word >> 14) & 0x3FFF)

    @property
    def bit(self):
        return self.register1.output ^ self.register2.output

    def step(self):
        self.register1.step()
        self.register2.step()


def init_word(register1, register2):
    return (register1 & 0x3FFF) | ((register2 & 0x3FFF) << 14)


def primary_code(component, init, length):
    generator = CodeGenerator(component, init)
    bits = []
    for _ in range(length):
        bits.append(generator.bit)
        generator.step()
    return bits


# ------------------------------------------------------------------
# Replica phase
# ------------------------------------------------------------------
def replica_phase(select, bits, segment):
    """bits = (eaI, eaQ, ebI, ebQ) code bits, 0 meaning +1."""
    if select == REPLICA_FULL:
        code = (bits[0] << 3) | (bits[1] << 2) | (bits[2] << 1) | bits[3]
        return ALTBOC_TABLE[code][segment]
    if select == REPLICA_E5AI:
        return (-segment + 4 * bits[0]) % 8
    if select == REPLICA_E5AQ:
        return (-segment + 2 + 4 * bits[1]) % 8
    if select == REPLICA_E5BI:
        return (segment + 4 * bits[2]) % 8
    if select == REPLICA_E5BQ:
        return (segment + 2 + 4 * bits[3]) % 8
    raise ValueError(f"REPLICA {select} is not defined")


def segment_of(chip_count, code_phase):
    return (4 * (chip_count & 1) + (((code_phase >> 24) * 12) >> 8)) % 8


# ------------------------------------------------------------------
# Channel configuration
# ------------------------------------------------------------------
class ChannelConfig:
    def __init__(self):
        self.code_step = NOMINAL_CODE_STEP
        self.code_steer = 0
        self.cfg_word = 0
        self.inits = [init_word(0x3FFF, 1) for _ in COMPONENTS]

    @property
    def replica(self):
        return self.cfg_word & 0x7

    @property
    def spacing(self):
        return ((self.cfg_word >> 4) & 0x3) + 1

    @property
    def sym_slot(self):
        return (self.cfg_word >> 8) & 0x3

    @property
    def sym_len(self):
        length = (self.cfg_word >> 12) & 0x1F
        return 32 if length == 0 else length

    @property
    def sym_offset(self):
        return (self.cfg_word >> 20) & 0x1F


CH_CFG_MASK = 0x01F1F337
INIT_MASK = 0x0FFFFFFF


# ------------------------------------------------------------------
# Channel datapath (slice side)
# ------------------------------------------------------------------
class ChannelPath:
    """Code NCO, generators, carrier NCO, delay line and taps of one channel."""

    def __init__(self, config):
        self.config = config
        self.code_phase = 0
        self.chip_count = 0
        self.generators = [CodeGenerator(name, config.inits[index])
                           for index, name in enumerate(COMPONENTS)]
        self.carrier_phase = 0
        self.carrier_step = 0
        self.delay_line = [0] * DELAY_DEPTH
        self.taps = [[0, 0] for _ in range(8)]
        self.epoch = 0
        self.epoch_first = True
        self.steer_applied = False

    def reload_generators(self):
        for index, generator in enumerate(self.generators):
            generator.__init__(generator.component, self.config.inits[index])

    def push(self, byte, epoch_chips):
        """Process one sample; returns (dump taps or None, saturated)."""
        config = self.config
        code_step = config.code_step
        if self.epoch_first and config.code_steer != 0:
            code_step = clamp(code_step + signed(config.code_steer, 32), 0, MASK32)
            config.code_steer = 0

        segment = segment_of(self.chip_count, self.code_phase)
        bits = [generator.bit for generator in self.generators]
        index = replica_phase(config.replica, bits, segment)

        line = self.delay_line
        line.pop()
        line.insert(0, index)
        spacing = config.spacing

        carrier = self.carrier_phase >> 28
        rotations = ROTATION_BANK[byte]
        saturated = False
        for tap in range(8):
            rot_i, rot_q = rotations[(carrier + 2 * line[tap * spacing]) & 15]
            acc = self.taps[tap]
            acc[0], sat_i = sat_acc(acc[0] + rot_i)
            acc[1], sat_q = sat_acc(acc[1] + rot_q)
            saturated |= sat_i | sat_q

        self.carrier_phase = (self.carrier_phase + self.carrier_step) & MASK32
        self.epoch_first = False
        self.code_phase += code_step
        if self.code_phase > MASK32:
            self.code_phase &= MASK32
            self.chip_count += 1
            if self.chip_count == epoch_chips:
                self.chip_count = 0
                self.reload_generators()
                dump = [tuple(acc) for acc in self.taps]
                self.taps = [[0, 0] for _ in range(8)]
                self.epoch += 1
                self.epoch_first = True
                return dump, saturated
            for generator in self.generators:
                generator.step()
        return None, saturated


# ------------------------------------------------------------------
# Product unit side of a channel
# ------------------------------------------------------------------
class ChannelRecord:
    """History, symbol and loop state that the product unit keeps."""

    def __init__(self):
        self.history = [None] * 256
        self.reset_run()
        self.word = 0
        self.integ = 0
        self.pending = []
        self.sat = False
        self.sym_ovf = False
        self.symbols = 0
        self.sym_count = 0
        self.sym_full = False

    def reset_run(self):
        self.hist_epoch = 0
        self.count = 0
        self.dumps = 0
        self.first_pass = True
        self.sym_wait = 0
        self.sym_pos = 0
        self.sym_sum = 0
        self.sym_drop = False

    def shift_symbol(self, bit):
        if self.sym_full:
            self.sym_ovf = True
        self.symbols = ((self.symbols << 1) | bit) & MASK32
        self.sym_count = min(self.sym_count + 1, 32)
        if self.sym_count == 32:
            self.sym_full = True


# ------------------------------------------------------------------
# Chip model
# ------------------------------------------------------------------
class VeneerModel:
    def __init__(self, num_ch=NUM_CH):
        self.num_ch = num_ch
        self.dp_reset = True
        self.samp_reset = True
        self.ch_enable = 0
        self.fifo_ovf = False
        self.queue_ovf = False
        self.irq_mask = 0
        self.lags = list(RESET_LAGS)
        self.scale = 0
        self.prompt_tap = RESET_PROMPT_TAP
        self.bank_active = 0
        self.kp = 0
        self.ki = 0
        self.loop_enable = 0
        self.epoch_chips = RESET_EPOCH_CHIPS
        self.tpulse = 0
        self.banks = [[None] * 256, [None] * 256]
        self.configs = [ChannelConfig() for _ in range(num_ch)]
        self.paths = [None] * num_ch
        self.records = [ChannelRecord() for _ in range(num_ch)]
        self.samples_seen = 0

    # --------------------------------------------------------------
    # Sample port
    # --------------------------------------------------------------
    def push(self, byte):
        if self.dp_reset or self.samp_reset:
            return
        self.samples_seen += 1
        for channel in range(self.num_ch):
            path = self.paths[channel]
            if path is None:
                continue
            record = self.records[channel]
            if path.epoch_first:
                self.apply_loop_updates(channel, path.epoch - 2)
                path.carrier_step = record.word
            dump, saturated = path.push(byte, self.epoch_chips)
            if saturated:
                record.sat = True
            if dump is not None:
                self.product_pass(channel, dump)

    # --------------------------------------------------------------
    # Product unit pass for one dump
    # --------------------------------------------------------------
    def product_pass(self, channel, dump):
        record = self.records[channel]
        config = self.configs[channel]
        slot = record.hist_epoch
        for tap in range(8):
            record.history[slot * 8 + tap] = dump[tap]
        record.hist_epoch = (slot + 1) % HISTORY_DEPTH
        record.count = min(record.count + 1, HISTORY_DEPTH)
        dump_index = record.dumps
        record.dumps += 1

        bank = self.banks[self.bank_active]
        products = {}
        for tap in range(8):
            for lag_slot in range(4):
                lag = self.lags[lag_slot]
                address = (channel << 5) | (tap << 2) | lag_slot
                if record.count > lag:
                    past = record.history[((slot - lag) % HISTORY_DEPTH) * 8 + tap]
                    value = scaled_product(dump[tap], past, self.scale)
                    products[(tap, lag_slot)] = value
                    if record.first_pass:
                        bank[address] = value
                    else:
                        old_i, old_q = bank[address]
                        bank[address] = (sat24(old_i + value[0]), sat24(old_q + value[1]))
                elif record.first_pass:
                    bank[address] = (0, 0)
        record.first_pass = False

        # symbol unit
        if record.sym_wait > 0:
            record.sym_wait -= 1
        else:
            value = products.get((self.prompt_tap, config.sym_slot))
            if value is None:
                record.sym_drop = True
            else:
                record.sym_sum = clamp(record.sym_sum + value[0], SYMBOL_MIN, SYMBOL_MAX)
            if record.sym_pos == config.sym_len - 1:
                if not record.sym_drop:
                    record.shift_symbol(1 if record.sym_sum < 0 else 0)
                record.sym_pos = 0
                record.sym_sum = 0
                record.sym_drop = False
            else:
                record.sym_pos += 1

        # frequency loop, applied later (see module notes)
        value = products.get((self.prompt_tap, 0))
        if value is not None and (self.loop_enable >> channel) & 1:
            record.pending.append((dump_index, loop_error(value)))

    def apply_loop_updates(self, channel, last_dump):
        record = self.records[channel]
        while record.pending and record.pending[0][0] <= last_dump:
            _, error = record.pending.pop(0)
            record.integ = (record.integ + (error >> self.ki)) & MASK32
            record.word = (record.integ + (error >> self.kp)) & MASK32

    def settle(self):
        """Host access after the stream paused: every pass is complete."""
        for channel in range(self.num_ch):
            self.apply_loop_updates(channel, 1 << 40)

    # --------------------------------------------------------------
    # Enable and reset
    # --------------------------------------------------------------
    def enable_channel(self, channel):
        self.paths[channel] = ChannelPath(self.configs[channel])
        record = self.records[channel]
        record.reset_run()
        record.sym_wait = self.configs[channel].sym_offset
        record.pending = []
        record.symbols = 0
        record.sym_count = 0
        record.sym_full = False

    def disable_channel(self, channel):
        self.paths[channel] = None

    def datapath_reset(self):
        self.bank_active = 0
        for channel in range(self.num_ch):
            self.paths[channel] = None
            self.configs[channel] = ChannelConfig()
            record = self.records[channel]
            record.reset_run()
            record.pending = []
            record.integ = 0
            record.sat = False
            record.symbols = 0
            record.sym_count = 0
            record.sym_full = False
            record.sym_ovf = False

    # --------------------------------------------------------------
    # Host writes
    # --------------------------------------------------------------
    def write(self, address, data):
        data &= MASK32
        self.settle()
        if address == REG_CTRL:
            new_dp_reset = bool(data & 1)
            if new_dp_reset and not self.dp_reset:
                self.datapath_reset()
            if self.dp_reset and not new_dp_reset:
                for record in self.records:
                    record.integ = record.word
            self.dp_reset = new_dp_reset
            self.samp_reset = bool(data & 2)
            if not self.dp_reset:
                for channel in range(self.num_ch):
                    if (self.ch_enable >> channel) & 1 and self.paths[channel] is None:
                        self.enable_channel(channel)
            return
        if address == REG_CH_ENABLE:
            mask = (1 << self.num_ch) - 1
            for channel in range(self.num_ch):
                was = (self.ch_enable >> channel) & 1
                now = (data >> channel) & 1
                if now and not was and not self.dp_reset:
                    self.enable_channel(channel)
                if was and not now:
                    self.disable_channel(channel)
            self.ch_enable = data & mask
            return
        if address == REG_STATUS:
            if data & 1:
                self.fifo_ovf = False
            if data & 2:
                self.queue_ovf = False
            for channel in range(self.num_ch):
                if (data >> (16 + channel)) & 1:
                    self.records[channel].sat = False
                if (data >> (24 + channel)) & 1:
                    self.records[channel].sym_ovf = False
            return
        if address == REG_IRQ_MASK:
            self.irq_mask = data
            return
        if address == REG_LAGS:
            self.lags = [(data >> (8 * slot)) & 0x1F for slot in range(4)]
            return
        if address == REG_PROD_CFG:
            self.scale = data & 0xF
            self.prompt_tap = (data >> 4) & 0x7
            return
        if address == REG_BANK:
            if data & 2 and not self.dp_reset:
                self.bank_active ^= 1
                for record in self.records:
                    record.first_pass = True
            return
        if address == REG_LOOP_CFG:
            self.kp = data & 0x1F
            self.ki = (data >> 8) & 0x1F
            self.loop_enable = (data >> 16) & ((1 << self.num_ch) - 1)
            return
        if address == REG_EPOCH:
            self.epoch_chips = data & 0x3FFF
            return
        if address == REG_TPULSE:
            self.tpulse = data
            return
        if address in (REG_ID, REG_BIST) or self.absent(address):
            return
        channel, offset = self.decode_channel(address)
        if channel is None:
            raise ValueError(f"write to unmodelled address 0x{address:04X}")
        if self.dp_reset:
            raise ValueError("channel register write during datapath reset is not modelled")
        config = self.configs[channel]
        record = self.records[channel]
        if offset == CH_CARR_FREQ:
            record.word = data
            record.integ = data
        elif offset == CH_CODE_STEP:
            config.code_step = data
        elif offset == CH_CODE_STEER:
            config.code_steer = data
        elif offset == CH_CFG:
            config.cfg_word = data & CH_CFG_MASK
        elif CH_E5AI_INIT <= offset <= CH_E5BQ_INIT:
            config.inits[offset - CH_E5AI_INIT] = data & INIT_MASK
        else:
            raise ValueError(f"write to read-only address 0x{address:04X}")

    def absent(self, address):
        """Register or history address of a channel that is not built."""
        if CH_BASE + CH_STRIDE * self.num_ch <= address < CH_BASE + CH_STRIDE * MAX_CH:
            return True
        return HISTORY_BASE + 0x100 * self.num_ch <= address < HISTORY_BASE + 0x100 * 16

    def decode_channel(self, address):
        if CH_BASE <= address < CH_BASE + CH_STRIDE * self.num_ch:
            return (address - CH_BASE) // CH_STRIDE, (address - CH_BASE) % CH_STRIDE
        return None, None

    # --------------------------------------------------------------
    # Host reads
    # --------------------------------------------------------------
    def status_word(self):
        word = int(self.fifo_ovf) | (int(self.queue_ovf) << 1)
        for channel, record in enumerate(self.records):
            word |= int(record.sym_full) << (8 + channel)
            word |= int(record.sat) << (16 + channel)
            word |= int(record.sym_ovf) << (24 + channel)
        return word

    def channel_status(self, channel):
        record = self.records[channel]
        return (record.count | (int(record.sat) << 8) | (int(record.sym_full) << 9)
                | (int(record.sym_ovf) << 10) | (record.hist_epoch << 11))

    def read(self, address):
        self.settle()
        simple = {
            REG_ID: ID_BASE | self.num_ch,
            REG_CTRL: int(self.dp_reset) | (int(self.samp_reset) << 1),
            REG_CH_ENABLE: self.ch_enable,
            REG_STATUS: None,
            REG_IRQ_MASK: self.irq_mask,
            REG_LAGS: sum(lag << (8 * slot) for slot, lag in enumerate(self.lags)),
            REG_PROD_CFG: self.scale | (self.prompt_tap << 4),
            REG_BANK: self.bank_active,
            REG_LOOP_CFG: self.kp | (self.ki << 8) | (self.loop_enable << 16),
            REG_EPOCH: self.epoch_chips,
            REG_TPULSE: self.tpulse,
            REG_BIST: 0,
        }
        if address == REG_STATUS:
            return self.status_word()
        if address in simple:
            return simple[address]
        if self.absent(address):
            return 0
        if self.dp_reset:
            raise ValueError("datapath read during datapath reset is not modelled")
        if HISTORY_BASE <= address < HISTORY_BASE + 0x100 * self.num_ch:
            channel = (address - HISTORY_BASE) >> 8
            entry = self.records[channel].history[address & 0xFF]
            if entry is None:
                return None
            return ((entry[0] & 0xFFFF) << 16) | (entry[1] & 0xFFFF)
        if BANK_BASE <= address < BANK_BASE + 512:
            entry = self.banks[self.bank_active ^ 1][(address - BANK_BASE) >> 1]
            if entry is None:
                return None
            return entry[address & 1] & MASK32
        channel, offset = self.decode_channel(address)
        if channel is None:
            raise ValueError(f"read of unmodelled address 0x{address:04X}")
        config = self.configs[channel]
        record = self.records[channel]
        path = self.paths[channel]
        if offset == CH_CARR_FREQ:
            return record.word
        if offset == CH_CODE_STEP:
            return config.code_step
        if offset == CH_CODE_STEER:
            return config.code_steer
        if offset == CH_CFG:
            return config.cfg_word
        if CH_E5AI_INIT <= offset <= CH_E5BQ_INIT:
            return config.inits[offset - CH_E5AI_INIT]
        if offset == CH_SYMBOLS:
            value = record.symbols
            record.sym_count = 0
            record.sym_full = False
            return value
        if offset == CH_STATUS:
            return self.channel_status(channel)
        if offset == CH_LOOP_INTEG:
            return record.integ
        if offset == CH_CARR_PHASE:
            return path.carrier_phase if path is not None else None
        raise ValueError(f"read of unmodelled address 0x{address:04X}")
