import math

SAMPLE_RATE_HZ = 125e6
FRAME = 32
CHANNELS = 16
LANES = 4
TILES = 4
TRACE_DEPTH = 256

# Fault switches for the model checks, all off in normal use
FAULT_NAMES = ("q-sign", "master-phase", "no-group-delay",
               "lane-skew", "no-clamp", "no-restart", "no-advance", "low-complement",
               "trace-frame-number")
faults = set()


# FIXED-POINT HELPERS

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def signed_field(word, low, bits):
    return wrap(word >> low, bits)


# SINE TABLE AND MIXER

def sine_table(depth=256):
    if depth & (depth - 1) or not 128 <= depth <= 512:
        raise ValueError("sine depth must be a power of two from 128 to 512")
    return [round_half_away(2047 * math.sin(2 * math.pi * (k + 0.5) / (4 * depth)))
            for k in range(depth)]


def sine_cosine(theta, table):
    depth = len(table)
    index_bits = depth.bit_length() - 1
    quadrant = (theta >> 22) & 3
    k = (theta >> (22 - index_bits)) & (depth - 1)
    direct = table[k]
    mirror = table[depth - 1 - k]
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return mirror, -direct
    if quadrant == 2:
        return -direct, -mirror
    return -mirror, direct


def mix(x, sine, cosine):
    i = (x * cosine + 128) >> 8
    product = x * sine
    if "q-sign" in faults:
        product = -product
    q = (-product + 128) >> 8
    return i, q


# CIC DECIMATOR

class Cic:
    def __init__(self):
        self.integrators = [0, 0, 0]
        self.combs = [0, 0, 0]

    def integrate(self, x):
        a1 = wrap(self.integrators[0] + x, 31)
        a2 = wrap(self.integrators[1] + a1, 31)
        a3 = wrap(self.integrators[2] + a2, 31)
        self.integrators = [a1, a2, a3]

    def decimate(self):
        value = self.integrators[2]
        for stage in range(3):
            previous = self.combs[stage]
            self.combs[stage] = value
            value = wrap(value - previous, 31)
        return value >> 13


# TILE LOOP

def tile_loop_update(integrator, error, kp, ki):
    integrator = clamp(integrator + ki * error, -(1 << 38), (1 << 38) - 1)
    frequency = sat((integrator + kp * error) >> 15, 24)
    return integrator, frequency


def offset_phase(phase, frequency, bits):
    return unsigned(phase + (frequency >> 1), bits) >> 8


class Lane:
    def __init__(self):
        self.phase = 0                  # P, 32 bits unsigned
        self.frequency = 0              # F, 24 bits signed
        self.integrator = 0             # G, 40 bits signed
        self.staged = None
        self.cic_i = Cic()
        self.cic_q = Cic()
        self.offset_next = 0            # R of the next frame, taken at sample 16
        self.offset_now = 0             # R of the frame being filtered
        self.phase_last = 0             # P at the frame's last sample, for the no-group-delay fault

    def sample(self, x, master_phase, table, position):
        if position == 16:
            self.offset_next = offset_phase(self.phase, self.frequency, 32)
        if position == FRAME - 1:
            self.phase_last = self.phase

        theta = unsigned(master_phase + unsigned(self.phase, 24), 24)
        sine, cosine = sine_cosine(theta, table)
        i, q = mix(x, sine, cosine)
        self.cic_i.integrate(i)
        self.cic_q.integrate(q)

        self.phase = unsigned(self.phase + self.frequency, 32)

    def frame_result(self):
        offset = self.offset_now
        if "no-group-delay" in faults:
            offset = self.phase_last >> 8
        result = (self.cic_i.decimate(), self.cic_q.decimate(), offset)
        self.offset_now = self.offset_next
        return result

    def stage(self, error, kp, ki):
        self.staged = tile_loop_update(self.integrator, error, kp, ki)

    def commit(self, hold):
        if self.staged is not None and not hold:
            self.integrator, self.frequency = self.staged
        self.staged = None


# ACTUATOR

CORDIC_ANGLES = [round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
                 for i in range(16)]


def cordic_phase(i, q):
    if i < 0:
        x, y, z = -i, -q, 0x8000
    else:
        x, y, z = i, q, 0
    for step in range(16):
        if y >= 0:
            x, y = wrap(x + (y >> step), 20), wrap(y - (x >> step), 20)
            z = unsigned(z + CORDIC_ANGLES[step], 16)
        else:
            x, y = wrap(x - (y >> step), 20), wrap(y + (x >> step), 20)
            z = unsigned(z - CORDIC_ANGLES[step], 16)
    return z


def unwrap(previous_unwrapped, previous_offset, phase_sum, offset):
    if "no-advance" in faults:
        return unsigned(previous_unwrapped + wrap(phase_sum - previous_unwrapped, 16), 32)
    advance = wrap(offset - previous_offset, 24)
    change = wrap(phase_sum - previous_unwrapped - advance, 16)
    return unsigned(previous_unwrapped + change + advance, 32)


def start_from_reference(reference_unwrapped, phase_sum):
    return unsigned(reference_unwrapped + wrap(phase_sum - reference_unwrapped, 16), 32)


