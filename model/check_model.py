#!/usr/bin/env python3
# Exact matching check of the reference model

import argparse
import heapq
import multiprocessing
import random
import sys

import networkx

import qdec_graph
from qdec_model import Decoder, DecodeError, CORR_TAG_LSB, CORR_COUNT_LSB, SYN_LAST_BIT
from qdec_tiles import FWD_LINKED, FWD_OPEN, NUM_TILES, WEIGHT_DEFAULT

QUBIT_MASK = (1 << 81) - 1
COUNT_BITS = 6
COUNT_MASK = (1 << COUNT_BITS) - 1
BOUNDARY = "boundary"


def window_edges(graph, window):
    """Edges of a window as (a, b, weight, position, index), b may be BOUNDARY."""
    edges = []
    for position in range(window["count"]):
        weights = window["weights"][position]
        mode = window["modes"][position]
        for index, edge in enumerate(graph.edges):
            a = (position, edge.u)
            if index < graph.num_space_edges:
                b = (position, edge.v)
            elif index < graph.num_local_edges:
                b = BOUNDARY
            elif mode == FWD_LINKED:
                b = (position + 1, edge.v)
            elif mode == FWD_OPEN:
                b = BOUNDARY
            else:
                continue
            edges.append((a, b, weights[index], position, index))
    return edges


def exact_weight(graph, window):
    """Minimum total weight of a perfect matching of the window's defects."""
    defects = window["defects"]
    if not defects:
        return 0
    adjacency = {}
    for a, b, weight, _, _ in window_edges(graph, window):
        adjacency.setdefault(a, []).append((b, weight))
        adjacency.setdefault(b, []).append((a, weight))

    # Shortest paths from each defect
    distances = []
    for source in defects:
        best = {source: 0}
        heap = [(0, 0, source)]
        counter = 1
        while heap:
            cost, _, vertex = heapq.heappop(heap)
            if cost > best.get(vertex, cost):
                continue
            if vertex == BOUNDARY:
                continue
            for neighbour, weight in adjacency.get(vertex, ()):
                total = cost + weight
                if total < best.get(neighbour, total + 1):
                    best[neighbour] = total
                    heapq.heappush(heap, (total, counter, neighbour))
                    counter += 1
        distances.append(best)

    # Each defect has its own copy of the boundary, and two copies join at no cost
    # where their defects could be matched together.
    matching_graph = networkx.Graph()
    large = 1 << 20
    count = len(defects)
    boundary = [distances[i].get(BOUNDARY) for i in range(count)]
    for i in range(count):
        matching_graph.add_node(("d", i))
        if boundary[i] is not None:
            matching_graph.add_edge(("d", i), ("b", i), weight=large - boundary[i])
        for j in range(i + 1, count):
            distance = distances[i].get(defects[j])
            if distance is None:
                continue
            if boundary[i] is not None and boundary[j] is not None and distance >= boundary[i] + boundary[j]:
                continue
            matching_graph.add_edge(("d", i), ("d", j), weight=large - distance)
            matching_graph.add_edge(("b", i), ("b", j), weight=large)
    matching = networkx.max_weight_matching(matching_graph, maxcardinality=True)
    if any(("d", i) not in {a for pair in matching for a in pair} for i in range(count)):
        raise ValueError("no perfect matching")
    return sum(large - matching_graph[a][b]["weight"] for a, b in matching)


def flips_match_defects(graph, window):
    parity = {}
    for a, b, _, position, index in window_edges(graph, window):
        if window["flips"][position][index]:
            for end in (a, b):
                if end != BOUNDARY:
                    parity[end] = parity.get(end, 0) ^ 1
    defects = set(window["defects"])
    odd = {vertex for vertex, bit in parity.items() if bit}
    return odd == defects


def make_stream(graph, rounds, rate, rng, first_tag=0):
    """Random edge errors over a stream, as raw beats and the data-qubit flips they make."""
    num_vertices = graph.num_vertices
    data = 0
    beats = []
    expected_defects = []
    hook = [0] * rounds
    measure = [0] * rounds
    applied = [0] * rounds
    for round_index in range(rounds):
        final = round_index == rounds - 1
        for index, edge in enumerate(graph.edges):
            if rng.random() >= rate:
                continue
            if index < graph.num_local_edges:
                applied[round_index] ^= 1 << edge.qubit
            elif final:
                continue
            elif index < graph.num_local_edges + graph.num_time_edges:
                measure[round_index] ^= 1 << edge.u
            else:
                hook[round_index] ^= 1 << edge.u
                if round_index + 1 < rounds:
                    applied[round_index + 1] ^= 1 << edge.qubit

    previous = 0
    for round_index in range(rounds):
        data ^= applied[round_index]
        outcomes = measure[round_index] ^ hook[round_index]
        for vertex_index, vertex in enumerate(graph.vertices):
            parity = 0
            for qubit in vertex.qubits:
                parity ^= (data >> qubit) & 1
            outcomes ^= parity << vertex_index
        last = int(round_index == rounds - 1)
        tag = (first_tag + round_index) & 0xFF
        beats.append(outcomes | (tag << 40) | (last << 48))
        expected_defects.append(outcomes ^ previous)
        previous = outcomes
    return beats, data


def syndrome(graph, qubits):
    value = 0
    for index, vertex in enumerate(graph.vertices):
        parity = 0
        for qubit in vertex.qubits:
            parity ^= (qubits >> qubit) & 1
        value |= parity << index
    return value


def random_ring(graph, rng):
    ring = []
    for _ in range(NUM_TILES):
        ring.append([rng.randrange(1, 128) * 2 for _ in range(graph.num_edges)])
    return ring


