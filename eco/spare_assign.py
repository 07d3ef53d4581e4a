#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# Candidate spares looked at for each cell in an improvement pass, nearest to its target first.
CANDIDATES = 16
PASSES = 12
ROUNDS = 10                          # timing estimates, each followed by improvement passes

# Delay of a spare gate at the slow corner, as a line in its load fitted to a routed trial of
# this change: intrinsic ns and ns per fF, with PIN for each load pin and WIRE for each um of
# the net's box.
GATES = {
    "sg13g2_inv_1": (0.12, 0.0053), "sg13g2_nand2_1": (0.10, 0.0085), "sg13g2_nor2_1": (0.10, 0.0091),
    "sg13g2_a21oi_1": (0.10, 0.0086), "sg13g2_a22oi_1": (0.19, 0.0076), "sg13g2_o21ai_1": (0.14, 0.0076),
    "sg13g2_xor2_1": (0.20, 0.0107), "sg13g2_xnor2_1": (0.19, 0.0089), "sg13g2_buf_2": (0.20, 0.0019),
}
OTHER_GATE = (0.15, 0.0085)
PIN = 4.2                            # fF
WIRE = 0.18                          # fF per um
SPREAD = 0.1                         # ns of slack over which a net's weight falls by e


class AssignError(Exception):
    pass


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Assignment:
    def __init__(self, problem):
        self.reach = problem["reach"]
        self.cells = problem["cells"]
        self.nets = problem["nets"]
        self.spares = {master: [(name, (x, y)) for name, x, y in spares] for master, spares in problem["spares"].items()}
        self.holder = {}                 # spare name -> cell index
        self.spare_of = {}               # cell index -> (spare name, point)
        self.cell_nets = [[] for _ in self.cells]
        self.fan_in = [[] for _ in self.cells]
        self.fan_out = [[] for _ in self.cells]
        for index, net in enumerate(self.nets):
            driver = net["driver"]
            for load in net["loads"]:
                if "cell" in load:
                    self.cell_nets[load["cell"]].append(index)
                    if driver is not None:
                        self.fan_in[load["cell"]].append((driver, index))
            if driver is not None and "cell" in driver:
                self.cell_nets[driver["cell"]].append(index)
                self.fan_out[driver["cell"]].extend(net["loads"])
        self.weights = [1.0] * len(self.nets)
        self.order = self.topological_order()

    def topological_order(self):
        self.succ = [set() for _ in self.cells]
        pred = [set() for _ in self.cells]
        self.out_net = [None] * len(self.cells)
        for index, net in enumerate(self.nets):
            driver = net["driver"]
            if driver is None or "cell" not in driver:
                continue
            self.out_net[driver["cell"]] = index
            for load in net["loads"]:
                if "cell" in load:
                    self.succ[driver["cell"]].add(load["cell"])
                    pred[load["cell"]].add(driver["cell"])
        order = []
        waiting = [len(pred[cell]) for cell in range(len(self.cells))]
        ready = [cell for cell in range(len(self.cells)) if waiting[cell] == 0]
        while ready:
            cell = ready.pop()
            order.append(cell)
            for after in self.succ[cell]:
                waiting[after] -= 1
                if waiting[after] == 0:
                    ready.append(after)
        if len(order) != len(self.cells):
            raise AssignError("the patch cells form a loop")
        return order

    def box(self, index):
        net = self.nets[index]
        pins = ([net["driver"]] if net["driver"] is not None else []) + net["loads"]
        points = [point for point in (self.point(pin) for pin in pins) if point is not None]
        if len(points) < 2:
            return 0.0
        return max(point[0] for point in points) - min(point[0] for point in points) + \
            max(point[1] for point in points) - min(point[1] for point in points)

    # A base driver's arrival grows with the patch's loads and the wire to them, at a drive
    # that falls with the size in its master's name.
    def base_arrival(self, pin, index):
        master = pin.get("master", "")
        size = re.search(r"_(\d+)$", master)
        drive = GATES.get(master, OTHER_GATE)[1] / (int(size.group(1)) if size else 1)
        loads = sum(1 for load in self.nets[index]["loads"] if "cell" in load)
        return pin.get("arrival", 0.0) + drive * (PIN * loads + WIRE * self.box(index))

    # TIMING ESTIMATE
    # Arrival times run from the base drivers' own arrivals through the patch cells, and
    # required times back from the reconnected register pins. Each net gets the slack of its
    # driver's output.
    def estimate(self):
        delay = [0.0] * len(self.cells)
        for cell in range(len(self.cells)):
            index = self.out_net[cell]
            if index is not None:
                intrinsic, drive = GATES.get(self.cells[cell]["master"], OTHER_GATE)
                delay[cell] = intrinsic + drive * (PIN * len(self.nets[index]["loads"]) + WIRE * self.box(index))
        arrival = [0.0] * len(self.cells)
        for cell in self.order:
            start = 0.0
            for pin, index in self.fan_in[cell]:
                start = max(start, arrival[pin["cell"]] if "cell" in pin else self.base_arrival(pin, index))
            arrival[cell] = start + delay[cell]
        required = [float("inf")] * len(self.cells)
        for cell in reversed(self.order):
            for pin in self.fan_out[cell]:
                if "cell" in pin:
                    required[cell] = min(required[cell], required[pin["cell"]] - delay[pin["cell"]])
                elif "required" in pin:
                    required[cell] = min(required[cell], pin["required"])
        slacks = []
        for index, net in enumerate(self.nets):
            driver = net["driver"]
            if driver is not None and "cell" in driver:
                slacks.append(required[driver["cell"]] - arrival[driver["cell"]])
            else:
                start = self.base_arrival(driver, index) if driver is not None else 0.0
                ends = [required[load["cell"]] - delay[load["cell"]] for load in net["loads"] if "cell" in load]
                slacks.append(min(ends + [float("inf")]) - start)
        return slacks

    # Nets near the worst estimated slack weigh up to twenty times a relaxed net. Each round's
    # weight is averaged with the last, so the choice settles rather than swings.
    def reweigh(self, slacks):
        worst = min(slacks)
        for index, slack in enumerate(slacks):
            fresh = 1.0 + 20.0 * math.exp(-(slack - worst) / SPREAD) if slack != float("inf") else 1.0
            self.weights[index] = (self.weights[index] + fresh) / 2.0
        return worst

    def point(self, pin):
        if "cell" in pin:
            placed = self.spare_of.get(pin["cell"])
            return placed[1] if placed else None
        return tuple(pin["point"])

    def neighbours(self, cell):
        points = [self.point(pin) for pin, _ in self.fan_in[cell]] + [self.point(pin) for pin in self.fan_out[cell]]
        return [point for point in points if point is not None]

    def net_cost(self, index):
        return self.weights[index] * self.box(index)

    def cost_of(self, cells):
        nets = {index for cell in cells for index in self.cell_nets[cell]}
        return sum(self.net_cost(index) for index in nets)

    def place(self, cell, spare):
        self.spare_of[cell] = spare
        self.holder[spare[0]] = cell

    def free(self, cell):
        spare = self.spare_of.pop(cell)
        del self.holder[spare[0]]
        return spare

    def nearest_free(self, master, target):
        best = None
        for spare in self.spares.get(master, []):
            if spare[0] in self.holder:
                continue
            far = manhattan(target, spare[1])
            if best is None or far < best[0]:
                best = (far, spare)
        return best

    # REACH
    # A spare inside the box of a cell's neighbours adds no wire that the cell's nets do not
    # need anyway, so the target point is the point of that box nearest to the spare. A cell
    # whose spare lies beyond the reach takes the free spare nearest to the box, and the
    # assignment fails when that one is beyond the reach too.
    def box_target(self, cell, point):
        points = self.neighbours(cell)
        xs = [neighbour[0] for neighbour in points]
        ys = [neighbour[1] for neighbour in points]
        return (min(max(point[0], min(xs)), max(xs)), min(max(point[1], min(ys)), max(ys)))

    def within_reach(self, cell):
        point = self.spare_of[cell][1]
        return manhattan(self.box_target(cell, point), point) <= self.reach

    def reach_check(self, cell):
        spare = self.spare_of[cell]
        target = self.box_target(cell, spare[1])
        if manhattan(target, spare[1]) <= self.reach:
            return manhattan(target, spare[1]), target
        best = None
        for other in self.spares[self.cells[cell]["master"]]:
            if other[0] in self.holder:
                continue
            point = self.box_target(cell, other[1])
            far = manhattan(point, other[1])
            if best is None or far < best[0]:
                best = (far, other, point)
        if best is None or best[0] > self.reach:
            raise AssignError(self.no_spare(cell, target, best))
        self.free(cell)
        self.place(cell, best[1])
        return best[0], best[2]

    def no_spare(self, cell, target, nearest):
        master = self.cells[cell]["master"]
        found = "none is left" if nearest is None else f"the nearest free one is {nearest[0]:.1f} um away"
        return (f"no free spare {master} within {self.reach:.1f} um of ({target[0]:.1f} {target[1]:.1f}) "
                f"for {self.cells[cell]['name']}, {found}")

    # INITIAL CHOICE
    # From the base outwards: in each round every waiting cell with a placed neighbour takes,
    # in patch order, the free spare of its master nearest to the centroid of those neighbours.
    # The reach is held after the improvement, which brings most cells nearer.
    def initial(self):
        waiting = list(range(len(self.cells)))
        rounds = 0
        while waiting:
            rounds += 1
            still = []
            for cell in waiting:
                points = self.neighbours(cell)
                if not points:
                    still.append(cell)
                    continue
                target = centroid(points)
                nearest = self.nearest_free(self.cells[cell]["master"], target)
                if nearest is None:
                    raise AssignError(self.no_spare(cell, target, nearest))
                self.place(cell, nearest[1])
            if len(still) == len(waiting):
                raise AssignError(f"{len(still)} patch cells have no placed neighbour, "
                                  f"first {self.cells[still[0]]['name']}")
            waiting = still
        return rounds

    # IMPROVEMENT
    # Each pass offers every cell, the most critical first, the spares of its master nearest to
    # the centroid of its neighbours: a free one is taken, and one that another patch cell holds
    # is swapped, where that lowers the weighted wire length of the nets involved and leaves the
    # cells involved within the reach.
    def improve(self):
        order = sorted(range(len(self.cells)),
                       key=lambda cell: -max([self.weights[index] for index in self.cell_nets[cell]] + [0.0]))
        moves = 0
        passes = 0
        for passes in range(1, PASSES + 1):
            changed = 0
            for cell in order:
                master = self.cells[cell]["master"]
                target = centroid(self.neighbours(cell))
                candidates = sorted(self.spares[master], key=lambda spare: manhattan(target, spare[1]))[:CANDIDATES]
                mine = self.spare_of[cell]
                best = None
                for spare in candidates:
                    if spare[0] == mine[0]:
                        continue
                    other = self.holder.get(spare[0])
                    involved = [cell] if other is None else [cell, other]
                    before = self.cost_of(involved)
                    self.free(cell)
                    if other is not None:
                        self.free(other)
                        self.place(other, mine)
                    self.place(cell, spare)
                    gain = before - self.cost_of(involved)
                    if not all(self.within_reach(member) for member in involved):
                        gain = 0.0
                    self.free(cell)
                    if other is not None:
                        self.free(other)
                        self.place(other, spare)
                    self.place(cell, mine)
                    if gain > 1e-6 and (best is None or gain > best[0]):
                        best = (gain, spare, other)
                if best is not None:
                    gain, spare, other = best
                    self.free(cell)
                    if other is not None:
                        self.free(other)
                        self.place(other, mine)
                    self.place(cell, spare)
                    changed += 1
            moves += changed
            if changed == 0:
                break
        return passes, moves

    # Rounds of a timing estimate and improvement passes. The assignment with the best
    # estimated worst slack is kept.
    def optimize(self):
        best = None
        moves = 0
        for round_number in range(ROUNDS + 1):
            slacks = self.estimate()
            worst = min(slacks)
            if best is None or worst > best[0]:
                best = (worst, dict(self.spare_of))
            if round_number == ROUNDS:
                break
            self.reweigh(slacks)
            moves += self.improve()[1]
        self.spare_of = dict(best[1])
        self.holder = {spare[0]: cell for cell, spare in self.spare_of.items()}
        return best[0], moves

    def total_cost(self):
        return sum(self.net_cost(index) for index in range(len(self.nets)))

    def wire_length(self):
        weights = self.weights
        self.weights = [1.0] * len(self.nets)
        length = self.total_cost()
        self.weights = weights
        return length


