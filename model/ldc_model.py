from dataclasses import dataclass

# SIZES
BLOCK_SAMPLES = 16
LANE_COUNT = 4
LANE_CHANNELS = 32
CHANNEL_COUNT = 128
FRAME_SAMPLES = 512
PACKET_BITS = 512
PACKET_WORDS = 16
HEADER_BITS = 48
DATA_LENGTH = 57
SEQUENCE_MODULO = 1 << 14
UNCODED_BITS = 260
LENGTH_LIMIT = 261
LARGEST_EMISSION = 345
DROP_LIMIT = 0xFFFF
SPLIT_OPTIONS = 14

# OPTION NUMBERS
OPTION_SECOND_EXTENSION = 14
OPTION_NO_COMPRESSION = 15
SELECTION_ORDER = [OPTION_SECOND_EXTENSION] + list(range(SPLIT_OPTIONS)) + [OPTION_NO_COMPRESSION]

# REGISTERS
REG_CTRL = 0x00
REG_REF_INTERVAL = 0x01
REG_TB_RATE = 0x02
REG_TB_DEPTH = 0x03
REG_HW_MARK = 0x04
REG_CHAN_EN = 0x08
REG_DROPS = 0x14

REGISTER_NAMES = {
    REG_REF_INTERVAL: "REF_INTERVAL",
    REG_TB_RATE: "TB_RATE",
    REG_TB_DEPTH: "TB_DEPTH",
    REG_HW_MARK: "HW_MARK",
}
REGISTER_NAMES.update({REG_CHAN_EN + a: f"CHAN_EN[{a}]" for a in range(8)})

REGISTER_MASKS = {
    REG_REF_INTERVAL: 0x003F,
    REG_TB_RATE: 0x01FF,
    REG_TB_DEPTH: 0x00FF,
    REG_HW_MARK: 0x003F,
}
REGISTER_MASKS.update({REG_CHAN_EN + a: 0xFFFF for a in range(8)})

REGISTER_DEFAULTS = {
    REG_REF_INTERVAL: 0,
    REG_TB_RATE: 256,
    REG_TB_DEPTH: 64,
    REG_HW_MARK: 24,
}
REGISTER_DEFAULTS.update({REG_CHAN_EN + a: 0xFFFF for a in range(8)})

# LANE CONFIGURATION ADDRESSES
CFG_ENABLE_LAST = 7
CFG_REF_INTERVAL = 8


def option_name(record):
    if record.zero:
        return "zero"
    if record.option == OPTION_SECOND_EXTENSION:
        return "se"
    if record.option == OPTION_NO_COMPRESSION:
        return "nc"
    return f"k{record.option}"


def channel_of(lane_id, local):
    return (local << 2) | lane_id


# PREPROCESSOR

def map_residual(sample, prediction):
    delta = sample - prediction
    theta = min(prediction, 0xFFFF - prediction)
    if 0 <= delta <= theta:
        return 2 * delta
    if -theta <= delta < 0:
        return -2 * delta - 1
    return theta + abs(delta)


# BIT FIELDS

def fs(value):
    return "0" * value + "1"


def bits(value, width):
    if width == 0:
        return ""
    return format(value, f"0{width}b")


def pair_value(first, second):
    total = first + second
    return total * (total + 1) // 2 + second


