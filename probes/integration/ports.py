import re
import sys
from pathlib import Path

GROUPS = ("noc_in", "other_in", "noc_out", "fault_out", "other_out")
LINE = re.compile(r"^ports: (\w+) (max|min) (-?\d+\.\d) ps (\S+) -> (\S+)$")
MODEL = re.compile(r"^handoff: model (\w+) input setup WNS (\S+) ps \((\S+)\), input hold WNS (\S+) ps \((\S+)\),"
                   r" output setup WNS (\S+) ps \((\S+)\), output hold WNS (\S+) ps \((\S+)\)$")


class Missing(Exception):
    pass


def groups(path):
    found = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            raise Missing(f"{path}: {line}")
        match = LINE.match(line)
        if match:
            label, delay, slack, start, end = match.groups()
            if (label, delay) in found:
                raise Missing(f"{path}: {label} {delay} appears twice")
            port = start if label.endswith("_in") else end
            found[label, delay] = (float(slack), port)
    for label in GROUPS:
        for delay in ("max", "min"):
            if (label, delay) not in found:
                raise Missing(f"{path}: no slack for {label} {delay}")
    return found


def worst(found, side, delay):
    return min((found[label, delay] for label in GROUPS if label.endswith(side)), key=lambda entry: entry[0])


def summary(found):
    return [worst(found, side, delay) for side in ("_in", "_out") for delay in ("max", "min")]


def text(entries):
    names = ("input setup", "input hold", "output setup", "output hold")
    return ", ".join(f"{name} {slack:.1f} ps ({port})" for name, (slack, port) in zip(names, entries))


def main():
    if len(sys.argv) < 3:
        print("usage: ports.py LOAD_LOG VIEW:CORNER:OUTPUT...", file=sys.stderr)
        return 2
    try:
        logged = {}
        for line in Path(sys.argv[1]).read_text().splitlines():
            match = MODEL.match(line)
            if match:
                values = match.groups()
                logged[values[0]] = [(float(values[i]), values[i + 1]) for i in (1, 3, 5, 7)]
        for argument in sys.argv[2:]:
            view, corner, path = argument.split(":", 2)
            found = groups(path)
            entries = summary(found)
            print(f"ports: {view} {corner} {text(entries)}")
            for label in GROUPS:
                (setup, setup_port), (hold, hold_port) = found[label, "max"], found[label, "min"]
                print(f"ports: {view} {corner} {label} setup {setup:.1f} ps ({setup_port}), hold {hold:.1f} ps ({hold_port})")
            if view == "model":
                if corner not in logged:
                    raise Missing(f"{sys.argv[1]} has no model {corner} line")
                if [slack for slack, _ in entries] != [slack for slack, _ in logged[corner]]:
                    raise Missing(f"model {corner}: the groups give {text(entries)},"
                                  f" the hand-off logged {text(logged[corner])}")
    except (Missing, OSError, ValueError) as error:
        print(f"FAIL: figures: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
