#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass

FRAME_SAMPLES = 512
CHANNELS = 32
BLOCK_SAMPLES = 16
NEVER = float("inf")

MUTATIONS = ("rotation", "rule1", "rule2", "rule2-same-edge", "data")


class ScheduleError(Exception):
    pass


def rotate_right(value, amount, width):
    amount %= width
    mask = (1 << width) - 1
    return ((value >> amount) | (value << (width - amount))) & mask


@dataclass
class Scenario:
    name: str
    input_gap: float = 0.0
    reader_stall: float = 0.0
    block_cycles: int = 0
    short_frames: float = 0.0
    disabled: float = 0.0


SCENARIOS = [
    Scenario("full rate, coder paced at 16 cycles a block", block_cycles=16),
    Scenario("full rate, random reader stalls", reader_stall=0.4),
    Scenario("random input gaps and reader stalls", input_gap=0.3, reader_stall=0.4),
    Scenario("slow reader", input_gap=0.05, reader_stall=0.8),
    Scenario("short frames and disabled channels", input_gap=0.2, reader_stall=0.5,
             short_frames=0.3, disabled=0.25),
]


# STORE GEOMETRY

class Geometry:
    def __init__(self, samples_per_cycle):
        self.samples_per_cycle = samples_per_cycle
        if samples_per_cycle == 2:
            self.width, self.step, self.period = 8, 3, 8
        else:
            self.width, self.step, self.period = 9, 4, 9
        self.reads_per_block = BLOCK_SAMPLES // samples_per_cycle

    def write_slot(self, frame, sample, channel):
        # returns (macro, word)
        if self.samples_per_cycle == 2:
            index = (sample >> 1) << 5 | channel
            address = rotate_right(index, self.step * (frame % self.period), self.width)
            return sample & 1, address
        index = sample << 5 | channel
        address = rotate_right(index, self.step * (frame % self.period), self.width)
        return address >> 8, address & 0xFF

    def write_index_channel(self, sample, channel):
        # channel of the read index q = w in the previous frame
        if self.samples_per_cycle == 2:
            return ((sample >> 1) << 5 | channel) >> 3
        return (sample << 5 | channel) >> 4

    def write_index(self, sample, channel):
        if self.samples_per_cycle == 2:
            return (sample >> 1) << 5 | channel
        return sample << 5 | channel

    def read_slots(self, frame, channel, step, broken=False):
        # returns [(macro, word, sample)] read in one cycle
        turn = frame if broken else frame + 1
        if self.samples_per_cycle == 2:
            index = channel << 3 | step
            address = rotate_right(index, self.step * (turn % self.period), self.width)
            return [(0, address, 2 * step), (1, address, 2 * step + 1)]
        index = channel << 4 | step
        address = rotate_right(index, self.step * (turn % self.period), self.width)
        return [(address >> 8, address & 0xFF, step)]


# INPUT PLAN

def plan_frames(rng, scenario, frames):
    plan = []
    for _ in range(frames):
        enables = [rng.random() >= scenario.disabled for _ in range(CHANNELS)]
        cut = None
        if rng.random() < scenario.short_frames:
            cut = rng.choice([rng.randrange(1, 480), rng.randrange(480, FRAME_SAMPLES)])
        plan.append({"enables": enables, "cut": cut, "search": rng.randrange(0, 40)})
    return plan


def sample_value(frame, sample, channel):
    return (frame * 40503 + sample * 2654 + channel * 97 + 12345) & 0xFFFF


# SIMULATION

