#!/usr/bin/env python3
# ============================================================================
# compare_views.py : port views against flat timing, per corner
# ============================================================================
"""Compare the figures that scripts/compare_views.tcl wrote for the flat
design and for the top on the port's views, corner by corner, and fail when
a view differs from flat timing beyond its limits.

usage: compare_views.py --dir DIR --corners SS TT FF [--quantities early late setup hold]
"""

import argparse
import os
import sys

# View minus flat (ps). A difference is optimistic when the view reads the
# check better than flat timing: an early output arrival later, a late one
# earlier, an input slack larger. The optimistic limit stays below the 6 ps
# margin to which the top's hold repair works. The output arcs may also be
# pessimistic by 10 ps at most. Input slacks have no pessimistic limit: the
# constraint arcs are scalar, blind to the slew at the pin, which the top's
# long configuration and trigger nets raise towards the 320 ps limit, and
# the view then keeps more margin than flat timing.
LIMITS = {
    # quantity: (sign of an optimistic difference, optimistic limit, pessimistic limit)
    "early": (+1, 5.0, 10.0),
    "late": (-1, 5.0, 10.0),
    "setup": (+1, 5.0, None),
    "hold": (+1, 5.0, None),
}

QUANTITIES = {
    "out": ("early_rise", "early_fall", "late_rise", "late_fall"),
    "in": ("setup_rise", "setup_fall", "hold_rise", "hold_fall"),
}

TITLES = {
    "early": "output arrival, early",
    "late": "output arrival, late",
    "setup": "input slack, setup",
    "hold": "input slack, hold",
}


def read_figures(path):
    """Rows of one session: {(kind, port, pin): [four values or None]}."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL compare_views: {path} is missing")
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7 or fields[0] not in QUANTITIES:
                raise SystemExit(f"FAIL compare_views: {path}:{number}: unread line '{line}'")
            values = [None if field == "-" else float(field) for field in fields[3:]]
            figures[(fields[0], fields[1], fields[2])] = values
    if not figures:
        raise SystemExit(f"FAIL compare_views: {path} holds no figures")
    return figures


def over_limit(group, difference):
    """The limit that a difference exceeds, or None."""
    sign, optimistic, pessimistic = LIMITS[group]
    if difference * sign > optimistic:
        return f"optimistic beyond {optimistic:.1f} ps"
    if pessimistic is not None and -difference * sign > pessimistic:
        return f"pessimistic beyond {pessimistic:.1f} ps"
    return None


def compare_corner(directory, corner, judged):
    """Worst differences of one corner and the number of misses."""
    flat = read_figures(os.path.join(directory, f"flat_{corner}.txt"))
    views = read_figures(os.path.join(directory, f"views_{corner}.txt"))
    misses = []

    for key in sorted(set(flat) ^ set(views)):
        side = "flat" if key in flat else "views"
        misses.append(f"{key[1]}/{key[2]} only in the {side} session")

    worst = {}
    for key in sorted(set(flat) & set(views)):
        kind, port, pin = key
        for name, flat_value, view_value in zip(QUANTITIES[kind], flat[key], views[key]):
            if flat_value is None and view_value is None:
                continue
            if flat_value is None or view_value is None:
                side = "flat" if flat_value is None else "views"
                misses.append(f"{port}/{pin} {name} has no figure in the {side} session")
                continue
            difference = view_value - flat_value
            group = name.split("_")[0]
            entry = worst.setdefault(group, {"count": 0, "sum": 0.0, "over": 0, "low": None, "high": None})
            entry["count"] += 1
            entry["sum"] += difference
            where = f"{port}/{pin} {name.split('_')[1]}"
            if entry["low"] is None or difference < entry["low"][0]:
                entry["low"] = (difference, where)
            if entry["high"] is None or difference > entry["high"][0]:
                entry["high"] = (difference, where)
            limit = over_limit(group, difference) if group in judged else None
            if limit:
                entry["over"] += 1
                misses.append(f"{port}/{pin} {name}: view {view_value:.2f} ps, flat {flat_value:.2f} ps, "
                              f"difference {difference:+.2f} ps, {limit}")
    for group in judged:
        if group not in worst:
            misses.append(f"no {TITLES[group]} compared")
    return worst, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--quantities", nargs="+", choices=list(TITLES), default=list(TITLES),
                        help="quantities judged against their limits; the others are only shown")
    args = parser.parse_args()

    print("View minus flat (ps); limits are optimistic / pessimistic")
    print(f"{'corner':6} {'quantity':22} {'limits':>7} {'pins':>5} {'over':>5} {'mean':>7} {'lowest':>8}  {'at':30} "
          f"{'highest':>8}  at")
    failed = 0
    for corner in args.corners:
        worst, misses = compare_corner(args.dir, corner, args.quantities)
        for group, title in TITLES.items():
            if group not in worst:
                continue
            entry = worst[group]
            optimistic, pessimistic = LIMITS[group][1:]
            limits = f"{optimistic:.0f} / {'-' if pessimistic is None else f'{pessimistic:.0f}'}"
            if group not in args.quantities:
                limits = "shown"
            print(f"{corner:6} {title:22} {limits:>7} {entry['count']:5d} {entry['over']:5d} "
                  f"{entry['sum'] / entry['count']:+7.2f} "
                  f"{entry['low'][0]:+8.2f}  {entry['low'][1]:30} {entry['high'][0]:+8.2f}  {entry['high'][1]}")
        for miss in misses[:20]:
            print(f"  MISS {corner} {miss}")
        if len(misses) > 20:
            print(f"  MISS {corner} and {len(misses) - 20} more")
        failed += len(misses)

    if failed:
        print(f"FAIL compare_views: {failed} differences beyond their limits or figures missing")
        return 1
    print("PASS compare_views: every difference within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
