# ============================================================================
# xlu_model.py
# Cycle model of xlu_top in function mode
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

ENTRIES   = 4
LANES     = 64
LEVELS    = 12
QUEUE     = 8
TAGS      = 16
WORD      = 0xFFFFFFFF
ALL_LANES = (1 << LANES) - 1
STRIDES   = (1, 2, 4, 8, 16, 32, 32, 16, 8, 4, 2, 1)

FAMILY_PERMUTE   = 0
FAMILY_INCLUSIVE = 1
FAMILY_EXCLUSIVE = 2
FAMILY_REDUCE    = 3

PERMUTE_XOR        = 0
PERMUTE_SHIFT_UP   = 1
PERMUTE_SHIFT_DOWN = 2
PERMUTE_ROTATE     = 3
PERMUTE_BROADCAST  = 4
PERMUTE_QUAD       = 5

COMBINE_ADD  = 0
COMBINE_SMIN = 1
COMBINE_SMAX = 2
COMBINE_UMIN = 3
COMBINE_UMAX = 4
COMBINE_FMIN = 5
COMBINE_FMAX = 6

CANONICAL_NAN = 0x7FC00000

IDENTITY = {
    COMBINE_ADD:  0x00000000,
    COMBINE_SMIN: 0x7FFFFFFF,
    COMBINE_SMAX: 0x80000000,
    COMBINE_UMIN: 0xFFFFFFFF,
    COMBINE_UMAX: 0x00000000,
    COMBINE_FMIN: 0x7F800000,
    COMBINE_FMAX: 0xFF800000,
}

# port cycles, counted from the beat
READ_SOURCE = 1
WRITE_LOAD  = 1
READ_MERGE  = {"permute": 6, "scan": 14}
LOAD_RESULT = {"permute": 7, "scan": 15}
LOAD_RED    = 10
RETIRE      = dict(LOAD_RESULT, reduce=LOAD_RED)

# status bits
OVERFLOW     = 1 << 0
LATE_OP      = 1 << 1
UNDECODED    = 1 << 2
ORPHAN_BEAT  = 1 << 3
MISSING_BEAT = 1 << 4
BAD_CODE     = 1 << 5
BAD_ENTRY    = 1 << 6
CONFLICT     = 1 << 7


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Wave packing
# ----------------------------------------------------------------------------

def wave_to_bits(wave):
    return sum(word << 32 * lane for lane, word in enumerate(wave))


def bits_to_wave(bits):
    return [bits >> 32 * lane & WORD for lane in range(LANES)]


# ----------------------------------------------------------------------------
# Combiners
# ----------------------------------------------------------------------------

def is_nan(value):
    return value >> 23 & 0xFF == 0xFF and value & 0x7FFFFF != 0


def float_key(value):
    return value ^ WORD if value >> 31 else value | 0x80000000


# order key and whether the lower value is kept
ORDER = {
    COMBINE_SMIN: (lambda value: value ^ 0x80000000, True),
    COMBINE_SMAX: (lambda value: value ^ 0x80000000, False),
    COMBINE_UMIN: (lambda value: value, True),
    COMBINE_UMAX: (lambda value: value, False),
    COMBINE_FMIN: (float_key, True),
    COMBINE_FMAX: (float_key, False),
}


def combine(combiner, a, b):
    if combiner == COMBINE_ADD:
        return (a + b) & WORD
    if combiner in (COMBINE_FMIN, COMBINE_FMAX) and (is_nan(a) or is_nan(b)):
        return CANONICAL_NAN
    key, keep_lower = ORDER[combiner]
    lower, upper = (a, b) if key(a) <= key(b) else (b, a)
    return lower if keep_lower else upper


def scan(combiner, exclusive, wave, mask):
    total = IDENTITY[combiner]
    prefix = []
    for lane in range(LANES):
        value = wave[lane] if mask >> lane & 1 else IDENTITY[combiner]
        if exclusive:
            prefix.append(total)
        total = combine(combiner, total, value)
        if not exclusive:
            prefix.append(total)
    return prefix, total


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

def lane_select(rule):
    return sum(1 << lane for lane in range(LANES) if rule(lane))


def network(wave, selects):
    for stride, select in zip(STRIDES, selects):
        wave = [wave[lane ^ stride] if select >> lane & 1 else wave[lane]
                for lane in range(LANES)]
    return wave


