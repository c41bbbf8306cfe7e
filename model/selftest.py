#!/usr/bin/env python3
import contextlib
import io
import random
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import corner_turn
from model import gen_cases
from model import ldc_model as ldc
from model import rice_decode

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "model"
results = {"passed": 0, "failed": 0}


def check(name, got, want):
    if got == want:
        results["passed"] += 1
        return True
    results["failed"] += 1
    print(f"FAIL {name}\n  got  {got}\n  want {want}")
    return False


def expect_failure(name, action):
    try:
        action()
    except Exception as error:
        results["passed"] += 1
        print(f"pass {name}: failed as expected ({type(error).__name__}: {error})")
        return
    results["failed"] += 1
    print(f"FAIL {name}: no failure on a bad input")


def squeeze(text):
    return text.replace(" ", "")


def context_at(last, index):
    context = ldc.Context()
    context.last = last
    context.index = index
    return context


# COMPARISON SEEN TO FAIL

def test_check_fails():
    saved = dict(results)
    with contextlib.redirect_stdout(io.StringIO()):
        caught = not check("flipped bit", "0011", "0010")
    results.update(saved)
    check("comparison reports a flipped bit", caught, True)


# SPLIT SAMPLE

def test_split_sample():
    # residuals 5 3 6 2 7 4 1 0 5 6 3 2 4 7 1 6 after a last sample of 1000
    samples = [997, 995, 998, 999, 995, 997, 996, 996, 993, 996, 994, 995, 997, 993, 992, 995]
    record = ldc.code_block(context_at(1000, 1), samples, 64)
    want = squeeze("0011"
                   "01 1 01 1 01 01 1 1 01 01 1 1 01 01 1 01"
                   "01 11 10 10 11 00 01 00 01 10 11 10 00 11 01 10")
    check("split sample residuals", record.residuals, [5, 3, 6, 2, 7, 4, 1, 0, 5, 6, 3, 2, 4, 7, 1, 6])
    check("split sample option", record.option, 2)
    check("split sample lengths k0 k1 k2 k3", record.lengths[:4], [82, 63, 61, 68])
    check("split sample second extension length", record.lengths[14], 261)
    check("split sample code", record.emission, want)
    check("split sample code length", record.code_len, 61)


# SECOND EXTENSION

def test_second_extension():
    samples = [500, 500, 500, 499, 499, 499, 498, 498, 498, 498, 498, 498, 498, 497, 497, 497]
    record = ldc.code_block(context_at(500, 3), samples, 64)
    check("second extension option", record.option, 14)
    check("second extension code", record.emission, squeeze("00001 1 001 1 01 1 1 001 1"))
    check("second extension k0 length", record.lengths[0], 23)

    # reference block: the first pair is (0, r1)
    samples = [700, 701, 700] + [700] * 13
    record = ldc.code_block(context_at(12345, 0), samples, 64)
    check("reference second extension option", record.option, 14)
    check("reference second extension code", record.emission,
          squeeze("00001 0000001010111100 000001 01 1 1 1 1 1 1"))
    check("reference k0 length", record.lengths[0], 38)


# TIES

def test_ties():
    # second extension and k = 0 both give 28 bits
    residuals = [1, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1]
    samples = []
    value = 20000
    for r in residuals:
        value += r // 2 if r % 2 == 0 else -(r + 1) // 2
        samples.append(value)
    record = ldc.code_block(context_at(20000, 1), samples, 64)
    check("tie residuals", record.residuals, residuals)
    check("tie lengths", (record.lengths[14], record.lengths[0]), (28, 28))
    check("tie goes to second extension", record.option, 14)

    # k = 13 and no compression both give 260 bits
    samples = []
    value = 30000
    for s in range(16):
        value += 8192 if s % 2 == 0 else -8193
        samples.append(value)
    record = ldc.code_block(context_at(30000, 1), samples, 64)
    check("k13 residuals", set(record.residuals), {16384, 16385})
    check("k13 length", record.lengths[13], 260)
    check("tie goes to k13", record.option, 13)


# LONGEST EMISSION