def extension_pairs(residuals, reference):
    pairs = []
    for j in range(BLOCK_SAMPLES // 2):
        first = 0 if reference and j == 0 else residuals[2 * j]
        pairs.append((first, residuals[2 * j + 1]))
    return pairs


# OPTION LENGTHS

def option_lengths(residuals, reference):
    coded = residuals[1:] if reference else residuals
    reference_bits = 16 if reference else 0
    lengths = [0] * 16
    for k in range(SPLIT_OPTIONS):
        exact = 4 + reference_bits + sum((r >> k) + 1 + k for r in coded)
        lengths[k] = min(exact, LENGTH_LIMIT)
    pairs = extension_pairs(residuals, reference)
    if any(a + b >= 23 for a, b in pairs):
        lengths[OPTION_SECOND_EXTENSION] = LENGTH_LIMIT
    else:
        exact = 5 + reference_bits + sum(pair_value(a, b) + 1 for a, b in pairs)
        lengths[OPTION_SECOND_EXTENSION] = min(exact, LENGTH_LIMIT)
    lengths[OPTION_NO_COMPRESSION] = UNCODED_BITS
    return lengths


def select_option(lengths):
    best = SELECTION_ORDER[0]
    for option in SELECTION_ORDER[1:]:
        if lengths[option] < lengths[best]:
            best = option
    return best


# BLOCK CODES

def block_code(residuals, reference, reference_sample, option):
    coded = residuals[1:] if reference else residuals
    reference_field = bits(reference_sample, 16) if reference else ""
    if option == OPTION_NO_COMPRESSION:
        return "1111" + reference_field + "".join(bits(r, 16) for r in coded)
    if option == OPTION_SECOND_EXTENSION:
        pairs = extension_pairs(residuals, reference)
        return "00001" + reference_field + "".join(fs(pair_value(a, b)) for a, b in pairs)
    k = option
    high = "".join(fs(r >> k) for r in coded)
    low = "".join(bits(r & ((1 << k) - 1), k) for r in coded)
    return bits(k + 1, 4) + reference_field + high + low


def run_count_code(blocks, at_segment_end):
    if blocks <= 4:
        return blocks - 1
    if at_segment_end:
        return 4
    return blocks


def run_code(blocks, at_segment_end, reference, reference_sample):
    reference_field = bits(reference_sample, 16) if reference else ""
    return "00000" + reference_field + fs(run_count_code(blocks, at_segment_end))


# CONTEXT

@dataclass
class Context:
    last: int = 0
    index: int = 0
    run_blocks: int = 0
    run_reference: bool = False
    run_reference_sample: int = 0
    sequence: int = 0
    slot: int = 0
    packet: str = ""
    completed: int = 0


@dataclass
class BlockRecord:
    channel: int
    frame: int
    samples: list
    residuals: list
    interval: int
    index: int
    is_ref: bool
    zero: bool
    ends_segment: bool
    option: int
    lengths: list
    code_len: int
    run_emit: bool
    run_blocks: int
    run_fs: int
    run_ref: bool
    run_ref_sample: int
    run_len: int
    emission: str
    packet: int = None

    @property
    def emit_len(self):
        return len(self.emission)


def code_block(context, samples, interval, channel=0, frame=0):
    index = context.index
    reference = index == 0
    ends_segment = index >= interval - 1
    prediction = context.last
    residuals = []
    for sample in samples:
        residuals.append(map_residual(sample, prediction))
        prediction = sample
    coded = residuals[1:] if reference else residuals
    zero = not any(coded)

    # A segment always starts with a reference, so no run can be pending here.
    if reference and context.run_blocks:
        raise AssertionError("pending run at a reference block")

    lengths = option_lengths(residuals, reference)
    option = 0
    code = ""
    run_emit = False
    run_blocks = 0
    run_ref = False
    run_ref_sample = 0
    run = ""

    if zero:
        if context.run_blocks == 0:
            context.run_reference = reference
            context.run_reference_sample = samples[0] if reference else 0
        context.run_blocks += 1
        if ends_segment:
            run_emit = True
    else:
        option = select_option(lengths)
        code = block_code(residuals, reference, samples[0], option)
        run_emit = context.run_blocks > 0

    if run_emit:
        run_blocks = context.run_blocks
        run_ref = context.run_reference
        run_ref_sample = context.run_reference_sample
        run = run_code(run_blocks, zero, run_ref, run_ref_sample)
        context.run_blocks = 0
        context.run_reference = False
        context.run_reference_sample = 0

    context.last = samples[-1]
    context.index = 0 if ends_segment else index + 1

    return BlockRecord(
        channel=channel,
        frame=frame,
        samples=list(samples),
        residuals=residuals,
        interval=interval,
        index=index,
        is_ref=reference,
        zero=zero,
        ends_segment=ends_segment,
        option=option,
        lengths=lengths,
        code_len=len(code),
        run_emit=run_emit,
        run_blocks=run_blocks,
        run_fs=run_count_code(run_blocks, zero) if run_emit else 0,
        run_ref=run_ref,
        run_ref_sample=run_ref_sample,
        run_len=len(run),
        emission=run + code,
    )


# PACKETS

def packet_header(channel, sequence):
    return bits(0, 3) + "0" + "0" + bits(channel, 11) + "11" + bits(sequence, 14) + bits(DATA_LENGTH, 16)


def packet_words(packet_bits):
    return [int(packet_bits[32 * w:32 * w + 32], 2) for w in range(PACKET_WORDS)]


def place_emission(context, emission, channel):
    if len(emission) > PACKET_BITS - HEADER_BITS:
        raise AssertionError("emission longer than a packet's data field")
    complete = []
    if not emission:
        return complete

    if context.packet and len(context.packet) + len(emission) > PACKET_BITS:
        complete.append(close_packet(context, fill=True))

    if not context.packet:
        context.packet = packet_header(channel, context.sequence)
    context.packet += emission

    if len(context.packet) == PACKET_BITS:
        complete.append(close_packet(context, fill=False))
    return complete


def close_packet(context, fill):
    packet = context.packet
    if fill:
        packet += "0" * (PACKET_BITS - len(packet))
    words = packet_words(packet)
    context.packet = ""
    context.sequence = (context.sequence + 1) % SEQUENCE_MODULO
    context.slot ^= 1
    context.completed += 1
    return words


# LANE

@dataclass
class FrameCopy:
    enables: list
    interval: int


class Lane:
    def __init__(self, lane_id, unit):
        self.lane_id = lane_id
        self.unit = unit
        self.enables = [True] * LANE_CHANNELS
        self.ref_interval = 0
        self.in_frame = False
        self.position = 0
        self.drops = 0
        self.frames = 0
        self.copy = None
        self.store = [[0] * BLOCK_SAMPLES for _ in range(LANE_CHANNELS)]
        self.contexts = [Context() for _ in range(LANE_CHANNELS)]

    def configure(self, address, data):
        if address <= CFG_ENABLE_LAST:
            for b in range(4):
                self.enables[4 * address + b] = bool(data >> b & 1)
        elif address == CFG_REF_INTERVAL:
            self.ref_interval = data & 0x3F

    def interval(self):
        return self.ref_interval or 64

    def push(self, tuser, tdata):
        expected = (self.position & 31) << 2 | self.lane_id
        if self.in_frame and tuser == expected:
            self.accept(tdata)
            return
        self.in_frame = False
        # The sample that breaks a frame ends the search at once when it is
        # local channel 0 of this lane.
        if tuser == self.lane_id:
            self.in_frame = True
            self.position = 0
            self.accept(tdata)
        else:
            self.drops = min(self.drops + 1, DROP_LIMIT)

    def accept(self, tdata):
        if self.position == 0:
            self.copy = FrameCopy(list(self.enables), self.interval())
            self.frames += 1
        sample = self.position >> 5
        local = self.position & 31
        self.store[local][sample] = tdata
        if sample == BLOCK_SAMPLES - 1 and self.copy.enables[local]:
            self.code(local)
        self.position = (self.position + 1) % FRAME_SAMPLES

    def code(self, local):
        channel = channel_of(self.lane_id, local)
        context = self.contexts[local]
        record = code_block(context, self.store[local], self.copy.interval, channel, self.frames - 1)
        self.unit.blocks.append(record)
        for words in place_emission(context, record.emission, channel):
            self.unit.packets[channel].append(words)
        if record.emission:
            record.packet = context.completed if context.packet else context.completed - 1


# UNIT

class Unit:
    def __init__(self):
        self.ring = dict(REGISTER_DEFAULTS)
        self.packets = [[] for _ in range(CHANNEL_COUNT)]
        self.blocks = []
        self.lanes = []
        self.reset_data_path()

    def reset_data_path(self):
        self.lanes = [Lane(n, self) for n in range(LANE_COUNT)]
        self.send_lane_configuration()

    def send_lane_configuration(self):
        for address in list(range(REG_CHAN_EN, REG_CHAN_EN + 8)) + [REG_REF_INTERVAL]:
            self.forward(address)

    def forward(self, address):
        data = self.ring[address]
        for lane in self.lanes:
            if address == REG_REF_INTERVAL:
                lane.configure(CFG_REF_INTERVAL, data & 0x3F)
            elif REG_CHAN_EN <= address < REG_CHAN_EN + 8:
                n = lane.lane_id
                enables = sum((data >> (4 * b + n) & 1) << b for b in range(4))
                lane.configure(address - REG_CHAN_EN, enables)

    # ring accesses
    def write(self, address, data):
        if address == REG_CTRL:
            raise ValueError("CTRL starts BIST; give it as an event")
        if address not in REGISTER_MASKS:
            return False
        self.ring[address] = data & REGISTER_MASKS[address]
        self.forward(address)
        return True

    def read(self, address):
        if address in REGISTER_MASKS:
            return self.ring[address]
        if REG_DROPS <= address < REG_DROPS + LANE_COUNT:
            return self.lanes[address - REG_DROPS].drops
        return None

    # events
    def core_reset(self):
        self.reset_data_path()

    def ring_reset(self):
        pass

    def full_reset(self):
        self.ring = dict(REGISTER_DEFAULTS)
        self.reset_data_path()

    def bist(self):
        self.reset_data_path()

    # samples
    def push(self, lane_id, tuser, tdata):
        self.lanes[lane_id].push(tuser & 0x7F, tdata & 0xFFFF)

    def push_word(self, lane_id, word):
        self.push(lane_id, word >> 16 & 0x7F, word & 0xFFFF)

    def enabled(self, channel):
        return bool(self.ring[REG_CHAN_EN + (channel >> 4)] >> (channel & 15) & 1)

    def drops(self):
        return [lane.drops for lane in self.lanes]

    def take_packets(self):
        taken = self.packets
        self.packets = [[] for _ in range(CHANNEL_COUNT)]
        return taken

    def take_blocks(self):
        taken = self.blocks
        self.blocks = []
        return taken


def config_word(address, data):
    return (address & 0xFF) << 16 | (data & 0xFFFF)


def input_word(tuser, tdata):
    return (tuser & 0x7F) << 16 | (tdata & 0xFFFF)


def trace_line(record):
    fields = [
        f"chan={record.channel:3d}",
        f"frame={record.frame:3d}",
        f"index={record.index:2d}",
        f"interval={record.interval:2d}",
        f"ref={int(record.is_ref)}",
        f"zero={int(record.zero)}",
        f"opt={record.option:2d}",
        f"code_len={record.code_len:3d}",
        f"run_emit={int(record.run_emit)}",
        f"run_blocks={record.run_blocks:2d}",
        f"run_fs={record.run_fs:2d}",
        f"run_ref={int(record.run_ref)}",
        f"run_len={record.run_len:2d}",
        f"emit_len={record.emit_len:3d}",
        "samples=" + ",".join(f"{x:04x}" for x in record.samples),
    ]
    return " ".join(fields)
