# Tile array at the level of broadcast commands

import qdec_graph

NUM_TILES = 8
COMMIT_ROUNDS = 4

NODE_NONE = 0x3FF
NODE_BOUNDARY = 0x3FE
OWNER_NONE = 0x1FF
VERTEX_BOUNDARY = 0x1FF
STEP_INFINITE = 0xFFF
PEDGE_NONE = 0xFF
GROWN_MAX = 0xFFF
SATURATION = 255

SPEED_STAY = 0
SPEED_GROW = 1
SPEED_SHRINK = 2

FWD_LINKED = 0
FWD_OPEN = 1
FWD_MASKED = 2

OP_NOP = 0
OP_GROW = 1
OP_CLEAR = 2
OP_LOAD = 3
OP_CONFIG = 4
OP_SET_SPEED = 5
OP_SET_NODE = 6
OP_SET_NODE_OWNER = 7
OP_READ_VERTEX = 8
OP_READ_RECORD = 9
OP_WRITE_RECORD0 = 10
OP_WRITE_RECORD1 = 11
OP_FIND_LINK = 12
OP_TRACE = 13
OP_READ_CORRECTION = 14
OP_MISC = 15

MISC_FLIP_EDGE = 0
MISC_PUSH_FLIPS = 1
MISC_APPLY_WEIGHTS = 2
MISC_TOGGLE_DEFECT = 3

KIND_NONE = 0
KIND_CONFLICT = 1
KIND_ZERO = 2
KIND_LINK = 3

WEIGHT_DEFAULT = 2

# Endpoint classes of the edge check
FREE = 0
GROW = 1
STAY = 2
SHRINK = 3
BOUND = 4

BOUNDARY = "boundary"


def working_weight(ring_value):
    weight = ring_value & 0xFE
    return weight if weight else 2


class Command:
    __slots__ = ("op", "node", "arg", "value", "addr", "load")

    def __init__(self, op, node=0, arg=0, value=0, addr=0, load=0):
        self.op = op
        self.node = node
        self.arg = arg
        self.value = value
        self.addr = addr
        self.load = load

    def __repr__(self):
        return f"Command(op={self.op}, node={self.node:#x}, arg={self.arg:#x}, value={self.value:#x}, addr={self.addr:#x})"


class Record:
    __slots__ = ("step", "kind", "absorb", "busy", "node_a", "node_b", "vert_a", "vert_b", "edge", "data")

    def __init__(self):
        self.step = STEP_INFINITE
        self.kind = KIND_NONE
        self.absorb = 0
        self.busy = 0
        self.node_a = 0
        self.node_b = 0
        self.vert_a = 0
        self.vert_b = 0
        self.edge = 0
        self.data = 0

    def __repr__(self):
        return (f"Record(step={self.step}, kind={self.kind}, absorb={self.absorb}, a={self.node_a:#x}/{self.vert_a:#x}, "
                f"b={self.node_b:#x}/{self.vert_b:#x}, edge={self.edge:#x}, data={self.data:#x})")


