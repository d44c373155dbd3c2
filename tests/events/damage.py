#!/usr/bin/env python3
import pathlib
import re
import shutil
import sys


def event_lines(lines):
    return [index for index, line in enumerate(lines) if re.match(r"\d+ ", line)]


def moved_step(lines):
    # the last block of the first event that has one goes to another step
    for index in event_lines(lines):
        match = re.search(r"(\S+):([a-z_0-9]+)(\+\d+)$", lines[index])
        if match:
            other = "drain" if match.group(2) != "drain" else "pass2"
            lines[index] = lines[index][:match.start(2)] + other + match.group(3)
            return lines
    raise SystemExit("no event with a block in flight to move")


def lost_event(lines):
    index = event_lines(lines)[-1]
    del lines[index]
    count = int(lines[-1].split()[1]) - 1
    lines[-1] = f"end {count} events"
    return lines


def garbled(lines):
    index = event_lines(lines)[0]
    lines[index] = lines[index].replace(" in=", " in ", 1)
    return lines


def unfinished(lines):
    return lines[:-1]


def main():
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    victim = f"{sys.argv[3]}.events"
    names = sys.argv[4:]
    edits = {
        "step": moved_step,
        "lost_event": lost_event,
        "garbled": garbled,
        "unfinished": unfinished,
        "empty": lambda lines: [],
        "missing": None,
    }
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for fault, edit in edits.items():
        folder = target / fault
        folder.mkdir()
        for name in names:
            shutil.copy(source / f"{name}.events", folder)
        if edit is None:
            (folder / victim).unlink()
        else:
            lines = (folder / victim).read_text().splitlines()
            (folder / victim).write_text("".join(f"{line}\n" for line in edit(lines)))
    (target / "list").write_text("\n".join(edits) + "\n")


if __name__ == "__main__":
    main()
