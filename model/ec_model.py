"""Bit-exact, cycle-level reference model of the Crocodileclip-EC cluster."""

from collections import deque

import numpy as np

BINS = 2048
BLOCKS = 128
BLOCK_BINS = 16
CHANNELS = 4
SELECT_LARGEST = 16
SELECT_ROTATING = 8

# Pins to partition input register, and pins to pins
INPUT_DELAY = 2
LATENCY = 8

# Statistics word fields
NORM, FLOOR, BOUND, LEVEL = 0, 1, 2, 3

CONFIG_RESET = {
    "control": 0x0001,
    "mu_shift": 0x0001,
    "bound_gain": 0x0006,
    "bound_floor": 0x0010,
    "bound_ceiling": 0x0100,
}

CONFIG_BITS = {
    "control": 0x0001,
    "mu_shift": 0x000F,
    "bound_gain": 0x000F,
    "bound_floor": 0xFFFF,
    "bound_ceiling": 0xFFFF,
}

COUNTERS = ("symbols", "short_bursts", "long_bursts", "valid_mismatch", "late_selections")

PARTITION_REGISTERS = {
    0x00: "id",
    0x01: "control",
    0x02: "mu_shift",
    0x03: "bound_gain",
    0x04: "bound_floor",
    0x05: "bound_ceiling",
    0x10: "status",
    0x11: "symbols",
    0x12: "short_bursts",
    0x13: "long_bursts",
    0x14: "valid_mismatch",
    0x15: "late_selections",
}

TOP_REGISTERS = {0x00: "id", 0x01: "pll_control", 0x02: "pll_config", 0x03: "status"}

PARTITION_ID = 0xEC01
TOP_ID = 0xEC00
PLL_CONFIG_RESET = 0x004A
COUNTER_MAX = 0xFFFF

_BIT_LENGTH = np.array([v.bit_length() for v in range(1 << 16)], dtype=np.int64)


# Arithmetic

def sat16(value):
    return np.clip(value, -32768, 32767)


