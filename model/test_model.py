#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pma_model as model
from pma_model import AHB_WRITE, CHANNELS, FRAME, SAMPLE_RATE_HZ
from stimulus import (ACT_KI, ACT_KP, BEYOND_HZ, EDGE_HZ, TILE_KI, TILE_KP, Beat, gain_word,
                      measured_relative, offset_advances, simulate, true_phase, true_relative,
                      worst_unwrap_error)

HALF_TURN_MASTER = 0x340000
TURN = 65536


def write(n, address, data):
    return (n, AHB_WRITE, address, data)


def setup(master_word, act_gain=gain_word(ACT_KP, ACT_KI), reference=0, restart_frame=4):
    events = [write(0, model.MASTER_FREQ, master_word),
              write(0, model.TILE_GAIN, gain_word(TILE_KP, TILE_KI)),
              write(0, model.ACT_GAIN, act_gain),
              write(0, model.CTRL, reference << 4)]
    if restart_frame is not None:
        events.append(write(FRAME * restart_frame, model.RESTART, 0xFFFF))
    return events


def worst_relative_error(chip, beats, first, anchor, master_word, reference=0):
    worst = 0.0
    for frame in chip.frames[first:]:
        for c in range(CHANNELS):
            truth = true_relative(beats, frame.number, anchor, reference, c, master_word)
            worst = max(worst, abs(measured_relative(frame, c) - truth))
    return worst


# CHECKS

STEP_TOLERANCE = 40


def check_phase_sign():
    master_word = HALF_TURN_MASTER
    step_sample = FRAME * 50 + 7
    beats = [Beat(1400 + 40 * c, 60e3, phase=0.061 * c) for c in range(CHANNELS)]
    beats[6].steps = [(step_sample, 0.05)]
    events = setup(master_word) + [write(FRAME * 40, model.CTRL, 1)]
    chip, _ = simulate(beats, 60, events, master_word, seed=11)

    before, after = chip.frames[48], chip.frames[58]
    moved = model.wrap(after.relative[6] - before.relative[6], 32)
    expected = round(TURN * (true_relative(beats, 58, 4, 0, 6, master_word)
                             - true_relative(beats, 48, 4, 0, 6, master_word)))
    others = max(abs(model.wrap(after.relative[c] - before.relative[c], 32))
                 for c in range(CHANNELS) if c != 6)
    ok = abs(moved - expected) <= STEP_TOLERANCE and others <= STEP_TOLERANCE
    return ok, (f"step of +0.05 turn moved rel by {moved} LSB (expected {expected} "
                f"+-{STEP_TOLERANCE}), others by at most {others}")


def check_master_half_turn():
    master_word = HALF_TURN_MASTER
    beats = [Beat(1300 + 45 * c, 100.0 if c % 2 else -100.0, phase=0.173 * c, noise=1)
             for c in range(CHANNELS)]
    chip, _ = simulate(beats, 200, setup(master_word), master_word, seed=12)
    worst = worst_relative_error(chip, beats, 4, 4, master_word)
    return worst < 1.0, f"frames 4-199 at +-100 Hz, worst error {worst:.4f} turn (limit 1)"


def check_beat_half_turn():
    # The beats sit at f_s/64 from frame 0, beyond the tile loop's pull-in, so no lane tracks
    # them and the CORDIC phase itself steps by exactly half a turn per frame. The unwrap then
    # follows whichever direction the noise and the lane loop's dither pick in each channel.
    # This check fails with the unwrap as specified and is kept as a known miss.
    master_word = HALF_TURN_MASTER
    beats = [Beat(1600, 1.953125e6, phase=0.05 * c + 0.013, noise=2) for c in range(CHANNELS)]
    chip, _ = simulate(beats, 150, setup(master_word), master_word, seed=13)
    worst = worst_relative_error(chip, beats, 4, 4, master_word)
    return worst < 1.0, f"frames 4-149 at 1.953125 MHz with +-2 LSB noise, worst error {worst:.4f} turn (limit 1)"


