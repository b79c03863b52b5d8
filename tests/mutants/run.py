#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
NAME = re.compile(r"[a-z][a-z0-9_]*$")
OPTIMIZE = "OPT_FAST=-O0 OPT_SLOW=-O0"
SIMULATOR = "verilator"
BENCH_VARIABLES = ("BENCH_TOP", "BENCH_FILES", "BENCH_STARTS", "BENCH_PERIOD", "BENCH_MODELS",
                   "BENCH_RTL", "VERILATOR_BENCH_FLAGS")

# exit status
CAUGHT, SURVIVED, NOT_RUN = 0, 1, 2


class NotRunnable(Exception):
    pass


class Mutant:
    def __init__(self, name, file, original, replacement, description):
        self.name = name
        self.file = file
        self.original = original
        self.replacement = replacement
        self.description = description
        self.line = None
        self.failures = []
        self.problem = None
        self.judged = False
        self.found = []


class Run:
    def __init__(self, label, arguments, goal=None):
        self.label = label
        self.arguments = arguments
        self.goal = goal


# without the job server of a calling make
def plain_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def read_mutants(path, rtl):
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != 5:
            raise NotRunnable(f"{where}: {len(fields)} fields, not 5 separated by tabs")
        if any(not field.strip() for field in fields):
            raise NotRunnable(f"{where}: empty field")
        mutant = Mutant(*fields)
        if not NAME.match(mutant.name):
            raise NotRunnable(f"{where}: name '{mutant.name}' is not lower case letters, digits and _")
        if any(other.name == mutant.name for other in mutants):
            raise NotRunnable(f"{where}: mutant {mutant.name} is listed twice")
        if not re.match(r"rtl/[A-Za-z0-9_]+\.sv$", mutant.file):
            raise NotRunnable(f"{where}: file '{mutant.file}' is not a source of rtl/")
        if mutant.original == mutant.replacement:
            raise NotRunnable(f"{where}: the replacement equals the original")
        source = rtl.parent / mutant.file
        if not source.is_file():
            raise NotRunnable(f"{where}: {mutant.file} not found")
        text = source.read_text()
        count = text.count(mutant.original)
        if count != 1:
            raise NotRunnable(f"{where}: original text found {count} times in {mutant.file}, not once")
        mutant.line = text[:text.index(mutant.original)].count("\n") + 1
        mutants.append(mutant)
    if not mutants:
        raise NotRunnable(f"{path}: no mutants listed")
    return mutants