def quad_settings(pattern):
    wanted = [pattern >> 2 * q & 3 for q in range(4)]

    # level 12 choice picks the z slot that feeds each output lane
    for choice in range(16):
        swap = [choice >> q & 1 for q in range(4)]
        slots = {}
        if any(slots.setdefault(q ^ swap[q], wanted[q]) != wanted[q] for q in range(4)):
            continue

        # z slot r takes x1[r] or x1[r ^ 2], and x1 slot r takes in[r] or in[r ^ 1]
        feed = {}
        level2 = [0] * 4
        for slot, value in slots.items():
            source = slot & 1 | value & 2
            if feed.setdefault(source, value) != value:
                break
            level2[slot] = (slot ^ source) >> 1
        else:
            level1 = [(r ^ feed.get(r, r)) & 1 for r in range(4)]
            return level1, level2, swap
    raise ModelError(f"quad pattern {pattern:#04x} has no setting")


def network_settings(variant, k, pattern):
    selects = [0] * LEVELS
    fill = 0

    # butterfly half: XOR shuffle and broadcast
    if variant in (PERMUTE_XOR, PERMUTE_BROADCAST):
        for level in range(6):
            if variant == PERMUTE_XOR:
                selects[level] = ALL_LANES if k >> level & 1 else 0
            else:
                selects[level] = lane_select(lambda i: (i ^ k) >> level & 1)

    # inverse butterfly half: rotations and shifts
    elif variant in (PERMUTE_SHIFT_UP, PERMUTE_SHIFT_DOWN, PERMUTE_ROTATE):
        rotation = (LANES - k) % LANES if variant == PERMUTE_SHIFT_UP else k % LANES
        for level in range(6, LEVELS):
            stride = STRIDES[level]
            low = stride - 1
            bit = rotation & stride != 0
            selects[level] = lane_select(lambda i: bit ^ ((i & low) < (rotation & low)))
        if variant == PERMUTE_SHIFT_UP:
            fill = lane_select(lambda i: i < k)
        elif variant == PERMUTE_SHIFT_DOWN:
            fill = lane_select(lambda i: i > LANES - 1 - k)

    # levels 1, 2 and 12, alike in every quad
    elif variant == PERMUTE_QUAD:
        level1, level2, level12 = quad_settings(pattern)
        selects[0] = lane_select(lambda i: level1[i % 4])
        selects[1] = lane_select(lambda i: level2[i % 4])
        selects[11] = lane_select(lambda i: level12[i % 4])

    return selects, fill