ACQUISITION_BOUND = 0.01


def check_acquisition():
    master_word = HALF_TURN_MASTER
    beats = [Beat(2000, 150e3, phase=0.2) for c in range(CHANNELS)]
    beats[5] = Beat(300, 150e3, phase=0.2)
    chip, _ = simulate(beats, 100, setup(master_word), master_word, seed=14)

    strong = chip.frames[-1].results[0]
    weak = chip.frames[-1].results[5]
    worst = max(abs(measured_relative(frame, 5)) for frame in chip.frames[4:])
    return worst <= ACQUISITION_BOUND, (
        f"in-phase beats of 2000 and 300 LSB, worst rel {worst:.4f} turn "
        f"(bound {ACQUISITION_BOUND}), final Q/I strong {strong[1]}/{strong[0]}, weak {weak[1]}/{weak[0]}")


def check_identical():
    master_word = HALF_TURN_MASTER
    beats = [Beat(1700, -80e3, phase=0.3, noise=3)] * CHANNELS
    events = setup(master_word) + [write(FRAME * 30 + 5, model.CTRL, 1),
                                   write(FRAME * 37 + 29, model.CTRL, 0)]
    chip, samples = simulate(beats, 60, events, master_word, seed=15)

    mismatches = sum(len(set(sample)) != 1 for sample in samples)
    for frame in chip.frames:
        same_results = len(set(frame.results)) == 1
        zero_relative = not any(frame.relative)
        same_commands = len({command for _, command in frame.commands}) <= 1
        mismatches += not (same_results and zero_relative and same_commands)
    return mismatches == 0, (f"{len(chip.frames)} frames with a hold in frames 30 to 37, "
                             f"{mismatches} samples or frames with differing channels")


def check_saturation():
    master_word = HALF_TURN_MASTER
    offsets = [0.0] + [(0.4e6 + 0.07e6 * c) * (1 if c % 2 else -1) for c in range(1, CHANNELS)]
    beats = [Beat(1500, offset) for offset in offsets]

    # Phases start near the reference at the restart, and each setpoint lies on the far
    # side of its ramp, so the true error keeps one sign from the restart on
    for c, beat in enumerate(beats):
        beat.phase = 0.005 * c - true_phase(beat, 4, master_word)
    setpoints = [0x4000] + [0x8000 if offsets[c] > 0 else 0x7FFF for c in range(1, CHANNELS)]
    events = setup(master_word, act_gain=gain_word(0x7FFF, 0x7FFF))
    events += [write(0, model.SETPOINT0 + 4 * c, setpoints[c]) for c in range(CHANNELS)]
    frames = 120
    chip, _ = simulate(beats, frames, events, master_word, seed=16)

    # Frame at which an unclamped integrator would pass 2^39, from the true error
    overflow_frame = {}
    for c in range(1, CHANNELS):
        total = 0
        for frame in range(4, frames):
            truth = true_relative(beats, frame, 4, 0, c, master_word)
            total += 0x7FFF * model.sat(model.wrap(setpoints[c], 16) - round(truth * TURN), 24)
            if abs(total) >= 1 << 39:
                overflow_frame[c] = frame
                break
    overflowed = [c for c in overflow_frame if overflow_frame[c] < frames - 10]

    reversals = 0
    for c in range(CHANNELS):
        sign = model.wrap(setpoints[c], 16) > 0
        commands = [model.wrap(command, 16) for frame in chip.frames[4:]
                    for channel, command in frame.commands if channel == c]
        reversals += any(command == 0 or (command > 0) != sign for command in commands)
    ok = reversals == 0 and len(overflowed) >= CHANNELS // 2
    return ok, (f"{len(overflowed)} channels run 10 frames or more past the unclamped overflow "
                f"point, {reversals} channels reverse their command")


