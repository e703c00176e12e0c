"""Bit-exact reference model of the correlator top."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nrc_slice_model as slice_model  # noqa: E402

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "nrc_pkg.sv")


def read_package(path=PACKAGE):
    """Integer constants of the RTL package, so that the model follows LANES."""
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


PKG = read_package()
LANES = PKG["LANES"]
SLICES = PKG["SLICES"]
FILTERS = PKG["FILTERS"]
FRAME_SAMPLES = PKG["BLOCK_SAMPLES"] * PKG["FRAME_BLOCKS"]
DELAY_MAX = PKG["DELAY_MAX"]
HOLDBACK = PKG["HOLDBACK"]
CFAR_GUARD = PKG["CFAR_GUARD"]
CFAR_WINDOW = PKG["CFAR_WINDOW"]

MASK32 = (1 << 32) - 1


class FrameConfig:
    """Settings that a frame captures at its start."""

    def __init__(self, delays, scale, min_level):
        if len(delays) != SLICES:
            raise ValueError("need %d start delays" % SLICES)
        for delay in delays:
            if not 0 <= delay <= DELAY_MAX:
                raise ValueError("start delay %d outside 0..%d" % (delay, DELAY_MAX))
        if not 0 <= scale <= 255:
            raise ValueError("scale %d is not an 8-bit value" % scale)
        if not 0 <= min_level <= MASK32:
            raise ValueError("minimum level %d is not a 32-bit value" % min_level)
        self.delays = tuple(delays)
        self.scale = scale
        self.min_level = min_level

    def __repr__(self):
        return "FrameConfig(%s, scale=%d, min_level=%d)" % (list(self.delays), self.scale,
                                                           self.min_level)


class Frame:
    """One frame opened by the ingress: its number F, sof sample index and settings."""

    def __init__(self, number, sof, config, complete):
        self.number = number & 0xFFFF
        self.sof = sof
        self.config = config
        self.complete = complete

    @property
    def parity(self):
        return self.number & 1

    def __repr__(self):
        return "Frame(F=%d, sof=%d, %r%s)" % (self.number, self.sof, self.config,
                                             "" if self.complete else ", open")


def mirror_timeline(changes):
    """Mirror content by sample index from a list of (first_index, enable, config)."""
    ordered = sorted(changes, key=lambda change: change[0])

    def mirror_at(index):
        enable = False
        config = None
        for first, change_enable, change_config in ordered:
            if first <= index:
                enable = change_enable
                config = change_config
        return enable, config

    return mirror_at


def schedule(sample_count, mirror_at, first_number=0):
    """Frames opened on a stream of valid samples, starting in IDLE after a reset.

    mirror_at(index) gives (enable, config) as the mirror holds it when the ingress
    decides ahead of sample index. The model works in valid samples only, so the
    mirror must not change close to a decision point.
    """
    frames = []
    number = first_number
    state = "IDLE"
    config = None
    index = 0
    hold_count = 0

    while index < sample_count:
        # Wait for the enable
        if state == "IDLE":
            enable, mirror_config = mirror_at(index)
            if not enable:
                index += 1
                continue
            config = mirror_config
            state = "HOLD"
            hold_count = 0

        # Count the hold-back
        if state == "HOLD":
            if not mirror_at(index)[0]:
                state = "IDLE"
                continue
            if hold_count < HOLDBACK:
                hold_count += 1
                index += 1
                continue
            state = "FRAME"

        # Run one frame and decide at its end
        complete = index + FRAME_SAMPLES <= sample_count
        frames.append(Frame(number, index, config, complete))
        number += 1
        index += FRAME_SAMPLES
        if not complete:
            break
        enable, mirror_config = mirror_at(index)
        if not enable:
            state = "IDLE"
        elif mirror_config.delays != config.delays:
            config = mirror_config
            state = "HOLD"
            hold_count = 0
        else:
            config = mirror_config
            state = "FRAME"

    return frames


def magnitude(cell):
    """max(|I|,|Q|) + min(|I|,|Q|)/2 on 32-bit two's complement values."""
    abs_i = abs(cell[0]) & MASK32
    abs_q = abs(cell[1]) & MASK32
    return max(abs_i, abs_q) + (min(abs_i, abs_q) >> 1)


