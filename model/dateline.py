#!/usr/bin/env python3
# ============================================================================
# dateline.py
# Route and channel-dependency check of the dateline VCs
# ============================================================================

import argparse
import sys
import time

XP, XM, YP, YM = "+X", "-X", "+Y", "-Y"
OPPOSITE = {XP: XM, XM: XP, YP: YM, YM: YP}


def neighbor(nx, ny, twist, x, y, port):
    if port == XP:
        return (x + 1, y) if x < nx - 1 else (0, (y + twist) % ny)
    if port == XM:
        return (x - 1, y) if x > 0 else (nx - 1, (y - twist) % ny)
    if port == YP:
        return (x, (y + 1) % ny)
    return (x, (y - 1) % ny)


def ring_distance(n, a, b):
    return min((a - b) % n, (b - a) % n)


def output_port(nx, ny, twist, x, y, dx, dy):
    if dx != x:
        hp = (dx - x) % nx
        hm = (x - dx) % nx
        row_p = (y + twist) % ny if x + hp >= nx else y
        row_m = (y - twist) % ny if x - hm < 0 else y
        cost_p = hp + ring_distance(ny, row_p, dy)
        cost_m = hm + ring_distance(ny, row_m, dy)
        return XP if cost_p <= cost_m else XM
    if dy != y:
        return YP if (dy - y) % ny <= (y - dy) % ny else YM
    return None


def is_dateline(nx, ny, dlx, dly, x, y, port):
    if port == XP:
        return x == dlx
    if port == XM:
        return x == (dlx + 1) % nx
    if port == YP:
        return y == dly
    return y == (dly + 1) % ny


# Walk every source to every destination with the per-hop rules and return
# the paths as lists of (x, y, port).
def all_paths(nx, ny, twist):
    paths = []
    bound = nx + ny + 2
    for sx in range(nx):
        for sy in range(ny):
            for dx in range(nx):
                for dy in range(ny):
                    x, y, arrived = sx, sy, None
                    path = []
                    dims_done = set()
                    while True:
                        port = output_port(nx, ny, twist, x, y, dx, dy)
                        if port is None:
                            break
                        if arrived is not None and port == arrived:
                            raise AssertionError(
                                f"turn back at ({x},{y}) toward ({dx},{dy}) from ({sx},{sy})")
                        dim = port[1]
                        if path and path[-1][2][1] != dim:
                            dims_done.add(path[-1][2][1])
                        if dim in dims_done:
                            raise AssertionError(f"dimension {dim} entered twice, ({sx},{sy}) to ({dx},{dy})")
                        if path and path[-1][2][1] == dim and path[-1][2] != port:
                            raise AssertionError(f"direction reversed, ({sx},{sy}) to ({dx},{dy})")
                        path.append((x, y, port))
                        if len(path) > bound:
                            raise AssertionError(f"no arrival, ({sx},{sy}) to ({dx},{dy})")
                        x, y = neighbor(nx, ny, twist, x, y, port)
                        arrived = OPPOSITE[port]
                    if path and path[0][2][1] == "X":
                        hops = len([p for p in path if p[2][1] == "X"])
                        if hops >= nx:
                            raise AssertionError(f"X run of {hops} hops on a ring of {nx}")
                    if (x, y) != (dx, dy):
                        raise AssertionError("wrong arrival")
                    paths.append(path)
    return paths


# Levels of one dimension along every path, and the dependencies between
# consecutive channels of that dimension.
def dependencies(paths, nx, ny, dim, dlx, dly, promote):
    edges = set()
    for path in paths:
        level = 0
        previous = None
        crossings = 0
        for (x, y, port) in path:
            if port[1] != dim:
                previous = None
                continue
            if promote and is_dateline(nx, ny, dlx, dly, x, y, port):
                level = 1
                crossings += 1
            channel = (x, y, port, level)
            if previous is not None:
                edges.add((previous, channel))
            previous = channel
        if crossings > 1:
            raise AssertionError(f"dateline of {dim} crossed {crossings} times")
    return edges


def has_cycle(edges):
    graph = {}
    for a, b in edges:
        graph.setdefault(a, []).append(b)
        graph.setdefault(b, [])
    state = dict.fromkeys(graph, 0)
    for start in graph:
        if state[start]:
            continue
        stack = [(start, iter(graph[start]))]
        state[start] = 1
        while stack:
            node, children = stack[-1]
            for child in children:
                if state[child] == 1:
                    return True
                if state[child] == 0:
                    state[child] = 1
                    stack.append((child, iter(graph[child])))
                    break
            else:
                state[node] = 2
                stack.pop()
    return False


def twists(ny, refused):
    allowed = [0] + ([ny // 2] if ny % 2 == 0 and ny > 1 else [])
    if refused:
        return [t for t in range(ny) if t not in allowed]
    return allowed


def positions(n, full):
    return range(n) if full else sorted({0, n // 2, n - 1})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-full", type=int, default=8)
    parser.add_argument("--max-size", type=int, default=16)
    parser.add_argument("--no-promote", action="store_true")
    parser.add_argument("--refused-twists", action="store_true")
    args = parser.parse_args()

    start = time.time()
    configs = 0
    cycles = []
    for nx in range(1, args.max_size + 1):
        for ny in range(1, args.max_size + 1):
            full = nx <= args.max_full and ny <= args.max_full
            for twist in twists(ny, args.refused_twists):
                try:
                    paths = all_paths(nx, ny, twist)
                except AssertionError as fault:
                    cycles.append((nx, ny, twist, "route", str(fault)))
                    continue
                for dlx in positions(nx, full):
                    configs += 1
                    if has_cycle(dependencies(paths, nx, ny, "X", dlx, 0, not args.no_promote)):
                        cycles.append((nx, ny, twist, f"DX={dlx}", "X cycle"))
                for dly in positions(ny, full):
                    configs += 1
                    if has_cycle(dependencies(paths, nx, ny, "Y", 0, dly, not args.no_promote)):
                        cycles.append((nx, ny, twist, f"DY={dly}", "Y cycle"))

    for entry in cycles[:20]:
        print("FAIL", *entry)
    print(f"{configs} dateline placements checked, {len(cycles)} failing, {time.time() - start:.1f} s")
    return 1 if cycles else 0


if __name__ == "__main__":
    sys.exit(main())