def mag(a, b):
    a = np.abs(np.asarray(a, dtype=np.int64))
    b = np.abs(np.asarray(b, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def bitlen(value):
    return _BIT_LENGTH[value]


def tap(w_i, w_q, r_i, r_q, x_i, x_q):
    acc_i = w_i * r_i - w_q * r_q
    acc_q = w_i * r_q + w_q * r_i
    e_i = sat16(x_i - ((acc_i + 2048) >> 12))
    e_q = sat16(x_q - ((acc_q + 2048) >> 12))
    return e_i, e_q


def update_shift(level, r_mag, mu_shift):
    k_block = bitlen(np.asarray(level) >> 4)
    k_bin = bitlen(np.asarray(r_mag))
    k = np.maximum(k_block, k_bin)
    return np.maximum(0, 2 * k + mu_shift - 12)


def adapt(w_i, w_q, e_i, e_q, r_i, r_q, shift):
    g_i = e_i * r_i + e_q * r_q
    g_q = e_q * r_i - e_i * r_q
    return sat16(w_i + (g_i >> shift)), sat16(w_q + (g_q >> shift))


def block_statistics(word, r_mag_sum, e_mag_sum, w_mag_sum, config):
    """New statistics words from the old ones and the sums over each block."""
    norm, floor, bound, level = (word[..., field] for field in (NORM, FLOOR, BOUND, LEVEL))

    a = (r_mag_sum >> 4) << 4
    new_level = np.where(a > level, a, level + ((a - level) >> 3))

    f = e_mag_sum >> 4
    new_floor = floor + ((f - floor) >> 3)

    raw = (new_floor * config["bound_gain"]) >> 2
    new_bound = np.maximum(np.minimum(raw, config["bound_ceiling"]), config["bound_floor"])

    new_norm = w_mag_sum >> 4
    return np.stack([new_norm, new_floor, new_bound, new_level], axis=-1)


def pack_bin(i, q, width):
    mask = (1 << width) - 1
    return ((np.asarray(i, dtype=np.int64) & mask) << width) | (np.asarray(q, dtype=np.int64) & mask)


def unpack_bin(word, width):
    word = np.asarray(word, dtype=np.int64)
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    i = (word >> width) & mask
    q = word & mask
    return np.where(i >= half, i - 2 * half, i), np.where(q >= half, q - 2 * half, q)


def written_words(beats):
    """Coefficient words of a burst whose write is presented before the burst is found short."""
    if beats == BINS:
        return BINS // 2
    return max(0, (beats - 13) // 2 + 1) if beats >= 13 else 0


def written_blocks(beats):
    if beats == BINS:
        return BLOCKS
    return max(0, (beats - 29) // 16 + 1) if beats >= 29 else 0


# Symbol level

class Memories:
    """Logical contents of the coefficient and statistics memories of one partition."""

    def __init__(self):
        self.coef_i = np.zeros(BINS, dtype=np.int64)
        self.coef_q = np.zeros(BINS, dtype=np.int64)
        self.stats = np.zeros((BLOCKS, 4), dtype=np.int64)


def run_burst(memories, x_i, x_q, r_i, r_q, mask, config):
    """Run one burst through the tap and update, commit its kept writes and return its results."""
    beats = len(x_i)
    blocks = np.arange(beats) >> 4

    w_i = memories.coef_i[:beats]
    w_q = memories.coef_q[:beats]
    e_i, e_q = tap(w_i, w_q, r_i, r_q, x_i, x_q)

    # Update
    e_mag = mag(e_i, e_q)
    r_mag = mag(r_i, r_q)
    stats = memories.stats[blocks]
    enabled = bool(config["control"] & 1) & mask[blocks]
    update = enabled & (e_mag > stats[:, BOUND])
    shift = update_shift(stats[:, LEVEL], r_mag, config["mu_shift"])
    a_i, a_q = adapt(w_i, w_q, e_i, e_q, r_i, r_q, shift)
    new_i = np.where(update, a_i, w_i)
    new_q = np.where(update, a_q, w_q)

    # Statistics of every finished block
    whole = beats // BLOCK_BINS
    span = whole * BLOCK_BINS
    r_sum = r_mag[:span].reshape(whole, BLOCK_BINS).sum(axis=1)
    e_sum = e_mag[:span].reshape(whole, BLOCK_BINS).sum(axis=1)
    w_sum = mag(new_i[:span], new_q[:span]).reshape(whole, BLOCK_BINS).sum(axis=1)
    new_stats = block_statistics(memories.stats[:whole], r_sum, e_sum, w_sum, config)

    # Kept writes
    kept_bins = 2 * written_words(beats)
    memories.coef_i[:kept_bins] = new_i[:kept_bins]
    memories.coef_q[:kept_bins] = new_q[:kept_bins]
    kept_blocks = written_blocks(beats)
    memories.stats[:kept_blocks] = new_stats[:kept_blocks]

    return {
        "out": pack_bin(e_i, e_q, 16),
        "e_i": e_i,
        "e_q": e_q,
        "updates": int(update.sum()),
        "updated": update,
        "stats": new_stats[:kept_blocks],
    }


def select_blocks(norms, pointer, largest=SELECT_LARGEST, rotating=SELECT_ROTATING):
    """Selected blocks in the order sent, and the new rotation pointer."""
    order = sorted(range(BLOCKS), key=lambda block: (-int(norms[block]), block))
    chosen = order[:largest]
    taken = set(chosen)
    rotation = []
    block = pointer
    while len(rotation) < rotating:
        if block not in taken:
            rotation.append(block)
        block = (block + 1) % BLOCKS
    return chosen + rotation, block


# Cycle level

class Partition:
    IDLE, REQUEST, READ = range(3)

    def __init__(self, index, drive, config=None):
        self.index = index
        self.rx_valid, self.ref_valid, self.rx_data, self.ref_data = drive
        self.length = len(self.rx_valid)
        self.config = dict(config or CONFIG_RESET)
        self.outputs = []
        self.bursts = []
        self.reset()

    def reset(self):
        self.memories = Memories()
        self.memory_norms = np.zeros(BLOCKS, dtype=np.int64)
        self.current = np.zeros(BLOCKS, dtype=bool)
        self.next = np.zeros(BLOCKS, dtype=bool)
        self.complete = False
        self.collecting = False
        self.pending = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.beat_count = 0

        self.port_reads = set()
        self.port_writes = {}
        self.request_due = deque()
        self.want_request = False
        self.readout = self.IDLE
        self.read_block = 0
        self.norm_pipe = deque()

        self.grant_in = False
        self.sel_in = None
        self.norm_req = False
        self.norm_out = None

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def active(self):
        return (self.beat_count or self.port_writes or self.request_due or self.want_request
                or self.readout != self.IDLE or self.norm_pipe or self.grant_in or self.sel_in)

    def start_burst(self, cycle, pin):
        if self.complete:
            self.current = self.next.copy()
            self.next[:] = False
            self.complete = False
        elif self.pending:
            self.count("late_selections")

        beats = 0
        while beats < BINS and pin + beats < self.length and self.rx_valid[pin + beats]:
            beats += 1
        span = slice(pin, pin + beats)
        x_i, x_q = unpack_bin(self.rx_data[span], 16)
        r_i, r_q = unpack_bin(self.ref_data[span], 12)
        result = run_burst(self.memories, x_i, x_q, r_i, r_q, self.current, self.config)
        self.outputs.extend(int(v) for v in result["out"])
        self.bursts.append({"pin": pin, "beats": beats, "updates": result["updates"],
                            "updated": result["updated"],
                            "mask": self.current.copy(), "e_i": result["e_i"], "e_q": result["e_q"]})

        if beats == BINS:
            self.count("symbols")
        else:
            self.count("short_bursts")

        for block in range((beats + BLOCK_BINS - 1) // BLOCK_BINS):
            self.port_reads.add(cycle + BLOCK_BINS * block)
        last = len(result["stats"]) - 1
        for block, norm in enumerate(result["stats"][:, NORM]):
            final = beats == BINS and block == last
            self.port_writes[cycle + BLOCK_BINS * block + 28] = (block, int(norm), final)
        return beats

    def step(self, cycle):
        # Norm request
        while self.request_due and self.request_due[0] <= cycle:
            self.request_due.popleft()
            self.want_request = True
        if self.readout == self.IDLE and self.want_request:
            self.readout = self.REQUEST
            self.want_request = False
            self.pending = True
        self.norm_req = self.readout == self.REQUEST

        # Input register
        pin = cycle - INPUT_DELAY
        rx = ref = False
        if 0 <= pin < self.length:
            rx = bool(self.rx_valid[pin])
            ref = bool(self.ref_valid[pin])
        if rx != ref:
            self.count("valid_mismatch")
        if not rx and self.complete:
            self.current = self.next.copy()
            self.next[:] = False
            self.complete = False
        if rx:
            if self.beat_count in (0, BINS):
                if self.beat_count == BINS:
                    self.count("long_bursts")
                self.start_burst(cycle, pin)
                self.beat_count = 1
            else:
                self.beat_count += 1
        else:
            self.beat_count = 0

        # Statistics port
        read_now = cycle in self.port_reads
        self.port_reads.discard(cycle)
        write_now = False
        write = self.port_writes.pop(cycle, None)
        if write is not None:
            if read_now:
                assert cycle + 1 not in self.port_writes and cycle + 1 not in self.port_reads
                self.port_writes[cycle + 1] = write
            else:
                block, norm, final = write
                self.memory_norms[block] = norm
                write_now = True
                if final:
                    self.request_due.append(cycle + 1)

        # Norm readout
        if self.readout == self.REQUEST and self.grant_in:
            self.readout = self.READ
            self.read_block = 0
        elif self.readout == self.READ and not (read_now or write_now):
            self.norm_pipe.append((cycle + 2, int(self.memory_norms[self.read_block])))
            self.read_block += 1
            if self.read_block == BLOCKS:
                self.readout = self.IDLE
        else:
            assert not self.grant_in, "grant without a request"
        self.norm_out = None
        if self.norm_pipe and self.norm_pipe[0][0] == cycle:
            self.norm_out = self.norm_pipe.popleft()[1]

        # Selection beat
        if self.sel_in is not None:
            block, last = self.sel_in
            if not self.collecting:
                self.next[:] = False
                self.complete = False
                self.collecting = True
            self.next[block] = True
            if last:
                self.complete = True
                self.collecting = False
                self.pending = False

    def read_register(self, address):
        name = PARTITION_REGISTERS.get(address)
        if name is None:
            return 0
        if name == "id":
            return PARTITION_ID
        if name == "status":
            return 0x0001
        if name in self.counters:
            return self.counters[name]
        return self.config[name]

    def write_register(self, address, value):
        name = PARTITION_REGISTERS.get(address)
        if name in self.counters:
            self.counters[name] = 0
        elif name in self.config:
            self.config[name] = value & CONFIG_BITS[name]


class Selector:
    IDLE, COLLECT, MASK, LARGEST, ROTATE = range(5)

    def __init__(self, largest=SELECT_LARGEST, rotating=SELECT_ROTATING):
        self.largest = largest
        self.rotating = rotating
        self.services = []
        self.reset()

    def reset(self):
        self.state = self.IDLE
        self.last_served = CHANNELS - 1
        self.pointers = [0] * CHANNELS
        self.req_in = [False] * CHANNELS
        self.norm_in = [None] * CHANNELS
        self.grant_out = [False] * CHANNELS
        self.sel_out = [None] * CHANNELS

    def active(self):
        return self.state != self.IDLE or any(self.req_in) or any(self.grant_out) or any(
            s is not None for s in self.sel_out)

    def step(self, cycle, partitions):
        grant = [False] * CHANNELS
        sel = [None] * CHANNELS

        if self.state == self.IDLE:
            for offset in range(1, CHANNELS + 1):
                channel = (self.last_served + offset) % CHANNELS
                if self.req_in[channel]:
                    grant[channel] = True
                    self.served = channel
                    self.last_served = channel
                    self.state = self.COLLECT
                    self.received = 0
                    self.slots = []
                    self.service = {"channel": channel, "grant": cycle + 1}
                    break

        elif self.state == self.COLLECT:
            norm = self.norm_in[self.served]
            if norm is not None:
                position = len(self.slots)
                while position > 0 and self.slots[position - 1][0] < norm:
                    position -= 1
                self.slots.insert(position, (norm, self.received))
                del self.slots[self.largest:]
                self.received += 1
                if self.received == BLOCKS:
                    self.state = self.MASK

        elif self.state == self.MASK:
            self.mask = {block for _, block in self.slots}
            self.sent = 0
            self.state = self.LARGEST

        elif self.state == self.LARGEST:
            sel[self.served] = (self.slots[self.sent][1], False)
            self.service.setdefault("blocks", []).append(self.slots[self.sent][1])
            self.sent += 1
            if self.sent == self.largest:
                self.scan = self.pointers[self.served]
                self.rotated = 0
                self.state = self.ROTATE

        elif self.state == self.ROTATE:
            block = self.scan
            self.scan = (self.scan + 1) % BLOCKS
            if block not in self.mask:
                self.rotated += 1
                last = self.rotated == self.rotating
                sel[self.served] = (block, last)
                self.service["blocks"].append(block)
                if last:
                    self.pointers[self.served] = self.scan
                    self.service["last"] = cycle + 1
                    self.services.append(self.service)
                    self.state = self.IDLE

        self.grant_out = grant
        self.sel_out = sel
        self.req_in = [p.norm_req for p in partitions]
        self.norm_in = [p.norm_out for p in partitions]


class Cluster:
    """Four partitions and the selector, stepped one core cycle at a time from the pin drive."""

    def __init__(self, drives):
        self.partitions = [Partition(ch, drives[ch]) for ch in range(CHANNELS)]
        self.selector = Selector()

    def core_reset(self, full):
        for partition in self.partitions:
            partition.reset()
            if full:
                partition.config = dict(CONFIG_RESET)
        self.selector.reset()

    def ring(self, hop, write, address, value):
        """Returned data bytes of one ring packet."""
        if hop == 0:
            if write:
                return value
            name = TOP_REGISTERS.get(address)
            return {"id": TOP_ID, "pll_control": 0, "pll_config": PLL_CONFIG_RESET,
                    "status": 0x0001}.get(name, 0)
        if hop > CHANNELS:
            return value
        partition = self.partitions[hop - 1]
        if write:
            partition.write_register(address, value)
            return value
        return partition.read_register(address)

    def run(self, cycles, actions=()):
        """Step the cluster. actions is a list of (cycle, callable) run at the start of that cycle."""
        actions = sorted(actions, key=lambda item: item[0])
        next_action = 0
        partitions = self.partitions
        selector = self.selector
        for cycle in range(cycles):
            while next_action < len(actions) and actions[next_action][0] <= cycle:
                actions[next_action][1](self)
                next_action += 1

            # Nothing moves while every partition and the selector are idle and no beat arrives
            pin = cycle - INPUT_DELAY
            if not selector.active() and not any(p.active() for p in partitions):
                if 0 <= pin < partitions[0].length and not any(
                        p.rx_valid[pin] or p.ref_valid[pin] for p in partitions):
                    continue
                if pin >= partitions[0].length:
                    continue

            for partition in partitions:
                partition.step(cycle)
            for channel, partition in enumerate(partitions):
                partition.grant_in = selector.grant_out[channel]
                partition.sel_in = selector.sel_out[channel]
            selector.step(cycle, partitions)