def check_restart():
    master_word = HALF_TURN_MASTER
    light = 100
    restart = 106
    beats = [Beat(1500 + 30 * c, (c - 7.5) * 6e3, phase=0.11 * c, noise=24, start=FRAME * light)
             for c in range(CHANNELS)]
    events = setup(master_word, restart_frame=None) + [write(FRAME * restart, model.RESTART, 0xFFFF)]
    chip, _ = simulate(beats, 160, events, master_word, seed=17)

    # The walk in the dark must be seen first, or the check proves nothing
    walked = worst_relative_error(chip, beats, restart - 1, restart, master_word)
    worst = worst_relative_error(chip, beats, restart, restart, master_word)
    ok = walked >= 1.0 and worst < 1.0
    return ok, (f"error before restart {walked:.2f} turn (walk seen if >= 1), "
                f"after restart {worst:.4f} turn (limit 1)")


# TRACKED BEATS AT AND BEYOND THE EDGE

RAMP_START_HZ = 100e3
RAMP_FIRST_FRAME = 40
HELD_FRAMES = 150

# In lock the tile loop is of type 2, so a ramp of a Hz per frame leaves the error e at which
# KI*e/2^15 LSB of F (7.45 Hz) per frame matches it, e = a / 0.466 Hz. A beat of 1600 LSB gives
# e = 25,600 sin(phase error), so tracking ends near 11.9 kHz per frame (lost between 11 and
# 12 in the model). At 4 kHz per frame e is a third of its peak (0.055 turn of phase error).
RAMP_HZ_PER_FRAME = 4e3

TRACK_LIMIT = 1.0

# U is judged against each beat's own phase change, where only the measurement noise of
# about 0.006 turn remains, so a common error that cancels in rel still shows
UNWRAP_LIMIT = 0.05


def ramp_frames(final_hz):
    return math.ceil((final_hz - RAMP_START_HZ) / RAMP_HZ_PER_FRAME)


def edge_arrival(final_hz):
    return RAMP_FIRST_FRAME + ramp_frames(final_hz)


def ramped_beat(final_hz, phase, amplitude=1600):
    first = FRAME * RAMP_FIRST_FRAME
    last = FRAME * edge_arrival(final_hz)
    return Beat(amplitude, RAMP_START_HZ, phase=phase, noise=2, ramp=(first, last, final_hz))


def ramped_beats(final_hz):
    # Relative phases stay 0.05 turn or more from half a turn, where a restart's choice of
    # branch would be left to noise
    return [ramped_beat(final_hz, 0.03 * c + 0.013) for c in range(CHANNELS)]


def worst_anchored_relative_error(chip, beats, first, anchors, master_word, reference=0):
    worst = 0.0
    for frame in chip.frames[first:]:
        for c in range(CHANNELS):
            anchor = anchors[c] if frame.number >= anchors[c] else first
            truth = true_relative(beats, frame.number, anchor, reference, c, master_word)
            worst = max(worst, abs(measured_relative(frame, c) - truth))
    return worst


def worst_loop_error(chip, first, last):
    """Largest tile-loop phase error atan2(Q, I) over a span of frames, in turns."""
    return max(abs(math.atan2(q, i)) / (2 * math.pi)
               for frame in chip.frames[first:last] for i, q, _ in frame.results)


def lane_offset_hz(chip, frames):
    """Lane NCO offset from the master LO over the last frames, from the mean of D."""
    advances = [advance for c in range(CHANNELS) for advance in offset_advances(chip, c)[-frames:]]
    return sum(advances) / len(advances) / TURN / FRAME * SAMPLE_RATE_HZ


def tracked_run(final_hz, beats, events=(), held=HELD_FRAMES, seed=21):
    master_word = HALF_TURN_MASTER
    frames = edge_arrival(final_hz) + held
    events = setup(master_word) + list(events)
    return simulate(beats, frames, events, master_word, seed=seed)


# The lanes must be seen at the final offset, or a pass would not show that they got there
ARRIVAL_FRAMES = 100
ARRIVAL_LIMIT_HZ = 1e3


