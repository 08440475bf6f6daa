# ============================================================================
# guide_mend.py
# Route guides kept off the slices' blocked layers, between global and
# detailed routing of rpe_top (openroad -python)
# ============================================================================
#
#   openroad -python -no_init guide_mend.py [--check] [--report FILE] ODB
#
# The global router may end with overflow (GLOBAL_ROUTE_ARGS has
# -allow_congestion), and where the column gaps run out of upright room it
# steps sideways out of a gap through a slice's edge, in cells that have no
# track on M2 to M6 there. The detailed router follows those guides, cannot
# route the step legally and leaves the top net shorted against the slice
# (run aq: 21 violations, one of them on the slice's VDD_EC and VSS pins).
#
# A guide cell of a top net is bad where the slice's obstructions and pins
# leave it too few through-tracks on the cell's layer: on a horizontal layer
# the rows that cross the whole cell free of them, on an upright layer the
# columns. The cells that hold a pin of the net itself are exempt, since
# the detailed router's pin access reaches the slice's pins there.
#
# Without --check, each net with bad cells loses them, and what is left of
# its guides is joined again by a shortest path over the gcell grid that
# uses no bad cell, priced by the global router's own capacity and usage
# (the database's gcell grid); each new path's cells count as used for the
# nets after it. The database is written back in place. Then, and with
# --check alone, every net's guides are read again, and any bad cell left
# ends the script with an error.

import argparse
import bisect
import heapq
import sys
from collections import defaultdict

import odb

# Through-track share below which a cell counts as closed.
MIN_FREE = 0.3
# Price of a wire step, a via, and a step into a cell that the global
# router already counts full (per track over its capacity).
STEP_COST = 1.0
VIA_COST = 4.0
FULL_COST = 12.0
# Cells of a slice's edge that stay open but narrow cost this much more.
NARROW_COST = 6.0
# Search window around the net's pieces, in gcells.
MARGIN = 60
CHECKED_LAYERS = ("M2", "M3", "M4", "M5", "M6")


def fail(message):
    print(f"guide_mend: ERROR {message}", flush=True)
    sys.exit(1)


class Grid:
    """The global router's gcell grid of the block."""

    def __init__(self, block, tech):
        self.block = block
        grid = block.getGCellGrid()
        if grid is None:
            fail("the database has no gcell grid: run the global route first")
        self.grid = grid
        self.xs = list(grid.getGridX())
        self.ys = list(grid.getGridY())
        if len(self.xs) < 2 or len(self.ys) < 2:
            fail("the gcell grid is empty")
        die = block.getDieArea()
        self.x_end = self.xs[1:] + [die.xMax()]
        self.y_end = self.ys[1:] + [die.yMax()]
        self.tile = self.xs[1] - self.xs[0]
        self.layers = {}
        self.horizontal = {}
        for level in range(1, tech.getRoutingLayerCount() + 1):
            layer = tech.findRoutingLayer(level)
            self.layers[layer.getName()] = layer
            self.horizontal[layer.getName()] = str(layer.getDirection()) == "HORIZONTAL"
        self.order = [name for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
                      if name in self.layers]
        self.extra = defaultdict(int)

    def ix(self, x):
        return max(0, bisect.bisect_right(self.xs, x) - 1)

    def iy(self, y):
        return max(0, bisect.bisect_right(self.ys, y) - 1)

    def cell_box(self, i, j):
        return self.xs[i], self.ys[j], self.x_end[i], self.y_end[j]

    def free_tracks(self, name, i, j):
        layer = self.layers[name]
        free = self.grid.getCapacity(layer, i, j) - self.grid.getUsage(layer, i, j)
        return free - self.extra[(name, i, j)]


