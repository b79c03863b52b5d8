"""Admission check: the bench runs with the admission models bound into the RTL,
and the unit benches of tests/admission/, built by the simulator as make bench
builds the bench. Used by tests/admission/check.py and by
tests/mutants/run.py --check."""

import pathlib
import re
import shlex
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# the models and their binds, compiled into the bench beside tb/
CHECKER = HERE / "admission_check.sv"
BINDS = [HERE / "admission_bind_timer.sv", HERE / "admission_bind_mapper.sv", HERE / "admission_bind_framer.sv"]

# instances that report in a bench run: the timer, and a mapper and a framer
# in each of the four lines
BENCH_REPORTS = 9


class Unit:
    def __init__(self, label, top, rtl, files, reports):
        self.label = label
        self.top = top
        self.rtl = rtl
        self.files = files
        self.reports = reports


UNITS = [
    Unit("unit_sym_timer", "sym_timer_unit_tb", ["rtl/dtu_pkg.sv", "rtl/sym_timer.sv"],
         [CHECKER, HERE / "admission_bind_timer.sv", HERE / "sym_timer_unit_tb.sv"], 1),
    Unit("unit_sym_mapper", "sym_mapper_unit_tb", ["rtl/dtu_pkg.sv", "rtl/sym_mapper.sv"],
         [CHECKER, HERE / "admission_bind_mapper.sv", HERE / "sym_mapper_unit_tb.sv"], 1),
    Unit("unit_dtu_framer", "dtu_framer_unit_tb", ["rtl/dtu_pkg.sv", "rtl/dtu_framer.sv"],
         [CHECKER, HERE / "admission_bind_framer.sv", HERE / "dtu_framer_unit_tb.sv"], 1),
]

MISMATCH = re.compile(r"ADMISSION MISMATCH (\S+) (\S+ .*)$")
COVER = re.compile(r"^ADMISSION COVER (\S+) (.*)$")


def unit_flags(flags, top):
    """The bench's flags with another top module."""
    words = shlex.split(flags)
    if "--top-module" not in words:
        raise ValueError("the bench flags name no --top-module")
    index = words.index("--top-module")
    words[index + 1] = top
    return words


def own_lines(log):
    return [line for line in log.splitlines() if not line.startswith("- ") and not line.startswith("ADMISSION ")]


def mismatch(log):
    """The first difference the models flagged, or None."""
    for line in log.splitlines():
        match = MISMATCH.search(line)
        if match:
            instance = match.group(1).replace(".u_admission_check", "")
            return f"{instance} {match.group(2)}"
        if line.startswith("ADMISSION CHECK FAIL"):
            return line
    return None


def verdict(log, status, reports, last):
    """None for a pass, else the reason: a difference flagged by a model, the
    run's own verdict (last own line must be `last`), or models that did not
    report, so that a check that did not run fails."""
    found = mismatch(log)
    if found:
        return found
    own = own_lines(log)
    flagged = [line for line in own if re.search(r"BENCH FAIL|UNIT FAIL|%Error|Assertion failed", line)]
    if status != 0 or flagged or not own or own[-1] != last:
        return flagged[0] if flagged else (f"exit status {status}" if status else f"last line '{own[-1] if own else ''}'")
    passed = [line for line in log.splitlines() if line.startswith("ADMISSION CHECK PASS")]
    if len(passed) != reports:
        return f"{len(passed)} models reported, not {reports}"
    if any(re.search(r"cycles=0$", line) for line in passed):
        return "a model compared no cycle"
    return None


def covers(log):
    """Cover counts of a run, summed per model kind."""
    sums = {}
    for line in log.splitlines():
        match = COVER.match(line)
        if not match:
            continue
        instance = match.group(1)
        kind = "timer" if "timer" in instance else "mapper" if "mapper" in instance else "framer"
        counts = sums.setdefault(kind, {})
        for item in match.group(2).split():
            name, _, value = item.partition("=")
            counts[name] = counts.get(name, 0) + int(value)
    return sums


def add_covers(total, more):
    for kind, counts in more.items():
        into = total.setdefault(kind, {})
        for name, value in counts.items():
            into[name] = into.get(name, 0) + value


class Result:
    def __init__(self, label, reason, found, seconds, cover):
        self.label = label
        self.reason = reason      # None for a pass
        self.found = found        # a difference flagged by a model, or None
        self.seconds = seconds
        self.cover = cover


class Admission:
    """Builds and runs the checked bench and the unit benches for one copy of
    rtl/; `check` is a Check of tests/mutants/run.py, which gives the bench's
    settings, its runs and the way to start a command."""

    def __init__(self, check):
        self.check = check
        for path in [CHECKER] + BINDS + [path for unit in UNITS for path in unit.files]:
            if not path.is_file():
                raise FileNotFoundError(f"{path} not found")

    def build_bench(self, folder, rtl):
        settings = self.check.settings
        return self.check.compile(shlex.split(settings["VERILATOR_BENCH_FLAGS"]),
                                  self.check.bench_sources(rtl.parent) + [CHECKER] + BINDS,
                                  folder, settings["BENCH_TOP"])

    def build_unit(self, unit, folder, rtl):
        flags = unit_flags(self.check.settings["VERILATOR_BENCH_FLAGS"], unit.top)
        return self.check.compile(flags, [rtl.parent / path for path in unit.rtl] + unit.files, folder, unit.top)

    def run(self, binary, folder, label, arguments, reports, last):
        log_path = folder / "logs" / f"{label}.log"
        log_path.parent.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()
        status, timed_out = self.check.execute([str(binary)] + arguments, log_path, folder, self.check.options.timeout)
        seconds = time.monotonic() - start
        log = log_path.read_text(errors="replace")
        reason = f"time-out after {self.check.options.timeout} s" if timed_out else verdict(log, status, reports, last)
        return Result(label, reason, mismatch(log), seconds, covers(log))

    def evaluate(self, folder, rtl, stop_on_failure=False):
        """All runs of the checked bench, then the unit benches; returns the
        results, or None when stopped. Raises the check's NotRunnable when a
        build fails."""
        results = []
        binary = self.build_bench(folder / "bench", rtl)
        if binary is None:
            return None
        period = f"+period_ns={self.check.settings['BENCH_PERIOD']}"
        for run in self.check.runs:
            if self.check.abort.is_set():
                return None
            result = self.run(binary, folder / "bench", run.label, run.arguments + [period], BENCH_REPORTS, "BENCH PASS")
            results.append(result)
            if result.reason and stop_on_failure:
                return results
        for unit in UNITS:
            if self.check.abort.is_set():
                return None
            binary = self.build_unit(unit, folder / unit.label, rtl)
            if binary is None:
                return None
            result = self.run(binary, folder / unit.label, unit.label, [], unit.reports, "UNIT PASS")
            results.append(result)
            if result.reason and stop_on_failure:
                return results
        return results
