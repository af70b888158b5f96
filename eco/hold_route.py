#!/usr/bin/env python3
"""Route a metal-only change with every other wire held"""

# The router moves neighbouring wires to make way for changed nets, which
# changes masks that a metal-only change must keep. hold_route.tcl turns
# every unchanged net into special shapes that the router must route round,
# routes the changed nets on the change's layers, and writes the result.
# Where violations on the changed nets are left, the held nets that they
# name are released and routed with them in another try, if their wiring
# lies within the change's layers; where a check of the spliced result finds
# a violation beside a held wire, the next try keeps the routed nets off that
# place. The changed and released nets' wiring
# alone is then spliced into the change's DEF, so every other net keeps its
# wiring exactly, and the result is checked with every wire whole.

import argparse
import os
import subprocess
import sys

TRIES = 6


def log(message):
    print(f"hold_route: {message}", flush=True)


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def def_nets(path):
    """Lines of each entry of the NETS section, by net name"""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                entries[current] = []
            if current is not None:
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
    return entries


def splice(change, routed, names, out):
    """The change's DEF with the routed entries of the named nets"""
    entries = def_nets(routed)
    spliced = 0
    skipping = False
    inside = False
    with open(change) as source, open(out, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            stripped = line.strip()
            if inside and stripped.startswith("- ") and stripped.split()[1] in names:
                name = stripped.split()[1]
                if name not in entries:
                    sys.exit(f"hold_route: {name} is missing from {routed}")
                target.writelines(entries[name])
                spliced += 1
                skipping = not stripped.endswith(";")
                continue
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            target.write(line)
    if spliced != len(names):
        sys.exit(f"hold_route: spliced {spliced} nets of {len(names)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="DEF of the change, changed nets unrouted")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--layers", required=True, help="routing layers of the change, such as M2-M4")
    parser.add_argument("--work", required=True, help="folder for each try's files")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--out", required=True, help="DEF to write")
    args = parser.parse_args()

    changed = read_names(args.nets)
    released = set()
    released_file = os.path.join(args.work, "hold_released.txt")
    avoid_file = os.path.join(args.work, "hold_avoid.txt")
    open(avoid_file, "w").close()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_route.tcl")

    def run(attempt, step, extra):
        """Run hold_route.tcl once and return its last report line"""
        environment = dict(os.environ, HOLD_DEF=args.change, HOLD_NETS=args.nets, HOLD_RELEASED=released_file,
                           HOLD_LAYERS=args.layers, HOLD_WORK=args.work, HOLD_ATTEMPT=str(attempt), HOLD_AVOID=avoid_file, **extra)
        log_path = os.path.join(args.work, f"hold_{step}_{attempt}.log")
        with open(log_path, "w") as handle:
            status = subprocess.run(args.router.split() + ["-log", log_path + ".router", script],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        lines = [line for line in open(log_path) if line.startswith("hold_route:")]
        for line in lines:
            print(line, end="", flush=True)
        if status or not lines:
            sys.exit(f"hold_route: {step} of try {attempt} ended with status {status}, see {log_path}")
        return lines[-1]

    for attempt in range(1, TRIES + 1):
        with open(released_file, "w") as handle:
            handle.write("".join(name + "\n" for name in sorted(released)))

        # Route with the other wires held as shapes
        result = run(attempt, "route", {})
        if not result.split(", ")[1].startswith("0 violations"):
            low = read_names(os.path.join(args.work, f"hold_low_{attempt}.txt"))
            more = (read_names(os.path.join(args.work, f"hold_named_{attempt}.txt")) & low) - changed - released
            if not more:
                sys.exit(f"hold_route: try {attempt} left violations on the routed nets, and no held net "
                         f"that they name lies within {args.layers}")
            log(f"try {attempt}: released for the next try: {' '.join(sorted(more))}")
            released |= more
            continue

        # Splice, then check with every wire whole, since the held shapes
        # don't show every end-of-line rule that their wires meet
        candidate = os.path.join(args.work, f"hold_spliced_{attempt}.def")
        splice(args.change, os.path.join(args.work, f"hold_routed_{attempt}.def"), changed | released, candidate)
        result = run(attempt, "check", {"HOLD_CHECK": candidate})
        if result.split(", ")[1].startswith("0 violations"):
            break
        more = read_names(os.path.join(args.work, f"hold_named_{attempt}.txt")) - changed - released
        with open(os.path.join(args.work, f"hold_avoid_{attempt}.txt")) as source, open(avoid_file, "a") as target:
            places = source.read()
            target.write(places)
        log(f"try {attempt}: {len(places.splitlines())} places avoided and "
            f"{' '.join(sorted(more)) or 'no nets'} released in the next try")
        released |= more
    else:
        sys.exit(f"hold_route: violations on the routed nets are left after {TRIES} tries")

    os.replace(candidate, args.out)
    routed = changed | released
    with open(os.path.join(args.work, "rerouted_nets.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(routed)))
    log(f"{len(changed)} changed and {len(released)} released nets spliced into {args.out}")


if __name__ == "__main__":
    main()
