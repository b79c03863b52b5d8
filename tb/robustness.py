#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

GOAL = 1000

RUNS = {
    "workload": "sym_words_per_kcycle",
    "oversubscribed": "oversubscribed_other_words_per_kcycle",
}

# runs whose figure is recorded at the sign-off start only, with no goal
FIGURE_ONLY = {
    "unleaved": "unleaved_words_per_kcycle",
}


def start_arguments(start):
    if start == "signoff":
        return ["+verilator+seed+1"]
    return ["+verilator+rand+reset+2", f"+verilator+seed+{int(start)}"]


def judge(log, status, figure_name):
    lines = log.splitlines()
    own = [line for line in lines if not line.startswith("- ") and not line.startswith("OBS ")]
    passed = (status == 0 and own and own[-1] == "BENCH PASS"
              and not re.search(r"BENCH FAIL|%Error|Assertion failed", log))
    figure = None
    for line in lines:
        match = re.match(rf"FIGURE {figure_name} (-?\d+)$", line)
        if match:
            figure = int(match.group(1))
    idle = 0
    notes = 0
    for line in lines:
        note = re.match(r"NOTE lane \d: (\d+) idle words in periods", line)
        if note:
            notes += 1
            idle += int(note.group(1))
        error = re.match(r"ERROR .*lane \d: (\d+) idle words while", line)
        if error:
            idle += int(error.group(1))
    if figure is None or (figure_name == "sym_words_per_kcycle" and notes != 4):
        passed = False
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    return passed, figure, idle, first_error


def run_one(binary, work, run, start):
    figure_name = RUNS.get(run) or FIGURE_ONLY[run]
    command = [binary, f"+test={run}", "+period_ns=9.435"] + start_arguments(start)
    log_path = work / f"{run}.{start}.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        log, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        log, status = "time-out after 600 s", -1
    log_path.write_text(log)
    return (run, start) + judge(log, status, figure_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--starts", required=True, action="append",
                        help="a file of start states; give it once per list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    lists = []
    starts = []
    for name in options.starts:
        listed = pathlib.Path(name).read_text().split()
        if not listed:
            sys.exit(f"no start states listed in {name}")
        for start in listed:
            if start != "signoff" and not start.isdigit():
                sys.exit(f"{name}: start '{start}' is neither signoff nor a seed")
            if start in starts:
                sys.exit(f"{name}: start {start} is listed twice")
        lists.append((name, listed))
        starts += listed
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    jobs = [(run, start) for run in RUNS for start in starts]
    jobs += [(run, "signoff") for run in FIGURE_ONLY]
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda job: run_one(options.binary, work, *job), jobs))

    rows = []
    summary = []
    verdicts = []
    for run in RUNS:
        mine = {r[1]: r for r in results if r[0] == run}
        for name, listed in lists:
            failed = []
            short = []
            for start in listed:
                _, _, passed, figure, idle, error = mine[start]
                start_text = "sign-off" if start == "signoff" else f"seed {start}"
                goal = "" if run != "workload" else ("met" if figure is not None and figure >= GOAL else "missed")
                if not passed:
                    failed.append(start)
                if goal == "missed":
                    short.append(start)
                verdicts.append(passed and goal != "missed")
                rows.append((run, start_text, "none" if figure is None else str(figure), str(idle),
                             "pass" if passed else "FAIL", goal or "-"))
            line = (f"``{run}`` over the {len(listed)} starts of {name}: the bench passes at "
                    f"{len(listed) - len(failed)}")
            if failed:
                line += f" (fails at {', '.join(failed)})"
            if run == "workload":
                line += f", and the figure reaches {GOAL} at {len(listed) - len(short)}"
                if short:
                    line += f" (not at {', '.join(short)})"
            summary.append(line)
    for run in FIGURE_ONLY:
        _, _, passed, figure, idle, error = next(r for r in results if r[0] == run)
        verdicts.append(passed)
        rows.append((run, "sign-off", "none" if figure is None else str(figure), str(idle),
                     "pass" if passed else "FAIL", "-"))
        summary.append(f"``{run}`` at the sign-off start: figure "
                       f"{'none' if figure is None else figure}, bench {'passes' if passed else 'fails'}")

    titles = ("Run", "Start", "Figure", "Idle words", "Bench", "Goal")
    widths = [max(len(row[i]) for row in rows + [titles]) for i in range(len(titles))]
    rule = " ".join("=" * width for width in widths)
    text = [options.title, "=" * len(options.title), "",
            ".. generated by tb/robustness.py (make robustness); edit the script, not this file", "",
            "Each run is started from the sign-off command's start (``+verilator+seed+1``) and from",
            "the random starts (``+verilator+rand+reset+2 +verilator+seed+N``) listed in",
            f"{' and '.join(name for name, _ in lists)}. The figure of ``workload`` is",
            "``sym_words_per_kcycle`` (goal 1000), that of ``oversubscribed`` is",
            "``oversubscribed_other_words_per_kcycle``, and ``unleaved``, run from the sign-off",
            "start only, gives ``unleaved_words_per_kcycle`` (no goal: review case D3). Idle",
            "words are those that the run's own checks count (all lanes in periods 6 to 19 for",
            "``workload`` and ``unleaved``, lanes 1 to 3 for ``oversubscribed``). Bench is the",
            "run's own verdict, and Goal tells whether the workload figure reaches 1000.", ""]
    text += [f"- {line}" for line in summary] + [""]
    text.append(rule)
    text.append(" ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    text.append(rule)
    for row in rows:
        text.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    pathlib.Path(options.out).write_text("\n".join(text) + "\n")
    print("\n".join(summary))
    sys.exit(0 if all(verdicts) else 1)


if __name__ == "__main__":
    main()
