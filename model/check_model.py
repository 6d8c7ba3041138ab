#!/usr/bin/env python3
import random
import sys

from clos import PORTS, ClosNetwork
from context import Context, Layout, memory_lines, payload_from_words, word_good
from xbar_model import (ZERO, CTRL, DATA, INFO, MARKER_DELAY, MISSED_COUNT, MISSED_LIMIT, OKAY, SLVERR, START_CONTEXT,
                        SWAP_COUNT, SWAP_LIMIT, Transfer, XbarModel, decode_word, word)

failures = []


def expect(condition, text):
    if not condition:
        failures.append(text)


def strictly_nonblocking():
    rng = random.Random(5)
    for trial in range(200):
        network = ClosNetwork(15)
        free_inputs, free_outputs = list(range(PORTS)), list(range(PORTS))
        for _ in range(300):
            if network.paths and rng.random() < 0.4:
                output = rng.choice(list(network.paths))
                free_inputs.append(network.paths[output][0])
                free_outputs.append(output)
                network.remove(output)
                continue
            if not free_outputs:
                continue
            source = free_inputs.pop(rng.randrange(len(free_inputs)))
            output = free_outputs.pop(rng.randrange(len(free_outputs)))
            before = dict(network.paths)
            network.add(source, output)
            moved = [q for q in before if network.paths.get(q) != before[q]]
            expect(not moved, f"trial {trial}: adding {source} to {output} moved {moved}")


def rearrangeable():
    rng = random.Random(7)
    for m in range(8, 17):
        for trial in range(30):
            sources = list(range(PORTS))
            rng.shuffle(sources)
            network = ClosNetwork(m)
            for output in range(PORTS):
                network.add(sources[output], output)
            context = Context.from_network(network, 0)
            expect(context.routes() == tuple(sources), f"m={m} trial {trial}: a full permutation is misrouted")


def fan_out():
    network = ClosNetwork(15)
    for output in range(0, PORTS, 3):
        network.add(9, output)
    context = Context.from_network(network, 0)
    expect(all(context.routes()[q] == (9 if q % 3 == 0 else None) for q in range(PORTS)), "one input to many outputs")


