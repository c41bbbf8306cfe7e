#!/usr/bin/env python3
import argparse
import collections
import random
import sys
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import ldc_model as ldc
from model import rice_decode

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"
PHASES = "abc"
OPTION_KEYS = ["zero", "se"] + [f"k{k}" for k in range(14)] + ["nc"]
RUN_KEYS = ["<=4 to block", ">=5 to block", "<=4 to end", "ROS",
            "ref <=4 to block", "ref >=5 to block", "ref <=4 to end", "ref ROS"]


# SAMPLE SOURCES

class Walk:
    def __init__(self, rng, step, start=None):
        self.rng = rng
        self.step = step
        self.value = rng.randrange(8192, 57344) if start is None else start

    def next(self):
        value = self.value + self.rng.randint(-self.step, self.step)
        if value < 0:
            value = -value
        if value > 0xFFFF:
            value = 2 * 0xFFFF - value
        self.value = value
        return value


class LazyWalk:
    def __init__(self, rng, rate):
        self.rng = rng
        self.rate = rate
        self.value = rng.randrange(8192, 57344)

    def next(self):
        if self.rng.random() < self.rate:
            self.value += self.rng.choice([-1, 1])
        return self.value


class Noise:
    def __init__(self, rng):
        self.rng = rng

    def next(self):
        return self.rng.randrange(0x10000)


class Blocks:
    def __init__(self):
        self.queue = collections.deque()

    def next(self):
        if not self.queue:
            self.queue.extend(self.block())
        return self.queue.popleft()


class ZeroRuns(Blocks):
    def __init__(self, rng, lengths):
        super().__init__()
        self.rng = rng
        self.lengths = lengths
        self.walk = Walk(rng, 3)
        self.constant = 0
        self.busy = 1

    def block(self):
        if self.busy > 0:
            self.busy -= 1
            if self.busy == 0:
                self.constant = self.rng.choice(self.lengths)
            return [self.walk.next() for _ in range(16)]
        self.constant -= 1
        if self.constant == 0:
            self.busy = self.rng.randint(1, 2)
        return [self.walk.value] * 16


class Sparse(Blocks):
    def __init__(self, rng):
        super().__init__()
        self.rng = rng
        self.value = rng.randrange(1000, 64000)

    def block(self):
        samples = []
        changes = set(self.rng.sample(range(16), self.rng.choice([0, 1, 1, 2, 2, 3])))
        for s in range(16):
            if s in changes:
                self.value += self.rng.choice([-1, 1])
            samples.append(self.value)
        return samples


class Script(Blocks):
    def __init__(self, blocks):
        super().__init__()
        self.blocks = collections.deque(blocks)

    def block(self):
        return self.blocks.popleft()


# Z repeats the last sample and N is noise
class Pattern(Blocks):
    def __init__(self, rng, letters):
        super().__init__()
        self.rng = rng
        self.letters = collections.deque(letters.replace(" ", ""))
        self.last = rng.randrange(8192, 57344)

    def block(self):
        if self.letters.popleft() == "Z":
            samples = [self.last] * 16
        else:
            samples = [self.rng.randrange(0x10000) for _ in range(16)]
        self.last = samples[-1]
        return samples


def mixed_sources(rng, lane_id):
    profiles = ["zero", "zero", "sparse", "sparse"]
    profiles += [1 << e for e in range(15)]
    profiles += ["noise"] * 3
    profiles += ["zero5", "zero5", "lazy", 0.02, 6, 24, 96, 384, 1536, 6000]
    sources = []
    for local in range(ldc.LANE_CHANNELS):
        profile = profiles[(local + 8 * lane_id) % len(profiles)]
        sources.append(make_source(rng, profile))
    return sources


def make_source(rng, profile):
    if profile == "zero":
        return ZeroRuns(rng, [1, 2, 3, 4, 6, 11, 20, 40])
    if profile == "zero5":
        return ZeroRuns(rng, [5, 6, 7, 9, 13])
    if profile == "sparse":
        return Sparse(rng)
    if profile == "noise":
        return Noise(rng)
    if profile == "lazy":
        return LazyWalk(rng, 0.002)
    if isinstance(profile, float):
        return LazyWalk(rng, profile)
    return Walk(rng, profile)


def noise_sources(rng):
    return [Noise(rng) for _ in range(ldc.LANE_CHANNELS)]


# LANE STREAMS

class Stream:
    def __init__(self, lane_id, sources):
        self.lane_id = lane_id
        self.sources = sources
        self.local = 0
        self.words = []
        self.tracker = ldc.Unit()

    def set_sources(self, sources):
        self.sources = sources

    def tuser(self, local):
        return local << 2 | self.lane_id

    def emit(self, tuser, tdata):
        self.words.append(ldc.input_word(tuser, tdata))
        self.tracker.push(self.lane_id, tuser, tdata)

    def next_sample(self):
        tuser = self.tuser(self.local)
        tdata = self.sources[self.local].next()
        self.local = (self.local + 1) % ldc.LANE_CHANNELS
        return tuser, tdata

    def samples(self, count):
        for _ in range(count):
            self.emit(*self.next_sample())

    def frames(self, count):
        self.samples(count * ldc.FRAME_SAMPLES)

    def start_at(self, local):
        self.local = local

    def lane(self):
        return self.tracker.lanes[self.lane_id]

    def until_position(self, position):
        while not (self.lane().in_frame and self.lane().position == position):
            self.emit(*self.next_sample())

    def take(self):
        words = self.words
        self.words = []
        return words