class Tracking:
    def __init__(self, chip, beats, final_hz, anchors=None):
        anchors = anchors or [4] * CHANNELS
        self.final_hz = final_hz
        self.relative = worst_anchored_relative_error(chip, beats, 4, anchors, HALF_TURN_MASTER)
        self.unwrapped = worst_unwrap_error(chip, beats, 4, anchors, HALF_TURN_MASTER)
        self.loop = worst_loop_error(chip, RAMP_FIRST_FRAME, len(chip.frames))
        self.lane_hz = lane_offset_hz(chip, ARRIVAL_FRAMES)

    def ok(self):
        return (self.relative < TRACK_LIMIT and self.unwrapped < UNWRAP_LIMIT
                and abs(self.lane_hz - self.final_hz) < ARRIVAL_LIMIT_HZ)

    def detail(self):
        return (f"ramp {RAMP_START_HZ / 1e3:.0f} kHz to {self.final_hz / 1e6:.6f} MHz over frames "
                f"{RAMP_FIRST_FRAME}-{edge_arrival(self.final_hz)}, held {HELD_FRAMES} frames: "
                f"worst relative error {self.relative:.4f} turn (limit {TRACK_LIMIT:.0f}), worst "
                f"unwrap error {self.unwrapped:.4f} turn (limit {UNWRAP_LIMIT}), tile loop error "
                f"up to {self.loop:.4f} turn, lane NCOs at {self.lane_hz / 1e6:.6f} MHz over the last "
                f"{ARRIVAL_FRAMES} frames (limit +-{ARRIVAL_LIMIT_HZ / 1e3:.0f} kHz)")


def check_beat_edge_tracked():
    beats = ramped_beats(EDGE_HZ)
    chip, _ = tracked_run(EDGE_HZ, beats)
    tracking = Tracking(chip, beats, EDGE_HZ)
    return tracking.ok(), tracking.detail()


def check_beat_beyond_edge():
    beats = ramped_beats(BEYOND_HZ)
    chip, _ = tracked_run(BEYOND_HZ, beats)
    tracking = Tracking(chip, beats, BEYOND_HZ)
    return tracking.ok(), tracking.detail()


def check_identical_edge():
    beats = [ramped_beat(EDGE_HZ, 0.3)] * CHANNELS
    chip, samples = tracked_run(EDGE_HZ, beats)

    mismatches = sum(len(set(sample)) != 1 for sample in samples)
    for frame in chip.frames:
        same_results = len(set(frame.results)) == 1
        zero_relative = not any(frame.relative)
        same_commands = len({command for _, command in frame.commands}) <= 1
        mismatches += not (same_results and zero_relative and same_commands)
    tracking = Tracking(chip, beats, EDGE_HZ)
    ok = mismatches == 0 and tracking.ok()
    return ok, (f"{len(chip.frames)} frames, {mismatches} samples or frames with differing "
                f"channels; {tracking.detail()}")


# Channel 0 is the reference, whose restart clears only its integrator
RESTARTED = (0, 3, 6, 9, 12, 15)


def expected_restart(frame, before, c):
    """U and command that the restart of channel c gives in a frame, from its inputs."""
    i, q, offset = frame.results[c]
    phase_sum = model.unsigned(model.cordic_phase(i, q) + offset, 16)
    if c == frame.reference:
        advance = model.wrap(offset - before.results[c][2], 24)
        change = model.wrap(phase_sum - before.unwrapped[c] - advance, 16)
        unwrapped = model.unsigned(before.unwrapped[c] + change + advance, 32)
    else:
        reference = frame.unwrapped[frame.reference]
        unwrapped = model.unsigned(reference + model.wrap(phase_sum - reference, 16), 32)
    relative = model.unsigned(unwrapped - frame.unwrapped[frame.reference], 32)
    error = model.setpoint_error(0, relative)
    _, command = model.actuator_update(0, error, ACT_KP, ACT_KI)
    return unwrapped, model.unsigned(command, 16)


