from dataclasses import dataclass, field

from clos import PORTS
from context import CONTEXTS, WORDS, Context, payload_from_words

GROUPS = 8
BASE_LATENCY = 8
INGRESS_STAGE = 4
MAX_GROUP_OFFSET = 60
MISSED_LIMIT = 0xFFFF
SWAP_LIMIT = 0xFFFF

OKAY, SLVERR = 0, 2

CTRL, STATUS, START_CONTEXT, MARKER_DELAY = 0x000, 0x004, 0x008, 0x00C
CTX_COMMIT, CTX_READ, PARITY_STATUS, MISSED_COUNT, INFO = 0x010, 0x014, 0x018, 0x01C, 0x020
GROUP_OFFSET, PORT_DELAY_LO, PORT_DELAY_HI, CTX_BUFFER = 0x040, 0x060, 0x064, 0x100

# from revision 1 (release 1.3): INFO.REVISION and SWAP_COUNT
SWAP_COUNT = 0x024

# A transfer offered while xrst_n is low is held. After the release the cfg side's reset ends at the third cfg
# edge, the command gate opens at the next xclk edge and the readies rise at the cfg edge after it, so the transfer
# is taken this many xclk cycles after the first cfg edge that sees xrst_n high.
HELD_ACCEPT = 8

# output expectations at one sample edge
ZERO, DATA, ANY, RANGE = 0, 1, 2, 3

# settling after a reset edge, in xclk cycles
RESET_SETTLE = 6
RELEASE_SETTLE = 8
GROUP_OFFSET_UNDEFINED = (2, 72)
PORT_DELAY_UNSETTLED = (3, 6)


def word(port, cycle):
    """The word that the testbench drives on input port at the edge numbered cycle."""
    n = cycle & 0x7FF
    return ((port ^ (n * 13 >> 2)) & 0x1F) << 11 | n


def decode_word(value, cycle):
    """(port, edge) of a word seen at edge cycle, taking the latest edge not after it."""
    n = value & 0x7FF
    port = (value >> 11 ^ n * 13 >> 2) & 0x1F
    return port, cycle - ((cycle - n) & 0x7FF)


def merge(old, data, strobes):
    mask = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
    return (old & ~mask | data & mask) & 0xFFFF_FFFF


@dataclass
class Transfer:
    kind: str
    address: int
    data: int = 0
    strobes: int = 0xF
    accept: int = None
    free: bool = False
    response: int = None
    read_data: int = 0
    mask: int = 0xFFFF_FFFF
    interrupted: str = None
    alternatives: tuple = ()
    flags: set = field(default_factory=set)


class Uncertain:
    def __init__(self, *choices):
        self.choices = choices