# RUN DESCRIPTIONS

@dataclass
class Phase:
    name: str
    event: str
    config: list = field(default_factory=list)
    inputs: list = None
    text: str = ""


@dataclass
class Run:
    name: str
    summary: str
    phases: list
    data: str
    remarks: list = field(default_factory=list)


EVENT_TEXT = {
    "start": "reset of both domains (power-on state)",
    "stream": "none, the stream continues",
    "core_reset": "core reset alone at minimum length in mid-traffic; fresh data path, configuration reloaded from the ring",
    "ring_reset": "ring reset alone at minimum length during ring writes; the data path is unaffected",
    "both_reset": "both resets together at minimum length; fresh data path with the default configuration",
    "bist": "BIST started by a CTRL[0] write in mid-traffic; fresh data path, configuration kept",
}

RUN_EVENTS = {
    "workload": ["start", "stream", "stream"],
    "reset_core": ["start", "core_reset"],
    "reset_ring": ["start", "ring_reset"],
    "reset_both": ["start", "both_reset"],
    "backpressure": ["start"],
    "throttle": ["start"],
    "small_bucket": ["start"],
    "idle": ["start", "stream"],
    "resync": ["start", "stream"],
    "bist": ["start", "bist"],
    "worst_block": ["start"],
    "zero_runs": ["start", "stream"],
}


def streams_for(make):
    return [Stream(n, make(n)) for n in range(ldc.LANE_COUNT)]


def take_frames(streams, count):
    for stream in streams:
        stream.frames(count)
    return [s.take() for s in streams]


# Each stream goes on from a random local channel, 1 to 31, up to local channel 0, and
# then gives whole frames.
def take_frames_from_random_starts(streams, rng, count):
    starts = []
    for stream in streams:
        start = rng.randrange(1, 32)
        starts.append(start)
        stream.start_at(start)
        stream.samples(32 - start)
        stream.frames(count)
    return starts, [s.take() for s in streams]


def chan_en(channels_off, base=None):
    words = dict(base or {})
    for channel in channels_off:
        address = ldc.REG_CHAN_EN + (channel >> 4)
        words[address] = words.get(address, 0xFFFF) & ~(1 << (channel & 15)) & 0xFFFF
    return sorted(words.items())


def build_workload():
    rng = random.Random(1001)
    steps = [1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64]

    def sources(n):
        return [LazyWalk(rng, rng.choice([0.005, 0.01, 0.02])) if local % 8 == 7 else Walk(rng, rng.choice(steps))
                for local in range(32)]

    streams = streams_for(sources)
    phase_a = take_frames(streams, 12)
    for stream in streams:
        stream.set_sources(noise_sources(rng))
        stream.frames(4)
    phase_b = [s.take() for s in streams]
    return Run(
        "workload",
        "Sustained workload: compressible data at full rate, then incompressible noise with the output saturated, then idle.",
        [Phase("a", "start", [], phase_a, "12 frames of compressible data on all four inputs"),
         Phase("b", "stream", [], phase_b, "4 frames of uniform 16-bit noise, continuing the same stream"),
         Phase("c", "stream", [], None, "idle, no input")],
        "Phase a gives every channel a slow random walk. On local channels 7, 15, 23 and 31 the "
        "walk moves by one with a probability of 0.005 to 0.02 a sample, which gives runs of zero "
        "blocks and second-extension blocks; the others move every sample by a step of up to 1 to 64 "
        "(split sample with small k). Phase b is "
        "uniform 16-bit noise on every channel, so nearly every block is uncoded and fills one packet.",
        ["The configuration is the default one throughout.",
         "Phase a is one continuous stream at full rate and is the input-rate measurement window."])


def build_reset_core():
    rng = random.Random(1002)
    streams = streams_for(lambda n: mixed_sources(rng, n))
    phase_a = take_frames(streams, 4)
    starts, phase_b = take_frames_from_random_starts(streams, rng, 3)
    config = [(ldc.REG_REF_INTERVAL, 5)] + chan_en([32, 47, 96, 97, 98, 99, 100, 101, 102, 103])
    return Run(
        "reset_core",
        "Core reset alone in mid-traffic with a non-default configuration.",
        [Phase("a", "start", config, phase_a, "4 frames of mixed data"),
         Phase("b", "core_reset", [], phase_b,
               "3 frames of mixed data, each input starting at a random local channel "
               f"(lanes 0 to 3 start at {', '.join(str(s) for s in starts)}), so every lane drops "
               "samples until local channel 0")],
        MIXED_TEXT,
        ["config_b is empty: the configuration of phase a must be reloaded from the ring.",
         "exp_a assumes all of phase a is accepted; packets received before the reset must be a "
         "per-channel prefix of it."])


