# QDEC reference model

import qdec_graph
from qdec_tiles import *

TABLE_SIZE = 128
BLOSSOM_BASE = 0x200

LABEL_NONE = 0
LABEL_MINUS = 1
LABEL_INNER = 2
LABEL_PLUS = 3
LABEL_NAMES = ("none", "minus", "inner", "plus")

NEXT_UNLISTED = 0x3FF
NEXT_END = 0x3FE
TREE_SELF = 0x1FF
HINT_NONE = 0x1FF
NODE_PROBE = 0x3FD
DUAL_MASK = 0xFFF

CONTROL_RD_LATENCY = 8
ITERATION_CYCLES = 10
POINTER_SETTLE_CYCLES = 6

CORR_TAG_LSB = 81
CORR_LAST_BIT = 89
CORR_OVERFLOW_BIT = 90
CORR_COUNT_LSB = 91
SYN_TAG_LSB = 40
SYN_LAST_BIT = 48

ITERATION_LIMIT = 200000


class DecodeError(Exception):
    pass


def is_blossom(node):
    return BLOSSOM_BASE <= node < BLOSSOM_BASE + TABLE_SIZE


def is_defect(node):
    return node < BLOSSOM_BASE


class Node:
    """Decoded primal record of a defect or a blossom."""

    __slots__ = ("ident", "label", "mate", "pos", "tree", "next", "hint", "anchor", "first")

    def __init__(self, ident):
        self.ident = ident
        self.label = LABEL_PLUS
        self.mate = NODE_NONE
        self.pos = NODE_NONE
        self.tree = TREE_SELF
        self.next = NEXT_UNLISTED
        self.hint = HINT_NONE
        self.anchor = 0
        self.first = NODE_NONE

    def tree_id(self):
        return self.ident & 0x1FF if self.tree == TREE_SELF else self.tree

    def __repr__(self):
        return (f"Node({self.ident:#x} {LABEL_NAMES[self.label]} mate={self.mate:#x} pos={self.pos:#x} "
                f"tree={self.tree:#x} next={self.next:#x} hint={self.hint:#x})")


def pack_entry(node):
    return ((node.label << 62) | (node.mate << 52) | (node.pos << 42) | (node.tree << 33)
            | ((node.anchor & DUAL_MASK) << 21) | (node.first << 11) | (node.hint << 2))


def unpack_entry(ident, entry):
    node = Node(ident)
    node.label = (entry >> 62) & 3
    node.mate = (entry >> 52) & 0x3FF
    node.pos = (entry >> 42) & 0x3FF
    node.tree = (entry >> 33) & 0x1FF
    node.anchor = (entry >> 21) & DUAL_MASK
    node.first = (entry >> 11) & 0x3FF
    node.hint = (entry >> 2) & 0x1FF
    return node


class Link:
    """One edge, or two through a vertex at grown 0, with the end vertex on each side."""

    __slots__ = ("edges", "end_x", "end_y", "release")

    def __init__(self, edges, end_x, end_y, release=False):
        self.edges = edges
        self.end_x = end_x
        self.end_y = end_y
        self.release = release


