#!/usr/bin/env python3
"""Equivalence proofs of the release 1.3 mutants that no bench run catches."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutants import MUTANTS, apply

HERE = os.path.dirname(os.path.abspath(__file__))
FORMAL = os.path.join(HERE, "formal")

SOLVER_FILES = ["crepe_multiplier.sv", "crepe_divider.sv", "crepe_sqrt.sv", "crepe_solver.sv"]

# The solver's arithmetic units become free outputs
# This over-approximates the solver, so a proof on the cut design also holds
# for the whole one, and the units' wide state stays out of the solver's way.
SOLVER_CUTS = ["u_multiplier.out_valid", "u_multiplier.product",
               "u_divider.busy", "u_divider.done", "u_divider.overflow", "u_divider.quotient",
               "u_divider.remainder", "u_sqrt.busy", "u_sqrt.done", "u_sqrt.root"]

ENVIRONMENTS = {
    "solver": {"top": "solver_env", "files": SOLVER_FILES, "tops": ["crepe_solver"]},
    "engine": {"top": "engine_env", "files": SOLVER_FILES + ["crepe_seq.sv"],
               "tops": ["crepe_solver", "crepe_seq"]},
    "host": {"top": "crepe_axi_regs", "files": ["crepe_axi_regs.sv"], "tops": ["crepe_axi_regs"]},
}

# Deliberately wrong designs for the failing runs
# Each one breaks exactly the fact that its proof rests on.
WRONG = {
    # q_last marks the cycle after a q edge, so the memory answer can change
    # between the clear and the relaunch
    "solver_q_late": ("crepe_solver.sv", "q_last <= (phase == 2'd1);", "q_last <= (phase == 2'd3);"),
    # a group's ending reports converged, so SOLVE starts with it set
    "solver_group_converged": ("crepe_solver.sv",
                               "ending = (channel == count_held);",
                               "ending = (channel == count_held);\n        ending_converged = 1'b1;"),
    # the ending for too few rows reports converged
    "solver_few_converged": ("crepe_solver.sv",
                             "ending_code = FAIL_FEW;",
                             "ending_code = FAIL_FEW;\n          ending_converged = 1'b1;"),
}

# Proofs and their wrong variants
# Each entry: name, mutant decided, environment, property file and the module
# that it goes into, engine, depth, design change, expected result.
PROOFS = [
    ("sol_no_state_check", "sol_no_state_check", "solver", "solver_state.svh", "crepe_solver",
     "smtbmc yices", 3, None, "PASS"),
    ("sol_no_state_check_wrong", "sol_no_state_check", "solver", "solver_state.svh", "crepe_solver",
     "smtbmc yices", 24, "sol_no_finish_check", "FAIL"),
    ("sol_launch_old", "sol_launch_old", "solver", "solver_launch.svh", "crepe_solver",
     "smtbmc yices", 3, None, "PASS"),
    ("sol_launch_old_wrong", "sol_launch_old", "solver", "solver_launch.svh", "crepe_solver",
     "smtbmc yices", 24, "solver_q_late", "FAIL"),
    ("sol_clear_no_waiting", "sol_clear_no_waiting", "solver", "solver_clear.svh", "crepe_solver",
     "smtbmc yices", 4, None, "PASS"),
    ("sol_clear_no_waiting_wrong", "sol_clear_no_waiting", "solver", "solver_clear.svh", "crepe_solver",
     "smtbmc yices", 24, "solver_q_late", "FAIL"),
    ("seq_solve_no_done", "seq_solve_no_done", "engine", "seq_solve.svh", "crepe_seq",
     "abc pdr", 2, None, "PASS"),
    ("seq_solve_no_done_wrong", "seq_solve_no_done", "engine", "seq_solve.svh", "crepe_seq",
     "abc pdr", 2, "solver_group_converged", "FAIL"),
    ("seq_solve_no_code", "seq_solve_no_code", "solver", "solver_converged.svh", "crepe_solver",
     "smtbmc yices", 2, None, "PASS"),
    ("seq_solve_no_code_wrong", "seq_solve_no_code", "solver", "solver_converged.svh", "crepe_solver",
     "smtbmc yices", 24, "solver_few_converged", "FAIL"),
    ("axi_clear_h_only", "axi_clear_h_only", "host", "host_seen.svh", "crepe_axi_regs",
     "smtbmc yices", 2, None, "PASS"),
    ("axi_clear_h_only_wrong", "axi_clear_h_only", "host", "host_seen.svh", "crepe_axi_regs",
     "smtbmc yices", 24, "axi_clear_seen_only", "FAIL"),
]


def design_change(name):
    if name in WRONG:
        return WRONG[name]
    for mutant, file, old, new, _ in MUTANTS:
        if mutant == name:
            return file, old, new
    raise SystemExit(f"unknown design change {name}")


def insert_properties(path, module, properties):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % module, text)
    end = text.rindex("endmodule")
    if not start or end < start.start():
        raise SystemExit(f"{path}: module {module} not found")
    body = open(os.path.join(FORMAL, "checking.svh")).read() + open(os.path.join(FORMAL, properties)).read()
    open(path, "w").write(text[:end] + body + "\n" + text[end:])


def write_job(proof, source, out):
    name, _, environment, properties, module, engine, depth, change, _ = proof
    setup = ENVIRONMENTS[environment]
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Copy the patched sources and change the design
    for file in setup["files"]:
        shutil.copy(os.path.join(source, file), work)
    if change:
        file, old, new = design_change(change)
        path = os.path.join(work, file)
        text = apply(open(path).read(), old, new, change)
        open(path, "w").write(text)
    insert_properties(os.path.join(work, module + ".sv"), module, properties)
    wrapper = os.path.join(FORMAL, setup["top"] + ".sv")
    if os.path.exists(wrapper):
        shutil.copy(wrapper, work)

    # Write the job
    tops = " ".join(f"--top {top}" for top in setup["tops"])
    files = list(setup["files"])
    script = [f"read_slang {' '.join(files)} {tops} -G NUM_CHANNELS=8"]
    if os.path.exists(wrapper):
        files.append(setup["top"] + ".sv")
        script.append(f"read_verilog -formal -sv {setup['top']}.sv")
    script.append(f"hierarchy -top {setup['top']}")
    if "crepe_solver" in setup["tops"]:
        script.append("cutpoint " + " ".join(f"crepe_solver/w:{cut}" for cut in SOLVER_CUTS))
    script.append(f"prep -top {setup['top']}")
    job = [
        "[options]",
        "mode prove",
        f"depth {depth}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
    ] + script + [
        "",
        "[files]",
    ] + files
    open(os.path.join(work, "proof.sby"), "w").write("\n".join(job) + "\n")
    return work


def run_job(proof, work, cpu, limit):
    start = time.time()
    with open(os.path.join(work, "sby.log"), "w") as log:
        try:
            subprocess.run(["taskset", "-c", cpu, "sby", "-f", "proof.sby"], cwd=work,
                           stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            pass
    seconds = time.time() - start
    status = "TIMEOUT"
    for line in open(os.path.join(work, "sby.log"), errors="replace"):
        found = re.search(r"DONE \((\w+), rc=", line)
        if found:
            status = found.group(1)
    return status, seconds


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
    parser.add_argument("--source", default="build/eco/src/rtl")
    parser.add_argument("--out", default="build/eco/mutants/proofs")
    parser.add_argument("--cpus", default="0-1")
    parser.add_argument("--limit", type=int, default=1800, help="seconds per proof")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    cpus = cpu_list(args.cpus)
    chosen = [proof for proof in PROOFS if not args.names or proof[0] in args.names]
    os.makedirs(args.out, exist_ok=True)
    jobs = [(proof, write_job(proof, os.path.abspath(args.source), os.path.abspath(args.out))) for proof in chosen]
    print(f"prove: {len(jobs)} proofs on CPUs {','.join(cpus)}, at most {args.limit} s each", flush=True)

    # Run the proofs, one CPU each
    def run(index):
        proof, work = jobs[index]
        cpu = cpus[index % len(cpus)]
        print(f"prove: {proof[0]} started on CPU {cpu} ({proof[5]}, depth {proof[6]})", flush=True)
        status, seconds = run_job(proof, work, cpu, args.limit)
        verdict = "as expected" if status == proof[8] else f"EXPECTED {proof[8]}"
        print(f"prove: {proof[0]} {status} in {seconds:.0f} s, {verdict}", flush=True)
        return status, seconds

    with ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        results = list(pool.map(run, range(len(jobs))))

    # Summarize
    lines = []
    failed = 0
    for (proof, _), (status, seconds) in zip(jobs, results):
        name, mutant, _, _, _, engine, depth, change, expected = proof
        good = status == expected
        failed += not good
        lines.append(f"{name:28s} {mutant:22s} {engine:13s} depth {depth}  {change or 'release 1.3':22s} "
                     f"{status:8s} expected {expected:5s} {seconds:7.1f} s  {'ok' if good else 'WRONG'}")
    open(os.path.join(args.out, "summary.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"prove: {len(jobs) - failed} of {len(jobs)} decided as expected", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