def build_reset_ring():
    rng = random.Random(1003)
    streams = streams_for(lambda n: mixed_sources(rng, n))
    phase_a = take_frames(streams, 3)
    phase_b = take_frames(streams, 3)
    config_a = [(ldc.REG_REF_INTERVAL, 12), (ldc.REG_TB_DEPTH, 32), (ldc.REG_HW_MARK, 20)]
    config_a += chan_en([0, 1, 2, 3, 64, 65])
    config_b = [(ldc.REG_TB_RATE, 200), (ldc.REG_TB_DEPTH, 48), (ldc.REG_HW_MARK, 22)]
    return Run(
        "reset_ring",
        "Ring reset alone during ring writes while traffic runs; the data path must not notice.",
        [Phase("a", "start", config_a, phase_a, "3 frames of mixed data"),
         Phase("b", "ring_reset", config_b, phase_b, "3 more frames of the same stream")],
        MIXED_TEXT,
        ["config_a must be in place before the first sample. Ring writes made during the traffic "
         "and around the reset may only repeat config_a's values or write TB_RATE, TB_DEPTH and "
         "HW_MARK, since those do not change any packet.",
         "config_b writes only TB_RATE, TB_DEPTH and HW_MARK, so it may be applied at any time during phase b.",
         "Read-back after the ring reset (before config_b) must give: " + readback(config_a),
         "Read-back after config_b must give: " + readback(config_a + config_b)])


def build_reset_both():
    rng = random.Random(1004)
    streams = streams_for(lambda n: mixed_sources(rng, n))
    phase_a = take_frames(streams, 3)
    phase_b = take_frames(streams, 3)
    config = [(ldc.REG_REF_INTERVAL, 3), (ldc.REG_TB_RATE, 128)]
    config += chan_en(range(80, 88))
    return Run(
        "reset_both",
        "Both resets together in mid-traffic; phase b runs fresh with the default configuration.",
        [Phase("a", "start", config, phase_a, "3 frames of mixed data"),
         Phase("b", "both_reset", [], phase_b, "3 frames of mixed data starting at local channel 0")],
        MIXED_TEXT,
        ["Phase b uses the reset values of every register (REF_INTERVAL 64 blocks, all channels enabled).",
         "Read-back after the resets must give the reset values."])


def build_backpressure():
    rng = random.Random(1005)
    streams = streams_for(lambda n: mixed_sources(rng, n))
    phase_a = take_frames(streams, 7)
    config = [(ldc.REG_REF_INTERVAL, 6)] + chan_en([9, 50, 51, 127])
    return Run(
        "backpressure",
        "Random input gaps, including a 1000-cycle gap in mid-frame, and random m_axis_tready.",
        [Phase("a", "start", config, phase_a, "7 frames of mixed data")],
        MIXED_TEXT,
        ["REF_INTERVAL is 6, so zero-block runs reach segment ends (FS(m - 1) and ROS) within the run."])


def throttle_frames():
    rng = random.Random(1006)

    def sources(n):
        return [Noise(rng) if local % 4 else Walk(rng, 256) for local in range(32)]

    return take_frames(streams_for(sources), 5)


def build_throttle():
    config = [(ldc.REG_TB_RATE, 64), (ldc.REG_TB_DEPTH, 8), (ldc.REG_HW_MARK, 6)]
    return Run(
        "throttle",
        "Output throttled by long m_axis_tready low spans and a slow token bucket.",
        [Phase("a", "start", config, throttle_frames(), "5 frames, mostly uniform noise")],
        "Three of every four local channels carry uniform noise (one packet a block); the others a "
        "random walk with step 256. Each frame completes about 86 packets over the four lanes, "
        "against about 8 that a quarter of a word a cycle can send in the same 512 cycles, so both "
        "slots of most channels fill. A lane stops at its first channel without a credit, so a bank "
        "holds about ten full slots at most, and HW_MARK is set to 6 to reach the high-water stall.",
        ["TB_RATE 64 gives a quarter of a word a cycle."])


def build_small_bucket():
    config = [(ldc.REG_TB_RATE, 200), (ldc.REG_TB_DEPTH, 1), (ldc.REG_HW_MARK, 6)]
    return Run(
        "small_bucket",
        "Throttle's run with a one-word token bucket and a rate that does not divide 256.",
        [Phase("a", "start", config, throttle_frames(), "5 frames, mostly uniform noise")],
        "The samples of throttle: three of every four local channels carry uniform noise, the others "
        "a random walk with step 256. Each frame completes about 86 packets over the four lanes, "
        "against 25 that TB_RATE 200 can send in the same 512 cycles, so the banks reach HW_MARK "
        "and complete packets wait whenever m_axis_tready is high.",
        ["TB_RATE 200 gives 200/256 of a word a cycle, so the bucket keeps a fraction of a word "
         "after most reads. TB_DEPTH 1 lets it hold no more than one word, so the rate is kept only "
         "if a word is read at the edge where the bucket's gain completes it. A bucket that waits "
         "one more edge sends one word every two cycles.",
         "The packets are those of throttle, since TB_RATE and TB_DEPTH only pace the output."])


def build_idle():
    rng = random.Random(1007)
    streams = streams_for(lambda n: [Walk(rng, rng.choice([64, 128, 256])) for _ in range(32)])
    phase_a = take_frames(streams, 4)
    for n, stream in enumerate(streams):
        stream.set_sources(mixed_sources(rng, n))
        stream.frames(4)
    phase_b = [s.take() for s in streams]
    config_b = [(ldc.REG_REF_INTERVAL, 3)] + chan_en([0, 1, 2, 3, 20, 21, 42, 43, 126])
    return Run(
        "idle",
        "Output held until every lane is idle, then released; configuration written to idle lanes.",
        [Phase("a", "start", [], phase_a, "4 frames of compressible data, ending on a frame boundary"),
         Phase("b", "stream", config_b, phase_b,
               "4 frames of mixed data; the first frame of b already uses config_b")],
        "Phase a is a random walk with step 64, 128 or 256 on every channel. No channel completes "
        "more than one packet in phase a, so no channel runs out of credits and no bank reaches "
        "HW_MARK while the output is held. Phase b is the mixed data set.",
        ["config_b must have reached the lanes before the first sample of phase b is offered.",
         "config_b lowers REF_INTERVAL from 64 to 3 while every channel is at block index 4, so the "
         "first block of phase b ends its segment (the at-or-past rule)."])