def test_longest_emission():
    unit = ldc.Unit()
    lane = unit.lanes[1]
    for frame in range(65):
        for position in range(ldc.FRAME_SAMPLES):
            sample = position >> 5
            local = position & 31
            if local != 3:
                value = 0
            elif frame < 63:
                value = 0x1234
            else:
                value = 0xFFFF if sample % 2 == 0 else 0x0000
            lane.push(local << 2 | 1, value)
    channel = 13
    records = [r for r in unit.blocks if r.channel == channel]
    worst = records[63]
    want = "00000" + "0001001000110100" + "0" * 63 + "1" + "1111" + "1" * 256
    check("345-bit emission", worst.emission, want)
    check("345-bit emission length", worst.emit_len, 345)
    check("345-bit record fields", (worst.run_blocks, worst.run_fs, worst.run_ref, worst.run_len, worst.option),
          (63, 63, True, 85, 15))
    check("63 blocks emit nothing", [r.emit_len for r in records[:63]], [0] * 63)
    check("block 64 starts a new interval", (records[64].index, records[64].is_ref), (0, True))
    packets = unit.packets[channel]
    check("one complete packet", len(packets), 1)
    text = "".join(format(w, "032b") for w in packets[0])
    check("packet holds the emission after the header", text[48:48 + 345], want)
    check("packet fill", text[393:], "0" * 119)
    check("packet header", packets[0][:2], [0x000DC000, 0x00390091])


# ZERO-BLOCK RUNS

def test_runs():
    sample_block = [600] + [601] * 15
    flat = [601] * 16

    # seven zero blocks to the end of an 8-block segment: ROS without reference
    context = ldc.Context()
    ldc.code_block(context, sample_block, 8)
    emissions = [ldc.code_block(context, flat, 8).emission for _ in range(7)]
    check("ROS run emits nothing before the segment end", emissions[:6], [""] * 6)
    check("ROS code", emissions[6], "0000000001")

    # a whole segment of zero blocks from a reference
    context = ldc.Context()
    emissions = [ldc.code_block(context, flat, 8).emission for _ in range(8)]
    check("ROS with reference", emissions[7], "00000" + "0000001001011001" + "00001")

    # three zero blocks to the end of a 4-block segment
    context = ldc.Context()
    ldc.code_block(context, sample_block, 4)
    emissions = [ldc.code_block(context, flat, 4).emission for _ in range(3)]
    check("short run at the segment end", emissions[2], "00000" + "001")

    # five zero blocks ended by a non-zero block: FS(5) before the block code
    context = ldc.Context()
    ldc.code_block(context, sample_block, 64)
    for _ in range(5):
        ldc.code_block(context, flat, 64)
    record = ldc.code_block(context, [601] * 15 + [602], 64)
    check("run of five ended by a block", record.emission[:11], "00000" + "000001")
    check("run of five record", (record.run_emit, record.run_blocks, record.run_fs, record.run_len), (True, 5, 5, 11))

    # four zero blocks ended by a block: FS(3)
    context = ldc.Context()
    ldc.code_block(context, sample_block, 64)
    for _ in range(4):
        ldc.code_block(context, flat, 64)
    record = ldc.code_block(context, [601] * 15 + [602], 64)
    check("run of four ended by a block", record.emission[:9], "00000" + "0001")


# REFERENCE INTERVAL

def test_interval_lowered():
    context = ldc.Context()
    block = [100 + s for s in range(16)]
    for _ in range(10):
        ldc.code_block(context, block, 64)
    check("index after ten blocks", context.index, 10)
    record = ldc.code_block(context, block, 4)
    check("block past the new last block ends the segment", (record.index, record.is_ref, record.ends_segment),
          (10, False, True))
    record = ldc.code_block(context, block, 4)
    check("next block is a reference", (record.index, record.is_ref), (0, True))

    # a pending run ends with the lowered interval
    context = ldc.Context()
    ldc.code_block(context, block, 64)
    for _ in range(3):
        ldc.code_block(context, [115] * 16, 64)
    record = ldc.code_block(context, [115] * 16, 2)
    check("pending run closed by a lowered interval", record.emission, "00000" + "0001")


# PACKETS

def test_packets():
    context = ldc.Context()
    context.sequence = 4
    first = "1111" + "1" * 256
    check("no packet before the first emission", ldc.place_emission(context, "", 77), [])
    check("open packet after the first emission", ldc.place_emission(context, first, 77), [])
    packets = ldc.place_emission(context, "1111" + "0" * 256, 77)
    check("fill completes the packet", len(packets), 1)
    words = packets[0]
    check("header word 0", words[0], 0x004DC004)
    check("header word 1", words[1] >> 16, 0x0039)
    check("first data bits", words[1] & 0xFFFF, 0xFFFF)
    check("last data word", words[9], 0xFFFFF000)
    check("fill words", words[10:], [0] * 6)
    check("second packet header", context.packet[:48], format(0x004DC005, "032b") + format(0x0039, "016b"))

    # an emission that ends on the last bit completes the packet at once
    context = ldc.Context()
    packets = ldc.place_emission(context, "1" * 300, 5) + ldc.place_emission(context, "01" * 82, 5)
    check("exact fit completes", (len(packets), context.packet, context.sequence), (1, "", 1))
    check("exact fit last word", packets[0][15], 0x55555555)

    # sequence count wraps
    context = ldc.Context()
    context.sequence = 16383
    ldc.place_emission(context, "1" * 300, 127)
    packets = ldc.place_emission(context, "1" * 300, 127)
    check("sequence 16383", packets[0][0], 0x007FFFFF)
    check("sequence wraps to 0", context.packet[16:32], "1100000000000000")