def permute_formula(variant, k, pattern, wave):
    result = []
    for i in range(LANES):
        if variant == PERMUTE_XOR:
            j = i ^ k & 63
        elif variant == PERMUTE_SHIFT_UP:
            j = i - k if i >= k else None
        elif variant == PERMUTE_SHIFT_DOWN:
            j = i + k if i + k <= LANES - 1 else None
        elif variant == PERMUTE_ROTATE:
            j = (i + k) % LANES
        elif variant == PERMUTE_BROADCAST:
            j = k & 63
        else:
            j = 4 * (i // 4) + (pattern >> 2 * (i % 4) & 3)
        result.append(0 if j is None else wave[j])
    return result


def permute(variant, k, pattern, wave, settings=network_settings):
    selects, fill = settings(variant, k, pattern)
    routed = network(wave, selects)
    filled = [0 if fill >> lane & 1 else word for lane, word in enumerate(routed)]
    expected = permute_formula(variant, k, pattern, wave)
    if filled != expected:
        lanes = [lane for lane in range(LANES) if filled[lane] != expected[lane]]
        raise ModelError(f"network and formula differ: variant {variant} k {k} "
                         f"pattern {pattern:#04x} lanes {lanes[:8]}")
    return filled


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

@dataclass
class Operation:
    tag:        int
    code:       int
    imm:        int = 0
    kscalar:    int = 0
    init:       int = 0
    source:     int = 0
    load_en:    int = 0
    load_entry: int = 0
    merge:      int = 0
    save_en:    int = 0
    save_entry: int = 0
    mask:       int = ALL_LANES
    scalar:     int = 0


@dataclass
class Beat:
    tag:  int
    data: list


@dataclass
class Decoded:
    operation: Operation
    kind:      str
    bad_code:  bool
    bad_entry: bool
    family:    int
    variant:   int


def decode(operation):
    family = operation.code >> 3 & 7
    variant = operation.code & 7
    if family == FAMILY_PERMUTE:
        kind = "permute" if variant <= PERMUTE_QUAD else None
    elif family in (FAMILY_INCLUSIVE, FAMILY_EXCLUSIVE):
        kind = "scan" if variant <= COMBINE_FMAX else None
    elif family == FAMILY_REDUCE:
        kind = "reduce" if variant <= COMBINE_FMAX else None
    else:
        kind = None

    # entry fields in use
    used = [operation.source]
    if operation.load_en:
        used.append(operation.load_entry)
    if family in (FAMILY_PERMUTE, FAMILY_INCLUSIVE, FAMILY_EXCLUSIVE):
        used.append(operation.merge)
        if operation.save_en:
            used.append(operation.save_entry)
    bad_entry = any(entry >= ENTRIES for entry in used)

    return Decoded(operation, None if bad_entry else kind, kind is None, bad_entry,
                   family, variant)


def compute(decoded, source):
    operation = decoded.operation
    if decoded.kind == "permute":
        k = operation.scalar if operation.kscalar else operation.imm
        return permute(decoded.variant, k, operation.imm, source)
    prefix, total = scan(decoded.variant, decoded.family == FAMILY_EXCLUSIVE,
                         source, operation.mask)
    if decoded.kind == "scan":
        return prefix
    if operation.init:
        total = combine(decoded.variant, operation.scalar, total)
    return total


def merge_result(decoded, value, merge):
    operation = decoded.operation
    result = []
    for lane in range(LANES):
        if not operation.mask >> lane & 1:
            result.append(merge[lane])
        elif decoded.kind == "scan" and operation.init:
            result.append(combine(decoded.variant, merge[lane], value[lane]))
        else:
            result.append(value[lane])
    return result


def evaluate(operation, source, merge):
    decoded = decode(operation)
    if decoded.kind is None:
        return None
    value = compute(decoded, source)
    if decoded.kind == "reduce":
        return value
    return merge_result(decoded, value, merge)


# ----------------------------------------------------------------------------
# Configuration transfer
# ----------------------------------------------------------------------------

@dataclass
class Transfer:
    enable: int = 1
    clear:  int = 0


# The APB end, counted in whole transfers. Clears written while the core end
# is in reset wait for the resend that follows it, and only the APB reset
# drops them.
class ConfigPort:

    def __init__(self):
        self.ctrl = 1
        self.clear = 0
        self.pending = True
        self.core_in_reset = False

    def write_ctrl(self, value):
        self.ctrl = value & 1
        self.pending = True

    def write_status(self, value):
        if value & 0xFF:
            self.clear |= value & 0xFF
            self.pending = True

    # rst_n as its pclk copy sees it
    def core_reset(self):
        self.core_in_reset = True
        self.pending = True

    def core_release(self):
        self.core_in_reset = False

    def apb_reset(self):
        self.ctrl = 1
        self.clear = 0
        self.pending = True

    def send(self):
        if self.core_in_reset or not self.pending:
            return None
        transfer = Transfer(self.ctrl, self.clear)
        self.clear = 0
        self.pending = False
        return transfer


# ----------------------------------------------------------------------------
# Port model of xlu_top
# ----------------------------------------------------------------------------

def newer(b, a):
    return a is None or 1 <= (b - a) % TAGS <= 8


def older(a, b):
    return 1 <= (b - a) % TAGS <= 8


@dataclass
class Ports:
    res_valid: int = 0
    res_tag:   int = 0
    res_data:  list = field(default_factory=lambda: [0] * LANES)
    res_mask:  int = 0
    red_valid: int = 0
    red_tag:   int = 0
    red_data:  int = 0


@dataclass
class Queued:
    decoded:  Decoded
    position: int = None


@dataclass
class Flight:
    decoded: Decoded
    beat:    int
    data:    list
    value:   object = None
    result:  list = None


class XluTop:

    def __init__(self):
        self.cycle = 0

        # The unit never resets its entries, and the model starts them at zero.
        self.entries = [[0] * LANES for _ in range(ENTRIES)]
        self.ports = Ports()
        self.reset_meta = self.reset_sync = self.reset_settle = self.reset_hold = 1
        self.clear_core()

    def clear_core(self):
        self.queue = []
        self.flights = []
        self.saving = None
        self.status = 0
        self.enable = 1
        self.last_tag = None

    # The call for cycle c returns the registered outputs sampled at edge c, so a
    # permute beat given in the call for cycle c shows on res_ in the call for c + 8.
    # A transfer given for cycle c is taken by the core at edge c: its clears act
    # against errors of that cycle, and its ENABLE holds from cycle c + 1.
    def step(self, operation=None, beat=None, rst_n=1, transfer=None):
        ports = self.ports

        # reset synchronizer, asynchronous clear
        if not rst_n:
            self.reset_meta = self.reset_sync = 0
        in_reset = not self.reset_hold
        self.reset_hold = self.reset_settle
        self.reset_settle = self.reset_sync
        self.reset_sync = self.reset_meta if rst_n else 0
        self.reset_meta = rst_n

        # output data registers hold while valid is low
        self.ports = Ports(res_tag=ports.res_tag, res_data=ports.res_data,
                           res_mask=ports.res_mask, red_tag=ports.red_tag,
                           red_data=ports.red_data)
        if in_reset:
            if transfer is not None:
                raise ModelError("the core end takes no transfer in reset")
            self.clear_core()
        else:
            if transfer is not None:
                self.status &= ~transfer.clear
            self.pipeline()
            self.pair(operation, beat)
            if transfer is not None:
                self.enable = transfer.enable
        self.cycle += 1
        return ports

    # ------------------------------------------------------------------------
    # Pipeline and register file
    # ------------------------------------------------------------------------

    def pipeline(self):
        ages = [(self.cycle - flight.beat, flight) for flight in self.flights]

        # results due this cycle
        due = {flight.decoded.kind: flight for age, flight in ages
               if age == LOAD_RESULT.get(flight.decoded.kind)}
        if "scan" in due and "permute" in due:
            self.status |= CONFLICT
        delivered = due.get("scan") or due.get("permute")

        # W1 from the result register, then W0, so W0 wins
        if self.saving:
            operation, result = self.saving
            entry = self.entries[operation.save_entry]
            for lane in range(LANES):
                if operation.mask >> lane & 1:
                    entry[lane] = result[lane]
        self.saving = None
        if delivered:
            operation = delivered.decoded.operation
            if operation.save_en:
                self.saving = (operation, delivered.result)
            self.ports.res_valid = 1
            self.ports.res_tag = operation.tag
            self.ports.res_data = delivered.result
            self.ports.res_mask = operation.mask
        for age, flight in ages:
            operation = flight.decoded.operation
            if age == WRITE_LOAD and operation.load_en:
                self.entries[operation.load_entry] = list(flight.data)

        # reads A, B and C see this cycle's writes
        for age, flight in ages:
            operation = flight.decoded.operation
            kind = flight.decoded.kind
            if age == READ_SOURCE:
                flight.value = compute(flight.decoded, list(self.entries[operation.source]))
            if age == READ_MERGE.get(kind):
                flight.result = merge_result(flight.decoded, flight.value,
                                             list(self.entries[operation.merge]))
            if kind == "reduce" and age == LOAD_RED:
                self.ports.red_valid = 1
                self.ports.red_tag = operation.tag
                self.ports.red_data = flight.value

        self.flights = [flight for age, flight in ages if age < RETIRE[flight.decoded.kind]]

    # ------------------------------------------------------------------------
    # Queue and tag pairing
    # ------------------------------------------------------------------------

    # While ENABLE is 0 the queue stays empty and no beat is remembered, as
    # after a core reset, and the operations already paired run on.
    def pair(self, operation, beat):
        if not self.enable:
            self.queue = []
            self.last_tag = None
            return
        start = self.queue
        queue = list(start)

        # beat against the queue at the start of the cycle
        if beat is not None:
            removed = 0
            while queue and older(queue[0].decoded.operation.tag, beat.tag):
                queue.pop(0)
                removed += 1
                self.status |= MISSING_BEAT
            if queue and queue[0].decoded.operation.tag == beat.tag:
                head = queue.pop(0)
                decoded = removed == 0 and head.position is not None and head.position <= 1
                if not decoded:
                    self.status |= UNDECODED
                elif head.decoded.kind is not None:
                    self.flights.append(Flight(head.decoded, self.cycle, list(beat.data)))
            else:
                self.status |= ORPHAN_BEAT

        # operation into the queue
        if operation is not None:
            refused = 0
            if len(start) == QUEUE:
                refused |= OVERFLOW
            if not newer(operation.tag, self.last_tag) or (
                    beat is not None and not newer(operation.tag, beat.tag)):
                refused |= LATE_OP
            if refused:
                self.status |= refused
            else:
                decoded = decode(operation)
                self.status |= BAD_CODE * decoded.bad_code | BAD_ENTRY * decoded.bad_entry
                queue.append(Queued(decoded))

        # position at the start of this cycle decides decoding in the next
        for position, entry in enumerate(start):
            entry.position = position
        if beat is not None:
            self.last_tag = beat.tag
        self.queue = queue