# the bench's files, flags and fixed starts, as make reads them
def bench_settings(tb, build_threads):
    printer = "mutant-variables: ; $(foreach name," + " ".join(BENCH_VARIABLES) + ",$(info $(name)=$($(name))))"
    command = ["make", "-s", "--no-print-directory", "-f", str(tb / "bench.mk"),
               f"BENCH_THREADS={build_threads}", "--eval", printer, "mutant-variables"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=plain_environment())
    if result.returncode != 0:
        raise NotRunnable(f"make could not read {tb / 'bench.mk'}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in BENCH_VARIABLES:
            settings[name] = value.strip()
    for name in BENCH_VARIABLES:
        if not settings.get(name):
            raise NotRunnable(f"{tb / 'bench.mk'} gives no {name}")
    return settings


def bench_path(path, tb):
    if path.startswith("tb/"):
        return tb / path[len("tb/"):]
    return pathlib.Path(path)


# the runs of the sign-off bench, then the fixed starts of make bench
def bench_runs(settings):
    design = json.loads((ROOT / "design.json").read_text())
    plusargs = design.get("bench", {}).get("plusargs")
    if not plusargs:
        raise NotRunnable("design.json lists no bench plusargs")
    runs = []
    for plusarg in plusargs:
        match = re.match(r"\+test=([a-z0-9_]+)$", plusarg)
        if not match:
            raise NotRunnable(f"design.json: bench plusarg '{plusarg}' is not +test=RUN")
        runs.append(Run(match.group(1), [plusarg]))

    for entry in settings["BENCH_STARTS"].split():
        run, colon, rest = entry.partition(":")
        if not colon or not rest or not re.match(r"[a-z0-9_]+$", run):
            raise NotRunnable(f"bench.mk: start '{entry}' is not run:arguments")
        goal = None
        if ":" in rest:
            rest, _, goal_text = rest.partition(":")
            match = re.match(r"([A-Za-z0-9_]+)=(-?\d+)$", goal_text)
            if not match:
                raise NotRunnable(f"bench.mk: start '{entry}' has a goal that is not FIGURE=LEAST")
            goal = (match.group(1), int(match.group(2)))
        arguments = rest.split(",")
        if not all(argument.startswith("+") for argument in arguments):
            raise NotRunnable(f"bench.mk: start '{entry}' has an argument that is not a plusarg")
        label = re.sub(r"[^a-z0-9]+", "_", f"{run}:{rest}".replace("+verilator+", ""))
        if any(other.label == label for other in runs):
            raise NotRunnable(f"bench.mk: start '{entry}' repeats the run {label}")
        runs.append(Run(label, [f"+test={run}"] + arguments, goal))
    return runs


# the verdict of make bench: None for a pass, else the reason
def judge(log, status, goal):
    lines = log.splitlines()
    own = [line for line in lines if not line.startswith("- ")]
    flagged = [line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
    reason = None
    if status != 0 or not own or own[-1] != "BENCH PASS" or flagged:
        errors = [line for line in lines if line.startswith("ERROR")]
        if errors:
            reason = errors[0]
        elif flagged:
            reason = flagged[0]
        elif status != 0:
            reason = f"exit status {status}"
        else:
            reason = f"last line '{own[-1] if own else ''}'"
    if goal:
        figures = re.findall(rf"^FIGURE {re.escape(goal[0])} (-?\d+)$", log, re.MULTILINE)
        if not figures:
            reason = reason or f"no FIGURE {goal[0]}"
        elif int(figures[-1]) < goal[1]:
            reason = reason or f"FIGURE {goal[0]} {figures[-1]}, below {goal[1]}"
    return reason


class Check:
    def __init__(self, options, settings, runs):
        self.options = options
        self.settings = settings
        self.runs = runs
        self.work = pathlib.Path(options.work).resolve()
        self.tb = pathlib.Path(options.tb).resolve()
        self.abort = threading.Event()
        self.lock = threading.Lock()
        self.processes = set()
        self.admission = None
        self.admission_runner = None
        if options.check:
            sys.path.insert(0, str(ROOT / "tests" / "admission"))
            import admission
            self.admission_runner = admission.Admission(self)

    def say(self, text):
        with self.lock:
            print(text, flush=True)

    # each command gets a process group of its own, so that a time-out or an
    # abort also ends the compiler processes below verilator
    def execute(self, command, log_path, cwd, timeout):
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                       env=plain_environment(), start_new_session=True)
            with self.lock:
                self.processes.add(process)
            try:
                status = process.wait(timeout=timeout)
                timed_out = False
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                status = process.wait()
                timed_out = True
            finally:
                with self.lock:
                    self.processes.discard(process)
        return status, timed_out

    def stop_all(self):
        self.abort.set()
        with self.lock:
            for process in self.processes:
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass

    def build(self, mutant, folder):
        shutil.copytree(self.work / "rtl", folder / "rtl")
        if mutant:
            source = folder / mutant.file
            text = source.read_text()
            if text.count(mutant.original) != 1:
                raise NotRunnable(f"original text not found once in the copy of {mutant.file}")
            source.write_text(text.replace(mutant.original, mutant.replacement))
        return self.compile(shlex.split(self.settings["VERILATOR_BENCH_FLAGS"]), self.bench_sources(folder),
                            folder, self.settings["BENCH_TOP"])

    # the bench's models, the RTL copy under folder/rtl and the bench files
    def bench_sources(self, folder):
        sources = []
        for path in self.settings["BENCH_RTL"].split():
            if not path.startswith("rtl/"):
                raise NotRunnable(f"RTL file {path} is outside rtl/")
            sources.append(folder / path)
        models = [pathlib.Path(path) for path in self.settings["BENCH_MODELS"].split()]
        files = [bench_path(path, self.tb) for path in self.settings["BENCH_FILES"].split()]
        return models + sources + files

    # the simulator's build of the files into folder/obj, as make bench builds
    # it but at -O0; None when the check was stopped
    def compile(self, flags, paths, folder, top):
        for path in paths:
            if not path.is_file():
                raise NotRunnable(f"{path} not found")
        folder.mkdir(parents=True, exist_ok=True)
        command = ([SIMULATOR] + flags + ["-MAKEFLAGS", OPTIMIZE, "--Mdir", str(folder / "obj")]
                   + [str(path) for path in paths])
        status, timed_out = self.execute(command, folder / "verilate.log", folder, self.options.build_timeout)
        binary = folder / "obj" / f"V{top}"
        if self.abort.is_set():
            return None
        if timed_out:
            raise NotRunnable(f"build still going after {self.options.build_timeout} s")
        if status != 0 or not binary.is_file():
            raise NotRunnable(f"build failed with status {status}, see {folder / 'verilate.log'}")
        return binary

    def run_bench(self, binary, folder, run):
        command = [str(binary)] + run.arguments + [f"+period_ns={self.settings['BENCH_PERIOD']}"]
        log_path = folder / "logs" / f"{run.label}.log"
        start = time.monotonic()
        status, timed_out = self.execute(command, log_path, folder, self.options.timeout)
        seconds = time.monotonic() - start
        log = log_path.read_text(errors="replace")
        if timed_out:
            reason = f"time-out after {self.options.timeout} s"
        else:
            reason = judge(log, status, run.goal)
        figures = " ".join(re.findall(r"^FIGURE .*$", log, re.MULTILINE))
        return reason, seconds, figures

    # the runs of the bench with the admission models bound in, and the unit
    # benches of tests/admission/; a failing reference stops the others
    def admission_check(self, name, mutant, folder):
        try:
            results = self.admission_runner.evaluate(folder / "admission", folder / "rtl",
                                                     stop_on_failure=mutant is None)
        except (NotRunnable, OSError) as error:
            self.say(f"{name}: admission check not run, {error}")
            if mutant:
                mutant.problem = f"admission check: {error}"
                return None
            self.stop_all()
            raise NotRunnable(f"the admission check of the unchanged RTL could not be built, {error}")
        if results is None:
            return None
        for result in results:
            if result.reason and (result.found or not mutant):
                self.say(f"{name}: admission check {result.label} fails, {result.reason}")
        if not mutant and any(result.reason for result in results):
            self.stop_all()
        if not self.options.keep:
            for obj in (folder / "admission").glob("*/obj"):
                shutil.rmtree(obj, ignore_errors=True)
        return results

    # the reference and every mutant go through the same steps; a failing
    # reference stops the others, because their verdicts would mean nothing
    def evaluate(self, mutant):
        name = mutant.name if mutant else "reference"
        folder = self.work / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "logs").mkdir(parents=True)
        if self.abort.is_set():
            return None
        start = time.monotonic()
        try:
            binary = self.build(mutant, folder)
        except (NotRunnable, OSError) as error:
            self.say(f"{name}: not run, {error}")
            if mutant:
                mutant.problem = str(error)
                return None
            self.stop_all()
            raise NotRunnable(f"the unchanged RTL could not be built, {error}")
        if binary is None:
            return None
        self.say(f"{name}: built in {time.monotonic() - start:.0f} s")

        results = []
        for run in self.runs:
            if self.abort.is_set():
                return None
            reason, seconds, figures = self.run_bench(binary, folder, run)
            if self.abort.is_set():
                return None
            results.append((run.label, reason, seconds, figures))
            if reason:
                self.say(f"{name}: {run.label} fails in {seconds:.1f} s, {reason}")
                if not mutant:
                    self.stop_all()
                    return results
        checked = None
        if self.options.check:
            checked = self.admission_check(name, mutant, folder)
            if checked is None:
                return None
        if mutant:
            mutant.failures = [(label, reason) for label, reason, _, _ in results if reason]
            if checked is not None:
                mutant.found = [(result.label, result.found) for result in checked if result.found]
            mutant.judged = True
            caught = [f"{len(mutant.failures)} bench runs"] if mutant.failures else []
            caught += [f"{len(mutant.found)} admission check runs"] if mutant.found else []
            verdict = f"caught by {' and '.join(caught)}" if caught else "SURVIVED"
            self.say(f"{name}: {verdict}")
        else:
            self.say(f"reference: passed {len(results)} runs"
                     + (f" and {len(checked)} admission check runs" if checked is not None else ""))
            self.admission = checked
        if not self.options.keep:
            shutil.rmtree(folder / "obj", ignore_errors=True)
        return results