# INPUT CHECK AND RESYNCHRONIZATION

def frame(lane, lane_id, value, start=0, stop=ldc.FRAME_SAMPLES):
    for position in range(start, stop):
        lane.push((position & 31) << 2 | lane_id, value + (position & 31))


def test_resync():
    unit = ldc.Unit()
    lane = unit.lanes[1]
    lane.push(9, 1)
    lane.push(5, 2)
    lane.push(0, 3)
    check("drops before local channel 0", lane.drops, 3)
    frame(lane, 1, 1000)
    check("full frame codes 32 blocks", len(unit.blocks), 32)
    frame(lane, 1, 2000, stop=500)
    lane.push(2, 7)
    check("late mismatch keeps channels below 20", len(unit.blocks), 52)
    check("channels of the short frame", sorted({r.channel for r in unit.blocks[32:]}),
          [4 * c + 1 for c in range(20)])
    for local in range(21, 32):
        lane.push(local << 2 | 1, 0)
    lane.push(1, 0)
    check("drops after the search", lane.drops, 3 + 1 + 11)
    check("frame restarts", (lane.in_frame, lane.position), (True, 1))

    # early mismatch codes nothing
    unit = ldc.Unit()
    lane = unit.lanes[2]
    frame(lane, 2, 10, stop=40)
    lane.push(3, 0)
    check("early mismatch codes nothing", (len(unit.blocks), lane.drops), (0, 1))

    # drop count saturates
    unit = ldc.Unit()
    lane = unit.lanes[0]
    for _ in range(70000):
        lane.push(4, 0)
    check("drop count saturates", lane.drops, 65535)


# CONFIGURATION

def test_configuration():
    unit = ldc.Unit()
    unit.write(ldc.REG_CHAN_EN + 2, 0x0001)
    check("CHAN_EN[2] = 1 on lane 0", unit.lanes[0].enables[8:12], [True, False, False, False])
    check("CHAN_EN[2] = 1 on lane 1", unit.lanes[1].enables[8:12], [False] * 4)
    unit.write(ldc.REG_CHAN_EN + 5, 0x8421)
    check("CHAN_EN[5] = 0x8421 on lane 0", unit.lanes[0].enables[20:24], [True, False, False, False])
    check("CHAN_EN[5] = 0x8421 on lane 1", unit.lanes[1].enables[20:24], [False, True, False, False])
    check("CHAN_EN[5] = 0x8421 on lane 3", unit.lanes[3].enables[20:24], [False, False, False, True])
    rng = random.Random(5)
    for _ in range(20):
        address = rng.randrange(8)
        data = rng.randrange(0x10000)
        unit.write(ldc.REG_CHAN_EN + address, data)
    mapped = all(unit.lanes[c & 3].enables[c >> 2] == unit.enabled(c) for c in range(128))
    check("lane enables match CHAN_EN for all channels", mapped, True)
    check("unused address ignored", unit.write(0x05, 1), False)
    unit.write(ldc.REG_REF_INTERVAL, 0xFFC0)
    check("REF_INTERVAL 0 means 64", unit.lanes[0].interval(), 64)
    check("REF_INTERVAL reads back its field only", unit.read(ldc.REG_REF_INTERVAL), 0)
    unit.lanes[2].push(1, 0)
    check("DROPS[2] reads the lane's count", unit.read(ldc.REG_DROPS + 2), 1)

    # enables are copied at the frame's first write
    unit = ldc.Unit()
    lane = unit.lanes[0]
    frame(lane, 0, 100, stop=300)
    unit.write(ldc.REG_CHAN_EN, 0xFFFE)
    frame(lane, 0, 100, start=300)
    frame(lane, 0, 100)
    frame(lane, 0, 100)
    coded = [r.frame for r in unit.blocks if r.channel == 0]
    check("channel 0 disabled from the next frame", coded, [0])
    check("context of a skipped channel unchanged", unit.lanes[0].contexts[0].index, 1)

    # core reset keeps the configuration, both resets restore defaults
    unit.write(ldc.REG_REF_INTERVAL, 7)
    unit.core_reset()
    check("core reset keeps enables", unit.lanes[0].enables[0], False)
    check("core reset keeps REF_INTERVAL", unit.lanes[0].interval(), 7)
    check("core reset clears the context", unit.lanes[0].contexts[1].index, 0)
    unit.full_reset()
    check("both resets restore enables", unit.lanes[0].enables[0], True)
    check("both resets restore REF_INTERVAL", unit.lanes[0].interval(), 64)


