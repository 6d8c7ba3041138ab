#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

from clos import PORTS, ClosNetwork
from context import Context, payload_from_words, select_width
from program import GENERATED, Scenario, context_lines, program_lines, simulate, state_at, unchecked_fraction
from xbar_model import (CTRL, GROUP_OFFSET, INFO, MARKER_DELAY, MISSED_COUNT, PARITY_STATUS, PORT_DELAY_HI,
                        PORT_DELAY_LO, START_CONTEXT, STATUS, SWAP_COUNT, SWAP_LIMIT, CTX_BUFFER, CTX_COMMIT, CTX_READ,
                        INGRESS_STAGE, word)

MIDDLE_SWITCHES = 12
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def routed(rng, successor, previous=None, disabled=(), zeroed=(), m=MIDDLE_SWITCHES, first_middle=0):
    """A context that routes a random permutation, every output moved away from its source in previous."""
    while True:
        sources = list(range(PORTS))
        rng.shuffle(sources)
        if previous is None or all(sources[q] != previous[q] for q in range(PORTS)):
            break
    network = ClosNetwork(m, first_middle)
    order = list(range(PORTS))
    rng.shuffle(order)
    for output in order:
        if output not in disabled:
            network.add(sources[output], output)
    context = Context.from_network(network, successor)
    for output in zeroed:
        context.egress[output] = (1 << select_width(m)) - 1
        context.enable[output] = True
    expected = tuple(None if q in disabled or q in zeroed else sources[q] for q in range(PORTS))
    assert context.routes() == expected
    return context


def spoiled(words, word, bit):
    words = list(words)
    words[word] ^= 1 << bit
    return words


def packed_delays(delays):
    return (sum(delays[p] << 2 * p for p in range(16)), sum(delays[16 + p] << 2 * p for p in range(16)))


def configure(s, contexts, offsets, delays, marker_delay, start, run=True):
    for index, words in contexts.items():
        s.load(words)
        s.commit(index, free=True)
    for group, offset in enumerate(offsets):
        s.write(GROUP_OFFSET + 4 * group, offset, free=True)
    low, high = packed_delays(delays)
    s.write(PORT_DELAY_LO, low, free=True)
    s.write(PORT_DELAY_HI, high, free=True)
    s.write(MARKER_DELAY, marker_delay, free=True)
    s.write(START_CONTEXT, start, free=True)
    if run:
        s.write(CTRL, 1, free=True)
    return s.cursor + 40


def links(context):
    """(ingress switch, middle switch) and (middle switch, egress switch) of every enabled output."""
    found = {}
    for port in range(PORTS):
        j = context.egress[port]
        if not context.enable[port] or j >= context.middle_switches:
            continue
        k = port // 8
        i = context.middle[j][k]
        source = 8 * i + context.ingress[i][j]
        found.setdefault(("ingress", i, j), source)
        found.setdefault(("middle", j, k), source)
    return found