def context_format():
    rng = random.Random(9)
    expect(Layout(15).bits == 468, f"the fields take {Layout(15).bits} bits at m=15, not 468")
    expect(Layout(16).bits == 488, f"the fields take {Layout(16).bits} bits at m=16, not 488")
    for m in range(8, 17):
        network = ClosNetwork(m)
        sources = list(range(PORTS))
        rng.shuffle(sources)
        for output in range(PORTS):
            if output % 5:
                network.add(sources[output], output)
        context = Context.from_network(network, rng.randrange(256))
        words = context.words()
        payload, good = payload_from_words(words)
        expect(good and all(word_good(w) for w in words), f"m={m}: parity of a fresh context")
        expect(Context.from_payload(m, payload) == context, f"m={m}: payload round trip")
        lines = memory_lines(words)
        expect(all(lines[w // 4] >> 32 * (w % 4) & 0xFFFF_FFFF == words[w] for w in range(16)), "memory lines")
        spoiled = list(words)
        spoiled[rng.randrange(16)] ^= 1 << rng.randrange(32)
        expect(not payload_from_words(spoiled)[1], f"m={m}: one flipped bit passes parity")
    layout = Layout(15)
    expect((layout.ingress_bit(3, 14), layout.middle_bit(14, 3), layout.egress_bit(31), layout.enable_bit(31),
            layout.successor) == (177, 298, 424, 459, 460), "field offsets at m=15")


def words():
    for port in range(PORTS):
        for cycle in range(-5, 5000, 7):
            expect(decode_word(word(port, cycle), cycle + 70) == (port, cycle), f"word {port} {cycle} does not decode")


def switch_point():
    """A marker sent with MARKER_DELAY = G + P switches exactly at its own cycle, up to the longest lane."""
    for group_offset, port_delay in ((5, 2), (60, 3)):
        switch_point_at(group_offset, port_delay)


def switch_point_at(group_offset, port_delay):
    rng = random.Random(13)
    first, second = ClosNetwork(), ClosNetwork()
    sources = list(range(PORTS))
    rng.shuffle(sources)
    for output in range(PORTS):
        first.add(sources[output], output)
        second.add(sources[(output + 1) % PORTS], output)
    delay = group_offset + port_delay
    model = XbarModel()
    model.memory[1] = Context.from_network(first, 2).words()
    model.memory[2] = Context.from_network(second, 1).words()
    model.group_offset = [group_offset] * 8
    model.port_delay = [port_delay] * PORTS
    model.marker_delay = delay
    model.start_context = 1
    for edge in range(401 + delay):
        model.clock(edge, False, edge in (100, 200, 203, 300, 301, 302), [])
        if edge == 10:
            model.run = True
            model.fetches[11] = 1
    swaps = [edge for edge, kind, _ in model.events if kind == "swap"]
    missed = [edge for edge, kind, _ in model.events if kind == "missed"]
    name = f"G={group_offset} P={port_delay}"
    expect(swaps == [edge + delay + 3 for edge in (100, 200, 203, 300)], f"{name}: swaps at {swaps}")
    expect(missed == [304 + delay, 305 + delay] and model.missed_count == 2, f"{name}: missed at {missed}")
    idle = model.expected(107 + delay)
    expect(all(kind == ZERO for kind, *_ in idle), f"{name}: a context is active before the first swap")
    # the last word on the old route was sampled at edge 199, the first on the new one at edge 200
    sample = 208 + delay
    for output in range(PORTS):
        before, after = model.expected(sample - 1)[output], model.expected(sample)[output]
        expect(before[0] == after[0] == DATA, f"{name}: port {output} is not routed")
        expect(before[1] != after[1], f"{name}: port {output} keeps its source across the swap")
        expect(sample - 1 - before[2] == 199 and sample - after[2] == 200,
               f"{name}: port {output} switches at the wrong word")


def clears():
    """A hardware event in the cycle of a clear wins; a cycle earlier it is cleared, a cycle later it stays."""
    for offset, wanted in ((-1, 0), (0, 1), (1, 1)):
        model = XbarModel()
        model.memory[0] = [1] + [0] * 15
        writes = {40: Transfer("write", START_CONTEXT, 0, accept=40), 60: Transfer("write", CTRL, 1, accept=60),
                  200: Transfer("write", MISSED_COUNT, 0, accept=200)}
        markers = {150, 201 + offset - 3}
        for edge in range(260):
            model.clock(edge, False, edge in markers, [writes[edge]] if edge in writes else [])
            if edge == 221:
                expect(model.missed_count == wanted, f"missed marker {offset:+d} from the clear leaves {model.missed_count}")
        expect(model.parity_error and model.parity_index == 0, "the start context has bad parity")


def saturation():
    model = XbarModel()
    model.memory[0] = [1] + [0] * 15
    model.run = True
    for edge in range(MISSED_LIMIT + 10):
        model.clock(edge, False, True, [])
    expect(model.missed_count == MISSED_LIMIT, f"MISSED_COUNT is {model.missed_count} after {MISSED_LIMIT + 10} markers")


def swap_count():
    """Revision 1 adds INFO.REVISION and SWAP_COUNT; a swap in the cycle of a clear wins, and the count stops."""
    released, revised = XbarModel(12), XbarModel(12, revision=1)
    expect(released.read_register(INFO)[1] == 12 and revised.read_register(INFO)[1] == 0x10C, "INFO.REVISION")
    expect(released.read_register(SWAP_COUNT)[0] == SLVERR and revised.read_register(SWAP_COUNT)[0] == OKAY,
           "SWAP_COUNT is mapped only from revision 1")
    write = Transfer("write", SWAP_COUNT, 0, strobes=0)
    expect(released.write_response(write) == SLVERR and revised.write_response(write) == OKAY, "a write to SWAP_COUNT")
    loop = Context.from_network(ClosNetwork(), 0).words()
    for offset, wanted in ((-1, 0), (0, 1), (1, 1)):
        model = XbarModel(revision=1)
        model.memory[0] = loop
        writes = {60: Transfer("write", CTRL, 1, accept=60), 200: Transfer("write", SWAP_COUNT, 0, strobes=0, accept=200)}
        markers = {150, 201 + offset - 3}
        for edge in range(230):
            model.clock(edge, False, edge in markers, [writes[edge]] if edge in writes else [])
        expect(model.swap_count == wanted, f"swap {offset:+d} from the clear leaves {model.swap_count}")
    model.swap_count = SWAP_LIMIT - 1
    for edge in range(230, 260):
        model.clock(edge, False, edge % 3 == 0, [])
    expect(model.swap_count == SWAP_LIMIT, f"SWAP_COUNT is {model.swap_count} after passing {SWAP_LIMIT}")
    for edge in range(260, 263):
        model.clock(edge, True, False, [])
    expect(model.swap_count == 0, f"xrst_n leaves SWAP_COUNT at {model.swap_count}")


def marker_events(delays, markers, end=500):
    """(swap edges, missed edges) of a self-looping context, with MARKER_DELAY writes accepted at the given edges."""
    model = XbarModel(revision=1, eco=2)
    model.memory[0] = Context.from_network(ClosNetwork(), 0).words()
    writes = {60: Transfer("write", CTRL, 1, accept=60)}
    writes.update((accept, Transfer("write", MARKER_DELAY, delay, accept=accept)) for accept, delay in delays.items())
    for edge in range(end):
        model.clock(edge, False, edge in markers, [writes[edge]] if edge in writes else [])
    events = [(edge, kind) for edge, kind, _ in model.events if kind in ("swap", "missed")]
    return [edge for edge, kind in events if kind == "swap"], [edge for edge, kind in events if kind == "missed"]


def marker_line():
    """From ECO 2 a marker keeps the delay of its own edge and acts once, at the next edge that no other marker takes."""
    # raised at mid edge 301: a marker that has acted, the last one before the write, the first one after
    swaps, missed = marker_events({100: 18, 300: 59}, {200, 260, 300, 301})
    expect(swaps == [221, 281, 321, 363] and not missed, f"raised delay: swaps {swaps}, missed {missed}")

    # lowered at mid edge 231: the marker in flight keeps 59, later ones land on it and after it
    swaps, missed = marker_events({100: 59, 230: 18}, {200, 231})
    expect(swaps == [252, 262] and not missed, f"lowered delay: swaps {swaps}, missed {missed}")
    for gaps, wanted in (((0,), ([262], [263])), ((1,), ([262], [263])), ((2,), ([262], [264])),
                         ((3,), ([262, 265], [])), ((0, 1, 2), ([262], [263, 264, 265]))):
        found = marker_events({100: 59, 230: 18}, {200} | {241 + gap for gap in gaps})
        expect(found == wanted, f"lowered delay, markers landing {gaps} after: {found}, not {wanted}")

    # a marker missed at 210 fetches again at 211, so the one at 212 is missed too, though a load came at 210
    swaps, missed = marker_events({100: 0}, {200, 205, 207, 209, 212})
    expect(swaps == [203, 208, 215] and missed == [210, 212], f"refetch: swaps {swaps}, missed {missed}")


def reset_handshake():
    """A write taken at the first cfg edge after xrst_n falls is not done, and one at the next cfg edge is an error."""
    # xrst_n first sampled low at the mid edge before the write's edge, or at that edge
    for low in (99, 100):
        model = XbarModel(revision=1, eco=2)
        write = Transfer("write", MARKER_DELAY, 12, accept=100)
        for edge in range(140):
            model.clock(edge, low <= edge < 120, False, [write] if edge == 100 else [])
        expect(write.interrupted == "xrst" and model.marker_delay == 0,
               f"xrst_n low from edge {low}: write {write.interrupted}, MARKER_DELAY {model.marker_delay}")
    model = XbarModel(revision=1, eco=2)
    late = Transfer("write", MARKER_DELAY, 12, accept=102)
    try:
        for edge in range(110):
            model.clock(edge, 99 <= edge < 120, False, [late] if edge == 102 else [])
        expect(False, "a write taken at the second cfg edge after xrst_n falls is accepted")
    except ValueError:
        pass


def main():
    for test in (strictly_nonblocking, rearrangeable, fan_out, context_format, words, switch_point, clears, saturation,
                 swap_count, marker_line, reset_handshake):
        before = len(failures)
        test()
        print(f"{test.__name__}: {'ok' if len(failures) == before else 'FAILED'}")
    for text in failures[:20]:
        print("  " + text)
    print("model check", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