class Blockages:
    """Obstructions and pin shapes of the hardened blocks, per layer."""

    def __init__(self, block):
        self.rects = defaultdict(list)
        self.pins = defaultdict(list)
        self.outlines = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            box = inst.getBBox()
            self.outlines.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            transform = (box.xMin(), box.yMin(), master.getWidth(), master.getHeight(),
                         str(inst.getOrient()))
            for obs in master.getObstructions():
                layer = obs.getTechLayer()
                if layer is None:
                    continue
                self.rects[layer.getName()].append(self._place(transform, obs))
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for shape in mpin.getGeometry():
                        layer = shape.getTechLayer()
                        if layer is None:
                            continue
                        rect = self._place(transform, shape)
                        self.rects[layer.getName()].append(rect)
                        self.pins[(inst.getName(), mterm.getName())].append(
                            (layer.getName(), rect))
        if not self.outlines:
            fail("the block places no hardened block")

    @staticmethod
    def _place(transform, box):
        """A master's box placed by the instance's outline and orientation."""
        x0, y0, width, height, orient = transform
        bx0, by0, bx1, by1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MX", "R180"):
            by0, by1 = height - by1, height - by0
        if orient in ("MY", "R180"):
            bx0, bx1 = width - bx1, width - bx0
        if orient not in ("R0", "MX", "MY", "R180"):
            fail(f"orientation {orient} of a hardened block is not handled")
        return x0 + bx0, y0 + by0, x0 + bx1, y0 + by1

    def near(self, x0, y0, x1, y1):
        for ox0, oy0, ox1, oy1 in self.outlines:
            if x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                return True
        return False


class Cells:
    """Through-track share of each gcell on the checked layers, on demand."""

    def __init__(self, grid, blockages):
        self.grid = grid
        self.blockages = blockages
        self.cache = {}

    def shares(self, name, i, j):
        """Free share of the cell's rows and of its columns on one layer:
        the rows (columns) that cross the whole cell clear of the blocks'
        obstructions and pins."""
        key = (name, i, j)
        if key in self.cache:
            return self.cache[key]
        x0, y0, x1, y1 = self.grid.cell_box(i, j)
        result = (1.0, 1.0)
        if name in CHECKED_LAYERS and self.blockages.near(x0, y0, x1, y1):
            ys, xs = [], []
            for bx0, by0, bx1, by1 in self.blockages.rects.get(name, ()):
                if bx0 < x1 and x0 < bx1 and by0 < y1 and y0 < by1:
                    ys.append((max(by0, y0), min(by1, y1)))
                    xs.append((max(bx0, x0), min(bx1, x1)))
            if ys:
                result = (1.0 - covered(ys) / (y1 - y0), 1.0 - covered(xs) / (x1 - x0))
        self.cache[key] = result
        return result

    def through(self, name, i, j):
        rows, columns = self.shares(name, i, j)
        return rows if self.grid.horizontal[name] else columns

    def bad(self, name, i, j):
        """No room to pass through the cell along the layer."""
        return self.through(name, i, j) < MIN_FREE

    def bad_end(self, name, i, j):
        """No room to end in the cell either way."""
        return max(self.shares(name, i, j)) < MIN_FREE

    def cut(self, name, i, j):
        return min(self.shares(name, i, j)) < 1.0


def covered(spans):
    spans = sorted(spans)
    total, start, end = 0, None, None
    for lo, hi in spans:
        if end is None or lo > end:
            if end is not None:
                total += end - start
            start, end = lo, hi
        else:
            end = max(end, hi)
    return total + (end - start)


def open_above(name, grid):
    """A layer that the blocks obstruct under one that they leave open."""
    k = grid.order.index(name)
    return name in CHECKED_LAYERS and k + 1 < len(grid.order) \
        and grid.order[k + 1] not in CHECKED_LAYERS


def guide_cells(grid, guide):
    """The (layer, i, j) cells of one guide; a via guide holds both layers."""
    box = guide.getBox()
    i0, i1 = grid.ix(box.xMin()), grid.ix(box.xMax() - 1)
    j0, j1 = grid.iy(box.yMin()), grid.iy(box.yMax() - 1)
    names = {guide.getLayer().getName()}
    via = guide.getViaLayer()
    if via is not None:
        names.add(via.getName())
    return [(name, i, j) for name in names
            for i in range(i0, i1 + 1) for j in range(j0, j1 + 1)]