def relative(path):
    path = pathlib.Path(path).resolve()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT)] + list(arguments), capture_output=True)
    return result.stdout if result.returncode == 0 else None


# whether a folder holds exactly what HEAD holds under name/
def matches_head(folder, name):
    listed = git("ls-tree", "-r", "--name-only", "HEAD", name)
    if listed is None:
        return False
    present = {f"{name}/{path.relative_to(folder)}" for path in folder.rglob("*")
               if path.is_file() and "__pycache__" not in path.parts}
    if present != set(listed.decode().split()):
        return False
    return all((folder.parent / path).read_bytes() == git("show", f"HEAD:{path}") for path in present)


def origin(folder, name, what):
    head = git("rev-parse", "--short", "HEAD")
    if head is None:
        return f"{what} in {relative(folder)}, outside a git work tree"
    head = head.decode().strip()
    if folder.name == name and matches_head(folder, name):
        return f"{what} of commit {head}"
    if folder == ROOT / name or name == "rtl":
        return f"{what} of the work tree, changed from commit {head}"
    return f"{what} in {relative(folder)}, which differs from commit {head}"


def table(titles, rows):
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines + [rule]


# the runs of the admission check: those of the bench, then the unit benches
def admission_runs(runs):
    sys.path.insert(0, str(ROOT / "tests" / "admission"))
    import admission
    return list(runs) + [Run(unit.label, []) for unit in admission.UNITS]