def check_restart_edge():
    restart = edge_arrival(EDGE_HZ) + 40
    mask = sum(1 << c for c in RESTARTED)
    beats = ramped_beats(EDGE_HZ)
    chip, _ = tracked_run(EDGE_HZ, beats, [write(FRAME * restart, model.RESTART, mask)])
    anchors = [restart if c in RESTARTED[1:] else 4 for c in range(CHANNELS)]
    tracking = Tracking(chip, beats, EDGE_HZ, anchors)

    # The others start at their measured phase against the reference, all with H = 0
    frame = chip.frames[restart]
    commands = dict(frame.commands)
    wrong = []
    for c in RESTARTED:
        unwrapped, command = expected_restart(frame, chip.frames[restart - 1], c)
        if frame.unwrapped[c] != unwrapped:
            wrong.append(f"U of channel {c}")
        if commands.get(c) != command:
            wrong.append(f"command of channel {c}")
    ok = tracking.ok() and not wrong
    listing = f" ({', '.join(wrong)})" if wrong else ""
    return ok, (f"restart of channels {', '.join(map(str, RESTARTED))} at frame {restart}, "
                f"{len(wrong)} restart values wrong{listing}; {tracking.detail()}")


HOLD_FRAMES = 12


def check_hold_edge():
    # The hold starts on arrival at the edge, while the loop still settles from the ramp
    hold = edge_arrival(EDGE_HZ)
    events = [write(FRAME * hold, model.CTRL, 1),
              write(FRAME * (hold + HOLD_FRAMES), model.CTRL, 0)]
    beats = ramped_beats(EDGE_HZ)
    chip, _ = tracked_run(EDGE_HZ, beats, events)
    tracking = Tracking(chip, beats, EDGE_HZ)

    # The lanes skip the commit at sample 24 of the first held frame, so D stands still
    # from two frames later
    held = [frame.number for frame in chip.frames if frame.hold]
    frozen = max(len(set(offset_advances(chip, c)[hold + 1:hold + HOLD_FRAMES - 1]))
                 for c in range(CHANNELS))
    ok = tracking.ok() and len(held) == HOLD_FRAMES and frozen <= 2
    span = f"{held[0]}-{held[-1]}" if held else "none"
    return ok, (f"hold in frames {span} ({len(held)} frames), at most {frozen} distinct D per "
                f"channel while frozen (limit 2); {tracking.detail()}")


# A beat that the lanes have not acquired is followed while it stays within f_s/64 of the lane
# NCO, which swings with the loop's dither, so the range from the master LO is narrower.
UNACQUIRED_HZ = 1.80e6


def check_beat_unacquired():
    master_word = HALF_TURN_MASTER
    beats = [Beat(1600, UNACQUIRED_HZ, phase=0.03 * c + 0.013, noise=2) for c in range(CHANNELS)]
    chip, _ = simulate(beats, 150, setup(master_word), master_word, seed=23)
    worst = worst_relative_error(chip, beats, 4, 4, master_word)
    return worst < TRACK_LIMIT, (f"frames 4-149 at {UNACQUIRED_HZ / 1e6:.2f} MHz, not acquired, with "
                                 f"+-2 LSB noise, worst error {worst:.4f} turn (limit {TRACK_LIMIT:.0f})")


