#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

EVENT = re.compile(r"(\d+) ([a-z_]+#\d+) (\S+) in=(\d+) out=(\d+\.\d+) (.+)")
STEP = re.compile(r"([dpi]\d+):([a-z_0-9]+)\+(\d+)")
HEADER = re.compile(r"run (\S+) seed (\d+)")
TRAILER = re.compile(r"end (\d+) events")


class LogError(Exception):
    pass


def read_log(path):
    if not path.is_file():
        raise LogError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise LogError(f"{path}: empty")
    if not HEADER.fullmatch(lines[0]):
        raise LogError(f"{path}:1: no run line: {lines[0]!r}")
    trailer = TRAILER.fullmatch(lines[-1])
    if len(lines) < 2 or not trailer:
        raise LogError(f"{path}: no end line, the run did not finish")

    events = {}
    for number, line in enumerate(lines[1:-1], start=2):
        match = EVENT.fullmatch(line)
        if not match:
            raise LogError(f"{path}:{number}: unparsed line: {line!r}")
        cycle, key, value, inputs, output, tail = match.groups()
        if key in events:
            raise LogError(f"{path}:{number}: {key} twice")
        steps = []
        if tail != "idle":
            for token in tail.split(" "):
                step = STEP.fullmatch(token)
                if not step:
                    raise LogError(f"{path}:{number}: unparsed step {token!r}")
                steps.append((step.group(1), step.group(2), int(step.group(3))))
        events[key] = {
            "cycle": int(cycle),
            "value": value,
            "in": int(inputs),
            "out": output,
            "steps": steps,
        }
    if int(trailer.group(1)) != len(events):
        raise LogError(f"{path}: end line counts {trailer.group(1)} events, the log holds {len(events)}")
    if not events:
        raise LogError(f"{path}: no event")
    return lines[0], events


def steps_text(steps):
    return " ".join(f"{label}:{step}" for label, step, _ in steps) or "idle"


def ages_text(steps):
    return ",".join(str(age) for _, _, age in steps) or "-"


def compare(name, before_dir, after_dir):
    header_before, before = read_log(before_dir / name)
    header_after, after = read_log(after_dir / name)
    failures = []
    notes = []
    if header_before != header_after:
        failures.append(f"run line {header_before!r} against {header_after!r}")
    for key in before:
        if key not in after:
            failures.append(f"{key} at cycle {before[key]['cycle']} is missing")
    for key in after:
        if key not in before:
            failures.append(f"{key} at cycle {after[key]['cycle']} is new")

    for key in (key for key in before if key in after):
        old = before[key]
        new = after[key]
        if old["value"] != new["value"]:
            failures.append(f"{key} value {old['value']} against {new['value']}")
        if [step[:2] for step in old["steps"]] != [step[:2] for step in new["steps"]]:
            failures.append(f"{key} at cycle {old['cycle']}: {steps_text(old['steps'])}\n"
                            f"    against cycle {new['cycle']}: {steps_text(new['steps'])}")
        elif old["cycle"] != new["cycle"] or old["steps"] != new["steps"]:
            notes.append(f"{key} same steps, at cycle {old['cycle']} against {new['cycle']}, "
                         f"{ages_text(old['steps'])} against {ages_text(new['steps'])} cycles into them")
    return len(before), failures, notes


def main():
    parser = argparse.ArgumentParser(description="compare the steps of two event log folders")
    parser.add_argument("before", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path)
    parser.add_argument("logs", nargs="+", help="log names, such as power-1")
    arguments = parser.parse_args()

    failed = False
    total = 0
    for log in arguments.logs:
        name = f"{log}.events"
        try:
            count, failures, notes = compare(name, arguments.before, arguments.after)
        except LogError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        total += count
        for note in notes:
            print(f"note {name}: {note}")
        for failure in failures:
            print(f"FAIL {name}: {failure}")
        if failures:
            failed = True
        else:
            print(f"same {name}: {count} events in the same steps")

    if failed:
        print(f"EVENTS FAIL: {arguments.before} and {arguments.after} differ or cannot be read")
        return 1
    print(f"EVENTS PASS: {total} events in {len(arguments.logs)} logs land in the same steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
