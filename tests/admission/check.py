#!/usr/bin/env python3
"""The admission check on one copy of rtl/: every run of the bench (those of the
sign-off bench and the fixed starts of make bench) with the admission models
bound in, and the unit benches of tests/admission/. With --mutant NAME the copy
carries that edit from the mutant list, and the check is expected to fail.

Exit status: 0 pass, 1 a run failed or a model flagged a difference, 2 the check
could not run."""

import argparse
import pathlib
import shutil
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests" / "mutants"))
sys.path.insert(0, str(HERE))

import run as mutants  # noqa: E402
import admission  # noqa: E402

PASS, FAIL, NOT_RUN = 0, 1, 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--tb", default=str(ROOT / "tb"))
    parser.add_argument("--list", default=str(ROOT / "tests" / "mutants" / "admission.txt"))
    parser.add_argument("--mutant", help="name of a mutant of --list to put into the copy of rtl/")
    parser.add_argument("--build-threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--keep", action="store_true")
    options = parser.parse_args()
    options.check = False

    try:
        if shutil.which(mutants.SIMULATOR) is None:
            raise mutants.NotRunnable(f"{mutants.SIMULATOR} not found")
        work = pathlib.Path(options.work).resolve()
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        shutil.copytree(ROOT / "rtl", work / "rtl")
        mutant = None
        if options.mutant:
            listed = mutants.read_mutants(pathlib.Path(options.list), work / "rtl")
            mutant = next((item for item in listed if item.name == options.mutant), None)
            if mutant is None:
                raise mutants.NotRunnable(f"no mutant {options.mutant} in {options.list}")
            source = work / mutant.file
            source.write_text(source.read_text().replace(mutant.original, mutant.replacement))
            print(f"RTL with mutant {mutant.name}: {mutant.description}", flush=True)
        tb = pathlib.Path(options.tb).resolve()
        settings = mutants.bench_settings(tb, options.build_threads)
        runs = mutants.bench_runs(settings)
        options.work = str(work)
        check = mutants.Check(options, settings, runs)
        runner = admission.Admission(check)
        results = runner.evaluate(work / "admission", work / "rtl")
        if results is None:
            raise mutants.NotRunnable("stopped")
    except (mutants.NotRunnable, OSError, ValueError) as error:
        print(f"ADMISSION CHECK NOT RUN: {error}")
        sys.exit(NOT_RUN)

    total = {}
    for result in results:
        admission.add_covers(total, result.cover)
        verdict = "pass" if result.reason is None else f"FAIL {result.reason}"
        print(f"{result.label:<48} {result.seconds:6.1f} s  {verdict}")
    print("cycles in which one term alone decided the compared value, summed over all runs:")
    for kind in ("timer", "mapper", "framer"):
        counts = total.get(kind, {})
        print(f"  {kind}: " + " ".join(f"{name}={value}" for name, value in counts.items()))
    failed = [result for result in results if result.reason]
    if not options.keep:
        for obj in (work / "admission").glob("*/obj"):
            shutil.rmtree(obj, ignore_errors=True)
    if failed:
        found = [result for result in failed if result.found]
        print(f"ADMISSION CHECK FAIL: {len(failed)} of {len(results)} runs, "
              f"{len(found)} with a difference flagged by a model")
        sys.exit(FAIL)
    print(f"ADMISSION CHECK PASS: {len(results)} runs")
    sys.exit(PASS)


if __name__ == "__main__":
    main()
