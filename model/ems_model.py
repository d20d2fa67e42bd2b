"""Reference model of Rugao-EMS at its ports, at the level of transactions."""

PORTS = 8
WRITE_PORTS = 4
HANDLES = 4096
CREDIT = 16

CONTEXT_BITS = 120
WORD_BITS = 128
COUNTER_MAX = 0xFFFF

# Register map
PORT_CFG = 0x00
INJECT = 0x08
CNT_FOREIGN = 0x10
CNT_FRAMING = 0x18
CNT_LONE = 0x20
CNT_OVERFLOW = 0x28
CNT_CORRECTED = 0x30
CNT_UNCORRECTABLE = 0x38
STICKY_OVERFLOW = 0x40

PORT_CFG_RESET = 0x0001_5688
PORT_CFG_MASK = 0x0001_7FFF

# Ring frames
OP_READ = 0
OP_WRITE = 1
OP_READ_RESPONSE = 2
OP_WRITE_ACK = 3
NODE = 1


def bank_of(handle):
    return ((handle >> 10) & 3) << 2 | (handle & 3)


def address_of(handle):
    return (handle >> 2) & 0xFF


def pipe_of(handle):
    return (handle >> 10) & 3


def make_map(selects, enable=True):
    """PORT_CFG value from five container selects."""
    value = 0
    for container, select in enumerate(selects):
        value |= (select & 7) << (3 * container)
    return value | (int(enable) << 16)


def map_selects(cfg):
    return [(cfg >> (3 * container)) & 7 for container in range(5)]


def source_word(select, context, notice):
    if select == 0:
        return context & 0xFFFF_FFFF
    if select == 1:
        return (context >> 32) & 0xFFFF_FFFF
    if select == 2:
        return (context >> 64) & 0xFFFF_FFFF
    if select == 3:
        return (context >> 96) & 0xFF_FFFF
    if select == 4:
        return (notice >> 12) & 0xFFFF_FFFF
    if select == 5:
        return (notice >> 44) & 0xF_FFFF
    if select == 6:
        return notice & 0xFFF
    return 0


def pack(cfg, context, notice, uncorrectable=False):
    """Header vector of one notice: five containers, container 0 in the low bits."""
    vector = 0
    for container, select in enumerate(map_selects(cfg)):
        vector |= source_word(select, context, notice) << (32 * container)
    vector &= ~(1 << 159)
    return vector | (int(uncorrectable) << 159)


def inject_bits(value):
    """Bit positions of the stored word that an INJECT value inverts."""
    bits = []
    if value & 0x80:
        bits.append(value & 0x7F)
    if value & 0x8000:
        bits.append((value >> 8) & 0x7F)
    return bits


def secded_outcome(context, flipped):
    """Context delivered for a stored word with the given inverted bits, and the error class.

    One inverted bit, in data or check bits, is corrected. Two are detected
    and the data bits are delivered as read. The class is 'clean',
    'corrected' or 'uncorrectable'.
    """
    flipped = sorted(set(flipped))
    if not flipped:
        return context, "clean"
    if len(flipped) == 1:
        return context, "corrected"
    if len(flipped) == 2:
        delivered = context
        for bit in flipped:
            if bit < CONTEXT_BITS:
                delivered ^= 1 << bit
        return delivered, "uncorrectable"
    raise ValueError("the injection masks invert at most two bits")


def frame_header(op, address, node=NODE):
    return (op & 3) << 30 | (node & 0x3F) << 24 | (address & 0xFFFF)


class Block:
    """State of the block that is visible at its ports."""

    def __init__(self):
        self.stored = {}
        self.reset_core()

    def reset_core(self):
        self.cfg = [PORT_CFG_RESET] * PORTS
        self.inject = [0] * WRITE_PORTS
        self.foreign = [0] * WRITE_PORTS
        self.framing = [0] * PORTS
        self.lone = [0] * PORTS
        self.overflow = [0] * PORTS
        self.corrected = [0] * PORTS
        self.uncorrectable = [0] * PORTS
        self.sticky = 0

    @staticmethod
    def _count(value):
        return min(value + 1, COUNTER_MAX)

    # Context writes

    def write(self, port, handle, context):
        """A write taken on a write port. Returns False when it is dropped."""
        if pipe_of(handle) != port:
            self.foreign[port] = self._count(self.foreign[port])
            return False
        flipped = inject_bits(self.inject[port])
        if flipped:
            self.inject[port] = 0
        self.stored[handle] = (context, flipped)
        return True

    def context_of(self, handle):
        return self.stored[handle][0]

    # Notices

    def notice(self, lane, notice):
        """A whole notice. Returns its header vector, or None on a disabled port."""
        context, flipped = self.stored[notice & 0xFFF]
        delivered, outcome = secded_outcome(context, flipped)
        if outcome == "corrected":
            self.corrected[lane] = self._count(self.corrected[lane])
        elif outcome == "uncorrectable":
            self.uncorrectable[lane] = self._count(self.uncorrectable[lane])
        if not self.cfg[lane] >> 16 & 1:
            return None
        return pack(self.cfg[lane], delivered, notice, outcome == "uncorrectable")

    def framing_error(self, lane):
        self.framing[lane] = self._count(self.framing[lane])

    def lone_beat(self, lane):
        self.lone[lane] = self._count(self.lone[lane])

    def fifo_overflow(self, lane):
        self.overflow[lane] = self._count(self.overflow[lane])
        self.sticky |= 1 << lane

    # Registers

    def read(self, address):
        if address < 0x08:
            return self.cfg[address] & PORT_CFG_MASK
        if address < 0x0C:
            return self.inject[address - INJECT]
        if 0x10 <= address < 0x14:
            return self.foreign[address - CNT_FOREIGN]
        tables = {CNT_FRAMING: self.framing, CNT_LONE: self.lone, CNT_OVERFLOW: self.overflow,
                  CNT_CORRECTED: self.corrected, CNT_UNCORRECTABLE: self.uncorrectable}
        base = address & ~7
        if base in tables and address < 0x40:
            return tables[base][address & 7]
        if address == STICKY_OVERFLOW:
            return self.sticky
        return 0

    def write_register(self, address, data):
        if address < 0x08:
            self.cfg[address] = data & PORT_CFG_MASK
        elif address < 0x0C:
            self.inject[address - INJECT] = data & 0xFFFF
        elif 0x10 <= address < 0x14:
            self.foreign[address - CNT_FOREIGN] = 0
        elif 0x18 <= address < 0x40:
            tables = {CNT_FRAMING: self.framing, CNT_LONE: self.lone, CNT_OVERFLOW: self.overflow,
                      CNT_CORRECTED: self.corrected, CNT_UNCORRECTABLE: self.uncorrectable}
            tables[address & ~7][address & 7] = 0

    def ring_access(self, op, address, data=0):
        """Response frame (header, data) of a request frame that the node takes."""
        if op == OP_READ:
            return frame_header(OP_READ_RESPONSE, address), self.read(address)
        self.write_register(address, data)
        return frame_header(OP_WRITE_ACK, address), data