def continuous(delays, lanes=LANES):
    """Boundary s (between slice s and s + 1) is continuous."""
    return [delays[s + 1] == delays[s] + lanes for s in range(SLICES - 1)]


def segment_ids(delays, lanes=LANES):
    """Segment number of every cell of a profile, in merge order."""
    joined = continuous(delays, lanes)
    ids = []
    segment = 0
    for s in range(SLICES):
        if s > 0 and not joined[s - 1]:
            segment += 1
        ids.extend([segment] * lanes)
    return ids


def detect(mags, segments, scale, min_level, guard=CFAR_GUARD, window=CFAR_WINDOW):
    """Cell-averaging threshold across range, within each segment."""
    detected = []
    for i, mag in enumerate(mags):
        count = 0
        total = 0
        for offset in range(guard + 1, guard + window + 1):
            for j in (i - offset, i + offset):
                if 0 <= j < len(mags) and segments[j] == segments[i]:
                    count += 1
                    total += mags[j]
        hit = count > 0 and mag > min_level and 16 * count * mag > scale * total
        detected.append(hit)
    return detected


def runs(detected, segments):
    """Runs of detected cells as (first cell, length), in closing order."""
    found = []
    first = None
    for i, hit in enumerate(detected):
        if first is not None and (not hit or segments[i] != segments[first]):
            found.append((first, i - first))
            first = None
        if hit and first is None:
            first = i
    if first is not None:
        found.append((first, len(detected) - first))
    return found


def run_word(number, filter_index, range_delay, length, peak):
    return ((0b01 << 62) | ((number & 0xF) << 58) | ((filter_index & 0x7) << 55)
            | ((range_delay & 0x7FF) << 44) | ((length & 0xFF) << 36) | (peak & MASK32))


def trailer_word(number, count, overrun=False):
    return ((0b10 << 62) | ((number & 0xF) << 58) | (int(overrun) << 57)
            | ((count & 0xFFFF) << 32) | (number & 0xFFFF))


def is_trailer(word):
    return word >> 62 == 0b10


class TopModel:
    """Slices, merge and detection for frames cut from one sample stream."""

    def __init__(self, tx, rx, lanes=LANES):
        slice_model.check_sample_ranges(tx, rx)
        self.tx = tx
        self.rx = rx
        self.lanes = lanes
        self.cells = {}

    def slice_cells(self, sof, delay):
        # Reuse slices that see the same gate
        key = (sof, delay)
        if key not in self.cells:
            self.cells[key] = slice_model.frame_cells(self.tx, self.rx, sof, delay, self.lanes)
        return self.cells[key]

    def profile(self, frame, filter_index):
        """Cells of one filter in merge order as (range delay, I, Q)."""
        cells = []
        for s in range(SLICES):
            delay = frame.config.delays[s]
            bank = self.slice_cells(frame.sof, delay)
            for r in range(self.lanes):
                cell_i, cell_q = bank[filter_index * self.lanes + r]
                cells.append((delay + r, cell_i, cell_q))
        return cells

    def frame_words(self, frame):
        """Run words of a whole frame followed by its trailer."""
        if not frame.complete:
            raise ValueError("frame %r does not end inside the stream" % frame)
        config = frame.config
        segments = segment_ids(config.delays, self.lanes)
        words = []
        for f in range(FILTERS):
            cells = self.profile(frame, f)
            mags = [magnitude((cell_i, cell_q)) for _, cell_i, cell_q in cells]
            detected = detect(mags, segments, config.scale, config.min_level)
            for first, length in runs(detected, segments):
                peak = max(mags[first:first + length])
                words.append(run_word(frame.number, f, cells[first][0], length, peak))
        words.append(trailer_word(frame.number, len(words)))
        return words


def dropped_frame_words(words, kept):
    """Output of a frame dropped on an overrun after kept of its run words were sent."""
    run_count = len(words) - 1
    if not 0 <= kept <= run_count:
        raise ValueError("a dropped frame keeps 0..%d run words" % run_count)
    number = words[-1] & 0xFFFF
    return words[:kept] + [trailer_word(number, kept, overrun=True)]