# Two freezes 60 frames apart, as firmware's readout after an earlier one meets them. The rows
# from LAST + 1 round to LAST must hold the 256 newest frames written, oldest first.
def check_trace_after_freeze():
    master_word = HALF_TURN_MASTER
    draw = random.Random(31)
    beats = [Beat(1600, draw.uniform(-300e3, 300e3), phase=draw.random(), noise=2) for c in range(CHANNELS)]
    events = setup(master_word) + [write(FRAME * 300 + 7, model.CTRL, 2),
                                   write(FRAME * 330 + 7, model.CTRL, 0),
                                   write(FRAME * 390 + 7, model.CTRL, 2)]
    chip, _ = simulate(beats, 400, events, master_word, seed=31)

    written = [frame for frame in chip.frames if not frame.freeze]
    expected = [[model.unsigned(rel, 16) for rel in frame.relative] for frame in written[-model.TRACE_DEPTH:]]
    last = chip.trace.last
    rows = [chip.trace.words[(last + 1 + j) % model.TRACE_DEPTH] for j in range(model.TRACE_DEPTH)]
    wrong = sum(row != want for row, want in zip(rows, expected))
    frozen = len(chip.frames) - len(written)
    return wrong == 0 and frozen > 0, (f"{len(chip.frames)} frames, {frozen} frozen, LAST {last}: "
                                       f"{wrong} of {model.TRACE_DEPTH} rows from LAST + 1 differ "
                                       f"from the newest frames written")


# A master LO step within the lanes' pull-in: the beats sit 100 kHz above the master LO until
# frame 60, when the master moves down by 100 kHz, and every lane must follow to 200 kHz.
BEAT_BEFORE_STEP_HZ = 100e3
MASTER_STEP_HZ = -100e3


def check_master_step():
    master_word = HALF_TURN_MASTER
    step_word = round(MASTER_STEP_HZ * (1 << 24) / SAMPLE_RATE_HZ)
    beats = [Beat(1600, BEAT_BEFORE_STEP_HZ, phase=0.03 * c + 0.013, noise=2) for c in range(CHANNELS)]
    events = setup(master_word) + [write(FRAME * 60, model.MASTER_FREQ, master_word + step_word)]
    chip, _ = simulate(beats, 200, events, master_word, seed=24)
    worst = worst_relative_error(chip, beats, 4, 4, master_word)
    wanted_hz = BEAT_BEFORE_STEP_HZ - MASTER_STEP_HZ
    final_hz = lane_offset_hz(chip, 50)
    ok = worst < TRACK_LIMIT and abs(final_hz - wanted_hz) < ARRIVAL_LIMIT_HZ
    return ok, (f"master LO moved {MASTER_STEP_HZ / 1e3:+.0f} kHz at frame 60: worst relative error "
                f"{worst:.4f} turn (limit {TRACK_LIMIT:.0f}), lane NCOs at {final_hz / 1e3:.2f} kHz from "
                f"the new master LO over the last 50 frames ({wanted_hz / 1e3:.0f} +-"
                f"{ARRIVAL_LIMIT_HZ / 1e3:.0f} kHz wanted)")


# COMMAND LIMIT

LIMIT_RANGES = {0x0000: (0, 0), 0x0001: (-1, 1), 0x0400: (-1024, 1024), 0x1000: (-4096, 4096),
                0x7FFF: (-32767, 32767), 0x8000: (-32768, 32768 - 1), 0xFFFF: (-32768, 32768 - 1)}


def release_update(integrator, error, kp, ki):
    """Step 6 as release 1.1 has it, for the full-scale comparison."""
    integrator = model.clamp(integrator + ki * error, -(1 << 30), (1 << 30) - 1)
    return integrator, model.sat((integrator + kp * error) >> 15, 16)


