#!/usr/bin/env python3
"""Bench runs against each mutant of the release 1.3 change."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutants import MUTANTS, apply

RUN_LIMIT = 600


def make_tree(name, file, old, new, source, out):
    tree = os.path.join(out, "trees", name)
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(tree, "rtl"))
    if file:
        path = os.path.join(tree, "rtl", file)
        text = apply(open(path).read(), old, new, name)
        open(path, "w").write(text)
    return tree


def build(name, tree, design, source, out, cpus, cells):
    files = [os.path.join(tree, path.split("build/eco/src/", 1)[1]) for path in design["files"]]
    models = sorted(os.path.join(tree, "rtl", "models", model) for model in os.listdir(os.path.join(tree, "rtl", "models")))
    bench = os.path.join(source, "tb", "crepe_hse_tb.sv")
    objects = os.path.join(out, "obj", name)
    shutil.rmtree(objects, ignore_errors=True)
    command = ["taskset", "-c", ",".join(cpus), "verilator", "--binary", "--timing", "-j", str(len(cpus)),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", design["bench"]["top"], "-Mdir", objects] + files + models + [bench,
               "-v", f"{cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "-v", f"{cells}/asap7sc7p5t_AO_RVT_TT_201020.v"]
    with open(os.path.join(out, "logs", f"{name}.build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None
    return os.path.join(objects, "V" + design["bench"]["top"])


def run_test(binary, name, test, cpu, out, period):
    log = os.path.join(out, "logs", f"{name}.{test}.log")
    start = time.time()
    with open(log, "w") as output:
        try:
            subprocess.run(["taskset", "-c", cpu, binary, f"+test={test}", f"+period_ns={period}"],
                           stdout=output, stderr=subprocess.STDOUT, timeout=RUN_LIMIT)
        except subprocess.TimeoutExpired:
            output.write(f"run stopped after {RUN_LIMIT} s\n")
    seconds = time.time() - start

    # Judge the run by its last line, as sign-off's bench check does
    # Lines that start with "- " are the bench's progress notes.
    lines = [line for line in open(log, errors="replace").read().splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    last = lines[-1].strip() if lines else ""
    passed = last == "BENCH PASS" and not failures
    reason = failures[0] if failures else ("" if passed else "no BENCH PASS: " + last)
    return test, passed, seconds, reason


def run_all(binary, name, tests, cpus, out, period):
    # Start the longest run first, so it does not trail the others
    order = sorted(tests, key=lambda test: test != "search")
    with ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        futures = [pool.submit(run_test, binary, name, test, cpus[index % len(cpus)], out, period)
                   for index, test in enumerate(order)]
        results = [future.result() for future in futures]
    return {test: (passed, seconds, reason) for test, passed, seconds, reason in results}


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            cpus += [str(cpu) for cpu in range(int(first), int(last) + 1)]
        elif part:
            cpus.append(part)
    return cpus


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="eco/design.json")
    parser.add_argument("--source", default="build/eco/src")
    parser.add_argument("--out", default="build/eco/mutants")
    parser.add_argument("--cpus", default="0-3")
    parser.add_argument("--cells", default="/opt/orfs/flow/platforms/asap7/verilog/stdcell",
                        help="the kit's cell models that the clock generator instantiates")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    design = json.load(open(args.design))
    tests = [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
    period = design["clocks"][0]["period_ns"]
    cpus = cpu_list(args.cpus)
    source = os.path.abspath(args.source)
    out = os.path.abspath(args.out)
    for folder in ("logs", "obj", "trees"):
        os.makedirs(os.path.join(out, folder), exist_ok=True)

    # The unmutated design runs first and must pass every run
    chosen = [("release_1_3", None, None, None, "release 1.3 as patched")]
    chosen += [mutant for mutant in MUTANTS if not args.names or mutant[0] in args.names]
    print(f"mutants: {len(chosen) - 1} mutants, {len(tests)} runs each, CPUs {','.join(cpus)}", flush=True)

    results = {}
    begin = time.time()
    for number, (name, file, old, new, description) in enumerate(chosen):
        start = time.time()
        tree = make_tree(name, file, old, new, source, out)
        binary = build(name, tree, design, source, out, cpus, args.cells)
        if binary is None:
            print(f"mutants: {name} build FAILED, see logs/{name}.build.log", flush=True)
            results[name] = {"description": description, "build": False, "caught": [], "runs": {}}
            if file is None:
                break
            continue
        built = time.time() - start
        runs = run_all(binary, name, tests, cpus, out, period)
        caught = [test for test in tests if not runs[test][0]]
        if file is None:
            verdict = "failed " + ",".join(caught) if caught else "passed every run"
        else:
            verdict = "caught by " + ",".join(caught) if caught else "survived"
        print(f"mutants: [{number}/{len(chosen) - 1}] {name}: {verdict} "
              f"(build {built:.0f} s, runs {time.time() - start - built:.0f} s)", flush=True)
        for test in caught:
            print(f"mutants:     {test}: {runs[test][2][:160]}", flush=True)
        results[name] = {"description": description, "build": True, "caught": caught,
                         "runs": {test: {"pass": runs[test][0], "seconds": round(runs[test][1], 2),
                                         "line": runs[test][2]} for test in tests}}
        shutil.rmtree(os.path.join(out, "obj", name), ignore_errors=True)
        if file is None and caught:
            print("mutants: release 1.3 fails its own bench, mutants not run", flush=True)
            break

    json.dump(results, open(os.path.join(out, "results.json"), "w"), indent=1)

    # Summarize
    mutants = [name for name in results if name != "release_1_3"]
    caught = [name for name in mutants if results[name]["caught"]]
    broken = [name for name in mutants if not results[name]["build"]]
    survived = [name for name in mutants if results[name]["build"] and not results[name]["caught"]]
    lines = [f"{name:28s} {results[name]['description']:45s} "
             f"{'caught by ' + ','.join(results[name]['caught']) if results[name]['caught'] else 'survived'}"
             for name in mutants]
    lines.append("")
    lines.append(f"caught {len(caught)} of {len(mutants)}, survived {len(survived)}, build failed {len(broken)}, "
                 f"{time.time() - begin:.0f} s")
    if survived:
        lines.append("survived: " + " ".join(survived))
    open(os.path.join(out, "summary.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

    original = results.get("release_1_3", {})
    good = original.get("build") and not original.get("caught") and len(mutants) == len(chosen) - 1 and not broken
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
