PORTS = 32
SWITCH_PORTS = 8
EDGE_SWITCHES = 4


class BlockedError(Exception):
    pass


class ClosNetwork:
    """Paths through the three-stage network, one per driven output port.

    With 2n - 1 = 15 or more middle switches a new unicast path always finds a
    middle switch whose two links are free, so add() never moves a path that is
    already set up. With fewer, add() rearranges every path when the greedy
    choice is blocked (the network is then only rearrangeably nonblocking).
    """

    def __init__(self, middle_switches=15, first_middle=0):
        if not 8 <= middle_switches <= 16:
            raise ValueError(f"MIDDLE_SWITCHES {middle_switches} is outside 8 to 16")
        self.middle_switches = middle_switches
        # a new path prefers middle switches from first_middle upwards, wrapping round
        self.first_middle = first_middle
        self.paths = {}
        self.uplinks = {}
        self.downlinks = {}

    @property
    def strictly_nonblocking(self):
        return self.middle_switches >= 2 * SWITCH_PORTS - 1

    def sources(self):
        return {output: source for output, (source, _) in self.paths.items()}

    def add(self, source, output):
        for port in (source, output):
            if not 0 <= port < PORTS:
                raise ValueError(f"port {port} does not exist")
        if output in self.paths:
            raise ValueError(f"output {output} is already driven by input {self.paths[output][0]}")
        choices = [middle for middle in range(self.middle_switches) if self._usable(source, output, middle)]
        if not choices:
            if self.strictly_nonblocking and self._unicast(extra=source):
                raise AssertionError(f"no middle switch for {source} to {output} in a strictly nonblocking network")
            self._rearrange(extra=(source, output))
            return
        shared = lambda middle: self._carries(self.uplinks, (source // SWITCH_PORTS, middle), source) + \
            self._carries(self.downlinks, (middle, output // SWITCH_PORTS), source)
        rank = lambda middle: (middle - self.first_middle) % self.middle_switches
        middle = min(choices, key=lambda middle: (-shared(middle), rank(middle)))
        self._connect(source, output, middle)

    def remove(self, output):
        source, middle = self.paths.pop(output)
        for links, key in ((self.uplinks, (source // SWITCH_PORTS, middle)),
                           (self.downlinks, (middle, output // SWITCH_PORTS))):
            links[key][1] -= 1
            if links[key][1] == 0:
                del links[key]

    def selects(self):
        """(ingress[i][j], middle[j][k], egress[p], enable[p]) as the context holds them."""
        m = self.middle_switches
        ingress = [[0] * m for _ in range(EDGE_SWITCHES)]
        middle = [[0] * EDGE_SWITCHES for _ in range(m)]
        egress = [0] * PORTS
        enable = [False] * PORTS
        for (switch, j), (source, _) in self.uplinks.items():
            ingress[switch][j] = source % SWITCH_PORTS
        for (j, switch), (source, _) in self.downlinks.items():
            middle[j][switch] = source // SWITCH_PORTS
        for output, (_, j) in self.paths.items():
            egress[output] = j
            enable[output] = True
        return ingress, middle, egress, enable

    def _usable(self, source, output, middle):
        up = self.uplinks.get((source // SWITCH_PORTS, middle))
        down = self.downlinks.get((middle, output // SWITCH_PORTS))
        return (up is None or up[0] == source) and (down is None or down[0] == source)

    @staticmethod
    def _carries(links, key, source):
        return 1 if key in links and links[key][0] == source else 0

    def _connect(self, source, output, middle):
        self.paths[output] = (source, middle)
        for links, key in ((self.uplinks, (source // SWITCH_PORTS, middle)),
                           (self.downlinks, (middle, output // SWITCH_PORTS))):
            links.setdefault(key, [source, 0])[1] += 1

    def _unicast(self, extra=None):
        used = [source for source, _ in self.paths.values()] + ([extra] if extra is not None else [])
        return len(used) == len(set(used))

    def _rearrange(self, extra):
        # edge colouring of the ingress-egress multigraph, one colour a middle switch (Koenig)
        wanted = sorted(self.sources().items()) + [(extra[1], extra[0])]
        if len({source for _, source in wanted}) != len(wanted):
            raise BlockedError("a fanned-out input cannot be rearranged into a rearrangeably nonblocking network")
        ends = {output: (source // SWITCH_PORTS, output // SWITCH_PORTS) for output, source in wanted}
        left = [dict() for _ in range(EDGE_SWITCHES)]
        right = [dict() for _ in range(EDGE_SWITCHES)]
        colour_of = {}
        for output, _ in wanted:
            u, v = ends[output]
            free_left = [c for c in range(self.middle_switches) if c not in left[u]]
            free_right = [c for c in range(self.middle_switches) if c not in right[v]]
            if not free_left or not free_right:
                raise BlockedError(f"a switch has more paths than {self.middle_switches} middle switches")
            a, b = free_left[0], free_right[0]
            if a in right[v]:
                path, node, colour, on_right = [], v, a, True
                while colour in (right if on_right else left)[node]:
                    edge = (right if on_right else left)[node][colour]
                    path.append(edge)
                    node = ends[edge][0] if on_right else ends[edge][1]
                    colour, on_right = (b if colour == a else a), not on_right
                for edge in path:
                    del left[ends[edge][0]][colour_of[edge]]
                    del right[ends[edge][1]][colour_of[edge]]
                for edge in path:
                    colour_of[edge] = b if colour_of[edge] == a else a
                    left[ends[edge][0]][colour_of[edge]] = edge
                    right[ends[edge][1]][colour_of[edge]] = edge
            left[u][a] = output
            right[v][a] = output
            colour_of[output] = a
        self.paths, self.uplinks, self.downlinks = {}, {}, {}
        for output, source in wanted:
            self._connect(source, output, colour_of[output])
