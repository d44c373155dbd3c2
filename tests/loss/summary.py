"""One line for a run of the loss bench, and its verdict as the exit status."""

import re
import sys


def main():
    log_name, name, status, seconds = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    try:
        lines = open(log_name, errors="replace").read().splitlines()
    except OSError:
        lines = []

    # an assertion belongs to the trial that reports next
    trials = []
    errors = []
    pending = []
    closing = None
    for line in lines:
        if "%Error" in line and "Verilog $stop" not in line:
            errors.append(line)
            pending.append(line)
        elif line.startswith("trial "):
            if pending and line.rstrip().endswith("PASS"):
                line = re.sub(r"PASS$", f"FAIL assertion: {pending[0].strip()}", line.rstrip())
            trials.append(line)
            pending = []
        elif line.startswith("LOSS "):
            closing = line

    failures = [line for line in trials if ": FAIL" in line]
    bench_fail = [line for line in lines if line.startswith("BENCH FAIL")]
    latency = re.search(r"clean run: (L \d+)", "\n".join(lines))
    figures = f"{len(trials)} trials, {len(failures)} failed, {len(errors)} assertion messages, " \
              f"{latency.group(1) if latency else 'L unknown'}, {seconds} s"

    problems = []
    if status == 124:
        problems.append("simulator time-out")
    elif status != 0:
        problems.append(f"simulator exit status {status}")
    if closing is None:
        problems.append("no closing line")
    problems += bench_fail[:1]
    if errors and not failures:
        problems.append(f"assertion: {errors[0].strip()}")
    if failures:
        problems.append(failures[0])

    if problems:
        print(f"{name}: FAIL {figures}; {'; '.join(problems)}")
        return 1
    print(f"{name}: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