class Controller:
    """Window and blossom controller, as a sequence of tile commands."""

    def __init__(self, tiles, table_limit=TABLE_SIZE):
        self.tiles = tiles
        self.table_limit = table_limit
        self.graph = tiles.graph
        self.num_vertices = self.graph.num_vertices
        self.table = [0] * TABLE_SIZE
        self.allocated = [False] * TABLE_SIZE
        self.ready = [False] * TABLE_SIZE
        self.growth = 0
        self.list_head = NEXT_END
        self.candidate = None
        self.rescan = False
        self.overflow = False
        self.fwd_mode = [FWD_LINKED] * NUM_TILES
        self.cycle = 0
        self.last_move = -100
        self.iterations = 0
        self.events = {"conflict": 0, "grow": 0, "augment": 0, "blossom": 0, "zero": 0, "expand": 0,
                       "absorb_link": 0, "hint_link": 0, "zero_blossom": 0}
        self.peak_blossoms = 0
        self.defects = []

    # Command issue and timing

    def send(self, op, node=0, arg=0, value=0, addr=0, load=0):
        self.cycle += 1
        if op in (OP_SET_NODE, OP_SET_NODE_OWNER, OP_CLEAR):
            self.last_move = self.cycle
        return self.tiles.issue(Command(op, node, arg, value, addr, load))

    def request(self, op, node=0, arg=0, value=0, addr=0):
        if op in (OP_GROW, OP_FIND_LINK):
            self.cycle = max(self.cycle, self.last_move + POINTER_SETTLE_CYCLES - 1)
        start = self.cycle
        record = self.send(op, node, arg, value, addr)
        self.cycle = start + ITERATION_CYCLES
        return record

    @staticmethod
    def addr_of(ident):
        return (((ident >> 6) & 7) << 8) | (ident & 0x3F)

    # Node records

    def read(self, ident):
        if is_blossom(ident):
            self.cycle += 2
            return unpack_entry(ident, self.table[ident - BLOSSOM_BASE])
        start = self.cycle
        addr = self.addr_of(ident)
        word0 = self.send(OP_READ_RECORD, addr=addr, value=0).data
        word1 = self.send(OP_READ_RECORD, addr=addr, value=1).data
        self.cycle = start + ITERATION_CYCLES + 1
        node = Node(ident)
        node.mate = (word0 >> 22) & 0x3FF
        node.pos = (word0 >> 12) & 0x3FF
        node.label = (word0 >> 10) & 3
        node.tree = (word0 >> 1) & 0x1FF
        node.next = (word1 >> 22) & 0x3FF
        node.hint = (word1 >> 12) & 0x1FF
        return node

    def write(self, node):
        if is_blossom(node.ident):
            self.cycle += 1
            self.table[node.ident - BLOSSOM_BASE] = pack_entry(node)
            return
        addr = self.addr_of(node.ident)
        self.send(OP_WRITE_RECORD0, node=node.mate, arg=node.pos, value=(node.label << 10) | (node.tree << 1), addr=addr)
        self.send(OP_WRITE_RECORD1, node=node.next, arg=node.hint, value=0, addr=addr)

    def outermost(self, ident):
        node = self.read(ident)
        while node.label == LABEL_INNER:
            node = self.read(node.mate)
        return node

    def tree_parent(self, node):
        up = node.mate if node.label == LABEL_PLUS else node.pos
        if up == NODE_NONE:
            return None
        return self.outermost(up)

    def child_of(self, blossom, defect):
        node = self.read(defect)
        while node.mate != blossom:
            node = self.read(node.mate)
        return node

    def owner_of(self, vertex_id):
        return (self.request(OP_READ_VERTEX, addr=self.addr_of(vertex_id), value=1).data >> 16) & 0x1FF

    # Blossom duals and the expiry candidate

    def dual(self, node):
        if node.label == LABEL_PLUS:
            return (node.anchor + self.growth) & DUAL_MASK
        if node.label == LABEL_MINUS:
            return (node.anchor - self.growth) & DUAL_MASK
        return node.anchor

    def relabel(self, node, label):
        """Set a label, keeping a blossom's dual and the expiry candidate in step."""
        if is_blossom(node.ident):
            value = self.dual(node)
            index = node.ident - BLOSSOM_BASE
            if node.label == LABEL_MINUS and self.candidate == index:
                self.rescan = True
            if label == LABEL_PLUS:
                node.anchor = (value - self.growth) & DUAL_MASK
            elif label == LABEL_MINUS:
                node.anchor = (value + self.growth) & DUAL_MASK
                self.offer_candidate(index, value)
            else:
                node.anchor = value
        node.label = label

    def candidate_dual(self):
        if self.candidate is None:
            return STEP_INFINITE
        entry = self.table[self.candidate]
        return (((entry >> 21) & DUAL_MASK) - self.growth) & DUAL_MASK

    def offer_candidate(self, index, value):
        if self.rescan:
            return
        if self.candidate is None:
            self.candidate = index
            return
        held = self.candidate_dual()
        if value < held or (value == held and index < self.candidate):
            self.candidate = index

    def finish_action(self):
        if not self.rescan:
            return
        self.rescan = False
        self.candidate = None
        best = None
        for index in range(TABLE_SIZE):
            self.cycle += 1
            if not self.allocated[index]:
                continue
            entry = self.table[index]
            if (entry >> 62) & 3 != LABEL_MINUS:
                continue
            value = (((entry >> 21) & DUAL_MASK) - self.growth) & DUAL_MASK
            if best is None or value < best:
                best = value
                self.candidate = index

    def allocate(self):
        for index in range(self.table_limit):
            if not self.allocated[index]:
                self.allocated[index] = True
                self.peak_blossoms = max(self.peak_blossoms, sum(self.allocated))
                return BLOSSOM_BASE + index
        self.overflow = True
        return None

    def insert(self, node):
        if is_defect(node.ident) and node.next == NEXT_UNLISTED:
            node.next = self.list_head
            self.list_head = node.ident

    # Decoding loop

    def decode(self):
        self.allocated = [False] * TABLE_SIZE
        self.growth = 0
        self.list_head = NEXT_END
        self.candidate = None
        self.rescan = False
        self.overflow = False
        self.send(OP_CLEAR, node=0x3FF, arg=0x3FF, value=0xFFF)

        # A grow that may release vertices is followed by a grow of 0 before
        # any decision, because a neighbour tile sees a released vertex under
        # its old node until the shadows settle.
        record = self.request(OP_GROW, value=0)
        settled = True
        while True:
            self.iterations += 1
            if self.iterations > ITERATION_LIMIT:
                raise DecodeError("iteration limit")
            if record.absorb or not settled:
                record = self.request(OP_GROW, value=0)
                settled = True
                continue
            if record.kind == KIND_CONFLICT:
                self.events["conflict"] += 1
                self.on_conflict(record)
            elif record.kind == KIND_ZERO:
                self.events["zero"] += 1
                if is_blossom(record.node_a):
                    self.events["zero_blossom"] += 1
                    self.expand(record.node_a)
                else:
                    self.on_zero(record.node_a)
            elif self.candidate is not None and self.candidate_dual() == 0:
                self.expand(BLOSSOM_BASE + self.candidate)
            else:
                step = min(record.step, self.candidate_dual())
                if step == STEP_INFINITE:
                    break
                self.growth = (self.growth + step) & DUAL_MASK
                record = self.request(OP_GROW, value=step)
                settled = False
                continue
            if self.overflow:
                return
            self.finish_action()
            record = self.request(OP_GROW, value=0)
            settled = False
        self.trace()

    # Primal actions

    def on_conflict(self, record):
        node_a = self.read(record.node_a)
        if node_a.label != LABEL_PLUS:
            raise DecodeError(f"grower {node_a!r} is not a plus node")
        if record.node_b == NODE_BOUNDARY:
            self.augment(node_a, None)
            return
        node_b = self.read(record.node_b)
        if node_b.label == LABEL_PLUS:
            if node_a.tree_id() == node_b.tree_id():
                self.form_blossom(node_a, node_b)
            else:
                self.augment(node_a, node_b)
        elif node_b.label == LABEL_NONE:
            if node_b.mate == NODE_BOUNDARY:
                self.augment(node_a, node_b)
            else:
                self.grow_tree(node_a, node_b, self.outermost(node_b.mate))
        else:
            raise DecodeError(f"conflict with {node_b!r}")

    def grow_tree(self, node_a, node_m, node_n):
        self.events["grow"] += 1
        tree = node_a.tree_id()
        self.relabel(node_m, LABEL_MINUS)
        node_m.pos = node_a.ident
        node_m.tree = tree
        node_m.mate = node_n.ident
        self.insert(node_m)
        self.relabel(node_n, LABEL_PLUS)
        node_n.tree = tree
        node_n.mate = node_m.ident
        self.insert(node_n)
        self.write(node_m)
        self.write(node_n)
        self.send(OP_SET_SPEED, node=node_m.ident, value=SPEED_SHRINK)
        self.send(OP_SET_SPEED, node=node_n.ident, value=SPEED_GROW)

    def augment(self, node_a, node_b):
        """Augment from A to B, or to the boundary when B is None or matched to it."""
        self.events["augment"] += 1
        trees = {node_a.tree_id()}
        if node_b is None:
            self.flip_path(node_a, NODE_BOUNDARY)
        elif node_b.label == LABEL_PLUS:
            trees.add(node_b.tree_id())
            self.flip_path(node_a, node_b.ident)
            self.flip_path(node_b, node_a.ident)
        else:
            self.flip_path(node_a, node_b.ident)
            node_b.mate = node_a.ident
            self.write(node_b)
        self.dissolve(trees)

    def flip_path(self, node_x, partner):
        while True:
            up = node_x.mate
            node_x.mate = partner
            self.relabel(node_x, LABEL_NONE)
            self.write(node_x)
            self.send(OP_SET_SPEED, node=node_x.ident, value=SPEED_STAY)
            if up == NODE_NONE:
                return
            node_m = self.outermost(up)
            node_p = self.outermost(node_m.pos)
            node_m.mate = node_p.ident
            self.relabel(node_m, LABEL_NONE)
            self.write(node_m)
            self.send(OP_SET_SPEED, node=node_m.ident, value=SPEED_STAY)
            partner = node_m.ident
            node_x = node_p

    def dissolve(self, trees):
        previous = None
        ident = self.list_head
        while ident != NEXT_END:
            node = self.read(ident)
            following = node.next
            in_tree = node.label in (LABEL_PLUS, LABEL_MINUS)
            if in_tree and node.tree_id() not in trees:
                previous = node
                ident = following
                continue
            if in_tree:
                self.relabel(node, LABEL_NONE)
                self.send(OP_SET_SPEED, node=ident, value=SPEED_STAY)
            node.next = NEXT_UNLISTED
            self.write(node)
            if previous is None:
                self.list_head = following
            else:
                previous.next = following
                self.write(previous)
            ident = following

        for index in range(TABLE_SIZE):
            self.cycle += 1
            if not self.allocated[index]:
                continue
            node = self.read(BLOSSOM_BASE + index)
            if node.label in (LABEL_PLUS, LABEL_MINUS) and node.tree in trees:
                self.relabel(node, LABEL_NONE)
                self.write(node)
                self.send(OP_SET_SPEED, node=node.ident, value=SPEED_STAY)

    def make_inner(self, node, blossom, sibling):
        # Stop a growing child before it is renamed, because a neighbour tile
        # compares it under its old node until the shadows settle.
        if node.label == LABEL_PLUS:
            self.send(OP_SET_SPEED, node=node.ident, value=SPEED_STAY)
        if is_blossom(node.ident):
            if node.label == LABEL_MINUS and self.candidate == node.ident - BLOSSOM_BASE:
                self.rescan = True
            node.anchor = self.dual(node)
        node.label = LABEL_INNER
        node.mate = blossom
        node.pos = sibling
        self.write(node)
        self.send(OP_SET_NODE, node=node.ident, arg=blossom)

    def new_entry(self, blossom, top, tree):
        entry = Node(blossom)
        entry.label = LABEL_PLUS
        entry.mate = top.mate
        entry.tree = tree
        entry.anchor = (0 - self.growth) & DUAL_MASK
        entry.first = top.ident
        return entry

    def form_blossom(self, node_a, node_b):
        self.events["blossom"] += 1
        tree = node_a.tree_id()

        # Find the depth of each end
        depth_a = self.depth(node_a)
        depth_b = self.depth(node_b)
        blossom = self.allocate()
        if blossom is None:
            return

        # Walk up both sides to the common ancestor
        side_a = self.read(node_a.ident)
        side_b = self.read(node_b.ident)
        sibling_b = node_a.ident
        while depth_a > depth_b:
            side_a = self.step_a(side_a, blossom)
            depth_a -= 1
        while depth_b > depth_a:
            side_b, sibling_b = self.step_b(side_b, blossom, sibling_b)
            depth_b -= 1
        while side_a.ident != side_b.ident:
            side_a = self.step_a(side_a, blossom)
            side_b, sibling_b = self.step_b(side_b, blossom, sibling_b)

        # Close the cycle at the ancestor
        top = side_b
        entry = self.new_entry(blossom, top, tree)
        self.make_inner(top, blossom, sibling_b)
        self.write(entry)
        self.send(OP_SET_SPEED, node=blossom, value=SPEED_GROW)

    def depth(self, node):
        count = 0
        node = self.tree_parent(node)
        while node is not None:
            count += 1
            node = self.tree_parent(node)
        return count

    def step_a(self, node, blossom):
        parent = self.tree_parent(node)
        self.make_inner(node, blossom, parent.ident)
        return parent

    def step_b(self, node, blossom, sibling):
        parent = self.tree_parent(node)
        self.make_inner(node, blossom, sibling)
        return parent, node.ident

    def on_zero(self, ident):
        self.events["blossom"] += 1
        node_d = self.read(ident)
        if node_d.label != LABEL_MINUS:
            raise DecodeError(f"zero event on {node_d!r}")
        node_p = self.outermost(node_d.pos)
        node_c = self.outermost(node_d.mate)
        blossom = self.allocate()
        if blossom is None:
            return
        entry = self.new_entry(blossom, node_p, node_p.tree_id())
        node_c.hint = ident & 0x1FF
        node_p.hint = ident & 0x1FF
        self.make_inner(node_p, blossom, ident)
        self.make_inner(node_d, blossom, node_c.ident)
        self.make_inner(node_c, blossom, node_p.ident)
        self.write(entry)
        self.send(OP_SET_SPEED, node=blossom, value=SPEED_GROW)

    def defects_under(self, blossom):
        """Every defect below a blossom, by a walk with no stack."""
        found = []
        node = self.read(self.read(blossom).first)
        while True:
            if is_blossom(node.ident):
                node = self.read(node.first)
                continue
            found.append(node.ident)
            while True:
                parent = self.read(node.mate)
                if node.pos != parent.first:
                    node = self.read(node.pos)
                    break
                if parent.ident == blossom:
                    return found
                node = parent

    def restore_children(self, node_b):
        """Point every vertex of a blossom back at the child that holds its owner."""
        blossom = node_b.ident
        child = self.read(node_b.first)
        while True:
            if is_defect(child.ident):
                self.send(OP_SET_NODE_OWNER, node=blossom, arg=child.ident, value=child.ident)
            else:
                for defect in self.defects_under(child.ident):
                    self.send(OP_SET_NODE_OWNER, node=blossom, arg=defect, value=child.ident)
            if child.pos == node_b.first:
                return
            child = self.read(child.pos)

    def link_end(self, ident, other):
        link = self.find_link(ident, other)
        if link is None:
            raise DecodeError(f"no link between {ident:#x} and {other:#x}")
        return link.end_x

    def expand(self, blossom):
        self.events["expand"] += 1
        node_b = self.read(blossom)
        if node_b.label != LABEL_MINUS or self.dual(node_b) != 0:
            raise DecodeError(f"expanding {node_b!r} at dual {self.dual(node_b)}")
        tree = node_b.tree
        node_u = self.outermost(node_b.pos)
        node_v = self.outermost(node_b.mate)

        # Find the children that touch the parent and the child
        entry_child = self.child_of(blossom, self.owner_of(self.link_end(blossom, node_u.ident)))
        base_child = self.child_of(blossom, self.owner_of(self.link_end(blossom, node_v.ident)))

        # Measure the cycle distance from entry to base
        distance = 0
        node = entry_child
        while node.ident != base_child.ident:
            node = self.read(node.pos)
            distance += 1
        downward = distance % 2 == 0
        if downward:
            start, end = entry_child.ident, base_child.ident
        else:
            start, end = base_child.ident, entry_child.ident

        self.restore_children(node_b)

        # Put the even path into the tree
        index = 0
        previous = None
        node = self.read(start)
        while True:
            sibling = node.pos
            at_end = node.ident == end
            if downward:
                parent = previous.ident if previous else node_u.ident
                child = node_v.ident if at_end else sibling
            else:
                parent = node_u.ident if at_end else sibling
                child = previous.ident if previous else node_v.ident
            if index % 2 == 0:
                label = LABEL_MINUS
                node.pos = parent
                node.mate = child
            else:
                label = LABEL_PLUS
                node.mate = parent
            self.relabel(node, label)
            node.tree = tree
            self.insert(node)
            self.write(node)
            self.send(OP_SET_SPEED, node=node.ident, value=SPEED_SHRINK if label == LABEL_MINUS else SPEED_GROW)
            if at_end:
                break
            previous = node
            node = self.read(sibling)
            index += 1

        # Match the rest in pairs along the cycle
        ident = sibling
        while ident != start:
            first = self.read(ident)
            second = self.read(first.pos)
            following = second.pos
            for node, mate in ((first, second.ident), (second, first.ident)):
                node.mate = mate
                self.relabel(node, LABEL_NONE)
                self.write(node)
                self.send(OP_SET_SPEED, node=node.ident, value=SPEED_STAY)
            ident = following

        # Reattach the child of the blossom and free it
        node_v.mate = base_child.ident
        self.write(node_v)
        index = blossom - BLOSSOM_BASE
        self.allocated[index] = False
        if self.candidate == index:
            self.rescan = True

    # Links for tracing

    def find_link(self, first, second):
        record = self.request(OP_FIND_LINK, node=first, arg=second)
        if record.kind != KIND_LINK:
            return None
        if record.node_a == first:
            end_x, end_y = record.vert_a, record.vert_b
        else:
            end_x, end_y = record.vert_b, record.vert_a
        return Link([record.edge], end_x, None if end_y == VERTEX_BOUNDARY else end_y)

    def find_path(self, node_x, node_y):
        """A tight path of one edge, or two through a vertex at grown 0, between two stay nodes."""
        x = node_x.ident
        y = node_y.ident if node_y is not None else NODE_BOUNDARY
        link = self.find_link(x, y)
        if link is not None:
            return link

        # Let X take a free vertex between them
        self.send(OP_SET_SPEED, node=x, value=SPEED_GROW)
        self.request(OP_GROW, value=0)
        self.send(OP_SET_SPEED, node=x, value=SPEED_STAY)
        link = self.find_link(x, y)
        if link is not None:
            self.events["absorb_link"] += 1
            link.release = True
            return link
        self.release(x)

        # Go through a defect at grown 0
        hints = [node_x.hint] + ([node_y.hint] if node_y is not None else [])
        for hint in hints:
            if hint == HINT_NONE:
                continue
            holder = self.request(OP_READ_VERTEX, addr=self.addr_of(hint), value=1).data & 0x3FF
            self.send(OP_SET_NODE_OWNER, node=holder, arg=hint, value=NODE_PROBE)
            first = self.find_link(x, NODE_PROBE)
            second = self.find_link(NODE_PROBE, y)
            self.send(OP_SET_NODE, node=NODE_PROBE, arg=holder)
            if first is not None and second is not None and first.end_y == second.end_x:
                self.events["hint_link"] += 1
                return Link(first.edges + second.edges, first.end_x, second.end_y)
        raise DecodeError(f"no path between {x:#x} and {y:#x}")

    def release(self, ident):
        self.send(OP_SET_SPEED, node=ident, value=SPEED_SHRINK)
        self.request(OP_GROW, value=0)
        self.send(OP_SET_SPEED, node=ident, value=SPEED_STAY)

    def trace_path(self, link):
        for edge in link.edges:
            self.send(OP_MISC, value=MISC_FLIP_EDGE, addr=edge)
        for end in (link.end_x, link.end_y):
            if end is not None:
                start = self.cycle
                self.tiles.trace_steps = 0
                self.send(OP_TRACE, addr=self.addr_of(end))
                self.cycle = start + ITERATION_CYCLES + self.tiles.trace_steps

    def trace_pair(self, node_x, node_y):
        link = self.find_path(node_x, node_y)
        self.trace_path(link)
        for node, end in ((node_x, link.end_x), (node_y, link.end_y)):
            if node is not None and is_blossom(node.ident):
                self.mark_base(node.ident, self.owner_of(end))
        if link.release:
            self.release(node_x.ident)

    def mark_base(self, ident, base):
        node = self.read(ident)
        node.tree = base
        self.write(node)
        self.ready[ident - BLOSSOM_BASE] = True

    def trace(self):
        self.ready = [False] * TABLE_SIZE

        # Find the defects
        self.defects = []
        for tile in range(NUM_TILES):
            start = self.cycle
            for vertex in range(self.num_vertices):
                word = self.send(OP_READ_VERTEX, addr=(tile << 8) | vertex, value=0).data
                if (word >> 14) & 1:
                    self.defects.append((tile << 6) | vertex)
            self.cycle = start + self.num_vertices + ITERATION_CYCLES
        blossoms = [BLOSSOM_BASE + index for index in range(TABLE_SIZE) if self.allocated[index]]

        # Free every vertex at grown 0
        for ident in self.defects + blossoms:
            self.send(OP_SET_SPEED, node=ident, value=SPEED_SHRINK)
        self.request(OP_GROW, value=0)
        for ident in self.defects + blossoms:
            self.send(OP_SET_SPEED, node=ident, value=SPEED_STAY)

        # Trace the top-level matches
        for ident in self.defects + blossoms:
            node = self.read(ident)
            if node.label == LABEL_INNER:
                continue
            if node.mate == NODE_BOUNDARY:
                self.trace_pair(node, None)
                continue
            partner = self.outermost(node.mate)
            if partner.ident > ident:
                self.trace_pair(node, partner)

        # Open the blossoms from the top down
        while True:
            pending = [index for index in range(TABLE_SIZE) if self.ready[index]]
            if not pending:
                break
            self.open_blossom(pending[0])

    def open_blossom(self, index):
        self.ready[index] = False
        blossom = BLOSSOM_BASE + index
        node_b = self.read(blossom)
        base = node_b.tree

        # Shrink it back to the duals at formation
        remaining = node_b.anchor
        self.send(OP_SET_SPEED, node=blossom, value=SPEED_SHRINK)
        record = self.request(OP_GROW, value=0)
        while remaining:
            step = min(record.step, remaining)
            remaining -= step
            record = self.request(OP_GROW, value=step)
        self.send(OP_SET_SPEED, node=blossom, value=SPEED_STAY)
        self.restore_children(node_b)

        # Pair the children around the cycle from the base
        base_child = self.child_of(blossom, base)
        ident = base_child.pos
        while ident != base_child.ident:
            first = self.read(ident)
            second = self.read(first.pos)
            self.trace_pair(first, second)
            ident = second.pos
        if is_blossom(base_child.ident):
            self.mark_base(base_child.ident, base)


