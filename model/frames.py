"""Frame generators for the testbench stimulus: BLE 1M GFSK and 802.15.4 O-QPSK."""

import numpy as np

RATE = 16e6
ADVERTISING_AA = 0x8E89BED6
ADVERTISING_CRC_INIT = 0x555555
CRC_POLY = 0x00065B

# 802.15.4 symbol zero, chip 0 first
ZB_CHIPS_ZERO = [int(c) for c in "11011001110000110101001000101110"]
ZB_SFD = 0xA7


def bits_lsb_first(value, count):
    return [(value >> k) & 1 for k in range(count)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits += bits_lsb_first(byte, 8)
    return bits


# BLE bit stream

def whitening(channel, count):
    """BLE data whitening sequence: x^7 + x^4 + 1, position 0 set, positions 1 to 6 the channel index."""
    register = [1] + [(channel >> (5 - k)) & 1 for k in range(6)]
    out = []
    for _ in range(count):
        last = register[6]
        out.append(last)
        register = [last, register[0], register[1], register[2], register[3] ^ last, register[4], register[5]]
    return out


def ble_crc(bits, init=ADVERTISING_CRC_INIT):
    """CRC-24 over the PDU bits, returned in air order (register bit 23 first)."""
    state = init
    for bit in bits:
        feedback = ((state >> 23) & 1) ^ bit
        state = (state << 1) & 0xFFFFFF
        if feedback:
            state ^= CRC_POLY
    return [(state >> (23 - k)) & 1 for k in range(24)]


def ble_header(pdu_type, length, flags=0):
    return (pdu_type & 0xF) | ((flags & 0xF) << 4) | ((length & 0xFF) << 8)


def ble_air_bits(access_address, channel, header, payload, crc_init=ADVERTISING_CRC_INIT):
    """Preamble, access address, whitened PDU and CRC, in air order."""
    aa_bits = bits_lsb_first(access_address, 32)
    preamble = [aa_bits[0] if k % 2 == 0 else 1 - aa_bits[0] for k in range(8)]
    pdu = bits_lsb_first(header, 16) + bytes_to_bits(payload)
    body = pdu + ble_crc(pdu, crc_init)
    white = whitening(channel, len(body))
    body = [bit ^ w for bit, w in zip(body, white)]
    return preamble + aa_bits + body


def gfsk(bits, samples_per_symbol=16, bt=0.5, index=0.5):
    """Complex baseband GFSK at unit amplitude, with one idle symbol at each end."""
    nrz = np.repeat(np.concatenate([[2 * bits[0] - 1], 2 * np.asarray(bits) - 1, [2 * bits[-1] - 1]]),
                    samples_per_symbol).astype(float)
    span = 3 * samples_per_symbol
    t = (np.arange(-span, span + 1)) / samples_per_symbol
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * bt)
    pulse = np.exp(-t ** 2 / (2 * sigma ** 2))
    pulse /= pulse.sum()
    frequency = np.convolve(nrz, pulse, mode="same")
    phase = np.pi * index * np.cumsum(frequency) / samples_per_symbol
    return np.exp(1j * phase)


def ble_frame(access_address=ADVERTISING_AA, channel=37, pdu_type=0, payload=b"", flags=0,
              crc_init=ADVERTISING_CRC_INIT, length=None):
    """Baseband samples and the bit stream of one BLE frame."""
    header = ble_header(pdu_type, len(payload) if length is None else length, flags)
    bits = ble_air_bits(access_address, channel, header, payload, crc_init)
    return gfsk(bits), bits


# 802.15.4 chip stream

def zb_chips(symbol):
    """32 chips of a symbol: cyclic shifts of symbol zero, odd chips inverted from 8 on."""
    base = symbol & 7
    chips = [ZB_CHIPS_ZERO[(n - 4 * base) % 32] for n in range(32)]
    if symbol >= 8:
        chips = [c ^ (n & 1) for n, c in enumerate(chips)]
    return chips


def zb_symbols(payload, length=None, preamble_symbols=8):
    """Preamble, SFD, PHR and payload as symbols, low nibble first."""
    length = len(payload) if length is None else length
    data = [ZB_SFD, length & 0x7F] + list(payload)
    symbols = [0] * preamble_symbols
    for byte in data:
        symbols += [byte & 0xF, byte >> 4]
    return symbols


def oqpsk(symbols, samples_per_chip=8):
    """Complex baseband O-QPSK with half-sine pulses, Q delayed by one chip."""
    chips = []
    for symbol in symbols:
        chips += zb_chips(symbol)
    values = 2 * np.asarray(chips, dtype=float) - 1
    pulse_length = 2 * samples_per_chip
    total = (len(chips) + 2) * samples_per_chip
    i = np.zeros(total)
    q = np.zeros(total)
    pulse = np.sin(np.pi * (np.arange(pulse_length) + 0.5) / pulse_length)
    for n, value in enumerate(values):
        start = n * samples_per_chip
        if n % 2 == 0:
            i[start:start + pulse_length] += value * pulse
        else:
            q[start:start + pulse_length] += value * pulse
    return i + 1j * q


def zb_frame(payload=b"", length=None, preamble_symbols=8):
    symbols = zb_symbols(payload, length, preamble_symbols)
    return oqpsk(symbols), symbols


def zb_fcs(payload):
    """802.15.4 FCS (CRC-16, x^16 + x^12 + x^5 + 1, reflected), low byte first."""
    crc = 0
    for byte in payload:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return bytes([crc & 0xFF, crc >> 8])


# Scene

class Scene:
    """Frames placed in time and frequency over noise, quantized to 10-bit I/Q."""

    def __init__(self, length, noise=8.0, seed=1):
        self.length = length
        self.rng = np.random.default_rng(seed)
        self.signal = np.zeros(length, dtype=complex)
        self.noise = noise

    def add(self, baseband, start, frequency, amplitude, offset=0.0):
        """Place a frame at start (ADC samples), centred at frequency + offset (Hz)."""
        stop = min(self.length, start + len(baseband))
        n = np.arange(start, stop)
        carrier = np.exp(1j * (2 * np.pi * (frequency + offset) * n / RATE + self.rng.uniform(0, 2 * np.pi)))
        self.signal[start:stop] += amplitude * baseband[:stop - start] * carrier
        return stop

    def quantize(self):
        noise = self.noise * (self.rng.standard_normal(self.length) + 1j * self.rng.standard_normal(self.length))
        total = self.signal + noise / np.sqrt(2)
        i = np.clip(np.round(total.real), -512, 511).astype(np.int64)
        q = np.clip(np.round(total.imag), -512, 511).astype(np.int64)
        return i, q