def setpoint_error(setpoint, relative):
    return sat(wrap(setpoint - relative, 32), 24)


FULL_SCALE = 0x8000


def command_range(limit):
    low = -min(limit, 0x8000)
    if "low-complement" in faults and limit < 0x8000:
        low = -limit - 1
    return low, min(limit, 0x7FFF)


def integrator_range(limit):
    low, high = command_range(limit)
    return low << 15, (high << 15) + (1 << 15) - 1


def actuator_update(integrator, error, kp, ki, limit=FULL_SCALE):
    integrator = integrator + ki * error
    if "no-clamp" in faults:
        integrator = wrap(integrator, 40)
    else:
        integrator = clamp(integrator, *integrator_range(limit))
    command = clamp((integrator + kp * error) >> 15, *command_range(limit))
    return integrator, command


class Record:
    def __init__(self):
        self.valid = False
        self.offset = 0                 # R_prev, 24 bits
        self.unwrapped = 0              # U, 32 bits unsigned, with U[15:0] = s
        self.integrator = 0             # H, 40 bits signed
        self.command = 0


def issue_order(reference):
    return [reference] + [c for c in range(CHANNELS) if c != reference]


class Actuator:
    def __init__(self):
        self.records = [Record() for _ in range(CHANNELS)]

    def record_valid(self):
        return sum(1 << c for c in range(CHANNELS) if self.records[c].valid)

    def frame(self, results, settings):
        """Run one actuator frame. Returns commands in port order, rel and U per channel."""
        commands = []
        relative = [0] * CHANNELS
        unwrapped = [0] * CHANNELS
        reference_unwrapped = 0
        for c in issue_order(settings.reference):
            record = self.records[c]
            i, q, offset = results[c]
            phase_sum = unsigned(cordic_phase(i, q) + offset, 16)

            # A restarted reference keeps its unwrap and clears only H
            restart = (settings.restart >> c) & 1 and "no-restart" not in faults
            if record.valid and (c == settings.reference or not restart):
                u = unwrap(record.unwrapped, record.offset, phase_sum, offset)
            elif c == settings.reference:
                u = unsigned(wrap(phase_sum, 16), 32)
            else:
                u = start_from_reference(reference_unwrapped, phase_sum)
            integrator = record.integrator if record.valid and not restart else 0

            if c == settings.reference:
                reference_unwrapped = u
            rel = unsigned(u - reference_unwrapped, 32)
            error = setpoint_error(settings.setpoints[c], rel)

            # A hold frame keeps the last command sent, and after a restart H stays at zero
            if settings.hold:
                command = record.command
            else:
                integrator, command = actuator_update(integrator, error, settings.kp, settings.ki,
                                                      settings.cmd_limit)
                commands.append((c, unsigned(command, 16)))

            record.valid = True
            record.offset = offset
            record.unwrapped = u
            record.integrator = integrator
            record.command = command
            relative[c] = rel
            unwrapped[c] = u
        return commands, relative, unwrapped


# TRACE

class Trace:
    def __init__(self):
        self.words = [[0] * CHANNELS for _ in range(TRACE_DEPTH)]
        self.count = 0                  # frames written
        self.last = 0
        self.written = False

    # Frames issued while frozen take no address
    def write(self, number, relative):
        address = (number if "trace-frame-number" in faults else self.count) % TRACE_DEPTH
        self.words[address] = [unsigned(rel, 16) for rel in relative]
        self.count += 1
        self.last = address
        self.written = True

    def read(self, address, word):
        channels = self.words[address]
        return channels[2 * word] | (channels[2 * word + 1] << 16)


# CONFIGURATION

STATUS = 0x000
CTRL = 0x004
MASTER_FREQ = 0x008
TILE_GAIN = 0x00C
ACT_GAIN = 0x010
RESTART = 0x014
TRACE_STATUS = 0x018
RECORD_VALID = 0x01C
CMD_LIMIT = 0x020
SETPOINT0 = 0x040
TRACE_BASE = 0x2000


class FrameSettings:
    def __init__(self, config):
        self.reference = (config.ctrl >> 4) & 0xF
        self.hold = config.ctrl & 1
        self.freeze = (config.ctrl >> 1) & 1
        self.setpoints = [wrap(s, 16) for s in config.setpoints]
        self.kp = signed_field(config.act_gain, 0, 16)
        self.ki = signed_field(config.act_gain, 16, 16)
        self.restart = config.restart
        self.cmd_limit = config.cmd_limit