def simulate(samples_per_cycle, scenario, frames, seed, mutation=None, cycle_limit=2_000_000):
    rng = random.Random(seed)
    geometry = Geometry(samples_per_cycle)
    plan = plan_frames(rng, scenario, frames)

    macros = [[None] * 256 for _ in range(2)]   # (frame, sample, channel, value, pending)
    sample15_edge = {}
    first_edge = {}
    frame_end = {}
    done_edge = {}
    read_edge = {}
    pending_slots = {}

    write_frame = 0
    write_position = 0
    searching = 0
    writes_done = False
    write_cycles = 0

    read_frame = 0
    read_channel = 0
    read_step = 0
    last_block_start = -NEVER

    accepted = 0
    stalled = 0
    blocks_read = 0
    blocks_skipped = 0
    idle = 0

    for edge in range(cycle_limit):
        if writes_done and read_frame >= frames:
            break
        if not writes_done:
            write_cycles = edge + 1

        # READER DECISION
        reads = []
        skip = False
        if read_frame < frames and rng.random() >= scenario.reader_stall:
            key = (read_frame, read_channel)
            enabled = plan[read_frame]["enables"][read_channel]
            started = first_edge.get(read_frame, NEVER) < edge
            if read_step > 0:
                reads = geometry.read_slots(read_frame, read_channel, read_step, mutation == "rotation")
            elif started and not enabled:
                skip = True
            elif started:
                written = sample15_edge.get(key, NEVER) < edge
                if mutation == "rule1":
                    written = True
                ended = frame_end.get(read_frame, NEVER) < edge
                missing = ended and read_channel >= frame_end_position(plan, read_frame) - 480
                if written and not missing:
                    if edge - last_block_start >= scenario.block_cycles:
                        reads = geometry.read_slots(read_frame, read_channel, 0, mutation == "rotation")
                        last_block_start = edge
                elif missing:
                    skip = True

        # WRITER DECISION
        write = None
        if not writes_done and rng.random() >= scenario.input_gap:
            cut = plan[write_frame]["cut"]
            if searching > 0:
                searching -= 1
                if searching == 0:
                    write_frame += 1
                    write_position = 0
                    writes_done = write_frame >= frames
            elif cut is not None and write_position == cut:
                frame_end[write_frame] = edge
                searching = 1 + plan[write_frame]["search"]
            else:
                sample = write_position >> 5
                channel = write_position & 31
                allowed = True
                if write_frame > 0:
                    owner = (write_frame - 1, geometry.write_index_channel(sample, channel))
                    allowed = done_edge.get(owner, NEVER) < edge
                    if mutation == "rule2":
                        allowed = True
                    elif mutation == "rule2-same-edge":
                        index = geometry.write_index(sample, channel)
                        step = index & (geometry.reads_per_block - 1)
                        slot_read = read_edge.get((write_frame - 1, owner[1], step), NEVER) < edge
                        now = read_frame == owner[0] and read_channel == owner[1] \
                            and read_step == step and bool(reads)
                        allowed = allowed or slot_read or now
                if allowed:
                    write = (write_frame, sample, channel)
                else:
                    stalled += 1

        # SAME-ADDRESS CHECK
        if write is not None and reads:
            macro, word = geometry.write_slot(*write)
            for read_macro, read_word, _ in reads:
                if (macro, word) == (read_macro, read_word):
                    raise ScheduleError(f"edge {edge}: read and write of macro {macro} word {word}")

        # READS
        for macro, word, sample in reads:
            entry = macros[macro][word]
            want = (read_frame, sample, read_channel)
            if sample15_edge.get((read_frame, read_channel), NEVER) >= edge:
                raise ScheduleError(f"edge {edge}: frame {read_frame} channel {read_channel} read "
                                    "before its sample 15 was written")
            if entry is None or entry[:3] != want:
                raise ScheduleError(f"edge {edge}: read of frame {read_frame} sample {sample} "
                                    f"channel {read_channel} finds {entry[:3] if entry else 'nothing'}")
            if entry[3] != sample_value(*want):
                raise ScheduleError(f"edge {edge}: wrong read data at macro {macro} word {word}")
            macros[macro][word] = entry[:4] + (False,)
        if reads:
            read_edge[(read_frame, read_channel, read_step)] = edge
            read_step += 1
            if read_step == geometry.reads_per_block:
                read_step = 0
                blocks_read += 1
                done_edge[(read_frame, read_channel)] = edge
                read_channel += 1
        elif skip:
            for macro, word in pending_slots.pop((read_frame, read_channel), []):
                entry = macros[macro][word]
                if entry is not None and entry[:1] == (read_frame,) and entry[2] == read_channel:
                    macros[macro][word] = entry[:4] + (False,)
            blocks_skipped += 1
            done_edge[(read_frame, read_channel)] = edge
            read_channel += 1
        if read_channel == CHANNELS:
            read_channel = 0
            read_frame += 1

        # WRITES
        if write is not None:
            frame, sample, channel = write
            macro, word = geometry.write_slot(frame, sample, channel)
            entry = macros[macro][word]
            if entry is not None and entry[4]:
                raise ScheduleError(f"edge {edge}: write of frame {frame} overtakes the read of "
                                    f"frame {entry[0]} sample {entry[1]} channel {entry[2]}")
            enabled = plan[frame]["enables"][channel]
            value = sample_value(frame, sample, channel)
            if mutation == "data" and (frame, sample, channel) == (3, 7, 5):
                value ^= 1
            macros[macro][word] = (frame, sample, channel, value, enabled)
            if enabled:
                pending_slots.setdefault((frame, channel), []).append((macro, word))
            if write_position == 0:
                first_edge[frame] = edge
            if sample == BLOCK_SAMPLES - 1:
                sample15_edge[(frame, channel)] = edge
            accepted += 1
            write_position += 1
            if write_position == FRAME_SAMPLES:
                frame_end[frame] = edge
                write_frame += 1
                write_position = 0
                writes_done = write_frame >= frames

        if write is None and not reads and not skip:
            idle += 1
            if idle > 20000:
                raise ScheduleError(f"edge {edge}: no progress, reader at frame {read_frame} "
                                    f"channel {read_channel}, writer at frame {write_frame}")
        else:
            idle = 0
    else:
        raise ScheduleError("cycle limit reached")

    return {"cycles": edge, "write_cycles": write_cycles, "accepted": accepted, "stalled": stalled,
            "blocks_read": blocks_read, "blocks_skipped": blocks_skipped}


def frame_end_position(plan, frame):
    cut = plan[frame]["cut"]
    return FRAME_SAMPLES if cut is None else cut


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle-level check of the block store schedule.")
    parser.add_argument("--frames", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples-per-cycle", type=int, choices=(1, 2), action="append")
    parser.add_argument("--break", dest="mutation", choices=MUTATIONS,
                        help="deliberately break the schedule; the check must then fail")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)

    failures = 0
    runs = 0
    for samples_per_cycle in args.samples_per_cycle or [2, 1]:
        for number, scenario in enumerate(SCENARIOS):
            runs += 1
            seed = args.seed * 1000 + samples_per_cycle * 100 + number
            try:
                stats = simulate(samples_per_cycle, scenario, args.frames, seed, args.mutation)
            except ScheduleError as error:
                failures += 1
                print(f"FAIL N={samples_per_cycle} {scenario.name}: {error}")
                continue
            if not args.quiet:
                rate = stats["accepted"] / max(stats["write_cycles"], 1)
                print(f"pass N={samples_per_cycle} {scenario.name}: {args.frames} frames, "
                      f"{stats['cycles']} cycles, {stats['accepted']} writes ({rate:.4f} a cycle "
                      "while the input runs), "
                      f"{stats['stalled']} write stalls, {stats['blocks_read']} blocks read, "
                      f"{stats['blocks_skipped']} skipped")
    print(f"corner turn: {runs - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