class Tally:
    def __init__(self):
        self.windows = 0
        self.mismatches = 0
        self.parity_errors = 0
        self.streams = 0
        self.inconsistent = 0
        self.failures = 0
        self.overflows = 0
        self.count_errors = 0
        self.worst_slide = 0
        self.peak_blossoms = 0
        self.max_defects = 0
        self.events = {}

    def merge(self, other):
        for name in ("windows", "mismatches", "parity_errors", "streams", "inconsistent", "failures", "overflows",
                     "count_errors"):
            setattr(self, name, getattr(self, name) + getattr(other, name))
        self.worst_slide = max(self.worst_slide, other.worst_slide)
        self.peak_blossoms = max(self.peak_blossoms, other.peak_blossoms)
        self.max_defects = max(self.max_defects, other.max_defects)
        for name, value in other.events.items():
            self.events[name] = self.events.get(name, 0) + value

    def add_windows(self, graph, decoder, label):
        ok = True
        for window in decoder.window_log:
            self.windows += 1
            self.peak_blossoms = max(self.peak_blossoms, window["peak_blossoms"])
            self.max_defects = max(self.max_defects, len(window["defects"]))
            if window["overflow"]:
                self.overflows += 1
                continue
            exact = exact_weight(graph, window)
            if exact != window["weight"]:
                self.mismatches += 1
                ok = False
                print(f"MISMATCH {label}: model {window['weight']}, exact {exact}, defects {window['defects']}")
            if not flips_match_defects(graph, window):
                self.parity_errors += 1
                ok = False
                print(f"PARITY {label}: flips do not end on the defects {window['defects']}")
        self.worst_slide = max([self.worst_slide] + decoder.slides)
        return ok


def check_counts(graph, beats, words, tally, label):
    """Check each word's defect count against the defects formed from its beat."""
    mask = (1 << graph.num_vertices) - 1
    previous = 0
    for index, (beat, word) in enumerate(zip(beats, words)):
        outcomes = beat & mask
        expected = bin(outcomes ^ previous).count("1")
        previous = 0 if (beat >> SYN_LAST_BIT) & 1 else outcomes
        field = (word >> CORR_COUNT_LSB) & COUNT_MASK
        if field != expected or word >> (CORR_COUNT_LSB + COUNT_BITS):
            tally.count_errors += 1
            print(f"COUNT {label}: word {index} counts {field}, its round has {expected} defects")


def run_stream(graph, beats, data, tally, label, ring=None):
    decoder = Decoder(graph, ring)
    try:
        words = decoder.run(beats)
    except (DecodeError, AssertionError) as error:
        tally.failures += 1
        print(f"FAIL {label}: {error}")
        return None
    tally.streams += 1
    tally.add_windows(graph, decoder, label)
    check_counts(graph, beats, words, tally, label)
    correction = 0
    for word in words:
        correction ^= word & QUBIT_MASK
    if len(words) != len(beats):
        tally.inconsistent += 1
        print(f"INCONSISTENT {label}: {len(words)} words for {len(beats)} rounds")
    elif not any(window["overflow"] for window in decoder.window_log) and syndrome(graph, data ^ correction):
        tally.inconsistent += 1
        print(f"INCONSISTENT {label}: residual syndrome {syndrome(graph, data ^ correction):#x}")
    return decoder


def run_batch(job):
    """Decode one batch of random streams and return its tally."""
    rate, first, count, seed, with_ring = job
    graph = qdec_graph.build_from_package()
    rng = random.Random(seed * 1000003 + first)
    tally = Tally()
    for stream_index in range(first, first + count):
        rounds = rng.randrange(1, 21)
        beats, data = make_stream(graph, rounds, rate, rng)
        ring = random_ring(graph, rng) if with_ring and stream_index % 2 else None
        decoder = run_stream(graph, beats, data, tally, f"rate {rate} seed {seed} stream {stream_index}", ring)
        if decoder is not None:
            for name, value in decoder.controller.events.items():
                tally.events[name] = tally.events.get(name, 0) + value
    return rate, tally


def main():
    parser = argparse.ArgumentParser(description="Check the model's matching weight against an exact matching.")
    parser.add_argument("--streams", type=int, default=400, help="random streams per defect rate")
    parser.add_argument("--rates", default="0.002,0.01,0.03,0.06", help="edge error rates")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ring", action="store_true", help="random weights on every other stream")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    batch = 20
    jobs = []
    for rate in [float(value) for value in args.rates.split(",")]:
        for first in range(0, args.streams, batch):
            jobs.append((rate, first, min(batch, args.streams - first), args.seed, args.ring))

    totals = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for rate, tally in pool.imap(run_batch, jobs):
            total = totals.setdefault(rate, Tally())
            total.merge(tally)
            print(f"rate {rate}: {total.streams} streams, {total.windows} windows, {total.mismatches} mismatches, "
                  f"{total.parity_errors} parity errors, {total.inconsistent} inconsistent, {total.failures} failures, "
                  f"{total.count_errors} count errors",
                  flush=True)

    grand = Tally()
    for rate, tally in sorted(totals.items()):
        grand.merge(tally)
        print(f"rate {rate}: {tally.streams} streams, {tally.windows} windows, {tally.mismatches} mismatches, "
              f"most defects {tally.max_defects}, peak blossoms {tally.peak_blossoms}, events {tally.events}")
    print(f"total: {grand.streams} streams, {grand.windows} windows, {grand.mismatches} mismatches, "
          f"{grand.parity_errors} parity errors, {grand.inconsistent} inconsistent, {grand.failures} failures, "
          f"{grand.count_errors} count errors, {grand.overflows} overflows, worst slide {grand.worst_slide} model cycles")
    bad = grand.mismatches + grand.parity_errors + grand.inconsistent + grand.failures + grand.count_errors
    print("PASS" if bad == 0 else "FAIL")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