class Config:
    def __init__(self):
        self.ctrl = 0
        self.master_freq = 0
        self.tile_gain = 0
        self.act_gain = 0
        self.restart = 0
        self.setpoints = [0] * CHANNELS
        self.cmd_limit = FULL_SCALE

    def write(self, address, data):
        address &= 0x3FFC
        if address == CTRL:
            self.ctrl = data & 0xF3
        elif address == MASTER_FREQ:
            self.master_freq = data & 0xFFFFFF
        elif address == TILE_GAIN:
            self.tile_gain = data & 0xFFFFFFFF
        elif address == ACT_GAIN:
            self.act_gain = data & 0xFFFFFFFF
        elif address == RESTART:
            self.restart |= data & 0xFFFF
        elif address == CMD_LIMIT:
            self.cmd_limit = data & 0xFFFF
        elif SETPOINT0 <= address < SETPOINT0 + 4 * CHANNELS:
            self.setpoints[(address - SETPOINT0) // 4] = data & 0xFFFF

    def hold(self):
        return self.ctrl & 1

    def take_frame_settings(self):
        settings = FrameSettings(self)
        self.restart = 0
        return settings


# TOP

class Frame:
    def __init__(self, number, settings, results, commands, relative, unwrapped):
        self.number = number
        self.hold = settings.hold
        self.freeze = settings.freeze
        self.reference = settings.reference
        self.cmd_limit = settings.cmd_limit
        self.results = results          # per channel (yI, yQ, R)
        self.commands = commands        # (channel, cmd_data) in port order
        self.relative = relative
        self.unwrapped = unwrapped


class PhaseMeterArray:
    def __init__(self, sine_depth=256):
        self.table = sine_table(sine_depth)
        self.config = Config()
        self.lanes = [Lane() for _ in range(CHANNELS)]
        self.actuator = Actuator()
        self.trace = Trace()
        self.master_phase = 0           # M[n]
        self.master_previous = 0        # M[n-1], used by the lane-skew fault only
        self.master_word = 0            # W of the current frame
        self.count = 0                  # valid samples so far
        self.master_offset_next = 0     # master phase at the group delay, for the master-phase fault
        self.master_offset_now = 0
        self.frames = []

    def write(self, address, data):
        self.config.write(address, data)

    def read(self, address):
        address &= 0x3FFC
        config = self.config
        registers = {
            STATUS: 1,
            CTRL: config.ctrl,
            MASTER_FREQ: config.master_freq,
            TILE_GAIN: config.tile_gain,
            ACT_GAIN: config.act_gain,
            RESTART: config.restart,
            TRACE_STATUS: self.trace_status(),
            RECORD_VALID: self.actuator.record_valid(),
            CMD_LIMIT: config.cmd_limit,
        }
        if address in registers:
            return registers[address]
        if SETPOINT0 <= address < SETPOINT0 + 4 * CHANNELS:
            return config.setpoints[(address - SETPOINT0) // 4]
        if address >= TRACE_BASE:
            offset = address - TRACE_BASE
            return self.trace.read(offset // 32, (offset % 32) // 4)
        return 0

    def trace_status(self):
        # Between samples every issued frame has had its trace write, so FROZEN follows CTRL.FREEZE
        frozen = (self.config.ctrl >> 1) & 1
        return self.trace.last | (int(self.trace.written) << 8) | (frozen << 9)

    def step(self, samples):
        """Present one valid sample of all channels. Returns the Frame it completes, or None."""
        n = self.count
        position = n % FRAME

        # Staged loop update lands on sample 24 of the next frame
        if position == 24:
            hold = self.config.hold()
            for lane in self.lanes:
                lane.commit(hold)

        for c, lane in enumerate(self.lanes):
            master = self.master_phase
            if "lane-skew" in faults and c % LANES == LANES - 1:
                master = self.master_previous
            lane.sample(samples[c], master, self.table, position)

        if position == 16:
            self.master_offset_next = offset_phase(self.master_phase, self.master_word, 24)
        self.master_previous = self.master_phase
        self.master_phase = unsigned(self.master_phase + self.master_word, 24)
        self.count = n + 1
        if position != FRAME - 1:
            return None
        return self.end_frame(n // FRAME)

    def end_frame(self, number):
        config = self.config
        results = [lane.frame_result() for lane in self.lanes]

        # Gains and master word taken with the last sample
        kp = signed_field(config.tile_gain, 0, 16)
        ki = signed_field(config.tile_gain, 16, 16)
        for lane, (i, q, offset) in zip(self.lanes, results):
            lane.stage(q, kp, ki)
        self.master_word = config.master_freq

        if "master-phase" in faults:
            results = [(i, q, unsigned(offset + self.master_offset_now, 24))
                       for i, q, offset in results]
        self.master_offset_now = self.master_offset_next

        settings = config.take_frame_settings()
        commands, relative, unwrapped = self.actuator.frame(results, settings)
        if not settings.freeze:
            self.trace.write(number, relative)

        frame = Frame(number, settings, results, commands, relative, unwrapped)
        self.frames.append(frame)
        return frame


# CASE DRIVER

AHB_WRITE = 1
PAUSE = 2


def run(samples, events=(), sine_depth=256, model=None):
    """Run a sample list with (n, kind, address, data) events; returns the model."""
    model = model or PhaseMeterArray(sine_depth)
    pending = sorted(events, key=lambda event: event[0])
    index = 0
    for n, sample in enumerate(samples):
        while index < len(pending) and pending[index][0] <= n:
            _, kind, address, data = pending[index]
            if kind == AHB_WRITE:
                model.write(address, data)
            index += 1
        model.step(sample)
    return model