class TileArray:
    """Eight tiles and the reduction tree, one command at a time."""

    def __init__(self, graph=None):
        self.graph = graph or qdec_graph.build_from_package()
        graph = self.graph
        self.num_vertices = graph.num_vertices
        self.num_edges = graph.num_edges
        self.num_local = graph.num_local_edges
        self.num_space = graph.num_space_edges
        count = NUM_TILES * self.num_vertices

        self.defect = [0] * count
        self.grown = [0] * count
        self.speed = [SPEED_STAY] * count
        self.node = [NODE_NONE] * count
        self.owner = [OWNER_NONE] * count
        self.pedge = [PEDGE_NONE] * count
        self.record = [[0, 0] for _ in range(count)]
        self.ring = [[WEIGHT_DEFAULT] * self.num_edges for _ in range(NUM_TILES)]
        self.weight = [[WEIGHT_DEFAULT] * self.num_edges for _ in range(NUM_TILES)]
        self.flip = [[0] * self.num_edges for _ in range(NUM_TILES)]
        self.fwd_mode = [FWD_LINKED] * NUM_TILES

        # Edges touching each vertex, as (tile, edge) of the owning tile
        self.incident = [[] for _ in range(count)]
        for tile in range(NUM_TILES):
            for index, edge in enumerate(graph.edges):
                self.incident[self.vertex(tile, edge.u)].append((tile, index))
                if index >= self.num_local:
                    self.incident[self.vertex((tile + 1) % NUM_TILES, edge.v)].append((tile, index))
                elif edge.v is not None:
                    self.incident[self.vertex(tile, edge.v)].append((tile, index))

        # Statistics for the model's checks
        self.flip_weight = 0
        self.trace_steps = 0

    # Addressing

    def vertex(self, tile, index):
        return tile * self.num_vertices + index

    def split(self, vertex):
        return divmod(vertex, self.num_vertices)

    def vertex_id(self, vertex):
        tile, index = self.split(vertex)
        return (tile << 6) | index

    def from_id(self, ident):
        return self.vertex((ident >> 6) & 7, ident & 0x3F)

    def from_addr(self, addr):
        return self.vertex((addr >> 8) & 7, addr & 0x3F)

    def ends(self, tile, index):
        """Both ends of an edge as global vertices, BOUNDARY, or None when masked."""
        edge = self.graph.edges[index]
        u = self.vertex(tile, edge.u)
        if index < self.num_space:
            return u, self.vertex(tile, edge.v)
        if index < self.num_local:
            return u, BOUNDARY
        mode = self.fwd_mode[tile]
        if mode == FWD_LINKED:
            return u, self.vertex((tile + 1) % NUM_TILES, edge.v)
        if mode == FWD_OPEN:
            return u, BOUNDARY
        return None

    # Edge check

    def _endpoint(self, vertex):
        if vertex is BOUNDARY:
            return BOUND, 0, NODE_BOUNDARY
        node = self.node[vertex]
        if node == NODE_NONE:
            return FREE, 0, NODE_NONE
        grown = min(self.grown[vertex], SATURATION)
        speed = self.speed[vertex]
        if speed == SPEED_GROW:
            return GROW, grown, node
        if speed == SPEED_SHRINK:
            return SHRINK, grown, node
        return STAY, grown, node

    def _active_edges(self):
        edges = set()
        for vertex in range(len(self.node)):
            if self.node[vertex] != NODE_NONE:
                edges.update(self.incident[vertex])
        return edges

    def check(self):
        """Edge check of the current state: per-tile records and absorption candidates."""
        limit = [STEP_INFINITE] * NUM_TILES
        conflict = [None] * NUM_TILES
        zero = [None] * NUM_TILES
        absorb = {}

        for tile, index in self._active_edges():
            ends = self.ends(tile, index)
            if ends is None:
                continue
            u, v = ends
            class_u, grown_u, node_u = self._endpoint(u)
            class_v, grown_v, node_v = self._endpoint(v)
            if node_u == node_v:
                continue
            weight = self.weight[tile][index]
            total = grown_u + grown_v
            if class_u == GROW and class_v == GROW:
                slack = weight - total
                assert slack >= 0, f"infeasible grow-grow edge {tile}:{index}"
                step = slack // 2
                endpoint_a = u
            elif GROW in (class_u, class_v):
                grower, other = (u, v) if class_u == GROW else (v, u)
                other_class = class_v if class_u == GROW else class_u
                if other_class == SHRINK:
                    continue
                slack = weight - total
                assert slack >= 0, f"infeasible edge {tile}:{index}"
                step = slack
                endpoint_a = grower
                if other_class == FREE:
                    if slack == 0:
                        pedge = index if self.split(other)[0] == tile else self.num_edges + index - self.num_local
                        best = absorb.get(other)
                        if best is None or pedge < best[0]:
                            absorb[other] = (pedge, grower)
                    limit[tile] = min(limit[tile], step)
                    continue
            else:
                continue
            limit[tile] = min(limit[tile], step)
            if slack == 0 and (conflict[tile] is None or index < conflict[tile][0]):
                other = v if endpoint_a is u else u
                conflict[tile] = (index, endpoint_a, other)

        for vertex in range(len(self.node)):
            if self.node[vertex] != NODE_NONE and self.speed[vertex] == SPEED_SHRINK:
                tile, index = self.split(vertex)
                limit[tile] = min(limit[tile], self.grown[vertex])
                if self.defect[vertex] and self.grown[vertex] == 0 and (zero[tile] is None or index < zero[tile]):
                    zero[tile] = index
        return limit, conflict, zero, absorb

    def _reduce(self, limit, conflict, zero):
        # Keep a conflict of any tile first, then a zero on a defect node, then
        # a zero on a blossom, each from the lowest tile that reports one.
        record = Record()
        record.step = min(limit)
        for tile in range(NUM_TILES):
            if conflict[tile] is not None:
                index, a, b = conflict[tile]
                record.kind = KIND_CONFLICT
                record.node_a = self.node[a]
                record.vert_a = self.vertex_id(a)
                if b is BOUNDARY:
                    record.node_b = NODE_BOUNDARY
                    record.vert_b = VERTEX_BOUNDARY
                else:
                    record.node_b = self.node[b]
                    record.vert_b = self.vertex_id(b)
                record.edge = (tile << 8) | index
                return record
        for blossoms in (False, True):
            for tile in range(NUM_TILES):
                if zero[tile] is None:
                    continue
                vertex = self.vertex(tile, zero[tile])
                if bool(self.node[vertex] & 0x200) != blossoms:
                    continue
                record.kind = KIND_ZERO
                record.node_a = self.node[vertex]
                record.vert_a = self.vertex_id(vertex)
                return record
        return record

    # Commands

    def issue(self, command):
        op = command.op
        record = None
        if op == OP_GROW:
            record = self._grow(command.value)
        elif op == OP_CLEAR:
            self._clear((command.node << 22) | (command.arg << 12) | command.value)
        elif op == OP_LOAD:
            tile = (command.addr >> 8) & 7
            for index in range(self.num_vertices):
                self.defect[self.vertex(tile, index)] = (command.load >> index) & 1
        elif op == OP_CONFIG:
            self.fwd_mode[(command.addr >> 8) & 7] = command.value & 3
        elif op == OP_SET_SPEED:
            for vertex in range(len(self.node)):
                if self.node[vertex] == command.node:
                    self.speed[vertex] = command.value & 3
        elif op == OP_SET_NODE:
            for vertex in range(len(self.node)):
                if self.node[vertex] == command.node:
                    self.node[vertex] = command.arg
        elif op == OP_SET_NODE_OWNER:
            for vertex in range(len(self.node)):
                if self.node[vertex] == command.node and self.owner[vertex] == command.arg & 0x1FF:
                    self.node[vertex] = command.value & 0x3FF
        elif op == OP_READ_VERTEX:
            record = self._state_record()
            vertex = self.from_addr(command.addr)
            if command.value & 1:
                record.data = self.node[vertex] | (self.owner[vertex] << 16)
            else:
                record.data = (self.grown[vertex] | (self.speed[vertex] << 12) | (self.defect[vertex] << 14)
                               | (self.pedge[vertex] << 16))
        elif op == OP_READ_RECORD:
            record = self._state_record()
            record.data = self.record[self.from_addr(command.addr)][command.value & 1]
        elif op in (OP_WRITE_RECORD0, OP_WRITE_RECORD1):
            word = (command.node << 22) | (command.arg << 12) | command.value
            self.record[self.from_addr(command.addr)][op - OP_WRITE_RECORD0] = word
        elif op == OP_FIND_LINK:
            record = self._find_link(command.node, command.arg)
        elif op == OP_TRACE:
            self._trace(self.from_addr(command.addr))
        elif op == OP_READ_CORRECTION:
            record = self._state_record()
            tile = (command.addr >> 8) & 7
            record.data = (self.correction(tile) >> (32 * (command.value & 3))) & 0xFFFFFFFF
        elif op == OP_MISC:
            self._misc(command)
        if record is None:
            record = self._state_record()
        return record

    def _state_record(self):
        # Only GROW and FIND_LINK records are used for their check fields.
        return Record()

    def _grow(self, value):
        for vertex in range(len(self.node)):
            if self.node[vertex] == NODE_NONE:
                continue
            if self.speed[vertex] == SPEED_GROW:
                self.grown[vertex] += value
                assert self.grown[vertex] <= GROWN_MAX, "grown value overflow"
            elif self.speed[vertex] == SPEED_SHRINK:
                self.grown[vertex] -= value
                assert self.grown[vertex] >= 0, "grown value below zero"
                if self.grown[vertex] == 0 and not self.defect[vertex]:
                    self._release(vertex)

        limit, conflict, zero, absorb = self.check()
        record = self._reduce(limit, conflict, zero)

        # Absorb on the state before any absorption
        for vertex, (pedge, grower) in absorb.items():
            self.node[vertex] = self.node[grower]
            self.owner[vertex] = self.owner[grower]
            self.grown[vertex] = 0
            self.speed[vertex] = SPEED_GROW
            self.pedge[vertex] = pedge
        record.absorb = 1 if absorb else 0
        return record

    def _release(self, vertex):
        self.node[vertex] = NODE_NONE
        self.owner[vertex] = OWNER_NONE
        self.pedge[vertex] = PEDGE_NONE
        self.speed[vertex] = SPEED_STAY
        self.grown[vertex] = 0

    def _clear(self, word):
        for vertex in range(len(self.node)):
            self.grown[vertex] = 0
            self.pedge[vertex] = PEDGE_NONE
            self.record[vertex] = [word, word]
            if self.defect[vertex]:
                self.node[vertex] = self.vertex_id(vertex)
                self.owner[vertex] = self.vertex_id(vertex)
                self.speed[vertex] = SPEED_GROW
            else:
                self.node[vertex] = NODE_NONE
                self.owner[vertex] = OWNER_NONE
                self.speed[vertex] = SPEED_STAY
        for tile in range(NUM_TILES):
            self.flip[tile] = [0] * self.num_edges

    def _find_link(self, first, second):
        record = Record()
        best = None
        for tile, index in sorted(self._active_edges()):
            ends = self.ends(tile, index)
            if ends is None:
                continue
            u, v = ends
            _, grown_u, node_u = self._endpoint(u)
            _, grown_v, node_v = self._endpoint(v)
            if {node_u, node_v} != {first, second} or node_u == node_v:
                continue
            if grown_u + grown_v != self.weight[tile][index]:
                continue
            best = (tile, index, u, v, node_u, node_v)
            break
        if best is not None:
            tile, index, u, v, node_u, node_v = best
            record.kind = KIND_LINK
            record.node_a = node_u
            record.vert_a = self.vertex_id(u)
            record.node_b = node_v
            record.vert_b = VERTEX_BOUNDARY if v is BOUNDARY else self.vertex_id(v)
            record.edge = (tile << 8) | index
        return record

    def _toggle(self, tile, index):
        self.flip[tile][index] ^= 1
        self.flip_weight += self.weight[tile][index]

    def _trace(self, vertex):
        steps = 0
        while self.pedge[vertex] != PEDGE_NONE:
            tile, _ = self.split(vertex)
            pedge = self.pedge[vertex]
            if pedge < self.num_edges:
                self._toggle(tile, pedge)
                u, v = self.ends(tile, pedge)
                vertex = v if u == vertex else u
            else:
                west = (tile - 1) % NUM_TILES
                index = self.num_local + pedge - self.num_edges
                self._toggle(west, index)
                vertex = self.vertex(west, self.graph.edges[index].u)
            steps += 1
            assert steps < 4 * len(self.node), "trace does not end"
        self.trace_steps += steps

    def _misc(self, command):
        sub = command.value & 0xF
        tile = (command.addr >> 8) & 7
        if sub == MISC_FLIP_EDGE:
            self._toggle(tile, command.addr & 0xFF)
        elif sub == MISC_PUSH_FLIPS:
            east = (tile + 1) % NUM_TILES
            for index in range(self.num_local, self.num_edges):
                if self.flip[tile][index]:
                    far = self.vertex(east, self.graph.edges[index].v)
                    self.defect[far] ^= 1
        elif sub == MISC_APPLY_WEIGHTS:
            for tile_index in range(NUM_TILES):
                self.weight[tile_index] = [working_weight(value) for value in self.ring[tile_index]]
        elif sub == MISC_TOGGLE_DEFECT:
            self.defect[self.from_addr(command.addr)] ^= 1

    # Results

    def correction(self, tile):
        word = 0
        for index, edge in enumerate(self.graph.edges):
            if self.flip[tile][index] and edge.qubit is not None:
                word ^= 1 << edge.qubit
        return word
