"""Register file: addresses, reset values, write masks and fields."""

ID = 0x00
CTRL = 0x01
STATUS = 0x02
RELEASE = 0x03
NCO0_LO = 0x04
NCO0_HI = 0x05
NCO1_LO = 0x06
NCO1_HI = 0x07
BLE_AA_LO = 0x08
BLE_AA_HI = 0x09
BLE_THRESH = 0x0A
BLE_CHAN = 0x0B
BLE_MAXLEN = 0x0C
BLE_TYPEMASK = 0x0D
ZB_LOCK = 0x0E
ZB_LEN = 0x0F
COMMITS = 0x10
FAILS = 0x11
FRAME_SKIP = 0x12
BLE_HEADER = 0x13
ZB_PHR = 0x14

# address: (reset, writable bits)
STORED = {
    CTRL: (0x0003, 0x001F),
    NCO0_LO: (0x0000, 0xFFFF),
    NCO0_HI: (0x0000, 0x00FF),
    NCO1_LO: (0x0000, 0xFFFF),
    NCO1_HI: (0x0000, 0x00FF),
    BLE_AA_LO: (0xBED6, 0xFFFF),
    BLE_AA_HI: (0x8E89, 0xFFFF),
    BLE_THRESH: (0x1C88, 0xFFFF),
    BLE_CHAN: (0x0025, 0x003F),
    BLE_MAXLEN: (0x0025, 0x00FF),
    BLE_TYPEMASK: (0x007F, 0xFFFF),
    ZB_LOCK: (0x03E8, 0x3FFF),
    ZB_LEN: (0x7F05, 0x7F7F),
}
IDENTIFIER = 0x4C46


class Registers:
    """Stored registers and the fields that the units read."""

    def __init__(self):
        self.values = {address: reset for address, (reset, _) in STORED.items()}
        self.commits = [0, 0]
        self.fails = [0, 0]
        self.status = 0
        self.frame_skip = 0
        self.ble_header = 0
        self.zb_phr = 0

    def write(self, address, data):
        """Store a write; return the side effects that the listener acts on."""
        effects = []
        if address in STORED:
            mask = STORED[address][1]
            old = self.values[address]
            self.values[address] = data & mask
            if address == CTRL:
                for chain in (0, 1):
                    was = (old >> chain) & 1
                    now = (data >> chain) & 1
                    if was and not now:
                        effects.append(("disable", chain))
                    if now and not was:
                        effects.append(("enable", chain))
            if address == NCO0_HI:
                effects.append(("load", 0, self.increment(0)))
            if address == NCO1_HI:
                effects.append(("load", 1, self.increment(1)))
        if address == RELEASE and data & 1:
            effects.append(("release",))
        return effects

    def read(self, address):
        if address == ID:
            return IDENTIFIER
        if address == STATUS:
            return self.status
        if address == COMMITS:
            return self.commits[0] | (self.commits[1] << 8)
        if address == FAILS:
            return self.fails[0] | (self.fails[1] << 8)
        if address == FRAME_SKIP:
            return self.frame_skip
        if address == BLE_HEADER:
            return self.ble_header
        if address == ZB_PHR:
            return self.zb_phr
        if address in STORED:
            return self.values[address]
        return 0

    def increment(self, chain):
        low = self.values[NCO0_LO if chain == 0 else NCO1_LO]
        high = self.values[NCO0_HI if chain == 0 else NCO1_HI]
        return (high << 16) | low

    def enabled(self, chain):
        return (self.values[CTRL] >> chain) & 1 == 1

    @property
    def stream_en(self):
        return (self.values[CTRL] >> 2) & 1 == 1

    @property
    def stream_sel(self):
        return (self.values[CTRL] >> 3) & 1

    @property
    def tie_zb(self):
        return (self.values[CTRL] >> 4) & 1 == 1

    @property
    def ble_aa(self):
        return (self.values[BLE_AA_HI] << 16) | self.values[BLE_AA_LO]

    @property
    def ble_sync_thr(self):
        return self.values[BLE_THRESH] & 0xFF

    @property
    def ble_pre_thr(self):
        return self.values[BLE_THRESH] >> 8

    @property
    def ble_chan(self):
        return self.values[BLE_CHAN]

    @property
    def ble_maxlen(self):
        return self.values[BLE_MAXLEN]

    @property
    def ble_typemask(self):
        return self.values[BLE_TYPEMASK]

    @property
    def zb_lock_thr(self):
        return self.values[ZB_LOCK]

    @property
    def zb_len_min(self):
        return self.values[ZB_LEN] & 0x7F

    @property
    def zb_len_max(self):
        return self.values[ZB_LEN] >> 8
