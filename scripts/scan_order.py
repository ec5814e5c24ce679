#!/usr/bin/env python3
# ==============================================================================
# scan_order.py : scan chain order from placed flip-flops
# ==============================================================================
import argparse
import collections
import heapq
import itertools
import math
import random
import sys
import time

DOMAIN_PENALTY = 5000.0
FALL_PENALTY = 1.0e7
FOREIGN_FALL_PENALTY = 1.0e9
LONG_WEIGHT = 10.0
OVER_WEIGHT = 200.0
NEIGHBOURS = 10


# ==============================================================================
# Input
# ==============================================================================

class Cell:
    __slots__ = ("name", "x", "y", "domain", "edge", "first_stage")

    def __init__(self, name, x, y, domain="", edge="rise", first_stage=False):
        self.name = name
        self.x = x
        self.y = y
        self.domain = domain
        self.edge = edge
        self.first_stage = first_stage

    @property
    def group(self):
        return self.domain if self.edge == "rise" else self.domain + "/fall"


def read_cells(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, x, y, domain, edge, first = line.rstrip("\n").split("\t")
            cells.append(Cell(name, float(x), float(y), domain, edge, first == "1"))
    return cells


def read_points(path):
    points = {}
    if path is None:
        return points
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, x, y = line.split()
            points[name] = (float(x), float(y))
    return points


# ==============================================================================
# Tour
# ==============================================================================

def distance(a, b):
    return abs(a.x - b.x) + abs(a.y - b.y)


class Costs:
    """Hop length, with weights on long hops and on a change of clock group.

    The last index is the chain start, a free node whose two edges are the
    scan input of the first cell and the scan output of the last one.
    """

    def __init__(self, cells, soft_hop, hard_hop):
        self.cells = cells
        self.soft_hop = soft_hop
        self.hard_hop = hard_hop
        self.start = len(cells)

    def __call__(self, i, j):
        if i == self.start or j == self.start:
            return 0.0
        a = self.cells[i]
        b = self.cells[j]
        hop = abs(a.x - b.x) + abs(a.y - b.y)
        cost = hop
        if hop > self.soft_hop:
            cost += LONG_WEIGHT * (hop - self.soft_hop)
        if hop > self.hard_hop:
            cost += OVER_WEIGHT * (hop - self.hard_hop)
        if a.group != b.group:
            if "fall" not in (a.edge, b.edge):
                cost += DOMAIN_PENALTY
            elif a.domain == b.domain:
                cost += FALL_PENALTY
            else:
                cost += FOREIGN_FALL_PENALTY
        return cost

    def hop(self, i, j):
        if i == self.start or j == self.start:
            return 0.0
        return distance(self.cells[i], self.cells[j])


class Grid:
    def __init__(self, cells, pitch):
        self.pitch = pitch
        self.bins = collections.defaultdict(set)
        for index, cell in enumerate(cells):
            self.bins[self.key(cell.x, cell.y)].add(index)
        keys = list(self.bins)
        self.span = max(max(abs(kx) for kx, _ in keys), max(abs(ky) for _, ky in keys)) + 1 if keys else 1

    def key(self, x, y):
        return (int(x // self.pitch), int(y // self.pitch))

    def ring(self, centre, radius):
        cx, cy = centre
        if radius == 0:
            yield centre
            return
        for dx in range(-radius, radius + 1):
            yield (cx + dx, cy - radius)
            yield (cx + dx, cy + radius)
        for dy in range(-radius + 1, radius):
            yield (cx - radius, cy + dy)
            yield (cx + radius, cy + dy)

    def nearest(self, cells, origin, count, skip=None):
        """Up to count indices nearest to origin, by Manhattan distance."""
        centre = self.key(origin.x, origin.y)
        found = []
        radius = 0
        while radius <= 2 * self.span + 2:
            for key in self.ring(centre, radius):
                for index in self.bins.get(key, ()):
                    if index != skip:
                        found.append((distance(origin, cells[index]), index))
            if len(found) >= count:
                found.sort()
                # Anything beyond this ring is at least radius * pitch away.
                if found[count - 1][0] <= radius * self.pitch:
                    return [index for _, index in found[:count]]
            radius += 1
        found.sort()
        return [index for _, index in found[:count]]


def group_neighbours(cells, members, pitch):
    """Nearest cells of the same group, for each member."""
    local = [cells[index] for index in members]
    grid = Grid(local, pitch)
    return {index: [members[other] for other in grid.nearest(local, cells[index], NEIGHBOURS, skip=k)]
            for k, index in enumerate(members)}


def spanning_tree(cells, members, pitch):
    """Minimum spanning tree of one clock group, by Manhattan distance."""
    edges = []
    for index, near in group_neighbours(cells, members, pitch).items():
        for other in near:
            if other > index:
                edges.append((distance(cells[index], cells[other]), index, other))
    parent = {index: index for index in members}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    adjacent = {index: [] for index in members}
    joined = 0
    for hop, a, b in sorted(edges):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
            adjacent[a].append(b)
            adjacent[b].append(a)
            joined += 1

    # Join what the neighbour lists left apart, nearest pair first.
    while joined < len(members) - 1:
        parts = collections.defaultdict(list)
        for index in members:
            parts[root(index)].append(index)
        smallest = min(parts.values(), key=len)
        inside = set(smallest)
        best = None
        for a in smallest:
            for b in members:
                if b in inside:
                    continue
                hop = distance(cells[a], cells[b])
                if best is None or hop < best[0]:
                    best = (hop, a, b)
        _, a, b = best
        parent[root(a)] = root(b)
        adjacent[a].append(b)
        adjacent[b].append(a)
        joined += 1
    return adjacent


def tree_cycle(cells, adjacent, start):
    """Cycle through a tree in which neighbours lie at most three tree edges apart.

    Cells at even depth are listed before their subtrees and cells at odd depth
    after them, which bounds every hop by three edges of the tree.
    """
    cycle = []
    stack = [(start, None, 0, False)]
    while stack:
        node, parent, depth, done = stack.pop()
        if done:
            cycle.append(node)
            continue
        if depth % 2 == 0:
            cycle.append(node)
        else:
            stack.append((node, parent, depth, True))
        here = cells[node]
        children = [child for child in adjacent[node] if child != parent]
        children.sort(key=lambda child: math.atan2(cells[child].y - here.y, cells[child].x - here.x), reverse=True)
        for child in children:
            stack.append((child, node, depth + 1, False))
    return cycle


def components(cells, members, limit, pitch):
    """Parts of a clock group whose cells are joined by hops up to limit."""
    parent = {index: index for index in members}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, near in group_neighbours(cells, members, pitch).items():
        for other in near:
            if distance(cells[index], cells[other]) <= limit:
                parent[root(index)] = root(other)
    parts = collections.defaultdict(list)
    for index in members:
        parts[root(index)].append(index)
    return sorted(parts.values(), key=len, reverse=True)


def tree_tour(cells, pitch, cost, limit):
    """Closed tour through the chain start: the largest connected part of a
    clock group first, and every other part spliced in where it costs least."""
    groups = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        groups[cell.group].append(index)
    parts = []
    for members in groups.values():
        parts.extend(components(cells, members, limit, pitch))
    parts.sort(key=lambda part: (cells[part[0]].edge == "fall", -len(part)))

    cycles = []
    for part in parts:
        adjacent = spanning_tree(cells, part, pitch)
        cycles.append(tree_cycle(cells, adjacent, part[0]))

    # The chain start takes the costliest hop of the first part. A part beside
    # it pays for one hop only, which suits a part that stands alone.
    tour = cycles[0]
    n = len(tour)
    at = max(range(n), key=lambda k: cost(tour[k], tour[(k + 1) % n])) + 1
    tour = tour[:at] + [cost.start] + tour[at:]

    for cycle in cycles[1:]:
        n = len(tour)
        position = {city: k for k, city in enumerate(tour)}
        placed = [city for city in tour if city != cost.start]
        near = Grid([cells[city] for city in placed], pitch)
        best = None
        m = len(cycle)
        for k in range(m):
            path = cycle[k + 1:] + cycle[:k + 1]
            inner = -cost(cycle[k], cycle[(k + 1) % m]) if m > 1 else 0.0
            for ordered in (path, path[::-1]):
                anchors = [placed[local] for local in near.nearest([cells[city] for city in placed],
                                                                   cells[ordered[0]], 8)]
                for u in anchors + [cost.start]:
                    v = tour[(position[u] + 1) % n]
                    added = cost(u, ordered[0]) + cost(ordered[-1], v) - cost(u, v) + inner
                    if best is None or added < best[0]:
                        best = (added, position[u] + 1, ordered)
                    v = tour[(position[u] - 1) % n]
                    added = cost(v, ordered[0]) + cost(ordered[-1], u) - cost(v, u) + inner
                    if best is None or added < best[0]:
                        best = (added, position[u], ordered)
        _, at, ordered = best
        tour = tour[:at] + ordered + tour[at:]
    return tour


class Tour:
    """Closed tour with 2-opt and segment moves on neighbour lists."""

    def __init__(self, order, cost, neighbours):
        self.order = list(order)
        self.cost = cost
        self.neighbours = neighbours
        self.size = len(order)
        self.position = [0] * self.size
        self.renumber()

    def renumber(self):
        for index, city in enumerate(self.order):
            self.position[city] = index

    def successor(self, city):
        return self.order[(self.position[city] + 1) % self.size]

    def predecessor(self, city):
        return self.order[(self.position[city] - 1) % self.size]

    def reverse(self, first, last):
        n = self.size
        order = self.order
        position = self.position
        length = (last - first) % n + 1
        # Reversing the shorter side gives the same cycle.
        if 2 * length > n:
            first, last = (last + 1) % n, (first - 1) % n
            length = n - length
        for _ in range(length // 2):
            a = order[first]
            b = order[last]
            order[first] = b
            order[last] = a
            position[b] = first
            position[a] = last
            first = (first + 1) % n
            last = (last - 1) % n

    def two_opt(self, a):
        cost = self.cost
        for forward in (True, False):
            b = self.successor(a) if forward else self.predecessor(a)
            cost_ab = cost(a, b)
            for c in self.neighbours[a]:
                cost_ac = cost(a, c)
                if cost_ac >= cost_ab:
                    break
                d = self.successor(c) if forward else self.predecessor(c)
                if c == b or d == a:
                    continue
                delta = cost_ac + cost(b, d) - cost_ab - cost(c, d)
                if delta < -1e-6:
                    if forward:
                        self.reverse(self.position[b], self.position[c])
                    else:
                        self.reverse(self.position[a], self.position[d])
                    return (a, b, c, d), delta
        return None

    def move_segment(self, a):
        # Move a run of one to three cells starting at a to between c and its successor.
        cost = self.cost
        for length in (1, 2, 3):
            segment = [self.order[(self.position[a] + k) % self.size] for k in range(length)]
            last = segment[-1]
            before = self.predecessor(a)
            after = self.successor(last)
            if before in segment or after in segment or before == after:
                return None
            gain = cost(before, a) + cost(last, after) - cost(before, after)
            if gain <= 1e-6:
                continue
            for end in (a, last):
                for c in self.neighbours[end]:
                    if c in segment:
                        continue
                    d = self.successor(c)
                    if d in segment:
                        continue
                    base = cost(c, d)
                    keep = cost(c, a) + cost(last, d) - base
                    flip = cost(c, last) + cost(a, d) - base
                    if min(keep, flip) < gain - 1e-6:
                        rest = [city for city in self.order if city not in segment]
                        at = rest.index(c) + 1
                        piece = segment if keep <= flip else segment[::-1]
                        self.order = rest[:at] + piece + rest[at:]
                        self.renumber()
                        return (before, after, c, d, a, last), min(keep, flip) - gain
        return None

    def descend(self, cities, budget):
        """Apply improving moves until none is left; returns the change in cost."""
        queue = collections.deque(cities)
        queued = set(cities)
        change = 0.0
        while queue and budget.take():
            a = queue.popleft()
            queued.discard(a)
            move = self.two_opt(a) or self.move_segment(a)
            if move:
                touched, delta = move
                change += delta
                for city in touched:
                    if city not in queued:
                        queued.add(city)
                        queue.append(city)
        return change

    def kick(self, first, second, third):
        """Exchange the two runs between three cut positions, keeping their direction."""
        order = self.order
        n = self.size
        a, b = order[first], order[(first + 1) % n]
        c, d = order[second], order[(second + 1) % n]
        e, f = order[third], order[(third + 1) % n]
        delta = (self.cost(a, d) + self.cost(e, b) + self.cost(c, f)
                 - self.cost(a, b) - self.cost(c, d) - self.cost(e, f))
        self.order = order[:first + 1] + order[second + 1:third + 1] + order[first + 1:second + 1] + order[third + 1:]
        self.renumber()
        return delta


class Budget:
    """A count of search steps. The search stops on a count, never on the clock, so that
    the chains follow from the placement alone, however busy the machine is."""

    def __init__(self, steps):
        self.left = steps
        self.used = 0

    def take(self):
        if self.left <= 0:
            return False
        self.left -= 1
        self.used += 1
        return True


def improve(order, cost, neighbours, budget, seed=1):
    """Local search, then kicks around the hops over the hard limit until none helps."""
    tour = Tour(order, cost, neighbours)
    if tour.size < 8:
        return tour.order
    tour.descend(tour.order, budget)
    generator = random.Random(seed)
    failures = collections.Counter()
    while budget.take():
        long_edges = []
        for k in range(tour.size):
            a = tour.order[k]
            b = tour.order[(k + 1) % tour.size]
            if cost.hop(a, b) > cost.hard_hop and failures[a] < 200:
                long_edges.append((cost(a, b), k))
        if not long_edges:
            break
        _, k = max(long_edges)
        a = tour.order[k]
        b = tour.successor(a)
        near = [c for c in tour.neighbours[a] + tour.neighbours[b] if c not in (a, b)]
        cuts = {k}
        while len(cuts) < 3:
            if near and generator.random() < 0.7:
                cuts.add(tour.position[generator.choice(near)])
            else:
                cuts.add(generator.randrange(tour.size))
        first, second, third = sorted(cuts)
        saved = list(tour.order)
        ends = [tour.order[p] for p in (first, second, third)]
        ends += [tour.order[(p + 1) % tour.size] for p in (first, second, third)]
        change = tour.kick(first, second, third)
        change += tour.descend(ends, budget)
        if change >= -1e-6:
            tour.order = saved
            tour.renumber()
            failures[a] += 1
    return tour.order


# ==============================================================================
# Chains
# ==============================================================================

def open_tour(tour, cells, start):
    """The path from the chain start round the tour, falling-edge cells last."""
    at = tour.index(start)
    path = tour[at + 1:] + tour[:at]
    if cells[path[0]].edge == "fall":
        path.reverse()
    falling = [city for city in path if cells[city].edge == "fall"]
    if falling and path[-len(falling):] != falling:
        raise SystemExit("scan_order: the falling-edge flip-flops do not end the path")
    # In functional operation the models check a scan input whatever the scan enable, so the falling-edge
    # flip-flops must take their scan input from their own clock's rising-edge flip-flops.
    if falling and len(path) > len(falling):
        before = cells[path[-len(falling) - 1]]
        if before.domain != cells[falling[0]].domain:
            raise SystemExit("scan_order: the falling-edge flip-flops follow %s of domain %s"
                             % (before.name, before.domain))
    return path


def join_falling(tour, cells, start):
    """The closed tour with the falling-edge cells' own rising-edge domain moved in just ahead of them."""
    at = tour.index(start)
    path = tour[at + 1:] + tour[:at]
    if cells[path[0]].edge == "fall":
        path.reverse()
    falling = [city for city in path if cells[city].edge == "fall"]
    if not falling or len(path) == len(falling):
        return tour
    domain = cells[falling[0]].domain
    if cells[path[-len(falling) - 1]].domain == domain:
        return tour
    rising = [city for city in path if cells[city].group == domain]
    if not rising:
        return tour
    others = [city for city in path if cells[city].edge != "fall" and cells[city].group != domain]
    if distance(cells[rising[0]], cells[falling[0]]) < distance(cells[rising[-1]], cells[falling[0]]):
        rising.reverse()
    return [start] + others + rising + path[len(path) - len(falling):]


def move_first_stages(path, cells):
    """Keep synchroniser first stages away from domain changes, which get a lockup latch."""
    for k in range(1, len(path) - 1):
        here = cells[path[k]]
        after = cells[path[k + 1]]
        if not (here.first_stage and here.group != after.group and after.edge == "rise"):
            continue
        for back in range(k - 1, max(-1, k - 5), -1):
            other = cells[path[back]]
            if other.group != here.group:
                break
            if not other.first_stage:
                path[back], path[k] = path[k], path[back]
                break
    return path


def cut_path(path, cells, cost, chains, balance):
    """Cut the path into chains whose lengths differ by at most half the balance."""
    total = len(path)
    mean = total / chains
    # Half the allowed spread, so that the lengths stay inside the limit however it is counted.
    spread = max(1, int(math.floor(balance * mean / 2)))

    def can_end(p):
        # A chain ends between path[p - 1] and path[p].
        if cells[path[p - 1]].first_stage:
            return False
        if p < total and cells[path[p]].edge == "fall":
            return False
        return True

    best_plan = None
    for shortest in range(int(mean) - spread, int(math.ceil(mean)) + 1):
        longest = shortest + spread
        layer = {0: (0.0, None)}
        history = []
        for chain in range(chains):
            following = {}
            for start, (score, _) in layer.items():
                for length in range(shortest, longest + 1):
                    end = start + length
                    if end > total:
                        break
                    if chain == chains - 1 and end != total:
                        continue
                    if not can_end(end):
                        continue
                    gain = cost(path[end - 1], path[end]) if end < total else 0.0
                    if end not in following or score + gain > following[end][0]:
                        following[end] = (score + gain, start)
            history.append(following)
            layer = following
            if not layer:
                break
        if layer and total in layer and (best_plan is None or layer[total][0] > best_plan[0]):
            cuts = [total]
            for chain in range(chains - 1, -1, -1):
                cuts.append(history[chain][cuts[-1]][1])
            best_plan = (layer[total][0], list(reversed(cuts)))
    if best_plan is None:
        raise SystemExit("scan_order: no balanced cut of %d cells into %d chains" % (total, chains))
    cuts = best_plan[1]
    return [path[cuts[k]:cuts[k + 1]] for k in range(chains)]


def assign_ports(pieces, cells, ports):
    """Give each piece the scan_in and scan_out pair that keeps port wires shortest."""
    chains = len(pieces)
    names = [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(chains)]
    if not all(a in ports and b in ports for a, b in names):
        return list(range(chains))

    def wire(piece, k):
        first = cells[pieces[piece][0]]
        last = cells[pieces[piece][-1]]
        sx, sy = ports[names[k][0]]
        ox, oy = ports[names[k][1]]
        return abs(first.x - sx) + abs(first.y - sy) + abs(last.x - ox) + abs(last.y - oy)

    table = [[wire(piece, k) for k in range(chains)] for piece in range(chains)]
    best = None
    for order in itertools.permutations(range(chains)):
        total = sum(table[piece][order[piece]] for piece in range(chains))
        if best is None or total < best[0]:
            best = (total, order)
    return list(best[1])


# ==============================================================================
# Repeaters
# ==============================================================================

class Sites:
    """Placed cells as stepping stones for hops that no order could shorten.

    The core is binned at a fine pitch, and each bin that holds a cell offers
    that cell's centre as a place where a repeater can stand.
    """

    def __init__(self, points, pitch=20.0):
        self.pitch = pitch
        self.bins = {}
        for x, y in points.values():
            self.bins.setdefault((int(x // pitch), int(y // pitch)), (x, y))

    def route(self, source, target, step):
        """Points from source to target, each within step of the one before."""
        reach = int(step // self.pitch) + 1
        offsets = [(dx, dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                   if abs(dx) + abs(dy) <= reach + 1]

        def gap(a, b):
            return abs(a[0] - b[0]) + abs(a[1] - b[1])

        start = (source.x, source.y)
        goal = (target.x, target.y)
        best = {start: 0.0}
        before = {}
        queue = [(gap(start, goal), 0.0, start)]
        while queue:
            _, travelled, here = heapq.heappop(queue)
            if here == goal:
                break
            if travelled > best.get(here, math.inf):
                continue
            kx, ky = int(here[0] // self.pitch), int(here[1] // self.pitch)
            candidates = [self.bins[(kx + dx, ky + dy)] for dx, dy in offsets if (kx + dx, ky + dy) in self.bins]
            candidates.append(goal)
            for other in candidates:
                hop = gap(here, other)
                if hop > step or other == here:
                    continue
                length = travelled + hop
                if length < best.get(other, math.inf):
                    best[other] = length
                    before[other] = here
                    heapq.heappush(queue, (length + gap(other, goal), length, other))
        if goal not in before:
            return None
        trail = [goal]
        while trail[-1] != start:
            trail.append(before[trail[-1]])
        trail.reverse()

        # Fewest stops: from each stop, the furthest point of the trail still within step.
        stops = []
        anchor = 0
        while gap(trail[anchor], goal) > step:
            ahead = anchor + 1
            while ahead + 1 < len(trail) and gap(trail[anchor], trail[ahead + 1]) <= step:
                ahead += 1
            stops.append(trail[ahead])
            anchor = ahead
        return stops


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain order from placed flip-flops.")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--ports")
    parser.add_argument("--sites")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.02)
    parser.add_argument("--soft-hop", type=float, default=120.0)
    parser.add_argument("--hop-limit", type=float, default=200.0)
    parser.add_argument("--steps", type=int, default=1000000)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    ports = read_points(args.ports)
    if len(cells) < args.chains:
        raise SystemExit("scan_order: %d flip-flops for %d chains" % (len(cells), args.chains))
    started = time.monotonic()

    # ---- Tour ----------------------------------------------------------------
    cost = Costs(cells, args.soft_hop, 0.9 * args.hop_limit)
    area = (max(c.x for c in cells) - min(c.x for c in cells) + 1) * (max(c.y for c in cells) - min(c.y for c in cells) + 1)
    pitch = max(5.0, math.sqrt(area / len(cells)) * 2)
    grid = Grid(cells, pitch)
    neighbours = []
    for index, cell in enumerate(cells):
        near = grid.nearest(cells, cell, NEIGHBOURS, skip=index)
        near.sort(key=lambda other: cost(index, other))
        neighbours.append([cost.start] + near)
    neighbours.append([])
    tour = tree_tour(cells, pitch, cost, cost.hard_hop)
    budget = Budget(args.steps)
    tour = improve(tour, cost, neighbours, budget)
    joined = join_falling(tour, cells, cost.start)
    if joined is not tour:
        tour = improve(joined, cost, neighbours, Budget(args.steps // 4), seed=2)

    # ---- Chains --------------------------------------------------------------
    path = open_tour(tour, cells, cost.start)
    path = move_first_stages(path, cells)
    pieces = cut_path(path, cells, cost, args.chains, args.balance)
    order = assign_ports(pieces, cells, ports)
    chains = [None] * args.chains
    for piece, chain in enumerate(order):
        chains[chain] = pieces[piece]

    # ---- Chain file ----------------------------------------------------------
    sites = Sites(read_points(args.sites)) if args.sites else None
    step = 0.8 * args.hop_limit
    longest = (0.0, "", "")
    lockups = 0
    repeaters = 0
    over = []
    with open(args.out, "w") as out:
        out.write("# chain\tposition\tkind\tdomain\tedge\tinstance\tx\ty\n")
        for chain, members in enumerate(chains):
            position = 0
            for k, index in enumerate(members):
                cell = cells[index]
                if k > 0:
                    prior = cells[members[k - 1]]
                    if prior.group != cell.group and cell.edge == "rise":
                        if prior.edge == "fall":
                            raise SystemExit("scan_order: falling-edge groups %s and %s meet in chain %d"
                                             % (prior.group, cell.group, chain))
                        lockups += 1
                        out.write("%d\t%d\tlockup\t%s\tlow\tscan_lockup_%d_%d\t%.2f\t%.2f\n"
                                  % (chain, position, prior.domain, chain, position, prior.x, prior.y))
                        position += 1
                    hop = distance(prior, cell)
                    if hop > args.hop_limit:
                        stops = sites.route(prior, cell, step) if sites else None
                        if stops is None:
                            over.append((hop, prior.name, cell.name))
                        else:
                            for x, y in stops:
                                repeaters += 1
                                out.write("%d\t%d\trepeater\t-\t-\tscan_repeater_%d_%d\t%.2f\t%.2f\n"
                                          % (chain, position, chain, position, x, y))
                                position += 1
                            hop = max(distance(a, b) for a, b in zip([prior] + [Cell("", x, y) for x, y in stops],
                                                                      [Cell("", x, y) for x, y in stops] + [cell]))
                    if hop > longest[0]:
                        longest = (hop, prior.name, cell.name)
                out.write("%d\t%d\tflop\t%s\t%s\t%s\t%.2f\t%.2f\n"
                          % (chain, position, cell.domain, cell.edge, cell.name, cell.x, cell.y))
                position += 1

    # ---- Summary -------------------------------------------------------------
    lengths = [len(members) for members in chains]
    print("scan_order: %d flip-flops in %d chains, lengths %d to %d, %d lockups, %d repeaters, %d of %d search steps, %.1f s"
          % (len(cells), args.chains, min(lengths), max(lengths), lockups, repeaters, budget.used, args.steps,
             time.monotonic() - started))
    print("scan_order: longest stitch %.1f um, %s -> %s" % longest)
    for hop, before, after in over:
        print("scan_order: stitch of %.1f um from %s to %s, over %.0f um" % (hop, before, after, args.hop_limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