def check_limit_bounds():
    wrong = []
    for limit, (low, high) in LIMIT_RANGES.items():
        if model.command_range(limit) != (low, high):
            wrong.append(f"0x{limit:04X} gives {model.command_range(limit)}")
            continue

        # Integrator sums one LSB either side of each bound, with KP = 0 so the command is H' >>> 15
        bottom, top = low << 15, (high << 15) + (1 << 15) - 1
        cases = [(bottom - 1, bottom, low), (bottom, bottom, low), (top, top, high), (top + 1, top, high)]
        for total, integrator, command in cases:
            for start, error in ((total - 1000, 1000), (total + 1000, -1000)):
                got = model.actuator_update(start, error, 0, 1, limit)
                if got != (integrator, command):
                    wrong.append(f"0x{limit:04X} sum {total}: H' {got[0]} cmd {got[1]}, expected {integrator} {command}")

    # The worked case of the plan's review, both signs
    for sign in (1, -1):
        got = model.actuator_update(sign * 100_000_000, sign * 20_000, 0x7000, 0x0800, 0x1000)
        expected = (134_250_495, 4096) if sign > 0 else (-134_217_728, -4096)
        if got != expected:
            wrong.append(f"0x1000 with H {sign * 100_000_000}: {got}, expected {expected}")

    # Full scale is release 1.1's step 6, and every limit keeps H' and cmd in range
    draw = random.Random(31)
    differ = 0
    for _ in range(20000):
        integrator = draw.randint(-(1 << 30), (1 << 30) - 1)
        error = draw.choice((draw.randint(-(1 << 23), (1 << 23) - 1), draw.randint(-64, 64)))
        kp, ki = draw.randint(-32768, 32767), draw.randint(-32768, 32767)
        released = release_update(integrator, error, kp, ki)
        differ += any(model.actuator_update(integrator, error, kp, ki, limit) != released
                      for limit in (0x8000, 0xC000, 0xFFFF))
    outside = 0
    for limit in range(0x10000):
        low, high = model.command_range(limit)
        integrator = draw.randint(-(1 << 30), (1 << 30) - 1)
        error = draw.randint(-(1 << 23), (1 << 23) - 1)
        held, command = model.actuator_update(integrator, error, draw.randint(-32768, 32767),
                                              draw.randint(-32768, 32767), limit)
        outside += not (low <= command <= high and low <= held >> 15 <= high)
    ok = not wrong and differ == 0 and outside == 0
    listing = f" ({'; '.join(wrong[:4])})" if wrong else ""
    return ok, (f"{len(LIMIT_RANGES)} limits at their bounds and the worked case, {len(wrong)} wrong{listing}; "
                f"{differ} of 20000 draws differ from release 1.1 at full scale; "
                f"{outside} of 65536 limits leave their range")


