from dataclasses import dataclass

from clos import EDGE_SWITCHES, PORTS, SWITCH_PORTS

WORDS = 16
PAYLOAD_BITS = 31
CONTEXTS = 256


def select_width(middle_switches):
    return (middle_switches - 1).bit_length()


def parity(value):
    return bin(value & 0x7FFF_FFFF).count("1") & 1


def with_parity(value):
    value &= 0x7FFF_FFFF
    return value | parity(value) << 31


def word_good(word):
    return bin(word & 0xFFFF_FFFF).count("1") % 2 == 0


class Layout:
    def __init__(self, middle_switches):
        m = middle_switches
        self.middle_switches = m
        self.select_width = select_width(m)
        self.ingress = 0
        self.middle = 12 * m
        self.egress = 20 * m
        self.enable = 20 * m + 32 * self.select_width
        self.successor = self.enable + 32
        self.bits = self.successor + 8
        assert self.bits <= WORDS * PAYLOAD_BITS

    def ingress_bit(self, switch, middle):
        return self.ingress + 3 * (switch * self.middle_switches + middle)

    def middle_bit(self, middle, switch):
        return self.middle + 2 * (4 * middle + switch)

    def egress_bit(self, port):
        return self.egress + self.select_width * port

    def enable_bit(self, port):
        return self.enable + port


@dataclass
class Context:
    middle_switches: int
    ingress: list
    middle: list
    egress: list
    enable: list
    successor: int

    @classmethod
    def from_network(cls, network, successor):
        ingress, middle, egress, enable = network.selects()
        return cls(network.middle_switches, ingress, middle, egress, enable, successor)

    def payload(self):
        layout = Layout(self.middle_switches)
        value = 0
        put = lambda bit, width, field: field << bit if 0 <= field < 1 << width else _too_wide(field, width)
        for i in range(EDGE_SWITCHES):
            for j in range(self.middle_switches):
                value |= put(layout.ingress_bit(i, j), 3, self.ingress[i][j])
                value |= put(layout.middle_bit(j, i), 2, self.middle[j][i])
        for port in range(PORTS):
            value |= put(layout.egress_bit(port), layout.select_width, self.egress[port])
            value |= put(layout.enable_bit(port), 1, int(self.enable[port]))
        value |= put(layout.successor, 8, self.successor)
        return value

    @classmethod
    def from_payload(cls, middle_switches, payload):
        layout = Layout(middle_switches)
        take = lambda bit, width: payload >> bit & ((1 << width) - 1)
        m = middle_switches
        ingress = [[take(layout.ingress_bit(i, j), 3) for j in range(m)] for i in range(EDGE_SWITCHES)]
        middle = [[take(layout.middle_bit(j, k), 2) for k in range(EDGE_SWITCHES)] for j in range(m)]
        egress = [take(layout.egress_bit(p), layout.select_width) for p in range(PORTS)]
        enable = [bool(take(layout.enable_bit(p), 1)) for p in range(PORTS)]
        return cls(m, ingress, middle, egress, enable, take(layout.successor, 8))

    def words(self):
        return words_from_payload(self.payload())

    def routes(self):
        """The input port that drives each output port, or None where the output drives zero."""
        found = []
        for port in range(PORTS):
            j = self.egress[port]
            if not self.enable[port] or j >= self.middle_switches:
                found.append(None)
                continue
            switch = self.middle[j][port // SWITCH_PORTS]
            found.append(SWITCH_PORTS * switch + self.ingress[switch][j])
        return tuple(found)


def _too_wide(field, width):
    raise ValueError(f"field value {field} does not fit in {width} bits")


def words_from_payload(payload):
    return [with_parity(payload >> (PAYLOAD_BITS * w)) for w in range(WORDS)]


def payload_from_words(words):
    """(payload, parity good) of sixteen context words."""
    payload = 0
    for w, word in enumerate(words):
        payload |= (word & 0x7FFF_FFFF) << (PAYLOAD_BITS * w)
    return payload, all(word_good(word) for word in words)


def memory_lines(words):
    """The 128-bit line that each of the four context memories holds for this context."""
    return [sum(words[4 * macro + lane] << (32 * lane) for lane in range(4)) for macro in range(4)]
