#!/usr/bin/env python3
"""Stimulus and expected front-end outputs for the front-end unit bench."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import hrc_model  # noqa: E402

SAMPLE_RATE = 744187.5
FRAME_CYCLES = 216


def host_streams(channels, rng):
    """FM host with a little sideband noise, one generator per channel."""
    streams = []
    for channel in range(channels):
        amplitude = 0.25 + 0.7 * channel / max(1, channels - 1)
        deviation = 20e3 + 7e3 * channel
        tone = 1e3 + 1.3e3 * channel
        offset = 3e3 * (channel - channels / 2)
        streams.append((amplitude, deviation, tone, offset, rng.uniform(0, 2 * math.pi)))
    return streams


def host_sample(stream, index, rng):
    amplitude, deviation, tone, offset, start = stream
    time = index / SAMPLE_RATE
    angle = start + 2 * math.pi * offset * time
    angle += deviation / tone * math.sin(2 * math.pi * tone * time)
    noise = 0.02
    i = amplitude * math.cos(angle) + rng.gauss(0, noise)
    q = amplitude * math.sin(angle) + rng.gauss(0, noise)
    return quantize(i), quantize(q)


def quantize(value):
    return max(-32768, min(32767, round(value * 32768)))


def build_stimulus(channels, frames, rng):
    """(gap, channel, i, q) records; gap counts cycles after the previous arrival."""
    records = []
    streams = host_streams(channels, rng)
    counts = [0] * channels

    # Frames as the channelizer sends them, all channels back to back
    for frame in range(frames):
        for channel in range(channels):
            gap = FRAME_CYCLES - channels + 1 if channel == 0 and frame > 0 else 1
            i, q = host_sample(streams[channel], counts[channel], rng)
            counts[channel] += 1
            records.append((gap, channel, i, q))

    # Irregular traffic: repeated channels, full scale, zeros and axis points
    corners = [-32768, -32767, -1, 0, 1, 32767]
    for index in range(160):
        channel = rng.randrange(channels)
        repeats = 3 if index % 17 == 0 else 1
        for _ in range(repeats):
            kind = rng.randrange(4)
            if kind == 0:
                i, q = rng.choice(corners), rng.choice(corners)
            elif kind == 1:
                i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
            else:
                i, q = host_sample(streams[channel], counts[channel], rng)
            counts[channel] += 1
            records.append((rng.choice([1, 1, 2, 5, 30]), channel, i, q))

    # A long burst at the end, for the throughput figure
    for index in range(48):
        channel = index % channels
        i, q = host_sample(streams[channel], counts[channel], rng)
        counts[channel] += 1
        records.append((60 if index == 0 else 1, channel, i, q))

    return records


def expected_outputs(records, channels):
    """x[n] from the model's front end, and d[n-32] as the model's buffer holds it."""
    state = [hrc_model.Channel() for _ in range(channels)]
    outputs = []
    for _, channel, i, q in records:
        model = state[channel]
        replica = model.front_end(i, q)
        delayed = model.composite[model.count % hrc_model.DELAY]
        model.composite[model.count % hrc_model.DELAY] = (i, q)
        model.count += 1
        outputs.append((channel, replica, delayed))
    return outputs


def word(value):
    return value & 0xFFFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--frames", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    channels = 2 * arguments.lanes
    rng = random.Random(arguments.seed)
    records = build_stimulus(channels, arguments.frames, rng)
    outputs = expected_outputs(records, channels)

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as stimulus:
        for gap, channel, i, q in records:
            stimulus.write(f"01{gap:04x}{channel:02x}{word(i):04x}{word(q):04x}\n")
    with open(folder / "expected.hex", "w") as expected:
        for channel, (xi, xq), (di, dq) in outputs:
            expected.write(f"{channel:02x}{word(xi):04x}{word(xq):04x}{word(di):04x}{word(dq):04x}\n")
    print(f"{len(records)} samples for {channels} channels in {folder}")


if __name__ == "__main__":
    main()
