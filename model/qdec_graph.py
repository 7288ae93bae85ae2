# Decoding graph of one tile

import os
import re
import sys
from collections import namedtuple

SIZES = ((7, 7), (7, 9), (9, 7), (9, 9))

KIND_SPACE = 0
KIND_BOUNDARY = 1
KIND_TIME = 2
KIND_DIAGONAL = 3
KIND_NAMES = ("space", "boundary", "time", "diagonal")

# Space, boundary, time and diagonal edges of each size
EXPECTED_COUNTS = {
    (7, 7): (35, 8, 24, 17),
    (7, 9): (49, 8, 32, 24),
    (9, 7): (45, 10, 30, 22),
    (9, 9): (63, 10, 40, 31),
}

# Table widths of the generated package
VERTEX_LIMIT = 255
QUBIT_LIMIT = 127
QUBIT_EDGE_LIMIT = 3

Vertex = namedtuple("Vertex", "row col qubits")
Edge = namedtuple("Edge", "u v kind qubit")


class Graph:
    def __init__(self, rows, cols):
        if (rows, cols) not in SIZES:
            raise ValueError(f"patch size {rows}x{cols} is not one of {SIZES}")
        self.rows = rows
        self.cols = cols
        self.num_qubits = rows * cols

        # Stabilizer (row, col) is the grid corner above and left of data qubit
        # (row, col). The decoded type takes the corners with row + col even,
        # apart from the left and right edges, which are its boundary. Those on
        # the top and bottom edges are the weight-2 stabilizers.
        self.vertices = []
        self.vertex_at = {}
        for row in range(rows + 1):
            for col in range(1, cols):
                if (row + col) % 2 == 1:
                    continue
                self.vertex_at[(row, col)] = len(self.vertices)
                self.vertices.append(Vertex(row, col, tuple(self._touched(row, col))))
        self.num_vertices = len(self.vertices)

        # Collect the stabilizers of each data qubit
        self.qubit_vertices = [[] for _ in range(self.num_qubits)]
        for index, vertex in enumerate(self.vertices):
            for qubit in vertex.qubits:
                self.qubit_vertices[qubit].append(index)

        space = []
        boundary = {}
        diagonal = []
        for qubit, owners in enumerate(self.qubit_vertices):
            if len(owners) == 2:
                upper, lower = sorted(owners)
                space.append(Edge(upper, lower, KIND_SPACE, qubit))

                # Hook errors join the upper stabilizer of a down-right pair in
                # this round to the lower one in the next round.
                if self.vertices[lower].col == self.vertices[upper].col + 1:
                    diagonal.append(Edge(upper, lower, KIND_DIAGONAL, qubit))
            elif len(owners) == 1:
                boundary.setdefault(owners[0], qubit)

        # Merge parallel boundary edges onto the lowest qubit
        boundary_edges = [Edge(vertex, None, KIND_BOUNDARY, boundary[vertex]) for vertex in sorted(boundary)]

        time = [Edge(vertex, vertex, KIND_TIME, None) for vertex in range(self.num_vertices)]

        self.local_edges = space + boundary_edges
        self.cross_edges = time + diagonal
        self.edges = self.local_edges + self.cross_edges

        self.num_space_edges = len(space)
        self.num_boundary_edges = len(boundary_edges)
        self.num_time_edges = len(time)
        self.num_diagonal_edges = len(diagonal)
        self.num_local_edges = len(self.local_edges)
        self.num_cross_edges = len(self.cross_edges)
        self.num_edges = len(self.edges)

    def _touched(self, row, col):
        for qubit_row in (row - 1, row):
            for qubit_col in (col - 1, col):
                if 0 <= qubit_row < self.rows and 0 <= qubit_col < self.cols:
                    yield self.qubit(qubit_row, qubit_col)

    def qubit(self, row, col):
        return row * self.cols + col

    def is_forward(self, edge_index):
        return edge_index >= self.num_local_edges

    def forward_index(self, edge_index):
        return edge_index - self.num_local_edges

    def local_degree(self, vertex):
        return sum(1 for edge in self.local_edges if vertex in (edge.u, edge.v))

    def forward_degree(self, vertex):
        return sum(1 for edge in self.cross_edges if edge.u == vertex)

    def backward_degree(self, vertex):
        return sum(1 for edge in self.cross_edges if edge.v == vertex)

    def degree(self, vertex):
        return self.local_degree(vertex) + self.forward_degree(vertex) + self.backward_degree(vertex)

    def counts(self):
        return {
            "vertices": self.num_vertices,
            "space": self.num_space_edges,
            "boundary": self.num_boundary_edges,
            "time": self.num_time_edges,
            "diagonal": self.num_diagonal_edges,
            "local": self.num_local_edges,
            "cross": self.num_cross_edges,
            "edges": self.num_edges,
            "qubits": self.num_qubits,
        }

    def other_type(self):
        """Qubit sets of the other stabilizer type, for the commutation check."""
        stabilizers = []
        for row in range(1, self.rows):
            for col in range(self.cols + 1):
                if (row + col) % 2 == 1:
                    stabilizers.append(set(self._touched(row, col)))
        return stabilizers

    def check(self):
        """Check the graph and return its figures, or raise ValueError."""
        rows, cols = self.rows, self.cols
        problems = []

        # Vertex count and weights
        if self.num_vertices != (cols - 1) * (rows + 1) // 2:
            problems.append(f"{self.num_vertices} vertices")
        for index, vertex in enumerate(self.vertices):
            on_edge = vertex.row in (0, rows)
            if len(vertex.qubits) != (2 if on_edge else 4):
                problems.append(f"vertex {index} has weight {len(vertex.qubits)}")

        # Coverage of every data qubit
        for qubit, owners in enumerate(self.qubit_vertices):
            if len(owners) not in (1, 2):
                problems.append(f"qubit {qubit} touches {len(owners)} vertices")
            single = len(owners) == 1
            side = qubit % cols in (0, cols - 1)
            if single != side:
                problems.append(f"qubit {qubit} is a boundary qubit off the left and right edges")

        # Commutation with the other type
        for stabilizer in self.other_type():
            for vertex in self.vertices:
                if len(stabilizer & set(vertex.qubits)) % 2:
                    problems.append(f"vertex at {vertex.row},{vertex.col} anticommutes")

        # Kind order and counts
        kinds = [edge.kind for edge in self.edges]
        found = tuple(kinds.count(kind) for kind in range(len(KIND_NAMES)))
        expected = EXPECTED_COUNTS[(rows, cols)]
        if found != expected:
            problems.append(f"counts {found}, expected {expected}")
        if kinds != sorted(kinds):
            problems.append("edge kinds out of order")
        stored = (self.num_space_edges, self.num_boundary_edges, self.num_time_edges, self.num_diagonal_edges)
        if self.edges != self.local_edges + self.cross_edges or found != stored:
            problems.append("edge table and counts disagree")
        if self.num_local_edges != found[0] + found[1] or self.num_edges != len(self.edges):
            problems.append("local and forward edges miscounted")
        if found[KIND_TIME] != self.num_vertices:
            problems.append("time edges differ from vertices")
        by_kind = [[edge for edge in self.edges if edge.kind == kind] for kind in range(len(KIND_NAMES))]

        # Space edges
        space_qubits = [edge.qubit for edge in by_kind[KIND_SPACE]]
        if space_qubits != sorted(set(space_qubits)):
            problems.append("space edges out of qubit order")
        for edge in by_kind[KIND_SPACE]:
            if edge.v is None or edge.qubit is None:
                problems.append(f"space edge {edge} lacks an end or a qubit")
                continue
            shared = set(self.vertices[edge.u].qubits) & set(self.vertices[edge.v].qubits)
            if shared != {edge.qubit} or edge.u >= edge.v:
                problems.append(f"space edge on qubit {edge.qubit} joins {edge.u} and {edge.v}")

        # Boundary edges
        boundary_vertices = [edge.u for edge in by_kind[KIND_BOUNDARY]]
        if boundary_vertices != sorted(set(boundary_vertices)):
            problems.append("boundary edges out of vertex order")
        for edge in by_kind[KIND_BOUNDARY]:
            lone = [q for q in self.vertices[edge.u].qubits if len(self.qubit_vertices[q]) == 1]
            if edge.v is not None or not lone or edge.qubit != min(lone):
                problems.append(f"boundary edge of vertex {edge.u} is not on its lowest lone qubit")

        # Forward edges
        for k, edge in enumerate(by_kind[KIND_TIME]):
            if edge != Edge(k, k, KIND_TIME, None):
                problems.append(f"time edge {k} is {edge}")
        diagonal_qubits = [edge.qubit for edge in by_kind[KIND_DIAGONAL]]
        if diagonal_qubits != sorted(set(diagonal_qubits)):
            problems.append("diagonal edges out of qubit order")
        for edge in by_kind[KIND_DIAGONAL]:
            if edge.v is None or edge.qubit is None:
                problems.append(f"diagonal edge {edge} lacks an end or a qubit")
                continue
            upper, lower = self.vertices[edge.u], self.vertices[edge.v]
            shared = set(upper.qubits) & set(lower.qubits)
            if (lower.row - upper.row, lower.col - upper.col) != (1, 1) or shared != {edge.qubit}:
                problems.append(f"diagonal on qubit {edge.qubit} is not a down-right pair")

        # Edges of each data qubit
        qubit_edges = [0] * self.num_qubits
        for edge in self.edges:
            if edge.qubit is None:
                continue
            if not 0 <= edge.qubit < self.num_qubits:
                problems.append(f"edge {edge} has no such qubit")
                continue
            qubit_edges[edge.qubit] += 1
        max_qubit_edges = max(qubit_edges)
        if max_qubit_edges > QUBIT_EDGE_LIMIT:
            problems.append(f"a qubit is on {max_qubit_edges} edges")

        # Local cover of every data qubit, merged boundary qubits through their vertex
        covered = {edge.qubit for edge in self.local_edges}
        bounded = {edge.u for edge in self.local_edges if edge.kind == KIND_BOUNDARY}
        merged = 0
        for qubit, owners in enumerate(self.qubit_vertices):
            if qubit in covered:
                continue
            if len(owners) == 1 and owners[0] in bounded:
                merged += 1
            else:
                problems.append(f"qubit {qubit} is on no local edge")

        # Degrees and table widths
        degrees = [self.degree(vertex) for vertex in range(self.num_vertices)]
        for vertex in range(self.num_vertices):
            if not 1 <= self.local_degree(vertex) <= 4:
                problems.append(f"vertex {vertex} has local degree {self.local_degree(vertex)}")
            if self.forward_degree(vertex) > 2 or self.backward_degree(vertex) > 2:
                problems.append(f"vertex {vertex} has over two forward edges one way")
        if self.num_vertices > VERTEX_LIMIT or self.num_qubits > QUBIT_LIMIT:
            problems.append("tables too narrow")

        if problems:
            raise ValueError(f"{rows}x{cols} graph: " + "; ".join(problems))
        return {
            "max_qubit_edges": max_qubit_edges,
            "merged_qubits": merged,
            "max_degree": max(degrees),
            "min_degree": min(degrees),
        }


def build(rows, cols):
    return Graph(rows, cols)


def package_size(path=None):
    path = path or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "common", "qdec_pkg.sv")
    with open(path) as package:
        text = package.read()
    rows = re.search(r"PATCH_ROWS\s*=\s*(\d+)", text)
    cols = re.search(r"PATCH_COLS\s*=\s*(\d+)", text)
    if not rows or not cols:
        raise ValueError(f"{path}: no PATCH_ROWS or PATCH_COLS")
    return int(rows.group(1)), int(cols.group(1))


def build_from_package(path=None):
    return build(*package_size(path))


def main():
    failed = False
    for rows, cols in SIZES:
        graph = build(rows, cols)
        counts = graph.counts()
        try:
            figures = graph.check()
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        print(
            f"{rows}x{cols}: {counts['vertices']} vertices, {counts['edges']} edges "
            f"({counts['space']} space, {counts['boundary']} boundary, {counts['time']} time, "
            f"{counts['diagonal']} diagonal; {counts['local']} local, {counts['cross']} cross), "
            f"at most {figures['max_qubit_edges']} edges per qubit, "
            f"degree {figures['min_degree']} to {figures['max_degree']}"
        )
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