def judged_cells(grid, guide):
    """Each cell of a guide with whether the guide ends there and whether it
    is the lower cell of a via."""
    box = guide.getBox()
    i0, i1 = grid.ix(box.xMin()), grid.ix(box.xMax() - 1)
    j0, j1 = grid.iy(box.yMin()), grid.iy(box.yMax() - 1)
    name = guide.getLayer().getName()
    via = guide.getViaLayer()
    cells = []
    if via is not None and via.getName() != name:
        for i in range(i0, i1 + 1):
            for j in range(j0, j1 + 1):
                cells.append((name, i, j, True, True))
                cells.append((via.getName(), i, j, True, False))
        return cells
    horizontal = grid.horizontal.get(name, True)
    for i in range(i0, i1 + 1):
        for j in range(j0, j1 + 1):
            if horizontal:
                end = i in (i0, i1)
            else:
                end = j in (j0, j1)
            cells.append((name, i, j, end, False))
    return cells


def pin_cells(grid, blockages, net):
    """Cells that hold a shape of the net's own pins, every layer."""
    cells = set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            for _, (x0, y0, x1, y1) in blockages.pins.get(
                    (inst.getName(), iterm.getMTerm().getName()), ()):
                for i in range(grid.ix(x0), grid.ix(x1 - 1) + 1):
                    for j in range(grid.iy(y0), grid.iy(y1 - 1) + 1):
                        cells.add((i, j))
        else:
            cells.update(box_cells(grid, iterm.getBBox()))
    for bterm in net.getBTerms():
        cells.update(box_cells(grid, bterm.getBBox()))
    return cells


def box_cells(grid, box):
    return [(i, j) for i in range(grid.ix(box.xMin()), grid.ix(max(box.xMin(), box.xMax() - 1)) + 1)
            for j in range(grid.iy(box.yMin()), grid.iy(max(box.yMin(), box.yMax() - 1)) + 1)]


def bad_cells(grid, cells_info, blockages, net):
    guides = list(net.getGuides())
    if not guides:
        return guides, [], set()
    near = False
    for guide in guides:
        box = guide.getBox()
        if blockages.near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            near = True
            break
    if not near:
        return guides, [], set()
    exempt = pin_cells(grid, blockages, net)
    bad = set()
    for guide in guides:
        box = guide.getBox()
        if not blockages.near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            continue
        for name, i, j, end, via_up in judged_cells(grid, guide):
            if (i, j) in exempt:
                continue
            if end:
                wrong = cells_info.bad_end(name, i, j)
            else:
                wrong = cells_info.bad(name, i, j)
            # A via up from a blocked layer to an open one, in a cell that a
            # block's edge cuts: the open layer's tracks run over the block
            # too, and the via's lower enclosure can land there.
            if via_up and open_above(name, grid) and cells_info.cut(name, i, j):
                wrong = True
            if wrong:
                bad.add((name, i, j))
    return guides, sorted(bad), exempt


def components(grid, cells):
    """Pieces of a cell set joined along each layer's direction and by vias."""
    cells = set(cells)
    index = {name: k for k, name in enumerate(grid.order)}
    seen, parts = set(), []
    for start in sorted(cells):
        if start in seen:
            continue
        part, stack = set(), [start]
        seen.add(start)
        while stack:
            name, i, j = stack.pop()
            part.add((name, i, j))
            k = index[name]
            steps = [(name, i + 1, j), (name, i - 1, j), (name, i, j + 1), (name, i, j - 1)]
            if k > 0:
                steps.append((grid.order[k - 1], i, j))
            if k + 1 < len(grid.order):
                steps.append((grid.order[k + 1], i, j))
            for nxt in steps:
                if nxt in cells and nxt not in seen:
                    seen.add(nxt)
                    stack.append(nxt)
        parts.append(part)
    return parts