# Every lane has a noise channel in each list, so an enable change that reached the paused
# frame would move a complete packet on every lane.
RESYNC_OFF_A = [4, 5, 6, 7, 12, 13, 14, 15, 28, 29, 45, 66, 68, 70, 72, 74, 76, 111]
RESYNC_ON_B = [14, 28, 29, 45, 76, 111]
RESYNC_OFF_B = [18, 48, 49, 50, 51, 60, 61, 62, 63, 80, 115]


def build_resync():
    rng = random.Random(1008)
    streams = streams_for(lambda n: mixed_sources(rng, n))
    layout = []
    pauses = []
    for stream in streams:
        n = stream.lane_id
        events = []

        stream.frames(1)

        # early mismatch, then a channel-0 sample of another lane during the search
        stream.until_position(40 + 5 * n)
        tuser, tdata = stream.next_sample()
        stream.emit(tuser ^ 1, tdata)
        stream.emit(n ^ 1, 0x5A5A)
        events.append(f"tuser of another lane at p = {40 + 5 * n}, then a local-0 sample of another lane")

        # late mismatch
        stream.until_position(500 - 2 * n)
        tuser, tdata = stream.next_sample()
        wrong = ((tuser >> 2) + 7) % 32
        stream.emit(wrong << 2 | n, tdata)
        events.append(f"tuser of local channel {wrong} at p = {500 - 2 * n}")

        # skipped sample
        stream.until_position(300 + n)
        stream.next_sample()
        events.append(f"sample skipped at p = {300 + n}")

        # local channel 0 in mid-frame, which starts the next frame at once
        stream.until_position(200 + 9 * n)
        stream.start_at(0)
        events.append(f"local channel 0 of the lane at p = {200 + 9 * n}")

        # doubled sample
        stream.until_position(485 + n)
        tuser, tdata = stream.next_sample()
        stream.emit(tuser, tdata)
        stream.emit(tuser, tdata)
        events.append(f"sample doubled at p = {485 + n}")

        # one whole frame, then the pause
        stream.until_position(1)
        stream.until_position(0)
        pause = 150 + 40 * n
        stream.samples(pause)
        pauses.append(pause)
        layout.append(events)
    phase_a = [s.take() for s in streams]

    for stream in streams:
        stream.until_position(0)
        stream.samples(1)
        stream.until_position(511)
        tuser, tdata = stream.next_sample()
        stream.emit(tuser, tdata)
        stream.emit(tuser, tdata)
        stream.frames(2)
    phase_b = [s.take() for s in streams]

    off_a = RESYNC_OFF_A
    off_b = sorted(set(off_a) - set(RESYNC_ON_B) | set(RESYNC_OFF_B))
    enables_a = chan_en(off_a)
    config_a = [(ldc.REG_REF_INTERVAL, 20)] + enables_a
    config_b = [(ldc.REG_REF_INTERVAL, 4)] + sorted(set(chan_en(off_b, {a: 0xFFFF for a, _ in enables_a})) - set(enables_a))
    lines = [f"lane {n}: " + "; ".join(events) for n, events in enumerate(layout)]
    return Run(
        "resync",
        "TUSER mismatches early and late in a frame, a skipped and a doubled sample, local channel 0 "
        "in mid-frame, disabled channels, "
        "and an enable change written while the input pauses in mid-frame.",
        [Phase("a", "start", config_a, phase_a,
               "mixed data with these events, positions p counted in the lane's own frame:\n      "
               + "\n      ".join(lines)
               + "\n    phase a stops in mid-frame at p = " + ", ".join(str(p) for p in pauses)
               + " (lanes 0 to 3)"),
         Phase("b", "stream", config_b, phase_b,
               "the same stream continues: the rest of the paused frame (old enables), then a frame "
               "whose last sample (local channel 31) is doubled, a mismatch at p = 0 that cuts no "
               "frame, then 2 more frames")],
        MIXED_TEXT,
        ["The mismatch at p = 200 + 9 n carries local channel 0 of the lane, so it is not dropped "
         "and starts the next frame at once. No other mismatching sample is local channel 0 of its "
         "own lane.",
         "Each input pauses at its own position; config_b must be written while all four are paused "
         "and must reach the lanes before the input resumes.",
         "config_b lowers REF_INTERVAL to 4, enables channels "
         + ", ".join(str(c) for c in RESYNC_ON_B) + " and disables channels "
         + ", ".join(str(c) for c in RESYNC_OFF_B) + ". They apply from the frame after the paused "
         "one. Each lane has a noise channel among those enabled and another among those disabled, "
         "so a copy of the enables taken in mid-frame would change a complete packet on every lane."])