def recovery_closed_form(kp, ki, error):
    """Frames from the error's reversal to the command leaving the limit, with H at the bound."""
    magnitude = abs(error)
    return max(1, -(-((1 << 15) - kp * magnitude) // (ki * magnitude)))


# A spell of the largest error drives H to the bound, then the error reverses to a small one
RECOVERY_SPELL = 400
RECOVERY_SETTINGS = [(0x1000, 0, 0x0800, 10), (0x1000, 0x7000, 0x0800, 10), (0x1000, 0x1000, 0x0010, 37),
                     (0x0001, 0x0100, 0x0020, 3), (0x7FFF, 0x0200, 0x0003, 5), (0x0400, 0x1000, 0x1800, 1),
                     (0x8000, 0, 0x0040, 100), (0xFFFF, 0x0100, 0x0040, 100)]


def recovery_frames(limit, kp, ki, error):
    """Frames from the reversal to the command leaving the bound that the spell drove it to."""
    low, high = LIMIT_RANGES[limit]
    bound = high if error < 0 else low
    integrator = 0
    spell = (1 << 23) - 1 if error < 0 else -(1 << 23)
    for _ in range(RECOVERY_SPELL):
        integrator, command = model.actuator_update(integrator, spell, kp, ki, limit)
    if command != bound or integrator >> 15 != bound:
        return None
    for frames in range(1, 1 << 16):
        integrator, command = model.actuator_update(integrator, error, kp, ki, limit)
        if command != bound:
            return frames
    return None


def check_limit_recovery():
    rows = []
    wrong = 0
    for limit, kp, ki, magnitude in RECOVERY_SETTINGS:
        for error in (-magnitude, magnitude):
            frames = recovery_frames(limit, kp, ki, error)
            expected = recovery_closed_form(kp, ki, error)
            wrong += frames != expected
            rows.append(f"0x{limit:04X} KP 0x{kp:04X} KI 0x{ki:04X} e {error:+d}: {frames} ({expected})")
    return wrong == 0, (f"frames from the reversal to leaving the limit after {RECOVERY_SPELL} frames "
                        f"of the largest error (closed form): " + "; ".join(rows))


def check_limit_chip():
    # Identical beats make every rel 0, so each channel's error is its setpoint
    master_word = HALF_TURN_MASTER
    beats = [Beat(1600, 30e3, phase=0.2, noise=2)] * CHANNELS
    setpoints = [(-1) ** c * (2000 + 2050 * c) for c in range(CHANNELS)]
    events = setup(master_word, act_gain=gain_word(0x4000, 0x1000))
    events += [write(0, model.SETPOINT0 + 4 * c, value & 0xFFFF) for c, value in enumerate(setpoints)]
    limits = [(8, 0x1000), (20, 0x0001), (26, 0x0000), (32, 0x7FFF), (44, 0xFFFF), (56, 0x8000)]
    events += [write(FRAME * frame + 9, model.CMD_LIMIT, limit) for frame, limit in limits]
    chip, _ = simulate(beats, 70, events, master_word, seed=31)

    outside = 0
    ends = set()
    for frame in chip.frames[4:]:
        limit = frame.cmd_limit
        low, high = LIMIT_RANGES[limit]
        for channel, command in frame.commands:
            command = model.wrap(command, 16)
            outside += not low <= command <= high
            if command in (low, high) and low != high:
                ends.add((limit, command))
    both = all((limit, end) in ends for _, limit in limits if limit for end in LIMIT_RANGES[limit])
    return outside == 0 and both, (f"limits {', '.join(f'0x{limit:04X}' for _, limit in limits)} in turn: "
                                   f"{outside} commands outside the range, both ends reached at every "
                                   f"limit but 0: {both}")


CHECKS = [
    ("phase_sign", check_phase_sign),
    ("master_half_turn", check_master_half_turn),
    ("beat_half_turn", check_beat_half_turn),
    ("acquisition", check_acquisition),
    ("identical_channels", check_identical),
    ("integrator_saturation", check_saturation),
    ("restart", check_restart),
    ("beat_edge_tracked", check_beat_edge_tracked),
    ("beat_beyond_edge", check_beat_beyond_edge),
    ("identical_edge", check_identical_edge),
    ("restart_edge", check_restart_edge),
    ("hold_edge", check_hold_edge),
    ("beat_unacquired", check_beat_unacquired),
    ("master_step", check_master_step),
    ("limit_bounds", check_limit_bounds),
    ("limit_recovery", check_limit_recovery),
    ("limit_chip", check_limit_chip),
    ("trace_after_freeze", check_trace_after_freeze),
]


def read_pending(path):
    # Rows "model_NAME reason" name the checks that are known misses.
    listed = {}
    with open(path) as rows:
        for row in rows:
            words = row.split(None, 1)
            if words and words[0].startswith("model_"):
                listed[words[0][len("model_"):]] = words[1].strip() if len(words) > 1 else ""
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=model.FAULT_NAMES, action="append", default=[])
    parser.add_argument("--only", help="run the checks whose names contain this text")
    parser.add_argument("--pending", help="pending list whose model_NAME rows are known misses")
    arguments = parser.parse_args()
    model.faults.update(arguments.fault)
    listed = read_pending(arguments.pending) if arguments.pending else {}

    passed = failed = 0
    for name, check in CHECKS:
        if arguments.only and arguments.only not in name:
            continue
        try:
            ok, detail = check()
        except Exception as error:
            ok, detail = False, f"crashed: {error!r}"
        if name in listed and not ok:
            print(f"MISS {name}: {detail} (listed: {listed[name]})", flush=True)
            continue
        if name in listed:
            detail += " (listed as a miss, but passes: remove the row)"
            ok = False
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