class XbarModel:
    def __init__(self, middle_switches=15, revision=0, eco=0):
        self.middle_switches = middle_switches
        self.revision = revision
        self.eco = eco
        self.memory = [None] * CONTEXTS
        self.buffer = [None] * WORDS
        self.routes = {}
        self.offsets = {}
        self.resets = []
        self.changes = []
        self.events = []
        self.in_reset = False
        self.reset_sampled = False
        self.fall_edge = None
        self._routed = None
        self._routes = (None,) * PORTS
        self._reset_domain()

    def _reset_domain(self):
        self.run = False
        self.start_context = 0
        self.marker_delay = 0
        self.group_offset = [0] * GROUPS
        self.port_delay = [0] * PORTS
        self.parity_error = False
        self.parity_index = 0
        self.parity_index_known = True
        self.missed_count = 0
        self.swap_count = 0
        self.active = None
        self.active_index = 0
        self.shadow = None
        self.shadow_valid = False
        self.shadow_index = 0
        self.target = 0
        self.swaps = {}
        self.fetches = {}
        self.loads = {}
        self.command = None
        self.pulses = {}

    # register interface

    def read_register(self, address):
        """(response, value, mask) of a read that samples now."""
        address &= 0xFFC
        if address == CTRL:
            return OKAY, int(self.run), 0xFFFF_FFFF
        if address == STATUS:
            value = int(self.run) | int(self.shadow_valid) << 1 | int(self.active is not None) << 2
            value |= self.active_index << 8 | self.shadow_index << 16
            return OKAY, value, 0xFFFF_FFFF if self.shadow_valid else 0xFF00_FFFF
        if address == START_CONTEXT:
            return OKAY, self.start_context, 0xFFFF_FFFF
        if address == MARKER_DELAY:
            return OKAY, self.marker_delay, 0xFFFF_FFFF
        if address in (CTX_COMMIT, CTX_READ):
            return OKAY, 0, 0xFFFF_FFFF
        if address == PARITY_STATUS:
            mask = 0xFFFF_FFFF if self.parity_index_known else 0xFFFF_FF00
            return OKAY, int(self.parity_error) << 31 | self.parity_index, mask
        if address == MISSED_COUNT:
            return OKAY, self.missed_count, 0xFFFF_FFFF
        if address == INFO:
            return OKAY, self.revision << 8 | self.middle_switches, 0xFFFF_FFFF
        if address == SWAP_COUNT and self.revision >= 1:
            return OKAY, self.swap_count, 0xFFFF_FFFF
        if GROUP_OFFSET <= address < GROUP_OFFSET + 4 * GROUPS:
            return OKAY, self.group_offset[(address - GROUP_OFFSET) // 4], 0xFFFF_FFFF
        if address in (PORT_DELAY_LO, PORT_DELAY_HI):
            first = 0 if address == PORT_DELAY_LO else 16
            return OKAY, sum(self.port_delay[first + p] << 2 * p for p in range(16)), 0xFFFF_FFFF
        if CTX_BUFFER <= address < CTX_BUFFER + 4 * WORDS:
            value = self.buffer[(address - CTX_BUFFER) // 4]
            if value is None or isinstance(value, Uncertain):
                return OKAY, 0, 0
            return OKAY, value, 0xFFFF_FFFF
        return SLVERR, 0, 0xFFFF_FFFF

    def write_response(self, transfer):
        address = transfer.address & 0xFFC
        if address in (STATUS, INFO):
            return SLVERR
        if address in (CTX_COMMIT, CTX_READ):
            return OKAY if transfer.strobes & 1 else SLVERR
        if GROUP_OFFSET <= address < GROUP_OFFSET + 4 * GROUPS:
            if transfer.strobes & 1 and transfer.data & ~0x3F & 0xFF or transfer.strobes & 0xE and transfer.data & 0xFFFF_FF00:
                raise ValueError("GROUP_OFFSET writes keep bits 31:6 zero")
            value = merge(self.group_offset[(address - GROUP_OFFSET) // 4], transfer.data, transfer.strobes)
            return OKAY if value <= MAX_GROUP_OFFSET else SLVERR
        known = (CTRL, START_CONTEXT, MARKER_DELAY, PARITY_STATUS, MISSED_COUNT, PORT_DELAY_LO, PORT_DELAY_HI)
        if address in known or CTX_BUFFER <= address < CTX_BUFFER + 4 * WORDS:
            return OKAY
        if address == SWAP_COUNT and self.revision >= 1:
            return OKAY
        return SLVERR

    def _write(self, transfer, edge, pulse):
        address, data, strobes = transfer.address & 0xFFC, transfer.data, transfer.strobes
        if transfer.response != OKAY:
            return
        if address == CTRL and strobes & 1:
            running = bool(data & 1)
            if running and not self.run:
                self.target = self.start_context
                self.fetches[edge + 1] = self.target
            if self.run and not running:
                self.shadow_valid = False
                self.fetches.clear()
                self.loads.clear()
            self.run = running
        elif address == START_CONTEXT and strobes & 1:
            self.start_context = data & 0xFF
        elif address == MARKER_DELAY and strobes & 1:
            self.marker_delay = data & 0x3F
        elif address in (CTX_COMMIT, CTX_READ):
            self.command = ("commit" if address == CTX_COMMIT else "read", data & 0xFF, transfer)
        elif address == PARITY_STATUS and strobes & 8 and data >> 31:
            pulse["clear_parity"] = True
        elif address == MISSED_COUNT:
            pulse["clear_missed"] = True
        elif address == SWAP_COUNT:
            pulse["clear_swaps"] = True
        elif GROUP_OFFSET <= address < GROUP_OFFSET + 4 * GROUPS:
            group = (address - GROUP_OFFSET) // 4
            value = merge(self.group_offset[group], data, strobes) & 0x3F
            if value != self.group_offset[group]:
                self.changes.append((edge, "group", group, self.group_offset[group], value))
            self.group_offset[group] = value
        elif address in (PORT_DELAY_LO, PORT_DELAY_HI):
            first = 0 if address == PORT_DELAY_LO else 16
            old = sum(self.port_delay[first + p] << 2 * p for p in range(16))
            value = merge(old, data, strobes)
            for p in range(16):
                delay = value >> 2 * p & 3
                if delay != self.port_delay[first + p]:
                    self.changes.append((edge, "port", first + p, self.port_delay[first + p], delay))
                self.port_delay[first + p] = delay
        elif CTX_BUFFER <= address < CTX_BUFFER + 4 * WORDS:
            index = (address - CTX_BUFFER) // 4
            old = self.buffer[index]
            if strobes != 0xF and (old is None or isinstance(old, Uncertain)):
                raise ValueError("a partial write to an unknown buffer word")
            self.buffer[index] = data if strobes == 0xF else merge(old, data, strobes)

    # one xclk edge

    def clock(self, edge, reset_low, marker, accepted, axi_reset_low=False):
        """Advance to just after edge. accepted holds the transfers accepted at this edge (a cfg edge)."""
        # the reset synchronizer asserts its synchronous output at the first edge that sees xrst_n low,
        # so the registers it clears are reset from the second such edge on
        first_low = reset_low and not self.reset_sampled and not self.in_reset
        self.reset_sampled = reset_low
        if first_low:
            self.fall_edge = edge
        if reset_low and not first_low:
            if not self.in_reset:
                self.resets.append([edge, None])
                for pulse in self.pulses.values():
                    for transfer in pulse.get("transfers", []):
                        transfer.interrupted = "xrst"
                if self.command:
                    self.command[2].interrupted = "xrst"
            self.in_reset = True
            self._reset_domain()
            # The readies of the first cfg edge after the fall rose before it, so a transfer is still taken there.
            # It is not carried out and is answered SLVERR.
            for transfer in accepted:
                if edge != self.first_cfg_edge():
                    raise ValueError(f"transfer at 0x{transfer.address:03x} accepted at edge {edge} while xrst_n is low")
                transfer.interrupted = "xrst"
            self._record(edge)
            return
        if self.in_reset:
            self.in_reset = False
            self.resets[-1][1] = edge

        pulse = self.pulses.pop(edge, {})
        missed = False
        swapped = False
        parity_failure = None
        busy = False

        if marker and self.eco < 2:
            self.swaps[edge + self.marker_delay + 3] = edge
        if edge in self.swaps:
            del self.swaps[edge]
            if self.run and self.shadow_valid:
                self.active = self.shadow
                self.active_index = self.shadow_index
                self.shadow_valid = False
                self.target = self.active.successor
                self.fetches[edge + 1] = self.target
                swapped = True
                self.events.append((edge, "swap", self.active_index))
            elif self.run:
                missed = True
                self.fetches[edge + 1] = self.target
                self.events.append((edge, "missed", self.target))

        index = self.fetches.pop(edge, None)
        if index is not None:
            busy = True
            words = self.memory[index]
            if words is None or isinstance(words, Uncertain):
                raise ValueError(f"edge {edge}: fetch of context {index}, whose image is not known")
            self.loads[edge + 1] = (index, list(words))
            self.events.append((edge, "fetch", index))

        load = self.loads.pop(edge, None)
        if load is not None:
            index, words = load
            payload, good = payload_from_words(words)
            self.shadow = Context.from_payload(self.middle_switches, payload)
            self.shadow_index = index
            self.shadow_valid = good
            if not good:
                parity_failure = index
                self.events.append((edge, "parity", index))

        # a fetch makes the shadow invalid at the edge at which the memories take its index
        if busy:
            self.shadow_valid = False

        for transfer in pulse.get("transfers", []):
            self._write(transfer, edge, pulse)

        # From ECO 2 a marker takes the delay in force at its own edge, a write acting there included, and acts at
        # the first edge from edge + delay + 3 at which no marker sampled earlier acts.
        if marker and self.eco >= 2:
            act = edge + self.marker_delay + 3
            while act in self.swaps:
                act += 1
            self.swaps[act] = edge

        if parity_failure is not None:
            self.parity_error = True
            self.parity_index = parity_failure
            self.parity_index_known = True
        elif pulse.get("clear_parity"):
            self.parity_error = False
            self.parity_index_known = False
        if pulse.get("clear_missed"):
            self.missed_count = 0
        if missed:
            self.missed_count = min(self.missed_count + 1, MISSED_LIMIT)
        if pulse.get("clear_swaps"):
            self.swap_count = 0
        if swapped:
            self.swap_count = min(self.swap_count + 1, SWAP_LIMIT)

        if self.command and edge % 2 == 1 and not busy and self.command[2].accept < edge:
            kind, index, transfer = self.command
            if transfer.interrupted == "arst" and kind == "commit":
                self.memory[index] = Uncertain(self.memory[index], list(self.buffer))
            elif transfer.interrupted == "arst":
                self.buffer = [Uncertain(old, new) for old, new in zip(self.buffer, self.memory[index])]
            elif kind == "commit":
                if any(value is None or isinstance(value, Uncertain) for value in self.buffer):
                    raise ValueError(f"edge {edge}: commit of a buffer that is not fully known")
                self.memory[index] = list(self.buffer)
            elif isinstance(self.memory[index], Uncertain):
                self.buffer = [Uncertain(*(words[w] if words else None for words in self.memory[index].choices))
                               for w in range(WORDS)]
            else:
                self.buffer = list(self.memory[index])
            transfer.granted = edge
            self.events.append((edge, kind, index))
            self.command = None

        for transfer in accepted:
            if transfer.kind == "write":
                transfer.response = self.write_response(transfer)
                self.pulses.setdefault(edge + 1, {}).setdefault("transfers", []).append(transfer)
        self._record(edge)

    def first_cfg_edge(self):
        """The first cfg edge after the last fall of xrst_n."""
        return self.fall_edge + self.fall_edge % 2

    def _record(self, edge):
        if self.active is not self._routed:
            self._routed = self.active
            self._routes = self.active.routes() if self.active is not None else (None,) * PORTS
        self.routes[edge] = self._routes
        self.offsets[edge] = (tuple(self.group_offset), tuple(self.port_delay))

    # what the output ports must show

    def expectations(self, end):
        """expected() for every sample edge up to end, worked out again only where something changes."""
        special = set(range(0, 100))
        for start, release in self.resets:
            special.update(range(start, start + RESET_SETTLE + 1))
            if release is not None:
                special.update(range(release, release + 100))
        for edge, kind, *_ in self.changes:
            last = GROUP_OFFSET_UNDEFINED[1] if kind == "group" else PORT_DELAY_UNSETTLED[1]
            special.update(range(edge, edge + last + 2))
        found, key = [], None
        for sample in range(end + 1):
            ingress = sample - INGRESS_STAGE
            now = (id(self.routes.get(ingress - 1)), self.offsets.get(ingress - 1))
            if sample in special or now != key or not found:
                found.append(self.expected(sample))
            else:
                found.append(found[-1])
            key = now
        return found

    def expected(self, sample):
        """Per output port, (kind, source, delay, longest delay) of out_data sampled at edge sample."""
        ingress = sample - INGRESS_STAGE
        routes = self.routes.get(ingress - 1, (None,) * PORTS)
        groups, delays = self.offsets.get(ingress - 1, ((0,) * GROUPS, (0,) * PORTS))
        found = []
        for output in range(PORTS):
            found.append(self._expected_port(sample, routes[output], groups, delays))
        return found

    def _expected_port(self, sample, source, groups, delays):
        for start, _ in self.resets:
            if start <= sample < start + RESET_SETTLE:
                return (ANY, 0, 0, 0)
        if source is None:
            return (ZERO, 0, 0, 0)
        delay = BASE_LATENCY + groups[source // 4] + delays[source]
        cycle = sample - delay
        released = [release for _, release in self.resets if release is not None and release <= sample]
        if cycle < 4 or released and cycle < max(released) + RELEASE_SETTLE:
            return (ANY, 0, 0, 0)
        for edge, kind, item, old, new in self.changes:
            if kind == "group" and item == source // 4:
                if edge + GROUP_OFFSET_UNDEFINED[0] <= sample <= edge + GROUP_OFFSET_UNDEFINED[1]:
                    return (ANY, 0, 0, 0)
        for edge, kind, item, old, new in self.changes:
            if kind == "port" and item == source:
                if edge + PORT_DELAY_UNSETTLED[0] <= sample <= edge + PORT_DELAY_UNSETTLED[1]:
                    base = BASE_LATENCY + groups[source // 4]
                    return (RANGE, source, base + min(old, new), base + max(old, new))
        return (DATA, source, delay, delay)