class Decoder:
    """Ingress, window and slide control around the controller."""

    def __init__(self, graph=None, ring=None, table_limit=TABLE_SIZE):
        self.tiles = TileArray(graph)
        self.graph = self.tiles.graph
        self.controller = Controller(self.tiles, table_limit)
        self.previous = 0
        self.oldest = 0
        self.window = []
        self.words = []
        self.slides = []
        self.apply_pending = ring is not None
        if ring is not None:
            self.tiles.ring = [list(values) for values in ring]
        self.window_log = []

    def ingress(self, beat):
        outcomes = beat & ((1 << self.graph.num_vertices) - 1)
        last = (beat >> SYN_LAST_BIT) & 1
        tag = (beat >> SYN_TAG_LSB) & 0xFF
        defects = outcomes ^ self.previous
        self.previous = 0 if last else outcomes
        return defects, tag, last, bin(defects).count("1")

    def run(self, beats):
        for beat in beats:
            defects, tag, last, defect_count = self.ingress(beat)
            self.load(defects, tag, last, defect_count)
            if len(self.window) == NUM_TILES or last:
                self.slide()
        return self.words

    def load(self, defects, tag, last, defect_count):
        tile = (self.oldest + len(self.window)) % NUM_TILES
        self.controller.send(OP_LOAD, addr=tile << 8, load=defects)
        self.window.append((tag, last, defect_count))

    def slide(self):
        controller = self.controller
        start = controller.cycle
        count = len(self.window)
        last = self.window[-1][1]

        # Apply new weights at the slide boundary
        if self.apply_pending:
            controller.send(OP_MISC, value=MISC_APPLY_WEIGHTS)
            self.apply_pending = False

        # Configure the window
        for position in range(NUM_TILES):
            tile = (self.oldest + position) % NUM_TILES
            if last and position >= count:
                controller.send(OP_LOAD, addr=tile << 8, load=0)
            if last and position >= count - 1:
                mode = FWD_MASKED
            elif position == NUM_TILES - 1:
                mode = FWD_OPEN
            else:
                mode = FWD_LINKED
            controller.fwd_mode[tile] = mode
            controller.send(OP_CONFIG, addr=tile << 8, value=mode)

        snapshot = self.snapshot(count, last)
        self.window_log.append(snapshot)
        weight_before = self.tiles.flip_weight
        controller.decode()
        snapshot["weight"] = self.tiles.flip_weight - weight_before
        snapshot["overflow"] = controller.overflow
        snapshot["flips"] = [list(self.tiles.flip[(self.oldest + position) % NUM_TILES]) for position in range(NUM_TILES)]
        snapshot["peak_blossoms"] = controller.peak_blossoms
        controller.peak_blossoms = 0

        # Commit the oldest rounds
        commit = count if last else COMMIT_ROUNDS
        if not last:
            controller.send(OP_MISC, value=MISC_PUSH_FLIPS, addr=((self.oldest + COMMIT_ROUNDS - 1) % NUM_TILES) << 8)
            controller.cycle += POINTER_SETTLE_CYCLES
        for position in range(commit):
            tile = (self.oldest + position) % NUM_TILES
            flips = 0
            begin = controller.cycle
            for word in range(3):
                flips |= controller.send(OP_READ_CORRECTION, addr=tile << 8, value=word).data << (32 * word)
            controller.cycle = begin + ITERATION_CYCLES + 2
            if controller.overflow:
                flips = 0
            tag, is_last, defect_count = self.window[position]
            word = flips | (tag << CORR_TAG_LSB) | (is_last << CORR_LAST_BIT) | (int(controller.overflow) << CORR_OVERFLOW_BIT)
            word |= defect_count << CORR_COUNT_LSB
            self.words.append(word)
        self.slides.append(controller.cycle - start)

        if last:
            self.window = []
            self.oldest = 0
        else:
            self.window = self.window[COMMIT_ROUNDS:]
            self.oldest = (self.oldest + COMMIT_ROUNDS) % NUM_TILES

    def snapshot(self, count, last):
        tiles = self.tiles
        defects = []
        for position in range(count):
            tile = (self.oldest + position) % NUM_TILES
            for vertex in range(tiles.num_vertices):
                if tiles.defect[tiles.vertex(tile, vertex)]:
                    defects.append((position, vertex))
        modes = [self.controller.fwd_mode[(self.oldest + position) % NUM_TILES] for position in range(NUM_TILES)]
        weights = [list(tiles.weight[(self.oldest + position) % NUM_TILES]) for position in range(NUM_TILES)]
        return {"count": count, "last": last, "defects": defects, "modes": modes, "weights": weights,
                "oldest": self.oldest}