def shortest_path(grid, cells_info, sources, targets, window):
    """Cheapest path over the grid from any source cell to any target cell."""
    index = {name: k for k, name in enumerate(grid.order)}
    i_lo, i_hi, j_lo, j_hi = window
    best = {}
    back = {}
    heap = []
    for cell in sorted(sources):
        best[cell] = 0.0
        heapq.heappush(heap, (0.0, cell))
    while heap:
        cost, cell = heapq.heappop(heap)
        if cost > best.get(cell, float("inf")):
            continue
        if cell in targets:
            path = [cell]
            while path[-1] in back:
                path.append(back[path[-1]])
            return cost, path[::-1]
        name, i, j = cell
        k = index[name]
        moves = []
        if name != "M1":
            if grid.horizontal[name]:
                moves += [((name, i + 1, j), STEP_COST), ((name, i - 1, j), STEP_COST)]
            else:
                moves += [((name, i, j + 1), STEP_COST), ((name, i, j - 1), STEP_COST)]
        if k > 0:
            moves.append(((grid.order[k - 1], i, j), VIA_COST))
        if k + 1 < len(grid.order):
            moves.append(((grid.order[k + 1], i, j), VIA_COST))
        for nxt, step in moves:
            nname, ni, nj = nxt
            if not (i_lo <= ni <= i_hi and j_lo <= nj <= j_hi):
                continue
            if nname == "M1" and nxt not in targets:
                continue
            # No new via in a cell that a block's edge or pin cuts.
            if nname != name and "M1" not in (name, nname) and (
                    cells_info.cut(name, i, j) or cells_info.cut(nname, ni, nj)):
                continue
            if nxt not in targets:
                if cells_info.bad(nname, ni, nj):
                    continue
                if cells_info.cut(nname, ni, nj):
                    step += NARROW_COST
                free = grid.free_tracks(nname, ni, nj)
                if free < 1:
                    step += FULL_COST * (1 - free)
            total = cost + step
            if total < best.get(nxt, float("inf")):
                best[nxt] = total
                back[nxt] = cell
                heapq.heappush(heap, (total, nxt))
    return None, None


def runs_to_boxes(grid, cells):
    """Guide boxes of a cell set: runs along each layer's direction."""
    by_line = defaultdict(list)
    for name, i, j in cells:
        if grid.horizontal[name]:
            by_line[(name, "h", j)].append(i)
        else:
            by_line[(name, "v", i)].append(j)
    boxes = []
    for (name, kind, fixed), values in sorted(by_line.items()):
        values.sort()
        start = prev = values[0]
        for value in values[1:] + [None]:
            if value is not None and value == prev + 1:
                prev = value
                continue
            if kind == "h":
                x0, y0, _, _ = grid.cell_box(start, fixed)
                _, _, x1, y1 = grid.cell_box(prev, fixed)
            else:
                x0, y0, _, _ = grid.cell_box(fixed, start)
                _, _, x1, y1 = grid.cell_box(fixed, prev)
            boxes.append((name, x0, y0, x1, y1))
            if value is not None:
                start = prev = value
    return boxes