def build_bist():
    rng = random.Random(1009)
    streams = streams_for(lambda n: mixed_sources(rng, n))
    phase_a = take_frames(streams, 3)
    starts, phase_b = take_frames_from_random_starts(streams, rng, 3)
    config = [(ldc.REG_REF_INTERVAL, 9), (ldc.REG_CHAN_EN + 3, 0xAAAA)]
    return Run(
        "bist",
        "BIST from the bist_en pin while idle, then BIST by a CTRL write in mid-traffic.",
        [Phase("a", "start", config, phase_a,
               "BIST by the bist_en pin from idle (pass expected), then 3 frames of mixed data"),
         Phase("b", "bist", [], phase_b,
               "3 frames of mixed data, each input starting at a random local channel "
               f"(lanes 0 to 3 start at {', '.join(str(s) for s in starts)})")],
        MIXED_TEXT,
        ["config_a may be written before or after the first BIST run. The CTRL write is the "
         "event and is not in any config file."])


def build_worst_block():
    rng = random.Random(1010)
    streams = []
    for n in range(ldc.LANE_COUNT):
        sources = []
        for local in range(ldc.LANE_CHANNELS):
            channel = ldc.channel_of(n, local)
            level = (channel * 517 + 4660) & 0xFFFF
            blocks = [[level] * 16 for _ in range(63)]
            blocks.append([rng.randrange(0x10000) for _ in range(16)])
            blocks.append([rng.randrange(0x10000) for _ in range(16)])
            sources.append(Script(blocks))
        streams.append(Stream(n, sources))
    phase_a = take_frames(streams, 65)
    return Run(
        "worst_block",
        "Longest emission on every channel: a reference block and 62 more zero blocks, then an "
        "uncoded block (5 + 16 + 64 + 260 = 345 bits).",
        [Phase("a", "start", [], phase_a, "65 frames")],
        "Every channel c holds the constant (517 c + 4660) mod 65536 for 63 blocks, so block 0 is a "
        "zero reference block and blocks 1 to 62 are zero blocks. Block 63 is uniform noise and is "
        "uncoded, which ends the 63-block run with FS(63). Block 64 starts a new segment with an "
        "uncoded reference block that does not fit in the 119 bits left, so the packet holding the "
        "345-bit emission is completed by fill.",
        ["Exactly one packet per channel is complete (128 packets). Each carries the 345-bit emission "
         "right after its header and 119 fill bits."])


# Two segments of 8 blocks in phase a and two of 3 in phase b. Noise after each run fills
# its packet within two blocks, so every run code below reaches the output.
ZERO_RUN_PATTERNS = [
    "ZZZZZZZZ NZZZZZZZ ZZZ NNN",
    "ZZZZZZNN NNNNNZZZ NNN NNN",
    "NZZZZZNN ZZNNNNNN NNN NNN",
    "NZZNNZZZ NNNZZZZZ NNN NNN",
    "NNNZNNNZ NZZZZNNN NNN NNN",
    "ZNNNNNNN ZZZZNNNN ZNN NNN",
    "NNNNZZZZ ZZZZZZZZ NNN NNN",
    "NZZZZZZN ZZZZZZZZ ZZZ NNN",
]


def build_zero_runs():
    rng = random.Random(1011)
    placed = []

    def sources(n):
        chosen = mixed_sources(rng, n)
        locals_used = []
        for j, letters in enumerate(ZERO_RUN_PATTERNS):
            local = (3 * j + 7 * n) % ldc.LANE_CHANNELS
            chosen[local] = Pattern(rng, letters)
            locals_used.append(local)
        placed.append(locals_used)
        return chosen

    streams = streams_for(sources)
    phase_a = take_frames(streams, 16)
    phase_b = take_frames(streams, 6)
    lines = [f"lane {n}: local channels {', '.join(str(c) for c in used)}" for n, used in enumerate(placed)]
    return Run(
        "zero_runs",
        "Every kind of zero-block run code on every lane, each in a packet that completes.",
        [Phase("a", "start", [(ldc.REG_REF_INTERVAL, 8)], phase_a,
               "16 frames, two segments of 8 blocks"),
         Phase("b", "stream", [(ldc.REG_REF_INTERVAL, 3)], phase_b,
               "6 frames of the same stream, two segments of 3 blocks; config_b is written in the "
               "pause at the frame boundary")],
        "Eight local channels of each lane follow these patterns, one letter a block,\n  "
        "with Z a zero block and N uniform noise:\n    "
        + "\n    ".join(f"pattern {j}: {letters}" for j, letters in enumerate(ZERO_RUN_PATTERNS))
        + "\n  Pattern j is on local channel (3 j + 7 n) mod 32 of lane n, and the other channels\n  "
        "carry the mixed data set:\n    " + "\n    ".join(lines),
        ["Segments end at blocks 7 and 15 of phase a and every third block of phase b, so the runs "
         "end at a block and at the segment end, shorter than five blocks and longer, with and "
         "without a reference.",
         "Phase a ends on a frame boundary and on a segment end, so phase b starts a new segment "
         "on every channel."])


MIXED_TEXT = (
    "Mixed data: per lane, local channels carry zero-block runs (constant stretches of 1 to 40 blocks "
    "between short walks), sparse steps of one (second extension), walks that move by one with a "
    "probability of 0.002 or 0.02 a sample (long zero-block runs), random walks with steps 2^0 to 2^14 "
    "and a few others (split sample with every k from 0 to 13), and uniform noise (uncoded). The "
    "assignment of these profiles to local channels is rotated by 8 from one lane to the next.")

