#!/usr/bin/env python3
"""Setup and hold of the flat navan_hash in every mode at the slow and fast corners, in sta."""

import argparse
import concurrent.futures
import math
import pathlib
import re
import sys

import flat_sta

MODES = ("func", "shift", "capture")

SCRIPT = """
read_sdc "{sdc}"
set_propagated_clock [all_clocks]
foreach side {{max min}} {{
    set slack [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    # Latch endpoints that borrow time sit at exactly zero, so only
    # negative slack counts as failing
    set failing [llength [sta::find_timing_paths -path_delay $side -group_path_count 100000 -slack_max -0.001]]
    puts "SLACK $side [expr {{$slack * 1e9}}] [expr {{$total * 1e9}}] $failing"
}}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > "{out}/{mode}_{corner}_setup.rpt"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > "{out}/{mode}_{corner}_hold.rpt"
"""


def session(args, corner, mode, top_spef, tile_spef):
    sdc = args.sdc.get(mode, flat_sta.ROOT / f"constraints/navan_hash_{mode}.sdc")
    spefs = [None, None] if args.no_parasitics else [pathlib.Path(top_spef).resolve(), pathlib.Path(tile_spef).resolve()]
    script = flat_sta.load(corner, args.top.resolve(), args.tile.resolve(), *spefs, args.out, f"{mode}_{corner}")
    script += SCRIPT.format(sdc=pathlib.Path(sdc).resolve(), out=args.out, mode=mode, corner=corner)
    text = flat_sta.run(script, args.out / f"{mode}_{corner}.log", max(1, args.threads // 2))
    found = dict((side, (float(slack), float(total), int(count)))
                 for side, slack, total, count in re.findall(r"^SLACK (max|min) (\S+) (\S+) (\d+)$", text, re.M))
    if set(found) != {"max", "min"}:
        raise flat_sta.SessionError(f"no slack in {args.out / f'{mode}_{corner}.log'}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=pathlib.Path, help="top-level netlist")
    parser.add_argument("--tile", required=True, type=pathlib.Path, help="hash_tile netlist")
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=SPEF of the top, slow and fast")
    parser.add_argument("--tile-spef", action="append", default=[], help="CORNER=SPEF of the tile, slow and fast")
    parser.add_argument("--no-parasitics", action="store_true", help="ideal wires, for small test netlists")
    parser.add_argument("--mode", action="append", default=[], help="MODE=SDC in place of constraints/navan_hash_MODE.sdc")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    top_spef = dict(entry.split("=", 1) for entry in args.top_spef)
    tile_spef = dict(entry.split("=", 1) for entry in args.tile_spef)
    args.sdc = dict(entry.split("=", 1) for entry in args.mode)
    modes = list(args.sdc) if args.sdc else list(MODES)
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    for corner in flat_sta.CORNERS:
        if not args.no_parasitics and (corner not in top_spef or corner not in tile_spef):
            print(f"FLAT_TIMING FAIL: no {corner} parasitics")
            return 1

    # A session holds one corner and one mode. The port budget procedures
    # that the SDC sources from /opt/signoff/sdc.tcl keep a record of the
    # input delays, which a second mode in the same session would trip over.
    runs = [(corner, mode) for mode in modes for corner in flat_sta.CORNERS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads // 2)) as pool:
        futures = {pool.submit(session, args, corner, mode, top_spef.get(corner), tile_spef.get(corner)): (corner, mode)
                   for corner, mode in runs}
        for future in concurrent.futures.as_completed(futures):
            corner, mode = futures[future]
            try:
                results[(corner, mode)] = future.result()
            except flat_sta.SessionError as error:
                print(f"FLAT_TIMING FAIL: {mode} {corner}: {error}")
                return 1

    misses = []
    worst = {}
    for corner, mode in runs:
        for side, name in (("max", "setup"), ("min", "hold")):
            slack, total, count = results[(corner, mode)][side]
            if not math.isfinite(slack) or abs(slack) > 1e6:
                print(f"  miss: {mode} {corner} {name}: no constrained path")
                misses.append(f"{mode} {corner} {name}")
                continue
            print(f"  {mode} {corner} {name}: worst {slack:.3f} ns, total {total:.3f} ns, {count} failing endpoints")
            if slack < 0:
                misses.append(f"{mode} {corner} {name} {slack:.3f} ns")
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, mode, corner)

    summary = ", ".join(f"worst {name} {value[0]:.3f} ns ({value[1]} {value[2]})" for name, value in sorted(worst.items()))
    if misses:
        if args.no_parasitics:
            summary += ", ideal wires"
        print(f"FLAT_TIMING FAIL: {len(misses)} of {2 * len(runs)} checks negative or missing; {summary}")
        return 1
    if args.no_parasitics:
        summary += ", ideal wires"
    print(f"FLAT_TIMING PASS: {len(modes)} modes at slow and fast, {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FLAT_TIMING FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
