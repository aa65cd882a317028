#!/usr/bin/env python3
"""Flat clock insertion and skew"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

# the specification's limits, in ps
BLOCK_INSERTION = 595.0
BLOCK_SKEW = 100.0
SLICE_INSERTION = 350.0
SLICE_SKEW = 80.0

# signoff's clock slew limit at a clock pin, which the trees are built to
# meet at every corner, at their own buffers too
CLOCK_SLEW = 60.0


def measure(level, database, corners, out_dir, threads, timeout):
    """Run the arrival script on one level. Returns the arrivals file, or None after a failure."""
    arrivals = out_dir / f"{level}_arrivals.txt"
    log = out_dir / f"{level}.log"
    arrivals.unlink(missing_ok=True)
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=str(Path(database).parent), THREADS=str(threads),
                       DATABASE=database, CORNERS=" ".join(corners), ARRIVALS=str(arrivals))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/check_clock_tree.tcl"]
    print(f"check_clock_tree: measuring {level} on {database}, log in {log}", flush=True)
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"check_clock_tree: FAIL, {level} timed out after {timeout} s")
        return None
    except OSError as error:
        print(f"check_clock_tree: FAIL, cannot run openroad: {error}")
        return None
    for line in log.read_text().splitlines():
        if line.startswith("check_clock_tree:") or line.startswith("Error"):
            print(line)
    if status != 0 or not arrivals.exists():
        print(f"check_clock_tree: FAIL, {level} gave no arrivals (status {status})")
        return None
    return arrivals


def read_arrivals(path):
    """{corner: {"port": ps, "sink": {pin: ps}, "slice": {pin: ps}, "slew": {(clock, kind): {pin: ps}}}}"""
    result = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            print(f"check_clock_tree: {line[1:].strip()}")
            continue
        fields = line.split()
        corner, kind = fields[0], fields[1]
        entry = result.setdefault(corner, {"port": None, "sink": {}, "slice": {}, "slew": {}})
        if kind == "slew":
            clock, pin_kind, name, value = fields[2:]
            entry["slew"].setdefault((clock, pin_kind), {})[name] = float(value)
            continue
        name, value = fields[2:]
        if kind == "port":
            entry["port"] = float(value)
        else:
            entry[kind][name] = float(value)
    return result


def spread(values):
    """(latest name, latest, earliest name, earliest) of a {name: ps} dict"""
    latest = max(values, key=values.get)
    earliest = min(values, key=values.get)
    return latest, values[latest], earliest, values[earliest]


def judge(label, insertion, skew, insertion_limit, skew_limit, where):
    ok = insertion <= insertion_limit and skew <= skew_limit
    print(f"check_clock_tree: {label}: insertion {insertion:.1f} ps (at most {insertion_limit:g}), "
          f"skew {skew:.1f} ps (at most {skew_limit:g}) {'within' if ok else 'OVER'}; {where}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-db", default="build/dpi_slice/6_final.odb")
    parser.add_argument("--top-db", default="build/lobelia_dpi/6_final.odb")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--out-dir", default="build/checks/clock")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    corners = arguments.corners.split()
    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Both levels are measured even when one fails, so that every fault shows.
    files = {level: measure(level, database, corners, out_dir, arguments.threads, arguments.timeout)
             for level, database in (("dpi_slice", arguments.slice_db), ("lobelia_dpi", arguments.top_db))}
    slice_arrivals = read_arrivals(files["dpi_slice"]) if files["dpi_slice"] else None
    top_arrivals = read_arrivals(files["lobelia_dpi"]) if files["lobelia_dpi"] else None

    failed = not slice_arrivals or not top_arrivals

    # clock slew of each level, judged at the clock pins
    for level, arrivals in (("dpi_slice", slice_arrivals), ("lobelia_dpi", top_arrivals)):
        if not arrivals:
            continue
        for corner in corners:
            slews = arrivals.get(corner, {}).get("slew", {})
            if not any(kind == "sink" for _, kind in slews):
                print(f"check_clock_tree: FAIL, no clock slew read in {level} at {corner}")
                failed = True
                continue
            for (clock, kind), values in sorted(slews.items()):
                worst = max(values, key=values.get)
                ok = values[worst] <= CLOCK_SLEW
                failed |= not ok
                where = "at clock pins" if kind == "sink" else "in the tree"
                print(f"check_clock_tree: {corner} {level} {clock} slew {where}: {values[worst]:.1f} ps "
                      f"(at most {CLOCK_SLEW:g}) {'within' if ok else 'OVER'} at {worst}, {len(values)} pins")

    for corner in corners:
        # inside a slice, from its clock pin
        inside = None
        if slice_arrivals:
            level = slice_arrivals.get(corner)
            if not level or not level["sink"]:
                print(f"check_clock_tree: FAIL, no slice arrivals at {corner}")
                failed = True
                continue
            inside = {name: value - level["port"] for name, value in level["sink"].items()}
            late_name, late, early_name, early = spread(inside)
            failed |= not judge(f"{corner} slice", late, late - early, SLICE_INSERTION, SLICE_SKEW,
                                f"{len(inside)} sinks, latest {late_name}, earliest {early_name}")
        if not top_arrivals:
            continue

        # Block-wide, from the top's clock port. Every slice copy adds its
        # own insertion to the top's arrival at its clock pin.
        level = top_arrivals.get(corner)
        if not level or not level["slice"]:
            print(f"check_clock_tree: FAIL, no slice clock pins among the top's sinks at {corner}")
            failed = True
            continue
        pins = {name: value - level["port"] for name, value in level["slice"].items()}
        own = {name: value - level["port"] for name, value in level["sink"].items()}
        pin_late_name, pin_late, pin_early_name, pin_early = spread(pins)
        print(f"check_clock_tree: {corner} slice clock pins: {pin_early:.1f} to {pin_late:.1f} ps "
              f"({pin_early_name} to {pin_late_name})")
        if own:
            own_late_name, own_late, own_early_name, own_early = spread(own)
            print(f"check_clock_tree: {corner} top registers: {own_early:.1f} to {own_late:.1f} ps "
                  f"({own_early_name} to {own_late_name})")
        if inside is None:
            continue
        flat = dict(own)
        flat[f"{pin_late_name}>{late_name}"] = pin_late + late
        flat[f"{pin_early_name}>{early_name}"] = pin_early + early
        flat_late_name, flat_late, flat_early_name, flat_early = spread(flat)
        count = len(own) + len(pins) * len(inside)
        failed |= not judge(f"{corner} block", flat_late, flat_late - flat_early, BLOCK_INSERTION, BLOCK_SKEW,
                            f"{count} flat sinks, latest {flat_late_name}, earliest {flat_early_name}")

    if failed:
        print("check_clock_tree: FAIL, insertion, skew or clock slew not met or not measured")
        sys.exit(1)
    print("check_clock_tree: PASS")


if __name__ == "__main__":
    main()