BUILDERS = [build_workload, build_reset_core, build_reset_ring, build_reset_both, build_backpressure,
            build_throttle, build_small_bucket, build_idle, build_resync, build_bist, build_worst_block,
            build_zero_runs]


def readback(writes):
    unit = ldc.Unit()
    for address, data in writes:
        unit.write(address, data)
    return ", ".join(f"{name} = 0x{unit.read(a):04x}" for a, name in sorted(ldc.REGISTER_NAMES.items()))


# MODEL EXECUTION

@dataclass
class Result:
    packets: list
    blocks: list
    drops: list


def apply_event(unit, event):
    if event == "start":
        return ldc.Unit()
    if event == "core_reset":
        unit.core_reset()
    elif event == "ring_reset":
        unit.ring_reset()
    elif event == "both_reset":
        unit.full_reset()
    elif event == "bist":
        unit.bist()
    elif event != "stream":
        raise ValueError(f"unknown event {event}")
    return unit


def execute(events, configs, inputs, after_config=None):
    unit = None
    results = []
    for event, config, lanes in zip(events, configs, inputs):
        unit = apply_event(unit, event)
        for address, data in config:
            unit.write(address, data)
        if after_config:
            after_config(unit)
        for lane_id, words in enumerate(lanes or []):
            for word in words:
                unit.push_word(lane_id, word)
        results.append(Result(unit.take_packets(), unit.take_blocks(), unit.drops()))
    return results


# FILES

def hex_file(words):
    words = list(words)
    return "".join(f"{w:08x}\n" for w in [len(words)] + words)


def read_hex(path, width=32):
    lines = path.read_text().split()
    words = [int(x, 16) for x in lines]
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count line does not match the number of entries")
    if any(w >> width for w in words[1:]):
        raise ValueError(f"{path}: entry wider than {width} bits")
    return words[1:]


def expected_words(packets):
    words = []
    for channel in range(ldc.CHANNEL_COUNT):
        for packet in packets[channel]:
            words.extend(packet)
    return words


def run_files(run, results):
    files = {}
    for phase, result in zip(run.phases, results):
        files[f"config_{phase.name}.hex"] = hex_file(ldc.config_word(a, d) for a, d in phase.config)
        if phase.inputs is not None:
            for lane_id, words in enumerate(phase.inputs):
                files[f"in{lane_id}_{phase.name}.hex"] = hex_file(words)
        files[f"exp_{phase.name}.hex"] = hex_file(expected_words(result.packets))
        files[f"drops_{phase.name}.hex"] = hex_file(result.drops)
    files["GENERATED"] = f"Generated by {COMMAND}; regenerate instead of editing.\n"
    files["notes.txt"] = notes(run, results)
    return files


def describe_config(writes):
    if not writes:
        return "none"
    return ", ".join(f"{ldc.REGISTER_NAMES[a]} = 0x{d:04x}" for a, d in writes)


def notes(run, results):
    lines = [f"{run.name}: {run.summary}", "", f"Generated by {COMMAND}. Do not edit.", "", "Phases"]
    for phase, result in zip(run.phases, results):
        lines.append(f"  {phase.name}: event before it: {EVENT_TEXT[phase.event]}")
        lines.append(f"    config_{phase.name}: {describe_config(phase.config)}")
        if phase.inputs is not None:
            counts = ", ".join(str(len(w)) for w in phase.inputs)
            lines.append(f"    input: {phase.text}")
            lines.append(f"    samples per input (in0 to in3): {counts}")
        else:
            lines.append(f"    input: {phase.text}")
        total = sum(len(p) for p in result.packets)
        lines.append(f"    exp_{phase.name}: {total} packets from {len(result.blocks)} coded blocks")
        lines.append(f"    drops_{phase.name}: stat_drops of lanes 0 to 3 at the end of the phase: "
                     + ", ".join(str(d) for d in result.drops))
    lines += ["", "Data", "  " + run.data]
    if run.remarks:
        lines += ["", "Remarks"] + [f"  - {r}" for r in run.remarks]
    return "\n".join(wrap(line) for line in lines) + "\n"


def wrap(line, width=96):
    if len(line) <= width or "\n" in line:
        return line
    body = line.lstrip()
    indent = " " * (len(line) - len(body))
    return textwrap.fill(body, width, initial_indent=indent, subsequent_indent=indent + "  ",
                         break_on_hyphens=False)


# CHECKS

def run_kind(record):
    if not record.run_emit:
        return None
    prefix = "ref " if record.run_ref else ""
    if record.zero:
        kind = "ROS" if record.run_blocks >= 5 else "<=4 to end"
    else:
        kind = ">=5 to block" if record.run_blocks >= 5 else "<=4 to block"
    return prefix + kind


def run_counts(results):
    options = collections.Counter()
    runs = collections.Counter()
    for result in results:
        for record in result.blocks:
            options[ldc.option_name(record)] += 1
            if record.run_emit:
                runs[run_kind(record)] += 1
    return options, runs


