from model import frames


def test_whitening_sequence():
    """Whitening against the LFSR definition, not against published figures.

    The sequences printed in the BLE Core Specification could not be typed in
    from memory with certainty. The generator is therefore checked for what
    the definition implies: x^7 + x^4 + 1 is primitive, so every seed gives a
    period of exactly 127, the 37 usable seeds give 37 different shifts of one
    sequence, and the first bits for channel 37 are stepped by hand below.
    """
    for channel in range(40):
        sequence = frames.whitening(channel, 254 + 7)
        assert sequence[:127] == sequence[127:254]
        assert all(sequence[:127] != sequence[period:period + 127] for period in range(1, 127))
        assert sum(sequence[:127]) == 64

    reference = frames.whitening(1, 127)
    doubled = reference + reference
    shifts = set()
    for channel in range(37):
        sequence = frames.whitening(channel, 127)
        shift = next(k for k in range(127) if doubled[k:k + 127] == sequence)
        shifts.add(shift)
    assert len(shifts) == 37

    # channel 37: register 1,1,0,0,1,0,1 (positions 0 to 6), output is position 6
    assert frames.whitening(37, 8) == [1, 0, 1, 1, 0, 0, 0, 1]


def test_advertising_header_is_garbled_without_dewhitening():
    header = frames.bits_lsb_first(frames.ble_header(0, 37), 16)
    white = frames.whitening(37, 16)
    seen = [bit ^ w for bit, w in zip(header, white)]
    assert sum(bit << k for k, bit in enumerate(seen[:4])) == 0xD
    assert sum(bit << k for k, bit in enumerate(seen[8:])) == 247


def test_air_bits_round_trip():
    payload = bytes(range(9))
    bits = frames.ble_air_bits(frames.ADVERTISING_AA, 38, frames.ble_header(2, 9), payload)
    assert len(bits) == 8 + 32 + 16 + 72 + 24
    body = bits[40:]
    clear = [bit ^ w for bit, w in zip(body, frames.whitening(38, len(body)))]
    assert clear[:16] == frames.bits_lsb_first(frames.ble_header(2, 9), 16)
    assert clear[16:88] == frames.bytes_to_bits(payload)
    assert clear[88:] == frames.ble_crc(clear[:88])
    assert bits[7] != bits[8]