def main():
    parser = argparse.ArgumentParser(description="give each patch cell a spare of its master")
    parser.add_argument("problem", help="JSON file of the patch cells, their nets and the free spares")
    parser.add_argument("result", help="file that gets one line for each cell: cell, spare, target x and y in um")
    arguments = parser.parse_args()
    try:
        with open(arguments.problem) as handle:
            problem = json.load(handle)
        assignment = Assignment(problem)
        rounds = assignment.initial()
        first = assignment.wire_length()
        first_slack = min(assignment.estimate())
        slack, moves = assignment.optimize()

        lines = []
        spread = []
        for cell, entry in enumerate(assignment.cells):
            far, target = assignment.reach_check(cell)
            spread.append(far)
            lines.append(f"{entry['name']} {assignment.spare_of[cell][0]} {target[0]:.3f} {target[1]:.3f}\n")
        with open(arguments.result, "w") as handle:
            handle.writelines(lines)
    except (OSError, ValueError, KeyError) as problem:
        print(f"spare_assign: {problem}")
        return 1
    except AssignError as problem:
        print(problem)
        return 2
    spread.sort()
    print(f"{len(lines)} cells placed from the base outwards in {rounds} rounds with {first:.0f} um of wire and "
          f"{first_slack:.2f} ns of "
          f"estimated slack, then {moves} moves in {ROUNDS} rounds to {assignment.wire_length():.0f} um and "
          f"{slack:.2f} ns, spares outside their neighbours' box by {spread[len(spread) // 2]:.1f} um (median) "
          f"and {spread[-1]:.1f} um at most")
    return 0


if __name__ == "__main__":
    sys.exit(main())