def mend_net(grid, cells_info, net, guides, bad, exempt, report):
    bad_set = set(bad)
    keep, dropped = [], []
    for guide in guides:
        cells = guide_cells(grid, guide)
        if any(cell in bad_set for cell in cells):
            dropped.append((guide, cells))
        else:
            keep.append((guide, cells))
    rest = set()
    for _, cells in keep:
        rest.update(cells)
    for _, cells in dropped:
        rest.update(cell for cell in cells if cell not in bad_set)
    parts = components(grid, rest)
    terminal = [part for part in parts
                if any((i, j) in exempt for _, i, j in part)]
    if not terminal:
        fail(f"{net.getName()}: no guide piece holds a pin of the net")
    loose = [part for part in parts if part not in terminal]
    joined = set(terminal[0])
    waiting = terminal[1:]
    path_cells = []
    paths = []
    while waiting:
        targets = set().union(*waiting)
        every = joined | targets
        i_lo = max(0, min(c[1] for c in every) - MARGIN)
        i_hi = min(len(grid.xs) - 1, max(c[1] for c in every) + MARGIN)
        j_lo = max(0, min(c[2] for c in every) - MARGIN)
        j_hi = min(len(grid.ys) - 1, max(c[2] for c in every) + MARGIN)
        cost, path = shortest_path(grid, cells_info, joined, targets,
                                   (i_lo, i_hi, j_lo, j_hi))
        if path is None:
            fail(f"{net.getName()}: no path joins its guide pieces without a bad cell")
        reached = path[-1]
        part = next(p for p in waiting if reached in p)
        waiting.remove(part)
        joined |= part
        joined.update(path)
        path_cells.extend(path)
        paths.append(path)
    # Rebuild the net's guides: guides of the pieces that hold a pin stay,
    # dropped guides give back their good cells there, the paths add theirs;
    # pieces that hold no pin are left out.
    terminal_cells = set().union(*terminal)
    added = sorted(set(c for c in path_cells if c not in terminal_cells))
    final = terminal_cells | set(added)
    new_cells = set(added)
    for _, cells in dropped:
        new_cells.update(c for c in cells if c in terminal_cells)
    for guide, cells in keep:
        if not any(cell in terminal_cells for cell in cells):
            odb.dbGuide.destroy(guide)
    for guide, _ in dropped:
        odb.dbGuide.destroy(guide)
    for name, x0, y0, x1, y1 in runs_to_boxes(grid, new_cells):
        layer = grid.layers[name]
        guide = odb.dbGuide.create(net, layer, layer, odb.Rect(x0, y0, x1, y1), False)
        # A guide over a pin of the net is marked so, as the global router's are.
        if any(cell in exempt for cell in box_cells(grid, guide.getBox())):
            guide.setIsConnectedToTerm(True)
    # A via guide on the lower layer of each layer change along the paths.
    order = grid.order
    vias = set()
    for path in paths:
        for (name_a, i, j), (name_b, _, _) in zip(path, path[1:]):
            if name_a != name_b:
                k = min(order.index(name_a), order.index(name_b))
                vias.add((k, i, j))
    for k, i, j in sorted(vias):
        x0, y0, x1, y1 = grid.cell_box(i, j)
        odb.dbGuide.create(net, grid.layers[order[k]], grid.layers[order[k + 1]],
                           odb.Rect(x0, y0, x1, y1), False)
    for name, i, j in added:
        if name != "M1":
            grid.extra[(name, i, j)] += 1
    full = sum(1 for name, i, j in added if grid.free_tracks(name, i, j) < 0)
    report.append(f"{net.getName()}: {len(bad)} bad cells out, {len(added)} cells in "
                  f"({full} over capacity), {len(loose)} loose pieces dropped")


def scan(grid, cells_info, blockages, block):
    found = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        guides, bad, exempt = bad_cells(grid, cells_info, blockages, net)
        if bad:
            found.append((net, guides, bad, exempt))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--report")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    grid = Grid(block, db.getTech())
    blockages = Blockages(block)
    cells_info = Cells(grid, blockages)

    lines = []
    found = scan(grid, cells_info, blockages, block)
    lines.append(f"before: {len(found)} nets with "
                 f"{sum(len(b) for _, _, b, _ in found)} bad guide cells")
    for net, _, bad, _ in found:
        lines.append(f"  {net.getName()}: " + " ".join(
            f"{name}@({grid.xs[i] / 1000:.2f},{grid.ys[j] / 1000:.2f})" for name, i, j in bad[:6])
            + (" ..." if len(bad) > 6 else ""))
    if not args.check and found:
        for net, guides, bad, exempt in found:
            mend_net(grid, cells_info, net, guides, bad, exempt, lines)
        odb.write_db(db, args.odb)
        found = scan(grid, cells_info, blockages, block)
        lines.append(f"after: {len(found)} nets with bad guide cells")
    text = "\n".join(lines)
    print(text, flush=True)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    if found:
        fail(f"{len(found)} nets keep guide cells on a slice's blocked layers")
    print("guide_mend: no guide cell of a top net on a slice's blocked layers", flush=True)


main()
