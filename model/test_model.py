#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pma_model as model
from pma_model import AHB_WRITE, CHANNELS, FRAME
from stimulus import (ACT_KI, ACT_KP, TILE_KI, TILE_KP, Beat, gain_word, measured_relative,
                      simulate, true_phase, true_relative)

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
    # At f_s/64 the phase sum steps by exactly half a turn per frame, and the unwrap follows
    # whichever direction the noise picks in each channel. This check fails with the unwrap
    # as specified and is kept as a known miss.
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


CHECKS = [
    ("phase_sign", check_phase_sign),
    ("master_half_turn", check_master_half_turn),
    ("beat_half_turn", check_beat_half_turn),
    ("acquisition", check_acquisition),
    ("identical_channels", check_identical),
    ("integrator_saturation", check_saturation),
    ("restart", check_restart),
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
