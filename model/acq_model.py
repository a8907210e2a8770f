#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path
from dataclasses import dataclass, field

# REGISTER MAP
ID, COMMAND, STATUS, TRIGGER = 0x000, 0x004, 0x008, 0x00C
SHADOW_L, SHADOW_RS, POST_COUNT, DROP_COUNT = 0x010, 0x014, 0x018, 0x01C
REVISION = 0x020
ID_VALUE = 0x4143_5144
SHADOW_L_RESET = 4
SHADOW_RS_RESET = 0x0C02_0000
SHADOW_RS_MASK = 0x9F03_FFFF
READ_ONLY = {ID, STATUS, TRIGGER, DROP_COUNT, REVISION}
MAPPED = {ID, COMMAND, STATUS, TRIGGER, SHADOW_L, SHADOW_RS, POST_COUNT, DROP_COUNT, REVISION}
ST_ACQ_RUN, ST_COMMIT_BUSY, ST_ARM_BUSY, ST_ARMED, ST_TRIGGERED, ST_STOPPED, ST_ARM_WAIT, ST_RUNNING = range(8)

RING_VECTORS = 512
RING_WORDS = 256
MAX_LENGTH = 1 << 20
TAG_BIN, TAG_MARKER, TAG_RING = 0, 1, 2

# The bench allows a command this many vectors to reach the acquisition side.
CMD_WINDOW = 12


def timebase(length):
    """R and S of a timebase: R = round(2^S x 128 / L) with R in [2^17, 2^18)."""
    for shift in range(32):
        recip = ((1 << (shift + 8)) + length) // (2 * length)
        if (1 << 17) <= recip < (1 << 18):
            return recip, shift
    raise ValueError(f"no timebase for L {length}")


def mean(total, recip, shift):
    product = total * recip
    value = product if shift == 0 else (product + (1 << (shift - 1))) >> shift
    return min(value, 0xFFFF)


def samples(vector, channel):
    return (vector >> (16 * channel)) & 0xFF, (vector >> (16 * channel + 8)) & 0xFF


def bin_word(vectors, vstart, length, recip, shift):
    word = 0
    for channel in range(4):
        values = [s for v in vectors[vstart:vstart + length] for s in samples(v, channel)]
        field_value = min(values) | max(values) << 8 | mean(sum(values), recip, shift) << 16
        word |= field_value << (32 * channel)
    return word


@dataclass
class Marker:
    index: int
    vstart: int
    length: int
    recip: int
    shift: int
    rate: bool
    drop: bool
    spare: int

    @classmethod
    def decode(cls, word):
        return cls(word & 0xFFFF_FFFF, (word >> 32) & ((1 << 48) - 1), (word >> 80) & 0x1F_FFFF,
                   (word >> 101) & 0x3_FFFF, (word >> 119) & 0x1F, bool(word >> 124 & 1), bool(word >> 125 & 1), word >> 126)


@dataclass
class Commit:
    lo: int
    hi: int
    length: int
    recip: int
    shift: int
    run: bool


@dataclass
class Arm:
    lo: int
    hi: int
    post: int


def predict_capture(start, post, triggers, vector_count):
    """Trigger vector, slot and stop vector of a capture armed at vector start, or None."""
    first = start + max(0, RING_VECTORS - post - 1)
    for vector, slots in triggers:
        if vector >= first:
            stop = vector + post
            if (stop - start) % RING_VECTORS % 2 == 0:
                stop += 1
            slot = 0 if slots & 1 else 1
            return (vector, slot, stop) if stop < vector_count else None
    return None


def trigger_register(start, trigger, slot, stop):
    return ((stop - start) % RING_VECTORS) << 16 | slot << 9 | (trigger - start) % RING_VECTORS


def window_words(vectors, stop):
    oldest = stop - (RING_VECTORS - 1)
    return [vectors[oldest + 2 * j] | vectors[oldest + 2 * j + 1] << 64 for j in range(RING_WORDS)]


