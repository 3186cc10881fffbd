# Run the memory, bin multiply and updater unit tests
import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
RTL = os.path.join(REPO, "rtl")
MACROS = os.path.join(REPO, "tb", "macros")

UNITS = {
    "macro_model_tb": [],
    "coef_store_tb": ["eq_sram_2p_32x46.sv", "eq_coef_store.sv"],
    "spec_store_tb": ["eq_sram_2p_64x64.sv", "eq_spec_store.sv"],
    "binmul_tb": ["eq_cmul_booth.sv", "eq_cmul_csa.sv", "eq_cmul_dot.sv", "eq_cmul_sat.sv", "eq_binmul.sv"],
    "lms_tb": ["eq_cmul_booth.sv", "eq_cmul_csa.sv", "eq_cmul_dot.sv", "eq_cmul_sat.sv", "eq_lms.sv"],
}
VECTORS = {"binmul_tb": "binmul.hex", "lms_tb": "lms.hex"}

# Runs that break the store's schedule contract and must stop on its assertion
CONFLICTS = [
    ("read", "copy-A read and read-back of a bin below 64 in one cycle"),
    ("write", "column write, bin 64 write and preload overlap"),
    ("column", "column write meets a read of the same word"),
    ("preload", "copy-A read and preload of a bin below 64 in one cycle"),
    ("readback", "read-back and preload of a bin below 64 in one cycle"),
    ("bin", "preload or read-back of a bin above 64"),
]


def package_for(par, work, rtl):
    source = os.path.join(rtl, "eq_pkg.sv")
    with open(source) as text:
        package = text.read()
    changed, count = re.subn(r"localparam int PAR = [0-9]+;", f"localparam int PAR = {par};", package)
    if count != 1:
        raise SystemExit("run: cannot set PAR in a copy of eq_pkg.sv")
    path = os.path.join(work, f"par{par}", "eq_pkg.sv")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(changed)
    return path


def sources(unit, par, work, rtl, macros):
    files = [package_for(par, work, rtl)]
    files += [os.path.join(rtl, name) for name in UNITS[unit]]
    files += [os.path.join(macros, "fakeregfile_32x46.sv"), os.path.join(macros, "fakeregfile_64x64.sv")]
    files.append(os.path.join(HERE, unit + ".sv"))
    return files


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    with open(log) as text:
        return result.returncode, text.read()


def simulate(sim, unit, par, work, seed, plusargs, rtl, macros):
    tag = f"{sim}_par{par}_{unit}" + "".join("_" + arg.split("=")[1] for arg in plusargs if "conflict" in arg)
    log = os.path.join(work, tag + ".log")
    files = sources(unit, par, work, rtl, macros)
    if sim == "four-state":
        command = [os.path.join(REPO, "tools", "simulate.sh"), unit, str(seed), "1ps/1ps"]
        return run(command + files + plusargs, log), log
    build = os.path.join(work, f"verilator_par{par}_{unit}")
    binary = os.path.join(build, unit)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--assert", "--Mdir", build, "--top-module", unit,
               "-o", unit] + files
    code, text = run(command, log + ".build")
    if code != 0:
        return (code, text), log + ".build"
    return run([binary, f"+verilator+seed+{seed}"] + plusargs, log), log


def main():
    parser = argparse.ArgumentParser(description="Memory, bin multiply and updater unit tests")
    parser.add_argument("--work", help="folder for vectors, builds and logs (default: a new temporary folder)")
    parser.add_argument("--sim", choices=["four-state", "verilator", "both"], default="both")
    parser.add_argument("--par", choices=["4"], default="4",
                        help="transform parallelism; the multiply and the updater support PAR = 4 only")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="run only this testbench")
    parser.add_argument("--rtl", default=RTL, help="folder of the RTL sources (default: rtl/)")
    parser.add_argument("--macros", default=MACROS, help="folder of the macro models (default: tb/macros/)")
    args = parser.parse_args()

    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="mem_unit_"))
    os.makedirs(work, exist_ok=True)
    print(f"run: work folder {work}", flush=True)

    # Write the vectors from the reference model
    vectors = os.path.join(work, "vectors")
    result = subprocess.run([sys.executable, os.path.join(HERE, "gen_vectors.py"), "--out", vectors,
                             "--seed", str(args.seed)])
    if result.returncode != 0:
        print("run: vector generation failed\nrun: 0 passed, 1 failed")
        return 1

    sims = ["four-state", "verilator"] if args.sim == "both" else [args.sim]
    pars = [int(args.par)]
    units = [args.only] if args.only else list(UNITS)
    passed = 0
    failed = []
    for sim in sims:
        for par in pars:
            for unit in units:
                if unit == "macro_model_tb" and par != pars[0]:
                    continue
                plusargs = [f"+vectors={os.path.join(vectors, VECTORS[unit])}"] if unit in VECTORS else []
                (code, text), log = simulate(sim, unit, par, work, args.seed, plusargs, args.rtl, args.macros)
                summary = re.search(rf"{unit}: (\d+) passed, (\d+) failed", text)
                ok = code == 0 and summary is not None and int(summary.group(1)) > 0 and summary.group(2) == "0"
                line = summary.group(0) if summary else "no summary line"
                print(f"run: {sim} PAR {par} {unit}: {'pass' if ok else 'FAIL'} ({line}, exit {code})", flush=True)
                if ok:
                    passed += 1
                else:
                    failed.append(f"{sim} PAR {par} {unit}, see {log}")

                # Break the contract once per conflict; the run must stop on the assertion
                if unit != "coef_store_tb":
                    continue
                for name, message in CONFLICTS:
                    (code, text), log = simulate(sim, unit, par, work, args.seed, [f"+conflict={name}"], args.rtl,
                                                 args.macros)
                    ok = code != 0 and message in text
                    print(f"run: {sim} PAR {par} {unit} conflict {name}: "
                          f"{'assertion fired' if ok else 'FAIL, assertion did not fire'} (exit {code})", flush=True)
                    if ok:
                        passed += 1
                    else:
                        failed.append(f"{sim} PAR {par} {unit} conflict {name}, see {log}")

    for item in failed:
        print(f"run: failed: {item}")
    print(f"run: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