def check_links(scenario, contexts):
    """Every switch output carries checked words in which each of the 16 bits is seen high and low."""
    model = state_at(scenario, scenario.end)
    swaps = [(edge, index) for edge, kind, index in model.events if kind == "swap"]
    ones, zeros = {}, {}
    for (edge, index), (stop, _) in zip(swaps, swaps[1:]):
        context = Context.from_payload(MIDDLE_SWITCHES, payload_from_words(contexts[index])[0])
        for link, source in links(context).items():
            shift = INGRESS_STAGE + model.group_offset[source // 4] + model.port_delay[source]
            for cycle in range(edge + 4 - shift, stop - 2 - shift):
                value = word(source, cycle)
                ones[link] = ones.get(link, 0) | value
                zeros[link] = zeros.get(link, 0) | ~value & 0xFFFF
    wanted = [("ingress", i, j) for i in range(4) for j in range(MIDDLE_SWITCHES)]
    wanted += [("middle", j, k) for j in range(MIDDLE_SWITCHES) for k in range(4)]
    missing = [link for link in wanted if ones.get(link) != 0xFFFF or zeros.get(link) != 0xFFFF]
    if missing:
        raise ValueError(f"{scenario.name}: switch outputs not fully exercised: {missing}")


def workload(revision=0, eco=0):
    s = Scenario("workload", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(11)
    indices = [5, 200, 33, 129, 255, 64]
    contexts, previous = {}, None
    # each context starts its search for a middle switch at another one, so every switch output is used
    for position, index in enumerate(indices):
        context = routed(rng, indices[(position + 1) % len(indices)], previous,
                         first_middle=8 * position % MIDDLE_SWITCHES)
        contexts[index] = context.words()
        previous = context.routes()
    offsets = [3, 0, 7, 12, 1, 5, 9, 2]
    delays = [(7 * p + 1) % 4 for p in range(PORTS)]
    first = configure(s, contexts, offsets, delays, 6, indices[0])
    markers = [first + 101 * n for n in range(26)]
    for edge in markers:
        s.marker(edge)
    start = markers[1] + 60
    s.window(start, start + 2000)
    s.finish(markers[-1] + 120)
    check_links(s, contexts)
    return s


def deskew(revision=0, eco=0):
    s = Scenario("deskew", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(23)
    a, b, c = 0x12, 0x34, 0x56
    first_context = routed(rng, b, disabled=(3, 17))
    second_context = routed(rng, c, first_context.routes(), zeroed=(8, 30))
    third_context = routed(rng, a, second_context.routes())
    contexts = {a: first_context.words(), b: second_context.words(), c: third_context.words()}
    offsets = [0, 60, 0, 60, 0, 60, 0, 60]
    delays = [p % 4 for p in range(PORTS)]
    first = configure(s, contexts, offsets, delays, 0, a)
    markers = [first + 90 * n + (n % 2) for n in range(14)]
    for edge in markers:
        s.marker(edge)

    # offsets change while the network runs
    s.after(markers[3] + 20)
    s.note(s.cursor, 1)
    s.write(GROUP_OFFSET + 4 * 0, 60)
    s.write(GROUP_OFFSET + 4 * 1, 0)
    s.write(GROUP_OFFSET + 4 * 6, 33)
    s.after(markers[6] + 20)
    s.note(s.cursor, 2)
    low, high = packed_delays([3 - p % 4 for p in range(PORTS)])
    s.write(PORT_DELAY_LO, low)
    s.write(PORT_DELAY_HI, high, strobes=0x3)
    s.write(PORT_DELAY_HI, 0xFFFF_0000, strobes=0xC)
    s.after(markers[9] + 20)
    s.note(s.cursor, 3)
    for group in range(8):
        s.write(GROUP_OFFSET + 4 * group, 60)
    for group in range(8):
        s.read(GROUP_OFFSET + 4 * group)
    s.read(PORT_DELAY_LO)
    s.read(PORT_DELAY_HI)
    s.finish(markers[-1] + 160)
    return s


def switch_point(revision=0, eco=0):
    s = Scenario("switch_point", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(37)
    indices = [0x03, 0x80, 0xFE, 0x41]
    contexts, previous = {}, None
    for position, index in enumerate(indices):
        context = routed(rng, indices[(position + 1) % len(indices)], previous)
        contexts[index] = context.words()
        previous = context.routes()
    # most ports have G + P equal to MARKER_DELAY, so they switch at the marker's own cycle
    marker_delay = 21
    offsets = [18, 20, 21, 0, 60, 17, 19, 5]
    delays = []
    for port in range(PORTS):
        wanted = marker_delay - offsets[port // 4]
        delays.append(wanted if 0 <= wanted <= 3 and port % 4 != 3 else port % 4)
    first = configure(s, contexts, offsets, delays, marker_delay, indices[0])
    edge = first
    for spacing in (57, 60, 61, 58, 63, 62, 59, 64):
        s.marker(edge)
        edge += spacing

    # markers closer than the fetch allows: one and two apart are missed, three apart both swap
    s.note(edge, 1)
    for gap in (1, 2, 3, 1, 2, 3):
        s.marker(edge)
        s.marker(edge + gap)
        edge += 71
    s.after(edge)
    s.read(MISSED_COUNT)
    s.read(STATUS)
    edge = s.cursor + 40
    for spacing in (45, 46, 47, 48):
        s.marker(edge)
        edge += spacing

    # the longest lanes: G = 60 and P = 3 with MARKER_DELAY = 63, and a few shorter ports beside them
    s.after(edge)
    s.note(s.cursor, 2)
    for group in range(8):
        s.write(GROUP_OFFSET + 4 * group, 60)
    low, high = packed_delays([3 if port % 4 != 3 else port // 4 % 3 for port in range(PORTS)])
    s.write(PORT_DELAY_LO, low)
    s.write(PORT_DELAY_HI, high)
    s.write(MARKER_DELAY, 63)
    edge = s.cursor + 80
    for spacing in (66, 67, 70, 71, 64):
        s.marker(edge)
        edge += spacing
    if eco >= 2:
        s.after(edge + 150)
        marker_delay_raised(s)
        marker_delay_lowered(s)
    s.finish(edge + 150)
    return s


def registers(revision=0, eco=0):
    s = Scenario("registers", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(41)
    everything = [CTRL, STATUS, START_CONTEXT, MARKER_DELAY, CTX_COMMIT, CTX_READ, PARITY_STATUS, MISSED_COUNT, INFO]
    everything += [GROUP_OFFSET + 4 * g for g in range(8)] + [PORT_DELAY_LO, PORT_DELAY_HI]
    for address in everything:
        s.read(address)

    # unmapped and refused
    for address in (0x024, 0x03C, 0x068, 0x0FC, 0x140, 0x800, 0xFFC):
        s.read(address)
        s.write(address, 0xFFFF_FFFF)
    s.write(STATUS, 0x1)
    s.write(INFO, 0x10)
    s.read(INFO)

    # strobes and field widths
    s.write(START_CONTEXT, 0xA5, strobes=0x0)
    s.read(START_CONTEXT)
    s.write(START_CONTEXT, 0x1A5, strobes=0x1)
    s.read(START_CONTEXT)
    s.write(START_CONTEXT + 3, 0x5A)
    s.read(START_CONTEXT + 1)
    s.write(MARKER_DELAY, 0xFF)
    s.read(MARKER_DELAY)
    s.write(MARKER_DELAY, 0x40)
    s.read(MARKER_DELAY)
    s.write(MARKER_DELAY, 0x2A, strobes=0xE)
    s.read(MARKER_DELAY)
    s.write(CTRL, 0xFFFF_FFFE)
    s.read(CTRL)
    for group, value in enumerate((60, 61, 63, 0, 59, 17, 1, 60)):
        s.write(GROUP_OFFSET + 4 * group, value)
        s.read(GROUP_OFFSET + 4 * group)
    s.write(GROUP_OFFSET + 4 * 4, 62, strobes=0x2)
    s.read(GROUP_OFFSET + 4 * 4)
    s.write(GROUP_OFFSET + 4 * 5, 61, strobes=0x0)
    s.read(GROUP_OFFSET + 4 * 5)
    s.write(PORT_DELAY_LO, 0xFFFF_FFFF, strobes=0x5)
    s.read(PORT_DELAY_LO)
    s.write(PORT_DELAY_HI, 0x1234_5678, strobes=0xA)
    s.read(PORT_DELAY_HI)
    s.write(PARITY_STATUS, 0xFFFF_FFFF)
    s.read(PARITY_STATUS)
    s.write(MISSED_COUNT, 0, strobes=0x0)
    s.read(MISSED_COUNT)
    s.read(CTX_COMMIT)
    s.read(CTX_READ)

    # a write and a read offered at one edge
    s.write_read(START_CONTEXT, 0x3C, START_CONTEXT)
    s.write_read(GROUP_OFFSET + 4 * 2, 45, GROUP_OFFSET + 4 * 2)
    s.write_read(MARKER_DELAY, 9, START_CONTEXT)

    # context buffer by bytes, and contexts stored and read back without a parity check
    first = routed(rng, 0x10).words()
    second = spoiled(routed(rng, 0x10).words(), 5, 12)
    s.load(first)
    s.check_buffer(first)
    s.write(CTX_BUFFER + 4 * 3, 0xDEAD_BEEF, strobes=0x6)
    mixed = list(first)
    mixed[3] = first[3] & 0xFF00_00FF | 0x00AD_BE00
    s.check_buffer(mixed)

    # every byte lane of every buffer word written once with its strobe high and once with it low
    lanes = random.Random(43)
    patterns = [0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x5, 0xA, 0x6, 0x9, 0x7, 0xB, 0xD, 0xE, 0x1, 0xE]
    for number in range(2):
        for w, pattern in enumerate(patterns):
            strobes = pattern if number == 0 else pattern ^ 0xF
            change = sum(lanes.randrange(1, 256) << 8 * byte for byte in range(4))
            data = mixed[w] ^ change
            mask = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
            s.write(CTX_BUFFER + 4 * w, data, strobes=strobes)
            mixed[w] = mixed[w] & ~mask | data & mask
        s.check_buffer(mixed)
    s.load(first)
    s.commit(0x77)
    s.commit(0x10, strobes=0xE)
    s.load(second)
    s.commit(0x10)
    s.context_read(0x77)
    s.check_buffer(first)
    s.context_read(0x10)
    s.check_buffer(second)
    s.write(CTX_READ, 0x77, strobes=0x2, slot=24)
    s.check_buffer(second)

    # the sequencer from the registers' side
    s.write(START_CONTEXT, 0x77)
    s.write(CTRL, 1)
    s.read(CTRL)
    s.after(s.cursor + 40)
    s.read(STATUS)
    s.marker(s.cursor + 10)
    s.after(s.cursor + 60)
    s.read(STATUS)
    s.read(PARITY_STATUS)
    s.marker(s.cursor + 10)
    s.after(s.cursor + 60)
    s.read(STATUS)
    s.read(PARITY_STATUS)
    s.read(MISSED_COUNT)
    s.write(MISSED_COUNT, 0x1234)
    s.read(MISSED_COUNT)
    s.finish(s.cursor + 40)
    return s


def context_access(revision=0, eco=0):
    s = Scenario("context_access", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(53)
    a, b, c = 0x21, 0x9C, 0x40
    first_a = routed(rng, b)
    first_b = routed(rng, a, first_a.routes())
    other = routed(rng, c)
    images = {a: first_a.words(), b: first_b.words(), c: other.words()}
    marker_delay = 4
    first = configure(s, images, [2, 5, 0, 9, 1, 3, 6, 4], [(p + 2) % 4 for p in range(PORTS)], marker_delay, a)
    state = {"last": first - 48}

    def timed(fetch_offset, extra_gap=None):
        """Acceptance edge c of the next timed command, with a marker whose fetch lands at c + fetch_offset."""
        accept = max(s.cursor + 12, state["last"] + 48 + marker_delay + 4 - fetch_offset)
        accept += accept % 2
        marker = accept + fetch_offset - marker_delay - 4
        s.marker(marker)
        if extra_gap:
            s.marker(marker + extra_gap)
        state["last"] = marker + (extra_gap or 0)
        return accept

    def idle_marker():
        edge = max(s.cursor, state["last"] + 48)
        s.marker(edge)
        state["last"] = edge
        s.after(edge + 12)

    def shadow_is(index):
        s.end = max(s.cursor, state["last"] + 20)
        model = state_at(s, s.end)
        assert model.shadow_valid
        return model.shadow_index == index

    def active_is(index):
        s.end = max(s.cursor, state["last"] + 20)
        return state_at(s, s.end).active_index == index

    # CTX_READ against fetches at the cfg edge before, the mid edge of, and the cfg edge after its slot
    for number, (fetch_offset, gap) in enumerate([(1, None), (2, None), (0, None), (1, 2), (2, None), (1, None)]):
        read_index = c if number % 2 == 0 else None
        accept = timed(fetch_offset, gap)
        s.note(accept, 10 + number)
        if read_index is None:
            s.end = accept - 2
            read_index = state_at(s, accept - 2).active_index
        s.context_read(read_index, at=accept)
        s.check_buffer(images[read_index])
    idle_marker()

    # a commit loses its slot to a fetch of the same context, so the fetch takes the old image
    second_b = routed(rng, a, first_a.routes())
    s.load(second_b.words())
    if not shadow_is(a):
        idle_marker()
    accept = timed(1)
    s.note(accept, 20)
    s.commit(b, at=accept)
    idle_marker()
    idle_marker()
    idle_marker()

    # a commit in the slot before the fetch: the fetch takes the new image
    third_b = routed(rng, a, second_b.routes())
    s.load(third_b.words())
    if not shadow_is(a):
        idle_marker()
    accept = timed(2)
    s.note(accept, 21)
    s.commit(b, at=accept)
    idle_marker()
    if not active_is(b):
        idle_marker()

    # commits to the active and to the shadow context change neither copy
    second_a = routed(rng, b, third_b.routes())
    s.load(second_a.words())
    s.note(s.cursor, 22)
    s.commit(a)
    s.read(STATUS)
    fourth_b = routed(rng, a, second_a.routes())
    s.load(fourth_b.words())
    s.commit(b)
    for _ in range(4):
        idle_marker()
    s.read(STATUS)
    s.context_read(b)
    s.check_buffer(fourth_b.words())
    s.finish(state["last"] + 120)
    return s


def status_clear(revision=0, eco=0):
    s = Scenario("status_clear", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(67)
    good, bad = 0x11, 0xE7
    good_context = routed(rng, bad)
    bad_words = spoiled(routed(rng, good, good_context.routes()).words(), 7, 30)
    first = configure(s, {good: good_context.words(), bad: bad_words}, [0] * 8, [0] * PORTS, 0, good)
    s.after(first)

    # a parity failure at edge s + 2 after the swap at s, against a clear at mid edge c + 1
    for number, offset in enumerate((0, 1, -1, 0)):
        if number:
            s.write(CTRL, 0)
            s.write(CTRL, 1)
        accept = s.cursor + 40
        accept += accept % 2
        s.marker(accept + 1 + offset - 2 - 3)
        s.note(accept, 10 + number)
        s.write(PARITY_STATUS, 0x8000_0000, strobes=0x8, at=accept)
        s.after(accept + 12)
        s.read(PARITY_STATUS)
        s.read(STATUS)

    # no good shadow now, so every marker is missed, at edge b + 3
    for number, offset in enumerate((0, 1, -1, 0, -1)):
        accept = s.cursor + 40
        accept += accept % 2
        s.marker(accept - 30)
        s.marker(accept + 1 + offset - 3)
        s.note(accept, 20 + number)
        s.write(MISSED_COUNT, 0xFFFF_FFFF, strobes=0x0 if number == 3 else 0xF, at=accept)
        s.after(accept + 12)
        s.read(MISSED_COUNT)

    # clears that do not clear
    s.write(PARITY_STATUS, 0x8000_0000, strobes=0x7)
    s.read(PARITY_STATUS)
    s.write(PARITY_STATUS, 0x7FFF_FFFF)
    s.read(PARITY_STATUS)
    s.finish(s.cursor + 40)
    return s


def parity_repair(revision=0, eco=0):
    s = Scenario("parity_repair", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(71)
    three, seven, spare = 0x03, 0x07, 0xC4
    context_three = routed(rng, seven)
    context_seven = routed(rng, three, context_three.routes())
    good_seven = context_seven.words()
    bad_seven = spoiled(good_seven, 9, 4)
    bad_spare = spoiled(routed(rng, three).words(), 15, 31)
    first = configure(s, {three: context_three.words(), seven: bad_seven, spare: bad_spare},
                      [4, 4, 8, 8, 0, 0, 2, 2], [(p // 4) % 4 for p in range(PORTS)], 6, three)
    edge = first

    def marker():
        nonlocal edge
        edge = max(edge + 50, s.cursor + 10)
        s.marker(edge)
        s.after(edge + 20)

    # 3 is swapped in, its successor 7 fails, and the markers that follow are missed
    s.note(edge, 1)
    marker()
    s.read(PARITY_STATUS)
    s.read(STATUS)
    marker()
    marker()
    s.read(MISSED_COUNT)
    s.read(PARITY_STATUS)

    # 7 repaired: the next missed marker fetches it again, and the one after swaps it in
    s.load(good_seven)
    s.commit(seven)
    s.note(s.cursor, 2)
    marker()
    s.read(STATUS)
    marker()
    marker()
    marker()
    s.read(MISSED_COUNT)
    s.read(STATUS)
    s.write(PARITY_STATUS, 0x8000_0000)
    s.read(PARITY_STATUS)

    # clearing RUN keeps the active set, drops the shadow and ignores markers
    s.write(CTRL, 0)
    s.note(s.cursor, 3)
    s.read(STATUS)
    marker()
    marker()
    s.read(STATUS)
    s.read(MISSED_COUNT)
    s.write(START_CONTEXT, seven)
    s.write(CTRL, 1)
    s.after(s.cursor + 20)
    marker()
    marker()
    s.read(STATUS)

    # a start context whose parity bit is wrong
    s.write(CTRL, 0)
    s.write(START_CONTEXT, spare)
    s.write(CTRL, 1)
    s.after(s.cursor + 20)
    marker()
    s.read(PARITY_STATUS)
    s.read(MISSED_COUNT)

    # MISSED_COUNT saturates: a marker in every cycle, none with a good shadow
    s.write(MISSED_COUNT, 0)
    s.note(s.cursor, 4)
    start = s.cursor + 20
    count = 65_540
    s.marker_run(start, count)
    s.after(start + count + 20)
    s.read(MISSED_COUNT)
    s.write(MISSED_COUNT, 0)
    s.read(MISSED_COUNT)
    s.finish(s.cursor + 40)
    return s


def xrst(revision=0, eco=0):
    s = Scenario("xrst", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(79)
    indices = [0x31, 0x62, 0x93]
    contexts, previous = {}, None
    for position, index in enumerate(indices):
        context = routed(rng, indices[(position + 1) % 3], previous)
        contexts[index] = context.words()
        previous = context.routes()
    offsets = [1, 7, 3, 0, 12, 2, 5, 9]
    delays = [(3 * p) % 4 for p in range(PORTS)]
    kept = routed(rng, 0x11).words()
    images = random.Random(89)
    spare, target = 0x2E, indices[0] ^ 1
    spare_old = routed(images, spare).words()
    spare_new = routed(images, spare).words()
    target_new = routed(images, indices[1]).words()

    def start_running():
        for group, offset in enumerate(offsets):
            s.write(GROUP_OFFSET + 4 * group, offset, free=True)
        low, high = packed_delays(delays)
        s.write(PORT_DELAY_LO, low, free=True)
        s.write(PORT_DELAY_HI, high, free=True)
        s.write(MARKER_DELAY, 7, free=True)
        s.write(START_CONTEXT, indices[0], free=True)
        s.write(CTRL, 1, free=True)
        return s.cursor + 40

    def traffic(edge, count):
        for n in range(count):
            s.marker(edge + 53 * n)
        s.after(edge + 53 * count)
        return edge + 53 * (count - 1)

    first = configure(s, {**contexts, spare: spare_old}, offsets, delays, 7, indices[0])
    s.load(kept)
    last = traffic(max(first, s.cursor), 4)

    # xrst_n right after a write is accepted: the write acts at its mid edge, before the reset reaches
    # the registers, so it is answered OKAY and then cleared by the reset
    accept = max(s.cursor + 8, last + 30)
    accept += accept % 2
    s.note(accept, 1)
    s.write(START_CONTEXT, 0x5A, at=accept)
    s.xrst(accept + 1, accept + 25)
    release = accept + 25
    s.write(GROUP_OFFSET + 4 * 3, 17, free=True, at=release)
    s.marker(release + 80)
    s.after(release + 64)
    for address in (CTRL, STATUS, START_CONTEXT, MARKER_DELAY, PARITY_STATUS, MISSED_COUNT,
                    GROUP_OFFSET, GROUP_OFFSET + 12, PORT_DELAY_LO, PORT_DELAY_HI):
        s.read(address)
    s.check_buffer(kept)
    s.read(MISSED_COUNT)
    last = traffic(start_running(), 4)

    # xrst_n right after a read is accepted
    accept = max(s.cursor, last + 30) + 8
    accept += accept % 2
    s.note(accept, 2)
    s.read(INFO, at=accept)
    s.xrst(accept + 1, accept + 21)
    release = accept + 21
    s.read(INFO, free=True, at=release)
    s.after(release + 40)
    last = traffic(start_running(), 4)

    # xrst_n while a write response waits for axi_bready
    accept = max(s.cursor, last + 30) + 8
    accept += accept % 2
    s.note(accept, 3)
    s.write(START_CONTEXT, 0x66, at=accept, hold=16, flags={"wait_rule"})
    s.xrst(accept + 10, accept + 30)
    release = accept + 30
    s.after(release + 40)
    s.read(START_CONTEXT)
    s.read(CTRL)
    last = traffic(start_running(), 3)
    s.read(STATUS)

    # xrst_n seen at the cfg edge for which a write is offered. The slave accepts it there, keeps it pending
    # through the reset and answers SLVERR once, with no effect.
    accept = max(s.cursor, last + 30) + 8
    accept += accept % 2
    s.note(accept, 4)
    s.write(PORT_DELAY_HI, packed_delays(delays)[1] ^ 0xFFFF_FFFF, at=accept)
    s.xrst(accept, accept + 20)
    release = accept + 20
    s.after(release + 40)
    s.read(PORT_DELAY_HI)
    s.read(PORT_DELAY_LO)
    s.read(CTRL)
    last = traffic(start_running(), 2)

    # a commit that lost its mid edge to a fetch is still pending when xrst_n falls, so the context keeps
    # its old image
    s.load(spare_new)
    marker = max(s.cursor, last + 53)
    marker += marker % 2
    # the swap at marker + 7 + 3 fetches at the commit's mid edge
    accept = marker + 7 + 3
    s.marker(marker)
    s.note(accept, 5)
    s.commit(spare, at=accept)
    s.xrst(accept + 2, accept + 22)
    release = accept + 22
    s.after(release + 40)
    s.context_read(spare)
    s.check_buffer(spare_old)
    last = traffic(start_running(), 2)

    # a marker in flight when xrst_n falls is lost, even when MARKER_DELAY and RUN are set again before it
    # would have reached the end of the delay line
    marker = max(s.cursor, last + 53)
    s.note(marker, 6)
    s.marker(marker)
    s.xrst(marker + 2, marker + 8)
    release = marker + 8
    s.write(MARKER_DELAY, 63, free=True, at=release)
    s.write(START_CONTEXT, indices[0], free=True)
    s.write(CTRL, 1, free=True)
    s.after(marker + 100)
    s.read(STATUS)
    s.read(MISSED_COUNT)
    s.read(MARKER_DELAY)
    marker = s.cursor + 10
    s.marker(marker)
    s.after(marker + 100)
    s.read(STATUS)

    # a commit whose mid edge is the first edge that sees xrst_n low is done in full at its own index
    s.load(target_new)
    accept = s.cursor + 8
    accept += accept % 2
    s.note(accept, 7)
    s.commit(target, at=accept)
    s.xrst(accept + 1, accept + 21)
    release = accept + 21
    s.after(release + 40)
    s.context_read(target)
    s.check_buffer(target_new)
    s.context_read(indices[0])
    s.check_buffer(contexts[indices[0]])
    last = traffic(start_running(), 3)
    s.read(STATUS)
    if eco >= 2:
        s.after(last + 20)
        xrst_ready(s)
    s.finish(last + 120)
    return s


def axi_reset(revision=0, eco=0):
    s = Scenario("axi_reset", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(83)
    a, b, spare = 0x0A, 0xB0, 0x5C
    context_a = routed(rng, b)
    context_b = routed(rng, a, context_a.routes())
    spare_words = routed(rng, spare).words()
    kept = routed(rng, 0x22).words()
    other = routed(rng, 0x33).words()
    marker_delay = 2
    first = configure(s, {a: context_a.words(), b: context_b.words(), spare: spare_words},
                      [6, 0, 3, 3, 9, 1, 0, 2], [p % 4 for p in range(PORTS)], marker_delay, a)
    s.load(kept)
    s.after(first)

    def arst_after(accept, length=12):
        s.arst(accept + 1, accept + 1 + length)
        return accept + 1 + length

    # axi_aresetn alone while idle, with a swap inside the reset
    low = s.cursor + 10
    s.note(low, 1)
    s.marker(low - marker_delay)
    s.arst(low, low + 12)
    s.write(START_CONTEXT, 0x21, free=True, at=low + 12)
    s.read(START_CONTEXT, free=True)
    s.check_buffer(kept)

    # during a register write: done in full or not at all
    accept = s.cursor + 10
    accept += accept % 2
    s.note(accept, 2)
    s.write(START_CONTEXT, 0x99, at=accept)
    release = arst_after(accept)
    s.read_either(START_CONTEXT, (0x21, 0x99), at=release)
    s.write(START_CONTEXT, a, free=True)
    s.check_buffer(kept)

    # during a commit
    s.load(other)
    accept = s.cursor + 10
    accept += accept % 2
    s.note(accept, 3)
    s.commit(spare, at=accept)
    release = arst_after(accept)
    s.context_read(spare, free=True, at=release)
    s.check_buffer(spare_words, other)
    s.load(spare_words)
    s.commit(spare, free=True)

    # during a context read
    s.load(kept)
    accept = s.cursor + 10
    accept += accept % 2
    s.note(accept, 4)
    s.context_read(a, at=accept)
    release = arst_after(accept)
    s.check_buffer(kept, context_a.words(), at=release)

    # during a read
    accept = s.cursor + 10
    accept += accept % 2
    s.note(accept, 5)
    s.read(INFO, at=accept)
    release = arst_after(accept, 20)
    s.read(INFO, free=True, at=release)

    # nothing behind the interface moved
    for address in (CTRL, MARKER_DELAY, PARITY_STATUS, MISSED_COUNT, GROUP_OFFSET, GROUP_OFFSET + 16, PORT_DELAY_LO):
        s.read(address, free=True)
    end = s.cursor + 60
    for edge in range(first + 30, end, 90):
        s.marker(edge)
    s.finish(end + 60)
    return s


def cfg_edge(edge):
    return edge + edge % 2


def swap_count(revision=1, eco=0):
    s = Scenario("swap_count", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(97)
    a, b, c, bad = 0x14, 0x8A, 0xF1, 0x6D
    context_a = routed(rng, b)
    context_b = routed(rng, c, context_a.routes())
    context_c = routed(rng, a, context_b.routes())
    repaired = routed(rng, a, context_c.routes())
    contexts = {a: context_a.words(), b: context_b.words(), c: context_c.words(), bad: spoiled(repaired.words(), 11, 3)}
    marker_delay = 5
    first = configure(s, contexts, [2, 0, 5, 1, 0, 3, 4, 0], [(p + 1) % 4 for p in range(PORTS)], marker_delay, a)
    s.after(first)

    def markers(*edges):
        for edge in edges:
            s.marker(edge)
        s.after(max(edges) + marker_delay + 8)

    # every marker with a good shadow swaps and counts
    s.note(s.cursor, 1)
    s.read(SWAP_COUNT)
    s.read(INFO)
    edge = s.cursor + 10
    markers(*(edge + 37 * n for n in range(5)))
    s.read(SWAP_COUNT)
    s.read(MISSED_COUNT)

    # markers one and two apart: the second finds no valid shadow, is missed and does not count
    s.note(s.cursor, 2)
    edge = s.cursor + 10
    for gap in (1, 2, 3):
        s.marker(edge)
        s.marker(edge + gap)
        edge += 40
    s.after(edge)
    s.read(SWAP_COUNT)
    s.read(MISSED_COUNT)

    # a start context with bad parity: every marker is missed until it is repaired over CTX_COMMIT
    s.note(s.cursor, 3)
    s.write(CTRL, 0)
    s.write(START_CONTEXT, bad)
    s.write(CTRL, 1)
    edge = s.cursor + 20
    markers(*(edge + 30 * n for n in range(3)))
    s.read(SWAP_COUNT)
    s.read(MISSED_COUNT)
    s.read(PARITY_STATUS)
    s.load(repaired.words())
    s.commit(bad)
    edge = s.cursor + 10
    markers(edge, edge + 30, edge + 60)
    s.read(SWAP_COUNT)
    s.read(MISSED_COUNT)
    s.read(STATUS)

    # clearing RUN: a swap at the mid edge of the write still counts, markers after it are ignored
    s.note(s.cursor, 4)
    accept = cfg_edge(s.cursor + 20)
    s.marker(accept + 1 - marker_delay - 3)
    s.write(CTRL, 0, at=accept)
    markers(accept + 4, accept + 30, accept + 60)
    s.read(SWAP_COUNT)
    s.read(MISSED_COUNT)
    s.read(STATUS)
    s.write(START_CONTEXT, b)
    s.write(CTRL, 1)
    edge = s.cursor + 20
    markers(edge, edge + 30)
    s.read(SWAP_COUNT)
    s.read(STATUS)

    # a swap at edge e against a clear at mid edge c + 1, for e = c, c + 1 and c + 2, with all strobes and none
    for number, (offset, strobes) in enumerate(((0, 0xF), (1, 0xF), (-1, 0xF), (0, 0x0), (1, 0x0), (-1, 0x0))):
        accept = cfg_edge(s.cursor + 40)
        s.marker(accept - 30)
        s.marker(accept + 1 + offset - marker_delay - 3)
        s.note(accept, 10 + number)
        s.write(SWAP_COUNT, 0xFFFF_FFFF if number % 2 else 0, strobes=strobes, at=accept)
        s.after(accept + 12)
        s.read(SWAP_COUNT)

    # any write clears, whatever the strobes, the data and address bits 1:0
    s.note(s.cursor, 20)
    for number, (strobes, data) in enumerate(((0x1, 0x0000_0001), (0x2, 0xFFFF_0000), (0x4, 0x0000_FFFF),
                                              (0x8, 0x8000_0000), (0xA, 0x1234_5678), (0x0, 0xFFFF_FFFF))):
        edge = s.cursor + 10
        markers(edge, edge + 20, edge + 40)
        s.read(SWAP_COUNT + number % 4)
        s.write(SWAP_COUNT + number % 4, data, strobes=strobes)
        s.read(SWAP_COUNT)

    # SWAP_COUNT and MISSED_COUNT clear only themselves
    s.note(s.cursor, 21)
    edge = s.cursor + 10
    markers(edge, edge + 1, edge + 30, edge + 32)
    s.write(MISSED_COUNT, 0)
    s.read(SWAP_COUNT)
    s.read(MISSED_COUNT)
    edge = s.cursor + 10
    markers(edge, edge + 2, edge + 30)
    s.write(SWAP_COUNT, 0)
    s.read(MISSED_COUNT)
    s.read(SWAP_COUNT)

    # INFO stays read-only; a clear and a read offered at one edge read the cleared count
    s.note(s.cursor, 22)
    s.write(INFO, 0x0000_0200)
    s.read(INFO)
    edge = s.cursor + 10
    markers(edge, edge + 25)
    s.write_read(SWAP_COUNT, 0, SWAP_COUNT)
    s.read(SWAP_COUNT)
    s.finish(s.cursor + 40)
    return s


def swap_saturation(revision=1, eco=0):
    s = Scenario("swap_saturation", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(101)
    loop = 0x5B
    s.load(routed(rng, loop).words())
    s.commit(loop)
    s.write(START_CONTEXT, loop)
    s.read(SWAP_COUNT)
    s.write(CTRL, 1)

    # one context that names itself as successor, and a marker every third cycle: each one swaps
    first = s.cursor + 10
    count = SWAP_LIMIT + 3
    s.marker_run(first, count, 3)
    s.note(first, 1)

    def read_at(swaps):
        # swap n lands at first + 3n (MARKER_DELAY 0), and a read accepted at a swap edge sees a steady count
        edge = first + 3 * swaps
        s.read(SWAP_COUNT, at=edge if edge % 2 == 0 else edge + 3)

    for swaps in (1, 12, 255, 4096, 0x7FFF, 0xFFF0, SWAP_LIMIT):
        read_at(swaps)
    s.after(first + 3 * count + 6)
    s.note(s.cursor, 2)
    s.read(SWAP_COUNT)
    s.write(SWAP_COUNT, 0)
    s.read(SWAP_COUNT)
    edge = s.cursor + 10
    s.marker(edge)
    s.marker(edge + 20)
    s.after(edge + 30)
    s.read(SWAP_COUNT)
    s.finish(s.cursor + 20)
    return s


def swap_reset(revision=1, eco=0):
    s = Scenario("swap_reset", MIDDLE_SWITCHES, revision, eco)
    rng = random.Random(103)
    indices = [0x19, 0xA7, 0x4E]
    contexts, previous = {}, None
    for position, index in enumerate(indices):
        context = routed(rng, indices[(position + 1) % 3], previous)
        contexts[index] = context.words()
        previous = context.routes()
    offsets = [4, 0, 2, 6, 1, 0, 3, 5]
    delays = [(p + 3) % 4 for p in range(PORTS)]
    marker_delay = 3

    def start_running():
        for group, offset in enumerate(offsets):
            s.write(GROUP_OFFSET + 4 * group, offset, free=True)
        low, high = packed_delays(delays)
        s.write(PORT_DELAY_LO, low, free=True)
        s.write(PORT_DELAY_HI, high, free=True)
        s.write(MARKER_DELAY, marker_delay, free=True)
        s.write(START_CONTEXT, indices[0], free=True)
        s.write(CTRL, 1, free=True)
        return s.cursor + 40

    def traffic(edge, count, spacing=41):
        for n in range(count):
            s.marker(edge + spacing * n)
        s.after(edge + spacing * (count - 1) + marker_delay + 8)

    first = configure(s, contexts, offsets, delays, marker_delay, indices[0])
    traffic(first, 5)
    s.read(SWAP_COUNT)

    # xrst_n alone while markers keep arriving: SWAP_COUNT returns to 0, and with RUN clear after the release
    # the markers that follow neither swap nor count
    low = s.cursor + 70
    s.note(low, 1)
    for n in range(6):
        s.marker(low - 40 + 21 * n)
    s.xrst(low, low + 24)
    release = low + 24
    s.read(SWAP_COUNT, free=True, at=release)
    s.read(INFO, free=True)
    s.after(low + 100)
    s.read(SWAP_COUNT)
    s.read(STATUS)
    s.read(MISSED_COUNT)
    traffic(start_running(), 4)
    s.read(SWAP_COUNT)

    # xrst_n again, with a clear as the first access after the release
    low = s.cursor + 40
    s.note(low, 2)
    s.marker(low - 12)
    s.marker(low + 6)
    s.xrst(low, low + 20)
    release = low + 20
    s.write(SWAP_COUNT, 0xFFFF_FFFF, free=True, at=release)
    s.read(INFO, free=True)
    s.read(SWAP_COUNT, free=True)
    traffic(start_running(), 3)
    s.read(SWAP_COUNT)

    # axi_aresetn alone while markers keep arriving: the swaps inside it are counted, nothing else moves
    low = s.cursor + 50
    s.note(low, 3)
    s.marker(low - 30)
    for n in range(3):
        s.marker(low + 5 + 12 * n)
    s.arst(low, low + 40)
    release = low + 40
    s.read(SWAP_COUNT, free=True, at=release)
    s.read(INFO, free=True)
    for address in (CTRL, START_CONTEXT, MARKER_DELAY, MISSED_COUNT, GROUP_OFFSET + 12, PORT_DELAY_HI):
        s.read(address, free=True)
    traffic(s.cursor + 10, 2)
    s.read(SWAP_COUNT)

    # axi_aresetn in the cycle in which a clear acts: the clear is done, its response is lost
    accept = cfg_edge(s.cursor + 10)
    s.note(accept, 4)
    s.marker(accept - 20)
    s.write(SWAP_COUNT, 0, at=accept)
    s.marker(accept + 6)
    s.arst(accept + 1, accept + 13)
    release = accept + 13
    s.read(SWAP_COUNT, free=True, at=release)
    s.read(INFO, free=True)

    # axi_aresetn while a read of SWAP_COUNT waits: the response is lost, the count goes on
    accept = cfg_edge(s.cursor + 10)
    s.note(accept, 5)
    s.read(SWAP_COUNT, at=accept)
    s.arst(accept + 1, accept + 21)
    s.marker(accept + 4)
    release = accept + 21
    s.read(SWAP_COUNT, free=True, at=release)
    traffic(s.cursor + 10, 3)
    s.read(SWAP_COUNT)
    s.read(STATUS)
    s.finish(s.cursor + 60)
    return s


def clear_counts(s):
    s.write(SWAP_COUNT, 0)
    s.write(MISSED_COUNT, 0)


def read_counts(s, edge):
    s.after(edge)
    s.read(SWAP_COUNT)
    s.read(MISSED_COUNT)
    s.read(STATUS)


def marker_delay_raised(s, low=18, high=59):
    """MARKER_DELAY raised from low to high with markers in the delay line (ECO 2)."""
    # offsets 0, so every port switches at the marker's own word
    s.note(s.cursor, 30)
    for group in range(8):
        s.write(GROUP_OFFSET + 4 * group, 0)
    s.write(PORT_DELAY_LO, 0)
    s.write(PORT_DELAY_HI, 0)
    s.write(MARKER_DELAY, low)
    clear_counts(s)

    # Two markers swap at b + low + 3. The write acts while the second is still in the line, where release 1.3
    # moved its tap over it and swapped once more at b + high + 3.
    first = s.cursor + 60
    second = first + 60
    acting = second + (low + high + 3) // 2
    acting += 1 - acting % 2
    s.marker(first)
    s.marker(second)
    s.note(acting, 31)
    s.write(MARKER_DELAY, high, at=acting - 1)
    read_counts(s, second + high + 12)

    # the last marker before the write keeps low, one in flight keeps low, the one at the write's edge takes high
    s.write(MARKER_DELAY, low)
    clear_counts(s)
    acting = cfg_edge(s.cursor + 70) + 1
    s.note(acting, 32)
    for edge in (acting - 2 - low // 2, acting - 1, acting):
        s.marker(edge)
    s.write(MARKER_DELAY, high, at=acting - 1)
    read_counts(s, acting + high + 12)


def marker_delay_lowered(s, high=59, low=18):
    """MARKER_DELAY lowered from high to low past markers in flight (ECO 2)."""
    # A marker sampled before the write keeps high, so release 1.3 lost it: its tap moved behind the marker.
    # One sampled at the write's edge takes low and acts before it.
    s.note(s.cursor, 40)
    s.write(MARKER_DELAY, high)
    clear_counts(s)
    acting = cfg_edge(s.cursor + 60) + 1
    early = acting - (high + 2) // 2
    s.marker(early)
    s.marker(acting)
    s.write(MARKER_DELAY, low, at=acting - 1)
    read_counts(s, early + high + 12)

    # A marker with the new delay that lands on an earlier one (gap 0) acts at the next free edge and is missed,
    # as is one that lands 1 or 2 cycles after the swap. In a train each marker takes the edge after the last one,
    # and all are missed, since every missed marker fetches again.
    for number, gaps in enumerate(((0,), (1,), (2,), (3,), (0, 1, 2))):
        s.write(MARKER_DELAY, high)
        clear_counts(s)
        acting = cfg_edge(s.cursor + 60) + 1
        early = acting - (high + 2) // 2
        landing = early + high + 3
        s.note(acting, 41 + number)
        s.marker(early)
        for gap in gaps:
            s.marker(landing - low - 3 + gap)
        s.write(MARKER_DELAY, low, at=acting - 1)
        read_counts(s, landing + len(gaps) + 12)


def xrst_ready(s, fall_ps=225):
    """Readies raised at the cfg edge before xrst_n falls: the transfer is taken, answered SLVERR and not done."""
    # xrst_n falls fall_ps after the cfg edge at which the readies rose, or after the mid edge that follows. A
    # transfer offered later in the reset is held and taken after the release.
    for number, (kind, after_mid) in enumerate((("write", False), ("read", False), ("write", True), ("read", True))):
        due = cfg_edge(s.cursor + 12)
        low = due if after_mid else due - 1
        high = due + 40
        s.note(due, 30 + number)
        s.xrst(low, high, fall_ps)
        if kind == "write":
            s.write(MARKER_DELAY, 12 + number, at=due)
            s.read(MARKER_DELAY, offered=due + 24, at=s.held_accept(high))
        else:
            s.read(INFO, at=due)
            s.write(MARKER_DELAY, 12 + number, offered=due + 24, at=s.held_accept(high))
            s.read(MARKER_DELAY)


RELEASED = (workload, deskew, switch_point, registers, context_access, status_clear, parity_repair, xrst, axi_reset)
REVISION_ONE = (swap_count, swap_saturation, swap_reset)
ECO_TWO = (switch_point, xrst)


def main(arguments):
    parser = argparse.ArgumentParser(description="Writes the testbench's program and context files.")
    parser.add_argument("--revision", type=int, default=0,
                        help="INFO.REVISION of the design under test; 1 adds SWAP_COUNT and its runs")
    parser.add_argument("--eco", type=int, default=0,
                        help="2 for ECO 2 (marker delay line, and the AXI readies around a fall of xrst_n), which "
                             "leaves INFO.REVISION as it is; "
                             "writes the runs that ECO 2 extends unless names are given")
    parser.add_argument("--out", type=Path, default=CASES, help="folder for the NAME_program.hex and NAME_contexts.hex")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args(arguments)
    runs = {function.__name__: function for function in RELEASED}
    if options.revision >= 1:
        runs.update((function.__name__, function) for function in REVISION_ONE)
    header = GENERATED
    if options.revision:
        header = (f"// generated by make eco{options.revision}-cases (model/make_cases.py --revision {options.revision}) "
                  f"from the reference model in model/; do not edit")
    names = options.names or list(runs)
    if options.eco >= 2:
        header = (f"// generated by make eco{options.eco}-cases (model/make_cases.py --revision {options.revision} "
                  f"--eco {options.eco}) from the reference model in model/; do not edit")
        names = options.names or [function.__name__ for function in ECO_TWO]
    options.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        scenario = runs[name](options.revision, options.eco)
        model = simulate(scenario)
        program = program_lines(scenario, model, header)
        (options.out / f"{name}_program.hex").write_text("\n".join(program) + "\n")
        (options.out / f"{name}_contexts.hex").write_text("\n".join(context_lines(scenario, header)) + "\n")
        swaps = sum(1 for _, kind, _ in model.events if kind == "swap")
        print(f"{name}: {scenario.end} cycles, {len(program) - 1} ops, {len(scenario.images)} images, {swaps} swaps, "
              f"{100 * unchecked_fraction(scenario, model):.1f}% of output words unchecked")


if __name__ == "__main__":
    main(sys.argv[1:])