@dataclass
class Model:
    errors: list = field(default_factory=list)
    words: int = 0
    bins: int = 0
    markers: int = 0
    captures: int = 0
    register_reads: int = 0
    revision: int = 0

    def __post_init__(self):
        self.acq_in_reset = True
        self.apb_in_reset = True
        self.shadow = {SHADOW_L: {SHADOW_L_RESET}, SHADOW_RS: {SHADOW_RS_RESET}, POST_COUNT: {0}}
        self.commit_possible = False
        self.arm_possible = False
        self.last_transfer = None
        self.last_drop_count = None
        self.trigger_expected = {0}
        self.acq_reset()

    def fail(self, text):
        self.errors.append(text)

    # ACQUISITION SIDE
    def acq_reset(self):
        self.vectors, self.triggers = [], []
        self.commits, self.arms = [], []
        self.ring = []
        self.known, self.marker_open = False, False
        self.next_index, self.next_vstart = 0, 0
        self.setting = (4, 131072, 12)
        self.drops = 0
        self.last_drop_count = None
        self.drop_read_may_be_old = True
        self.commit_possible = False
        self.arm_possible = False
        self.previous_capture_end = -1000

    def vector(self, count, data, trig):
        if count != len(self.vectors):
            self.fail(f"vector {count} logged where vector {len(self.vectors)} was due")
        self.vectors.append(data)
        if trig:
            self.triggers.append((count, trig))

    def now(self):
        return len(self.vectors) - 1

    # DRAIN STREAM
    def take(self, tag, word):
        self.words += 1
        if self.acq_in_reset:
            self.fail("drain word taken during the acquisition reset")
        if tag == TAG_MARKER:
            self.take_marker(Marker.decode(word))
        elif tag == TAG_BIN:
            self.take_bin(word)
        elif tag == TAG_RING:
            self.take_ring(word)
        else:
            self.fail(f"drain tag {tag}")

    def take_bin(self, word):
        self.bins += 1
        if not self.known:
            self.fail("bin without a marker since the acquisition reset")
            return
        index, vstart = self.next_index, self.next_vstart
        length, recip, shift = self.setting
        if not self.marker_open and self.commits and vstart >= self.commits[0].hi:
            self.fail(f"bin {index} at vector {vstart} kept the old setting after the commit of vector {self.commits[0].lo}")
            self.commits.pop(0)
        if vstart + length > len(self.vectors):
            self.fail(f"bin {index} came before its last vector")
        else:
            expected = bin_word(self.vectors, vstart, length, recip, shift)
            if word != expected:
                self.fail(f"bin {index} (vstart {vstart}, L {length}, R {recip}, S {shift}) is {word:032x}, expected {expected:032x}")
        self.marker_open = False
        self.next_index, self.next_vstart = index + 1, vstart + length

    def replay(self, arrivals, marker):
        """Commits loaded before the marker's bin under these arrival vectors, or None if it cannot follow."""
        running = self.known
        index, begin = self.next_index, self.next_vstart
        length, recip, shift = self.setting
        loaded, used = False, 0
        for _ in range(100000):
            if not running:
                if used >= len(arrivals):
                    return None
                commit = self.commits[used]
                length, recip, shift, running = commit.length, commit.recip, commit.shift, commit.run
                begin, loaded, used = arrivals[used] + 1, True, used + 1
                continue
            if used < len(arrivals) and arrivals[used] <= begin:
                commit = self.commits[used]
                length, recip, shift, running = commit.length, commit.recip, commit.shift, commit.run
                loaded, used = True, used + 1
                continue
            if index == marker.index:
                same = (begin, length, recip, shift, loaded) == (marker.vstart, marker.length, marker.recip, marker.shift, marker.rate)
                return used if same else None
            if index > marker.index or begin > marker.vstart:
                return None
            index, begin = index + 1, begin + length
        return None

    def resolve(self, marker):
        pending = self.commits[:3]
        for count in range(len(pending) + 1):
            spans = [range(c.lo, c.hi + 1) for c in pending[:count]]
            for arrivals in _ordered(spans):
                loaded = self.replay(arrivals, marker)
                if loaded is not None:
                    return loaded
        return None

    def take_marker(self, marker):
        self.markers += 1
        if marker.spare:
            self.fail(f"marker bits 127:126 are {marker.spare}")
        if self.marker_open:
            self.fail(f"marker for bin {marker.index} right after another marker")
        if not 4 <= marker.length <= MAX_LENGTH:
            self.fail(f"marker with L {marker.length}")
        if marker.index < self.next_index:
            self.fail(f"marker index {marker.index} below the next bin {self.next_index}")
        if marker.drop != (marker.index != self.next_index):
            self.fail(f"marker for bin {marker.index} has DROP {int(marker.drop)} after bin {self.next_index - 1}")
        if marker.index > self.next_index:
            self.drops += marker.index - self.next_index
        loaded = self.resolve(marker)
        if loaded is None:
            self.fail(f"marker {marker} does not follow from bin {self.next_index} at vector {self.next_vstart} "
                      f"with setting {self.setting} and commits {self.commits}")
            loaded = sum(1 for c in self.commits if c.lo <= marker.vstart)
        del self.commits[:loaded]
        self.known, self.marker_open = True, True
        self.next_index, self.next_vstart = marker.index, marker.vstart
        self.setting = (marker.length, marker.recip, marker.shift)

    def take_ring(self, word):
        if not self.arms:
            self.fail("ring word without an ARM")
        self.ring.append(word)
        if len(self.ring) == RING_WORDS:
            self.match_capture()

    def match_capture(self):
        """Finds the ARM and arming vector whose predicted window equals the words read out."""
        words, self.ring = self.ring, []
        self.captures += 1
        found = []
        for number, arm in enumerate(self.arms):
            high = arm.hi + 2
            if arm.lo <= self.previous_capture_end + 8:
                high = max(high, self.previous_capture_end + CMD_WINDOW + 8)
            for start in range(max(0, arm.lo - 2), high + 1):
                outcome = predict_capture(start, arm.post, self.triggers, len(self.vectors))
                if outcome is None:
                    continue
                trigger, slot, stop = outcome
                if any(later.hi < stop for later in self.arms[number + 1:]):
                    continue
                if window_words(self.vectors, stop) == words:
                    found.append((number, trigger_register(start, trigger, slot, stop), stop))
        if not found:
            self.fail(f"ring read-out {self.captures} matches no capture of the ARMs sent {self.arms}")
            self.trigger_expected = None
        else:
            self.trigger_expected = {value for _, value, _ in found}
            del self.arms[:found[0][0] + 1]
        self.previous_capture_end = self.now()

    # REGISTERS
    def commit_surely_waiting(self, vector):
        """A commit sent earlier cannot have loaded by this vector: its first possible boundary is later."""
        if len(self.commits) != 1 or not self.known or self.acq_in_reset:
            return False
        first = self.commits[0]
        length = self.setting[0]
        if first.lo <= self.next_vstart:
            boundary = self.next_vstart
        else:
            boundary = self.next_vstart + -(-(first.lo - self.next_vstart) // length) * length
        return vector + 2 < boundary

    def write(self, vector, address, data, error):
        address &= 0xFFC
        previous, self.last_transfer = self.last_transfer, ("W", address, data, error, vector)
        expected = None
        if address not in MAPPED or address in READ_ONLY:
            expected = True
        elif address == SHADOW_L and not 4 <= data & 0x1F_FFFF <= MAX_LENGTH:
            expected = True
        elif address in (SHADOW_L, SHADOW_RS) and (self.commit_surely_waiting(vector) or _just_sent(previous, 1, vector)):
            expected = True
        elif address == POST_COUNT and _just_sent(previous, 2, vector):
            expected = True
        elif address == COMMAND and (data & 1 and (self.commit_surely_waiting(vector) or _just_sent(previous, 1, vector))
                                     or data & 2 and _just_sent(previous, 2, vector)):
            expected = True
        if expected is not None and error != expected:
            self.fail(f"write of {data:08x} to {address:03x} at vector {vector} ended with pslverr {int(error)}, expected {int(expected)}")
        if error:
            return
        if address == SHADOW_L:
            self.shadow[SHADOW_L] = {data & 0x1F_FFFF}
        elif address == SHADOW_RS:
            self.shadow[SHADOW_RS] = {data & SHADOW_RS_MASK}
        elif address == POST_COUNT:
            self.shadow[POST_COUNT] = {data & 0xFFFF}
        elif address == COMMAND and not self.acq_in_reset:
            if data & 1:
                length, = self.shadow[SHADOW_L] if len(self.shadow[SHADOW_L]) == 1 else (None,)
                rs, = self.shadow[SHADOW_RS] if len(self.shadow[SHADOW_RS]) == 1 else (None,)
                if length is None or rs is None:
                    self.fail(f"commit at vector {vector} while the shadow is not known")
                else:
                    self.commits.append(Commit(vector - 1, vector + CMD_WINDOW, length, rs & 0x3_FFFF, rs >> 24 & 0x1F, bool(rs >> 31)))
                self.commit_possible = True
            if data & 2:
                post, = self.shadow[POST_COUNT] if len(self.shadow[POST_COUNT]) == 1 else (None,)
                if post is None:
                    self.fail(f"ARM at vector {vector} while POST_COUNT is not known")
                else:
                    self.arms.append(Arm(vector - 1, vector + CMD_WINDOW, post))
                self.arm_possible = True

    def read(self, vector, address, data, error):
        self.register_reads += 1
        address &= 0xFFC
        self.last_transfer = ("R", address, data, error, vector)
        if error != (address not in MAPPED):
            self.fail(f"read of {address:03x} ended with pslverr {int(error)}")
        if address not in MAPPED and data != 0:
            self.fail(f"unmapped {address:03x} reads {data:08x}")
        if address == ID and data != ID_VALUE:
            self.fail(f"ID reads {data:08x}")
        if address == COMMAND and data != 0:
            self.fail(f"COMMAND reads {data:08x}")
        if address == REVISION and data != self.revision:
            self.fail(f"REVISION reads {data:08x}, expected {self.revision:08x}")
        if address in self.shadow:
            if data not in self.shadow[address]:
                self.fail(f"{address:03x} reads {data:08x}, expected one of {sorted(self.shadow[address])}")
            self.shadow[address] = {data}
        if address == STATUS:
            self.read_status(data)
        if address == TRIGGER and self.trigger_expected is not None and data not in self.trigger_expected:
            self.fail(f"TRIGGER reads {data:08x}, expected {[hex(v) for v in sorted(self.trigger_expected)]}")
        if address == DROP_COUNT:
            if data >> 16:
                self.fail(f"DROP_COUNT reads {data:08x}")
            # The first read after an acquisition reset may have been set up
            # before it and return the old count, so it starts no history.
            if self.drop_read_may_be_old:
                self.drop_read_may_be_old = False
                return
            # The count saturates at 0xFFFF, so it never goes down until an acquisition reset.
            if self.last_drop_count is not None and data < self.last_drop_count:
                self.fail(f"DROP_COUNT went from {self.last_drop_count} down to {data}")
            if data < min(self.drops, 0xFFFF):
                self.fail(f"DROP_COUNT reads {data}, but markers have already reported {self.drops} dropped bins")
            self.last_drop_count = data

    def read_status(self, data):
        ring = (data >> ST_ARMED) & 7
        if data >> 8 or ring not in (0b000, 0b001, 0b011, 0b100):
            self.fail(f"STATUS reads {data:08x}")
        # A busy bit reads 1 only for a command accepted since it last read 0, and an acquisition reset drops that command.
        if data >> ST_COMMIT_BUSY & 1 and not self.commit_possible:
            self.fail(f"STATUS reads {data:08x}: COMMIT_BUSY with no commit on its way")
        if data >> ST_ARM_BUSY & 1 and not self.arm_possible:
            self.fail(f"STATUS reads {data:08x}: ARM_BUSY with no ARM on its way")
        if not data >> ST_COMMIT_BUSY & 1:
            self.commit_possible = False
        if not data >> ST_ARM_BUSY & 1:
            self.arm_possible = False

    def apb_reset(self):
        for address, possible in ((SHADOW_L, self.commit_possible), (SHADOW_RS, self.commit_possible), (POST_COUNT, self.arm_possible)):
            reset_value = {SHADOW_L: SHADOW_L_RESET, SHADOW_RS: SHADOW_RS_RESET, POST_COUNT: 0}[address]
            self.shadow[address] = self.shadow[address] | {reset_value} if possible else {reset_value}
        self.last_transfer = None

    def finish(self):
        if self.ring:
            print(f"NOTE {len(self.ring)} ring words of an unfinished read-out are not checked")


def _just_sent(previous, command_bit, vector):
    """The transfer right before this one, two pclk cycles earlier, was an accepted COMMAND with this bit, so that
    command is surely still on its way."""
    return (previous is not None and previous[:2] == ("W", COMMAND) and not previous[3] and previous[2] & command_bit
            and vector - previous[4] <= 4)


def _ordered(spans):
    """Every choice of one arrival per commit, each later than the one before."""
    if not spans:
        yield []
        return
    for rest in _ordered(spans[1:]):
        for first in spans[0]:
            if not rest or first < rest[0]:
                yield [first] + rest


def check_log(lines, revision):
    model = Model(revision=revision)
    ended = False
    for number, line in enumerate(lines, 1):
        if not line.startswith("@"):
            continue
        parts = line.split()
        try:
            kind = parts[0]
            if kind == "@V":
                model.vector(int(parts[1]), int(parts[2], 16), int(parts[3]))
            elif kind == "@D":
                model.take(int(parts[2]), int(parts[3], 16))
            elif kind in ("@W", "@R"):
                vector, address, data, error = int(parts[1]), int(parts[2], 16), int(parts[3], 16), bool(int(parts[4]))
                (model.write if kind == "@W" else model.read)(vector, address, data, error)
            elif kind == "@X" and parts[1] == "acq":
                model.acq_in_reset = True
                model.acq_reset()
                model.last_transfer = None
                model.trigger_expected = None
            elif kind == "@Y" and parts[1] == "acq":
                model.acq_in_reset = False
            elif kind == "@X" and parts[1] == "apb":
                model.apb_in_reset = True
                model.apb_reset()
                model.trigger_expected = {0} if model.acq_in_reset else None
            elif kind == "@Y" and parts[1] == "apb":
                model.apb_in_reset = False
            elif kind == "@E":
                ended = True
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            model.fail(f"line {number} cannot be read: {line.strip()[:80]}")
    if not ended:
        model.fail("the log has no end line, so the run did not finish")
    model.finish()
    return model


# The expected REVISION is a setting of each release, as for the bench.
def release_revision(design):
    try:
        value = json.loads(Path(design).read_text())["bench"]["defines"]["ACQ_REVISION"]
        return int(value.replace("_", ""), 16)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"model: no ACQ_REVISION bench setting in {design}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Checks a bench log (+log) against the interface of acq_decimator.")
    parser.add_argument("log", help="the printed output of one bench run, or - for standard input")
    parser.add_argument("--design", default=str(Path(__file__).resolve().parent.parent / "design.json"),
                        help="design file whose bench setting ACQ_REVISION gives the expected REVISION")
    arguments = parser.parse_args()
    revision = release_revision(arguments.design)
    with (sys.stdin if arguments.log == "-" else open(arguments.log)) as stream:
        model = check_log(stream, revision)
    for error in model.errors[:20]:
        print("MISMATCH", error)
    verdict = "PASS" if not model.errors and model.words else "FAIL"
    if not model.words:
        print("MISMATCH the log holds no drain word")
    print(f"MODEL {verdict}: {model.words} words, {model.bins} bins, {model.markers} markers, {model.captures} captures, "
          f"{model.register_reads} register reads, {len(model.vectors)} vectors since the last reset, {len(model.errors)} mismatches")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
