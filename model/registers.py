# ============================================================================
# registers.py : register map, reset values and field decoding
# ============================================================================

CONTROL = 0x00
ACQUISITION = 0x01
GAIN = 0x02
GAIN_WINDOW = 0x03
FREQUENCY = 0x04
TRACKING = 0x05
SCALING = 0x06
DETECTION = 0x07
SFD = 0x08
SFD_PATTERN = 0x09
STS = 0x0A
STS_MINIMUM = 0x0B
SCRAMBLER = 0x0C
PSDU_LIMIT = 0x0D
ADC_PHASE = 0x0E
CODE0 = 0x10
STS_KEY0 = 0x18
STS_COUNTER0 = 0x1C
TIMEBASE = 0x40

RESET_VALUES = {
    CONTROL:     0x00000003,
    ACQUISITION: 0x04040010,
    GAIN:        0x00010220,
    GAIN_WINDOW: 0x3C001900,
    FREQUENCY:   0x00000000,
    TRACKING:    0x00000001,
    SCALING:     0x00000303,
    DETECTION:   0x00202030,
    SFD:         0x00400008,
    SFD_PATTERN: 0x00000000,
    STS:         0x00044004,
    STS_MINIMUM: 0x00000100,
    SCRAMBLER:   0x00007FFF,
    PSDU_LIMIT:  0x000003FF,
}


def reset_registers():
    values = {address: 0 for address in range(0x40)}
    values.update(RESET_VALUES)
    return values


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Config:
    """Working configuration of one reception, decoded into fields."""

    def __init__(self, values):
        self.values = dict(values)
        v = self.values

        control = v[CONTROL]
        self.automatic_gain = bool(control & 1)
        self.sts_present = bool(control & 2)
        self.carrier_tracking = bool(control & 4)
        self.timing_tracking = bool(control & 8)
        self.whole_cir = bool(control & 16)

        self.symbols = max(1, min(1024, v[ACQUISITION] & 0x7FF))
        self.settling = (v[ACQUISITION] >> 16) & 0xFF
        self.attempts = max(1, (v[ACQUISITION] >> 24) & 0xFF)

        self.manual_gain = v[GAIN] & 0x3F
        self.step_down = (v[GAIN] >> 8) & 0xFF
        self.step_up = (v[GAIN] >> 16) & 0xFF

        # Each field holds its bound divided by four
        self.energy_low = 4 * (v[GAIN_WINDOW] & 0xFFFF)
        self.energy_high = 4 * ((v[GAIN_WINDOW] >> 16) & 0xFFFF)

        self.frequency = signed(v[FREQUENCY], 16)
        self.loop_step = v[TRACKING] & 0xF

        self.cir_shift = v[SCALING] & 7
        self.sts_shift = (v[SCALING] >> 8) & 7
        self.demodulator_shift = (v[SCALING] >> 16) & 0xF

        self.detection_multiplier = v[DETECTION] & 0xFF
        self.first_path_multiplier = (v[DETECTION] >> 8) & 0xFF
        self.detection_floor = (v[DETECTION] >> 16) & 0xFFFF

        # A length field of 0 stands for 16 chips
        self.sfd_length = (v[SFD] & 0xF) or 16
        self.sfd_timeout = (v[SFD] >> 16) & 0xFF
        self.sfd_pattern = [chip_from_bits(v[SFD_PATTERN] >> (2 * i))
                            for i in range(self.sfd_length)]

        self.sts_blocks = v[STS] & 0x3F
        self.sts_ratio = (v[STS] >> 8) & 0xFF
        self.lag_tolerance = (v[STS] >> 16) & 0xFF
        self.sts_minimum = v[STS_MINIMUM] & 0x1FFFF

        self.scrambler_seed = v[SCRAMBLER] & 0x7FFF
        self.psdu_limit = v[PSDU_LIMIT] & 0x3FF

        self.code = [chip_from_bits(v[CODE0 + j // 16] >> (2 * (j % 16)))
                     for j in range(127)]
        self.sts_key = sum(v[STS_KEY0 + i] << (32 * i) for i in range(4))
        self.sts_counter = sum(v[STS_COUNTER0 + i] << (32 * i) for i in range(4))


def chip_from_bits(bits):
    return {0: 0, 1: 1, 2: 0, 3: -1}[bits & 3]