# DECODER

def test_decoder():
    unit = ldc.Unit()
    rng = random.Random(11)
    unit.write(ldc.REG_REF_INTERVAL, 7)
    levels = [rng.randrange(65536) for _ in range(32)]
    for frame_number in range(20):
        for position in range(ldc.FRAME_SAMPLES):
            local = position & 31
            kind = local % 4
            if kind == 0:
                value = rng.randrange(65536)
            elif kind == 1 and rng.random() < 0.05:
                value = levels[local] + rng.choice([-1, 1])
            elif kind == 1:
                value = levels[local]
            else:
                value = levels[local] + rng.randint(-(1 << local // 3), 1 << local // 3)
            value = min(max(value, 0), 65535)
            levels[local] = value
            unit.push(0, local << 2, value)
    decoded = 0
    for local in range(32):
        channel = 4 * local
        records = [r for r in unit.blocks if r.channel == channel]
        decoder = rice_decode.decode_channel(channel, unit.packets[channel], [r.interval for r in records])
        check(f"decoder rebuilds channel {channel}", decoder.blocks,
              [r.samples for r in records[:len(decoder.blocks)]])
        decoded += len(decoder.blocks)
    check("decoder rebuilds most blocks", decoded > 400, True)

    channel = max((4 * local for local in range(32) if local % 4), key=lambda c: len(unit.packets[c]))
    records = [r for r in unit.blocks if r.channel == channel]
    bad = [list(p) for p in unit.packets[channel]]
    bad[1][5] ^= 1 << 17
    expect_failure("decoder on a corrupted packet",
                   lambda: compare_decoded(channel, bad, records))


def compare_decoded(channel, packets, records):
    decoder = rice_decode.decode_channel(channel, packets, [r.interval for r in records])
    if decoder.blocks != [r.samples for r in records[:len(decoder.blocks)]]:
        raise AssertionError("decoded samples differ")


# CORNER TURN

def test_corner_turn():
    with contextlib.redirect_stdout(io.StringIO()):
        code = corner_turn.main(["--frames", "12", "--quiet"])
    check("corner turn passes", code, 0)

    # each check of the schedule must be seen to fire on its own mutation
    messages = {"rotation": "finds", "rule1": "before its sample 15", "rule2": "overtakes",
                "rule2-same-edge": "read and write of", "data": "wrong read data"}
    for mutation, message in messages.items():
        seen = []
        for samples_per_cycle in (2, 1):
            for number, scenario in enumerate(corner_turn.SCENARIOS):
                try:
                    corner_turn.simulate(samples_per_cycle, scenario, 12, 7 + number, mutation)
                except corner_turn.ScheduleError as error:
                    seen.append(str(error))
        hits = [m for m in seen if message in m]
        if check(f"corner turn check '{message}' fires with {mutation} broken", bool(hits), True):
            print(f"pass corner turn with {mutation} broken: {len(seen)} of 10 scenarios fail, e.g. {hits[0]}")

    command = [sys.executable, str(ROOT / "model" / "corner_turn.py"), "--frames", "10", "--break", "rotation"]
    finished = subprocess.run(command, capture_output=True, text=True)
    check("corner_turn.py --break rotation exits non-zero", finished.returncode != 0, True)


# CASE FILES

def test_case_replay():
    BUILD.mkdir(parents=True, exist_ok=True)
    folder = Path(tempfile.mkdtemp(prefix="cases_", dir=BUILD))
    try:
        with contextlib.redirect_stdout(io.StringIO()):
            code = gen_cases.main(["--out", str(folder), "idle"])
        check("idle case written", code, 0)
        check("idle case replays", gen_cases.replay(folder / "idle", "idle"), [])
        path = folder / "idle" / "exp_b.hex"
        lines = path.read_text().splitlines()
        lines[40] = format(int(lines[40], 16) ^ 1, "08x")
        path.write_text("\n".join(lines) + "\n")
        problems = gen_cases.replay(folder / "idle", "idle")
        check("replay reports an edited expected file", len(problems), 1)
    finally:
        shutil.rmtree(folder)


def main():
    tests = [test_check_fails, test_split_sample, test_second_extension, test_ties, test_longest_emission,
             test_runs, test_interval_lowered, test_packets, test_resync, test_configuration, test_decoder,
             test_corner_turn, test_case_replay]
    for test in tests:
        before = results["failed"]
        test()
        if results["failed"] == before:
            print(f"pass {test.__name__}")
    print(f"selftest: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
