"""Each gating assertion fails once on a mutated copy of the RTL.

A line of a *_negative.txt file reads: file|text|replacement|plusargs|expected log text, where
a "|" inside a field is written "\\|". The text must occur exactly once in the file. The run must
fail and print the expected text.
"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")


def mutations(paths):
    for path in paths:
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.replace("\\|", "|") for field in re.split(r"(?<!\\)\|", line)]
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected five fields, found {len(fields)}")
            yield f"{pathlib.Path(path).stem}_{number}", fields


def run(root, build, checks, timeout, name, fields):
    source, text, replacement, plusargs, expected = fields
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    design = json.loads((root / "design.json").read_text())
    files = []
    for file in design["files"]:
        copy = folder / "rtl" / pathlib.Path(file).name
        shutil.copy(root / file, copy)
        files.append(str(copy))
    target = folder / "rtl" / pathlib.Path(source).name
    content = target.read_text()
    if content.count(text) != 1:
        return f"FAIL {name}: the text occurs {content.count(text)} times in {source}"
    target.write_text(content.replace(text, replacement))
    build_command = ["make", "--no-print-directory", "-C", str(root / "tb"), "build", f"ROOT={root}",
                     f"BUILD={folder / 'tb'}", f"RTL={' '.join(files + checks)}"]
    result = subprocess.run(build_command, capture_output=True, text=True)
    if result.returncode != 0:
        return f"FAIL {name}: the mutated copy did not build"
    period = design["clocks"][0]["period_ns"]
    command = [str(folder / "tb" / "obj" / "nopal_fde_tb"), *plusargs.split(), f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout,
                                stdin=subprocess.DEVNULL)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log = "time-out\n"
    (folder / "run.log").write_text(log)
    lines = [line for line in log.splitlines() if not line.startswith(("- ", "GATE ", "ENABLE "))]
    failed = not lines or lines[-1] != "BENCH PASS" or FAILURE.search(log)
    if failed and expected in log:
        return f"PASS {name}: {source} mutated, {plusargs} failed with '{expected}'"
    if failed:
        return f"FAIL {name}: {plusargs} failed, but without '{expected}'"
    return f"FAIL {name}: {plusargs} passed on the mutated copy"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("negatives", nargs="+")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.root)
    build = pathlib.Path(arguments.build)
    checks = arguments.checks.split()
    todo = list(mutations(arguments.negatives))
    if not todo:
        sys.exit("no mutation listed")
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda item: run(root, build, checks, arguments.timeout, *item), todo))
    for line in results:
        print(line)
    failed = sum(line.startswith("FAIL") for line in results)
    print(f"{len(results) - failed} of {len(results)} mutations caught by their assertion")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