def caught_by(mutant):
    return bool(mutant.failures or mutant.found)


def run_list(labels, runs):
    passed = [run.label for run in runs if run.label not in labels]
    if not passed:
        return f"all {len(runs)} runs"
    if len(passed) < len(labels):
        return f"{len(labels)} of {len(runs)} runs, all but {', '.join(passed)}"
    return ", ".join(labels)


def report(options, source, bench, mutants, runs, reference, problem, minutes, admission=None):
    judged = [mutant for mutant in mutants if mutant.judged]
    caught = [mutant for mutant in judged if caught_by(mutant)]
    survivors = [mutant for mutant in judged if not caught_by(mutant)]
    text = [options.title, "=" * len(options.title), "",
            f".. generated by tests/mutants/run.py from {relative(options.list)}; edit the list or the script,",
            "   not this file", "",
            f"Each mutant is one edit of a copy of the {source}. The copies are built",
            "as make bench builds them, with the C++ compiled at -O0, against the",
            f"{bench}. Each goes through {len(runs)} runs, those of the sign-off bench and the",
            "fixed starts of make bench. A run fails under the verdict of make bench, or when it is",
            f"still going after {options.timeout} s. A mutant is caught when one of its runs fails.", ""]
    if options.check:
        text += ["Each also goes through the admission check of tests/admission/: the same runs with",
                 "reference models of the admission decision bound into sym_timer, sym_mapper and",
                 "dtu_framer, and the unit benches of those units. The admission check catches a mutant",
                 "when a model flags a value of the RTL that differs from its own in one of those runs.", ""]
    if problem:
        text += [f"The check could not run: {problem}.", ""]
    else:
        text += [f"{len(caught)} of {len(mutants)} mutants were caught and {len(survivors)} survived,"
                 f" in {minutes:.0f} minutes with {options.jobs} builds at once.", ""]

    rows = []
    for mutant in mutants:
        if mutant.problem:
            verdict, check, found, first = "NOT RUN", "-", "-", mutant.problem
        elif not mutant.judged:
            verdict, check, found, first = "NOT RUN", "-", "-", "stopped"
        elif not caught_by(mutant):
            verdict, check, found, first = "SURVIVED", "-", "-", "-"
        else:
            checks = (["bench"] if mutant.failures else []) + (["admission"] if mutant.found else [])
            check = ", ".join(checks)
            verdict = run_list([label for label, _ in mutant.failures], runs) if mutant.failures else "-"
            found = run_list([label for label, _ in mutant.found], admission_runs(runs)) if mutant.found else "-"
            first = mutant.failures[0][1] if mutant.failures else mutant.found[0][1]
        if options.check:
            rows.append((mutant.name, f"{mutant.file}:{mutant.line}", mutant.description, check, verdict, found,
                         first))
        else:
            rows.append((mutant.name, f"{mutant.file}:{mutant.line}", mutant.description, verdict, first))
    if rows and options.check:
        text += table(("Mutant", "Line", "Description", "Check", "Caught by bench runs", "Caught by admission runs",
                       "First failure"), rows) + [""]
    elif rows:
        text += table(("Mutant", "Line", "Description", "Caught by", "First failure"), rows) + [""]

    if reference:
        text += ["Reference runs", "-" * len("Reference runs"), ""]
        rows = [(label, " ".join(run.arguments), "pass" if reason is None else "FAIL", f"{seconds:.1f}",
                 figures or "-") for (label, reason, seconds, figures), run in zip(reference, runs)]
        text += table(("Run", "Arguments", "Verdict", "Seconds", "Figures"), rows) + [""]
    if admission:
        text += ["Reference admission check runs", "-" * len("Reference admission check runs"), ""]
        rows = [(result.label, "pass" if result.reason is None else "FAIL", f"{result.seconds:.1f}")
                for result in admission]
        text += table(("Run", "Verdict", "Seconds"), rows) + [""]
    pathlib.Path(options.out).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="mutant list, one tab-separated edit a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tb", default=str(ROOT / "tb"), help="testbench folder")
    parser.add_argument("--title", default="Mutants of the RTL")
    parser.add_argument("--jobs", type=int, default=4, help="builds at once")
    parser.add_argument("--build-threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--keep", action="store_true", help="keep the build folders")
    parser.add_argument("--check", action="store_true",
                        help="also put each mutant through the admission check of tests/admission/")
    options = parser.parse_args()

    start = time.monotonic()
    mutants, runs, reference, problem, source, bench = [], [], None, None, "RTL", "testbench"
    check = None
    try:
        if shutil.which(SIMULATOR) is None:
            raise NotRunnable(f"{SIMULATOR} not found")
        # every build copies one snapshot of rtl/, since the work tree can
        # change while the check runs
        work = pathlib.Path(options.work).resolve()
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        shutil.copytree(ROOT / "rtl", work / "rtl")
        source = origin(work / "rtl", "rtl", "RTL")
        mutants = read_mutants(pathlib.Path(options.list), work / "rtl")
        tb = pathlib.Path(options.tb)
        if not (tb / "bench.mk").is_file():
            raise NotRunnable(f"{tb / 'bench.mk'} not found")
        settings = bench_settings(tb.resolve(), options.build_threads)
        bench = origin(tb.resolve(), "tb", "testbench")
        runs = bench_runs(settings)
        print(f"{len(mutants)} mutants, {len(runs)} runs each, {options.jobs} builds at once", flush=True)

        check = Check(options, settings, runs)
        with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
            reference_job = pool.submit(check.evaluate, None)
            jobs = [pool.submit(check.evaluate, mutant) for mutant in mutants]
            try:
                for job in jobs:
                    job.result()
                reference = reference_job.result()
            except KeyboardInterrupt:
                check.stop_all()
                raise
        if reference is None or len(reference) != len(runs) or any(reason for _, reason, _, _ in reference):
            failed = next((f"{label}, {reason}" for label, reason, _, _ in reference or [] if reason), "stopped")
            problem = f"the unchanged RTL failed {failed}"
            for mutant in mutants:
                mutant.judged = False
        elif options.check and (check.admission is None
                                or any(result.reason for result in check.admission)):
            failed = next((f"{result.label}, {result.reason}" for result in check.admission or [] if result.reason),
                          "stopped")
            problem = f"the admission check of the unchanged RTL failed {failed}"
            for mutant in mutants:
                mutant.judged = False
        elif any(mutant.problem for mutant in mutants):
            problem = "a mutant could not be built"
    except NotRunnable as error:
        problem = str(error)
    except Exception as error:
        problem = f"{type(error).__name__}: {error}"

    minutes = (time.monotonic() - start) / 60
    report(options, source, bench, mutants, runs, reference, problem, minutes, check.admission if check else None)
    survivors = [mutant.name for mutant in mutants if mutant.judged and not caught_by(mutant)]
    if problem:
        print(f"MUTANTS NOT RUN: {problem}")
        sys.exit(NOT_RUN)
    if survivors:
        print(f"MUTANTS SURVIVED: {' '.join(survivors)}")
        sys.exit(SURVIVED)
    print(f"MUTANTS CAUGHT: {len(mutants)} of {len(mutants)}, table in {options.out}")
    sys.exit(CAUGHT)


if __name__ == "__main__":
    main()
