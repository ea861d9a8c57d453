# ------------------------------------------------------------------
# signal_gen.py   E5 AltBOC test signal generator
# ------------------------------------------------------------------
"""Complex baseband E5 samples of several satellites plus noise.

Each satellite transmits the constant-envelope AltBOC composite of the
Galileo OS SIS ICD with its own primary codes, cut to the programmed epoch
length (EPOCH_CHIPS chips, generators restarted every epoch exactly as the
chip's replica does).  The E5a-I and E5b-I components carry data symbols
and the ICD secondary codes (E5a-I CS20 842E9, E5b-I CS4 E, most
significant bit first).  The pilot components carry fixed pseudo-random
100-bit patterns, which stand in for the ICD pilot secondary codes.

Time is counted in samples at 61.38 Msps.  A satellite's code delay is the
number of samples by which its epoch 0 starts after sample 0, so a channel
whose replica starts at sample 0 sees the correlation peak on tap
delay/SPACING.  Data symbol s of a data component covers epochs
[data_epoch + s*L, data_epoch + (s+1)*L) of the satellite, with L the
secondary code length; epochs before data_epoch carry symbol 0 (bit 0).

A satellite built with only=<component> transmits that component alone on
its sideband subcarrier, in the same eight-phase form as the single
component replica.  With truncated codes the other three components leak
into a single-component correlation far more than with full-length codes,
and this mode keeps them out where a case needs a clean discriminator.
"""

import math

import numpy as np

from .altboc import TABLE
from .veneer_model import COMPONENTS, primary_code

SAMPLE_RATE = 61.38e6
CHIP_RATE = 10.23e6
CARRIER_E5 = 1191.795e6

E5AI_SECONDARY = [int(bit) for bit in f"{0x842E9:020b}"]
E5BI_SECONDARY = [int(bit) for bit in f"{0xE:04b}"]


def pilot_pattern(seed):
    rng = np.random.default_rng(seed)
    return list(rng.integers(0, 2, 100))


def frequency_word(doppler_hz):
    """Carrier NCO word (32-bit two's complement) for a Doppler in Hz."""
    return int(round(doppler_hz / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF


class Satellite:
    def __init__(self, inits, delay=0.0, doppler=0.0, phase=0.0, amplitude=1.0,
                 e5a_data=(), e5b_data=(), e5a_data_epoch=0, e5b_data_epoch=0,
                 pilot_seed=1, only=None):
        self.inits = dict(inits)
        self.delay = delay
        self.doppler = doppler
        self.phase = phase
        self.amplitude = amplitude
        self.e5a_data = list(e5a_data)
        self.e5b_data = list(e5b_data)
        self.e5a_data_epoch = e5a_data_epoch
        self.e5b_data_epoch = e5b_data_epoch
        self.e5aq_pattern = pilot_pattern(pilot_seed)
        self.e5bq_pattern = pilot_pattern(pilot_seed + 1000)
        self.only = only

    def data_bits(self, epochs, data, start, length):
        symbol = np.floor_divide(epochs - start, length)
        table = np.array(list(data) + [0], dtype=np.int64)
        index = np.where((symbol >= 0) & (symbol < len(data)), symbol, len(data))
        return table[index]

    def baseband(self, count, epoch_chips):
        """Complex samples of this satellite alone, before quantisation."""
        n = np.arange(count, dtype=np.float64)
        rate = CHIP_RATE / SAMPLE_RATE * (1.0 + self.doppler / CARRIER_E5)
        position = (n - self.delay) * rate
        whole = np.floor(position).astype(np.int64)
        fraction = position - whole
        epochs = np.floor_divide(whole, epoch_chips)
        chips = whole - epochs * epoch_chips
        segments = (4 * (chips & 1) + np.floor(12 * fraction).astype(np.int64)) % 8

        codes = {name: np.array(primary_code(name, self.inits[name], epoch_chips))
                 for name in COMPONENTS}
        e5ai = codes["E5AI"][chips] ^ np.array(E5AI_SECONDARY)[epochs % 20]
        e5ai ^= self.data_bits(epochs, self.e5a_data, self.e5a_data_epoch, 20)
        e5aq = codes["E5AQ"][chips] ^ np.array(self.e5aq_pattern)[epochs % 100]
        e5bi = codes["E5BI"][chips] ^ np.array(E5BI_SECONDARY)[epochs % 4]
        e5bi ^= self.data_bits(epochs, self.e5b_data, self.e5b_data_epoch, 4)
        e5bq = codes["E5BQ"][chips] ^ np.array(self.e5bq_pattern)[epochs % 100]

        if self.only is None:
            code_index = (e5ai << 3) | (e5aq << 2) | (e5bi << 1) | e5bq
            phases = np.array(TABLE)[code_index, segments]
        else:
            bits = (e5ai, e5aq, e5bi, e5bq)[COMPONENTS.index(self.only)]
            sideband = -1 if self.only.startswith("E5A") else 1
            quadrature = 2 if self.only.endswith("Q") else 0
            phases = (sideband * segments + quadrature + 4 * bits) % 8
        carrier = 2 * math.pi * self.doppler * n / SAMPLE_RATE + self.phase
        return self.amplitude * np.exp(1j * (phases * math.pi / 4 + carrier))


def generate(satellites, count, epoch_chips, noise_sigma, seed):
    """Quantised samples as bytes {I[3:0], Q[3:0]}."""
    rng = np.random.default_rng(seed)
    total = np.zeros(count, dtype=np.complex128)
    for satellite in satellites:
        total += satellite.baseband(count, epoch_chips)
    total += noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    i = np.clip(np.floor(total.real + 0.5), -8, 7).astype(np.int64)
    q = np.clip(np.floor(total.imag + 0.5), -8, 7).astype(np.int64)
    return [int(((a & 0xF) << 4) | (b & 0xF)) for a, b in zip(i, q)]