# Packets of a phase that a data-path reset or BIST ends are only checked as a prefix, so
# only the last stream of a run counts, where the testbench must receive every packet.
def checked_blocks(run, results):
    streams = [[]]
    for phase, result in zip(run.phases, results):
        if phase.event not in ("stream", "ring_reset"):
            streams.append([])
        streams[-1].append(result)
    complete = collections.Counter()
    for result in streams[-1]:
        for channel in range(ldc.CHANNEL_COUNT):
            complete[channel] += len(result.packets[channel])
    for result in streams[-1]:
        for record in result.blocks:
            if record.packet is not None and record.packet < complete[record.channel]:
                yield record


def lane_coverage(run, results):
    lanes = [collections.Counter() for _ in range(ldc.LANE_COUNT)]
    for record in checked_blocks(run, results):
        counts = lanes[record.channel % ldc.LANE_COUNT]
        if record.code_len:
            counts[ldc.option_name(record)] += 1
        if record.run_emit:
            counts["zero"] += record.run_blocks
            counts[run_kind(record)] += 1
    return lanes


def decode_check(run, results):
    stream_packets = [[] for _ in range(ldc.CHANNEL_COUNT)]
    stream_blocks = [[] for _ in range(ldc.CHANNEL_COUNT)]
    groups = []
    for phase, result in zip(run.phases, results):
        if phase.event not in ("stream", "ring_reset") and any(stream_blocks):
            groups.append((stream_packets, stream_blocks))
            stream_packets = [[] for _ in range(ldc.CHANNEL_COUNT)]
            stream_blocks = [[] for _ in range(ldc.CHANNEL_COUNT)]
        for channel in range(ldc.CHANNEL_COUNT):
            stream_packets[channel] += result.packets[channel]
        for record in result.blocks:
            stream_blocks[record.channel].append(record)
    groups.append((stream_packets, stream_blocks))

    decoded = 0
    for packets, blocks in groups:
        for channel in range(ldc.CHANNEL_COUNT):
            records = blocks[channel]
            decoder = rice_decode.decode_channel(channel, packets[channel], [r.interval for r in records])
            for got, record, option in zip(decoder.blocks, records, decoder.options):
                if got != record.samples or option != ldc.option_name(record):
                    raise AssertionError(f"{run.name}: channel {channel} frame {record.frame} decodes wrongly")
            # Blocks up to the last emission in a complete packet must all decode.
            placed = [i for i, r in enumerate(records)
                      if r.packet is not None and r.packet < len(packets[channel])]
            if len(decoder.blocks) != (placed[-1] + 1 if placed else 0):
                raise AssertionError(f"{run.name}: channel {channel} decodes {len(decoder.blocks)} blocks")
            decoded += len(decoder.blocks)
    return decoded


# The resync case must fail a lane that took its enables in mid-frame, in either direction.
def check_mid_frame_enables(run, results):
    for turned_on in (True, False):
        def reach_paused_frame(unit):
            for lane in unit.lanes:
                if lane.in_frame and lane.position != 0:
                    for local, enabled in enumerate(lane.enables):
                        if enabled == turned_on and lane.copy.enables[local] != enabled:
                            lane.copy.enables[local] = enabled

        variant = execute([p.event for p in run.phases], [p.config for p in run.phases],
                          [p.inputs for p in run.phases], reach_paused_frame)
        for lane_id in range(ldc.LANE_COUNT):
            channels = [ldc.channel_of(lane_id, local) for local in range(ldc.LANE_CHANNELS)]
            if all(got.packets[c] == want.packets[c] for got, want in zip(variant, results) for c in channels):
                raise AssertionError(f"resync: a channel turned {'on' if turned_on else 'off'} in the paused "
                                     f"frame changes no packet of lane {lane_id}")


def run_specific_checks(run, results):
    if run.name == "resync":
        check_mid_frame_enables(run, results)
    if run.name == "idle":
        for channel in range(ldc.CHANNEL_COUNT):
            if len(results[0].packets[channel]) > 1:
                raise AssertionError("idle: a channel completes more than one packet in phase a")
        if not any(results[0].packets):
            raise AssertionError("idle: phase a completes no packet")
    if run.name == "worst_block":
        for channel in range(ldc.CHANNEL_COUNT):
            if len(results[0].packets[channel]) != 1:
                raise AssertionError("worst_block: a channel does not complete exactly one packet")
        longest = [r for r in results[0].blocks if r.emit_len == ldc.LARGEST_EMISSION]
        if len(longest) != ldc.CHANNEL_COUNT:
            raise AssertionError("worst_block: not every channel emits 345 bits")
    if run.name in ("throttle", "small_bucket"):
        full = [c for c in range(ldc.CHANNEL_COUNT) if len(results[0].packets[c]) >= 2]
        if len(full) < 64:
            raise AssertionError(f"{run.name}: fewer than 64 channels complete two packets")


# MAIN

def build_all(names=None):
    runs = []
    for builder in BUILDERS:
        run = builder()
        if names and run.name not in names:
            continue
        if [p.event for p in run.phases] != RUN_EVENTS[run.name]:
            raise AssertionError(f"{run.name}: events differ from RUN_EVENTS")
        runs.append(run)
    return runs


def generate(runs):
    output = []
    for run in runs:
        results = execute([p.event for p in run.phases], [p.config for p in run.phases],
                          [p.inputs for p in run.phases])
        run_specific_checks(run, results)
        decoded = decode_check(run, results)
        output.append((run, results, run_files(run, results), decoded))
    return output


