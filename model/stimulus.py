import math
import random

import pma_model as model
from pma_model import FRAME, SAMPLE_RATE_HZ, round_half_away

GROUP_DELAY = 46.5              # samples before the frame's last sample
PLANT_DELAY_FRAMES = 2          # a frame's commands reach the beats two frames later

# Beat offsets from the master LO at the edge of the unwrap range and beyond it. At f_s/48
# the phase sum steps by two thirds of a turn per frame, which an unwrap of the phase sum
# alone reads as a third of a turn backwards in every channel alike.
EDGE_HZ = SAMPLE_RATE_HZ / 64
BEYOND_HZ = SAMPLE_RATE_HZ / 48

# Loop gains used by the checks and the cases (signed Q1.15)
TILE_KP = 0x7000
TILE_KI = 0x0800
ACT_KP = 0x1000
ACT_KI = 0x1800


def gain_word(kp, ki):
    return ((ki & 0xFFFF) << 16) | (kp & 0xFFFF)


def master_hz(word):
    return word * SAMPLE_RATE_HZ / (1 << 24)


class Beat:
    def __init__(self, amplitude, offset_hz, phase=0.0, noise=0, steps=(), start=0, ramp=None):
        self.amplitude = amplitude
        self.offset_hz = offset_hz      # from the master LO, up to the ramp
        self.phase = phase              # turns at n = 0
        self.noise = noise              # uniform integer noise, +-noise LSB
        self.steps = list(steps)        # (n, turns) added from sample n on
        self.start = start              # first sample with the beat present; noise only before
        self.ramp = ramp                # (first n, last n, final offset in Hz), linear in between

    def offset_phase(self, n):
        """Beat phase less the LO at sample n, in turns, unwrapped."""
        hertz_samples = self.offset_hz * n
        if self.ramp is not None and n > self.ramp[0]:
            # Exact integral of the ramp, so that the truth holds at half samples too
            ramp_first, ramp_last, final_hz = self.ramp
            ramped = min(n, ramp_last) - ramp_first
            slope = (final_hz - self.offset_hz) / (ramp_last - ramp_first)
            hertz_samples += slope * ramped * ramped / 2
            if n > ramp_last:
                hertz_samples += (final_hz - self.offset_hz) * (n - ramp_last)
        turns = self.phase + hertz_samples / SAMPLE_RATE_HZ
        return turns + sum(step for first, step in self.steps if n >= first)


def clip12(value):
    return max(-2048, min(2047, value))


def beat_sample(beat, n, lo_hz, modulator, noise_source):
    x = 0
    if n >= beat.start:
        turns = beat.offset_phase(n) + lo_hz * n / SAMPLE_RATE_HZ + modulator
        x = round_half_away(beat.amplitude * math.cos(2 * math.pi * turns))
    if beat.noise:
        x += noise_source.randint(-beat.noise, beat.noise)
    return clip12(x)


def simulate(beats, frames, events, master_word, seed, plant=False, sine_depth=256):
    """Run the model on synthesized beats. Returns the model and the samples.

    The LO used for the beats is master_word from sample 0. With plant set, each
    channel's command shifts its beat by cmd/65536 turn from the start of the frame
    PLANT_DELAY_FRAMES after the frame that sent it.
    """
    chip = model.PhaseMeterArray(sine_depth)
    noise_source = random.Random(seed)
    lo_hz = master_hz(master_word)
    pending = sorted(events, key=lambda event: event[0])
    index = 0
    modulator = [0.0] * model.CHANNELS
    applied = {}
    samples = []

    for frame in range(frames):
        if plant and frame - PLANT_DELAY_FRAMES in applied:
            for channel, command in applied.pop(frame - PLANT_DELAY_FRAMES):
                modulator[channel] = model.wrap(command, 16) / 65536

        for n in range(FRAME * frame, FRAME * (frame + 1)):
            while index < len(pending) and pending[index][0] <= n:
                _, kind, address, data = pending[index]
                if kind == model.AHB_WRITE:
                    chip.write(address, data)
                index += 1
            # Channels that share one Beat and one modulator phase get the same sample
            shared = {}
            sample = []
            for c, beat in enumerate(beats):
                key = (id(beat), modulator[c])
                if key not in shared:
                    shared[key] = beat_sample(beat, n, lo_hz, modulator[c], noise_source)
                sample.append(shared[key])
            samples.append(sample)
            done = chip.step(sample)

        applied[frame] = done.commands
    return chip, samples


# TRUTH

def group_delay_sample(frame):
    return FRAME * frame + FRAME - 1 - GROUP_DELAY


def true_phase(beat, frame, master_word):
    """Beat phase against the master NCO at the group delay of a frame, in turns.

    The master NCO starts one frame late (frame 0 runs with word 0), which adds
    32 samples of the LO to every channel alike.
    """
    return beat.offset_phase(group_delay_sample(frame)) + FRAME * master_word / (1 << 24)


def wrapped(turns):
    return (turns + 0.5) % 1.0 - 0.5


def true_relative(beats, frame, anchor, reference, channel, master_word):
    """Relative phase in turns that a restart of the channel at frame anchor should give.

    The restart takes the channel's phase relative to the reference into [-0.5, 0.5),
    and the relative phase then follows the two beats.
    """
    def relative(number):
        return (true_phase(beats[channel], number, master_word)
                - true_phase(beats[reference], number, master_word))
    start = relative(anchor)
    return wrapped(start) + relative(frame) - start


def measured_relative(frame_result, channel):
    return model.wrap(frame_result.relative[channel], 32) / 65536


def measured_unwrapped(frame_result, channel):
    return model.wrap(frame_result.unwrapped[channel], 32) / 65536


def offset_advances(chip, channel):
    """The advance D = R - R_prev of a channel's lane offset for frames 1 on, in LSB."""
    offsets = [frame.results[channel][2] for frame in chip.frames]
    return [model.wrap(now - before, 24) for before, now in zip(offsets, offsets[1:])]


def worst_unwrap_error(chip, beats, first, anchors, master_word):
    """Largest error of U against each beat's own phase change since its anchor frame, in turns.

    A channel's anchor is its last restart. Its measured U there is taken as the start, so
    that only the whole turns of the unwrap are judged and not the branch of the restart.
    """
    worst = 0.0
    for frame in chip.frames[first:]:
        for c in range(model.CHANNELS):
            anchor = anchors[c] if frame.number >= anchors[c] else first
            truth = (true_phase(beats[c], frame.number, master_word)
                     - true_phase(beats[c], anchor, master_word))
            moved = measured_unwrapped(frame, c) - measured_unwrapped(chip.frames[anchor], c)
            worst = max(worst, abs(moved - truth))
    return worst
