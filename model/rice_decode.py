class DecodeError(Exception):
    pass


class Reader:
    def __init__(self, text):
        self.text = text
        self.at = 0

    def left(self):
        return len(self.text) - self.at

    def take(self, width):
        if width > self.left():
            raise DecodeError(f"field of {width} bits runs past the packet end")
        value = int(self.text[self.at:self.at + width], 2) if width else 0
        self.at += width
        return value

    def fundamental(self):
        end = self.text.find("1", self.at)
        if end < 0:
            raise DecodeError("FS code runs past the packet end")
        value = end - self.at
        self.at = end + 1
        return value

    def rest_is_zero(self):
        return "1" not in self.text[self.at:]


def unmap(residual, prediction):
    theta = min(prediction, 0xFFFF - prediction)
    if residual <= 2 * theta:
        delta = residual // 2 if residual % 2 == 0 else -(residual + 1) // 2
        return prediction + delta
    if theta == prediction:
        return residual
    return 0xFFFF - residual


def unpair(value):
    total = 0
    while (total + 1) * (total + 2) // 2 <= value:
        total += 1
    second = value - total * (total + 1) // 2
    return total - second, second


def expected_lengths(residuals, reference):
    # Exact lengths in selection order: second extension, k = 0..13, uncoded.
    coded = residuals[1:] if reference else residuals
    extra = 16 if reference else 0
    firsts = [0 if reference and j == 0 else residuals[2 * j] for j in range(8)]
    seconds = [residuals[2 * j + 1] for j in range(8)]
    extension = 5 + extra
    for a, b in zip(firsts, seconds):
        extension += (a + b) * (a + b + 1) // 2 + b + 1
    lengths = [extension]
    for k in range(14):
        lengths.append(4 + extra + sum((r >> k) + 1 + k for r in coded))
    lengths.append(260)
    return lengths


class ChannelDecoder:
    def __init__(self, channel, intervals):
        self.channel = channel
        self.intervals = intervals
        self.blocks = []
        self.options = []
        self.last = 0
        self.index = 0
        self.sequence = 0
        self.carry_fill = None

    def interval(self):
        position = len(self.blocks)
        if position >= len(self.intervals):
            raise DecodeError("more blocks in the packets than were coded")
        return self.intervals[position]

    def close_block(self, samples, option):
        ends = self.index >= self.interval() - 1
        self.blocks.append(samples)
        self.options.append(option)
        self.last = samples[-1]
        self.index = 0 if ends else self.index + 1
        return ends

    def packet(self, words):
        if len(words) != 16:
            raise DecodeError("packet is not 16 words")
        text = "".join(format(w, "032b") for w in words)
        reader = Reader(text)
        if reader.take(3) != 0 or reader.take(1) != 0 or reader.take(1) != 0:
            raise DecodeError("version, type or secondary header flag not zero")
        if reader.take(11) != self.channel:
            raise DecodeError("APID is not the channel number")
        if reader.take(2) != 3:
            raise DecodeError("sequence flags not 11")
        sequence = reader.take(14)
        if sequence != self.sequence:
            raise DecodeError(f"sequence count {sequence}, expected {self.sequence}")
        self.sequence = (self.sequence + 1) % 16384
        if reader.take(16) != 57:
            raise DecodeError("data length not 57")

        first = True
        while not reader.rest_is_zero():
            start = reader.at
            self.emission(reader)
            length = reader.at - start
            if first and self.carry_fill is not None and length <= self.carry_fill:
                raise DecodeError("previous packet was filled although this emission fitted")
            first = False
        self.carry_fill = reader.left()
        if first:
            raise DecodeError("packet holds no emission")

    def emission(self, reader, run_allowed=True):
        reference = self.index == 0
        identifier = reader.take(4)
        if identifier == 0 and reader.take(1) == 0:
            if not run_allowed:
                raise DecodeError("zero-block run follows another run")
            self.zero_run(reader, reference)
            return
        reference_sample = reader.take(16) if reference else None
        coded_count = 15 if reference else 16
        if identifier == 0:
            option = "se"
            residuals = []
            for j in range(8):
                a, b = unpair(reader.fundamental())
                if reference and j == 0 and a != 0:
                    raise DecodeError("first pair of a reference block has a non-zero first residual")
                residuals += [a, b]
        elif identifier == 15:
            option = "nc"
            residuals = [0] * (16 - coded_count) + [reader.take(16) for _ in range(coded_count)]
        else:
            k = identifier - 1
            option = f"k{k}"
            high = [reader.fundamental() for _ in range(coded_count)]
            low = [reader.take(k) for _ in range(coded_count)]
            residuals = [0] * (16 - coded_count) + [(h << k) | l for h, l in zip(high, low)]

        coded = residuals[1:] if reference else residuals
        if not any(coded):
            raise DecodeError("zero block coded with a block option")
        lengths = expected_lengths(residuals, reference)
        order = ["se"] + [f"k{k}" for k in range(14)] + ["nc"]
        best = order[lengths.index(min(lengths))]
        if best != option:
            raise DecodeError(f"option {option} taken where {best} is the first shortest")

        samples = []
        prediction = self.last
        for s, residual in enumerate(residuals):
            if s == 0 and reference:
                sample = reference_sample
            else:
                sample = unmap(residual, prediction)
            if not 0 <= sample <= 0xFFFF:
                raise DecodeError("residual maps outside 16 bits")
            samples.append(sample)
            prediction = sample
        self.close_block(samples, option)

    def zero_run(self, reader, reference):
        sample = reader.take(16) if reference else self.last
        count = reader.fundamental()
        if count < 4:
            blocks = count + 1
        elif count == 4:
            blocks = None
        else:
            blocks = count
        done = 0
        while True:
            ends = self.close_block([sample] * 16, "zero")
            done += 1
            if blocks is None:
                if ends:
                    if done < 5:
                        raise DecodeError("ROS code for a run shorter than five blocks")
                    return
            elif done == blocks:
                break
            elif ends:
                raise DecodeError("zero-block run crosses a segment end")
        if not ends:
            if count > 63:
                raise DecodeError("run count above 63")
            # A run ended by a non-zero block shares its emission with that block.
            if reader.rest_is_zero():
                raise DecodeError("run ended by a non-zero block is not followed by it")
            self.emission(reader, run_allowed=False)
        elif blocks > 4:
            raise DecodeError("run of five or more blocks at a segment end without ROS")


def decode_channel(channel, packets, intervals):
    decoder = ChannelDecoder(channel, intervals)
    for words in packets:
        decoder.packet(words)
    return decoder