def replay(directory, name):
    events = RUN_EVENTS[name]
    configs = []
    inputs = []
    for phase in PHASES[:len(events)]:
        configs.append([(w >> 16, w & 0xFFFF) for w in read_hex(directory / f"config_{phase}.hex", 24)])
        lanes = []
        for lane_id in range(ldc.LANE_COUNT):
            path = directory / f"in{lane_id}_{phase}.hex"
            lanes.append(read_hex(path, 23) if path.exists() else [])
        inputs.append(lanes)
    results = execute(events, configs, inputs)
    problems = []
    for phase, result in zip(PHASES, results):
        want = read_hex(directory / f"exp_{phase}.hex")
        got = expected_words(result.packets)
        if want != got:
            first = next((i for i, (a, b) in enumerate(zip(want, got)) if a != b), min(len(want), len(got)))
            problems.append(f"{name}: exp_{phase}.hex differs from the model at word {first}")
        if read_hex(directory / f"drops_{phase}.hex") != result.drops:
            problems.append(f"{name}: drops_{phase}.hex differs from the model")
    return problems


def print_summary(output):
    header = f"{'run':13s}" + "".join(f"{k:>6s}" for k in OPTION_KEYS)
    print("option counts per run (coded blocks of all phases)")
    print(header)
    total = collections.Counter()
    for run, results, files, decoded in output:
        options, runs = run_counts(results)
        total.update(options)
        print(f"{run.name:13s}" + "".join(f"{options[k]:6d}" for k in OPTION_KEYS))
    print(f"{'all':13s}" + "".join(f"{total[k]:6d}" for k in OPTION_KEYS))
    print()
    print("zero-block run codes per run")
    print(f"{'run':13s}" + "".join(f"{k:>17s}" for k in RUN_KEYS))
    for run, results, files, decoded in output:
        options, runs = run_counts(results)
        print(f"{run.name:13s}" + "".join(f"{runs[k]:17d}" for k in RUN_KEYS))
    print()
    print(f"{'run':13s}{'packets':>10s}{'blocks':>10s}{'decoded':>10s}{'bytes':>10s}")
    size = 0
    for run, results, files, decoded in output:
        packets = sum(sum(len(p) for p in r.packets) for r in results)
        blocks = sum(len(r.blocks) for r in results)
        nbytes = sum(len(text) for text in files.values())
        size += nbytes
        print(f"{run.name:13s}{packets:10d}{blocks:10d}{decoded:10d}{nbytes:10d}")
    print(f"{'all':13s}{'':30s}{size:10d}")
    print()
    lanes = [collections.Counter() for _ in range(ldc.LANE_COUNT)]
    for run, results, files, decoded in output:
        for counts, more in zip(lanes, lane_coverage(run, results)):
            counts.update(more)
    print("per lane, options and run codes in packets that the testbench receives in full")
    print(f"{'lane':13s}" + "".join(f"{k:>6s}" for k in OPTION_KEYS))
    for n, counts in enumerate(lanes):
        print(f"{n:<13d}" + "".join(f"{counts[k]:6d}" for k in OPTION_KEYS))
    print(f"{'lane':13s}" + "".join(f"{k:>17s}" for k in RUN_KEYS))
    for n, counts in enumerate(lanes):
        print(f"{n:<13d}" + "".join(f"{counts[k]:17d}" for k in RUN_KEYS))
    return lanes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the test cases of tests/cases from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES, help="cases folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="write nothing; compare the folder with a fresh generation and replay its files")
    parser.add_argument("--trace", metavar="RUN", help="print the block records of one run")
    parser.add_argument("runs", nargs="*", help="runs to build (default all)")
    args = parser.parse_args(argv)

    if args.trace:
        output = generate(build_all([args.trace]))
        for run, results, files, decoded in output:
            for phase, result in zip(run.phases, results):
                print(f"# phase {phase.name}")
                for record in sorted(result.blocks, key=lambda r: (r.channel, r.frame)):
                    print(ldc.trace_line(record))
        return 0

    output = generate(build_all(args.runs))
    lanes = print_summary(output)
    missing = [f"lane {n} {k}" for n, counts in enumerate(lanes) for k in OPTION_KEYS + RUN_KEYS if not counts[k]]
    if missing and not args.runs:
        print("not covered: " + ", ".join(missing))
        return 1

    if args.check:
        problems = []
        for run, results, files, decoded in output:
            directory = args.out / run.name
            present = sorted(p.name for p in directory.iterdir()) if directory.is_dir() else []
            if present != sorted(files):
                problems.append(f"{run.name}: files differ from a fresh generation")
                continue
            for name, text in files.items():
                if (directory / name).read_text() != text:
                    problems.append(f"{run.name}: {name} differs from a fresh generation")
            try:
                problems += replay(directory, run.name)
            except ValueError as error:
                problems.append(f"{run.name}: {error}")
        for problem in problems:
            print("FAIL " + problem)
        print(f"cases: {len(output) - len({p.split(':')[0] for p in problems})} passed, "
              f"{len({p.split(':')[0] for p in problems})} failed")
        return 1 if problems else 0

    for run, results, files, decoded in output:
        directory = args.out / run.name
        directory.mkdir(parents=True, exist_ok=True)
        for stale in directory.iterdir():
            if stale.name not in files:
                stale.unlink()
        for name, text in files.items():
            (directory / name).write_text(text)
    print(f"wrote {len(output)} runs to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
