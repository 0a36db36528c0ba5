#!/usr/bin/env python3
# Equivalence proofs of mutants that no bench run can catch

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"


class Mutation:
    def __init__(self, source, module, original, mutated):
        self.source = source
        self.module = module
        self.original = original
        self.mutated = mutated


# Each mutant is written as sign-off's mutation check describes it, as a change of the RTL text
PROOFS = {
    # the last instant's time keeps its value through a core reset
    "time_base_last_time": Mutation(
        "rtl/d2p_time_base.sv",
        "d2p_time_base",
        "      last_time <= 32'd0;\n",
        "      if (decide_last) begin\n        last_time <= current_time;\n      end\n",
    ),
    # the stage 1 valid of the interpolator is set by a core reset
    "interpolator_first_valid": Mutation(
        "rtl/d2p_interpolator.sv",
        "d2p_interpolator",
        "      valid_1 <= 1'b0;\n",
        "      valid_1 <= 1'b1;\n",
    ),
    # the first window read tag takes the sequencer's group also during a core reset
    "window_store_read_tag": Mutation(
        "rtl/d2p_window_store.sv",
        "d2p_window_store",
        "      tag_group[0] <= '0;\n",
        "      tag_group[0] <= read_group;\n",
    ),
    # the stage A valid of a lane is set by a core reset
    "lane_first_valid": Mutation(
        "rtl/d2p_lane.sv",
        "d2p_lane",
        "      valid_a <= 1'b0;\n",
        "      valid_a <= 1'b1;\n",
    ),
}


def write_mutant(mutation, path):
    text = (ROOT / mutation.source).read_text()
    if text.count(mutation.original) != 1:
        raise RuntimeError(f"{mutation.source}: the text to mutate is found {text.count(mutation.original)} times")
    text = text.replace(mutation.original, mutation.mutated)
    header = re.compile(rf"^module {mutation.module}\b", re.MULTILINE)
    text, count = header.subn(f"module {mutation.module}_mutant", text)
    if count != 1:
        raise RuntimeError(f"{mutation.source}: module {mutation.module} is declared {count} times")
    path.write_text(text)


def prove(name, mutation, out):
    work = out / name
    work.mkdir(parents=True, exist_ok=True)
    mutant = work / "mutant.sv"
    try:
        write_mutant(mutation, mutant)
    except (OSError, RuntimeError) as error:
        return name, "ERROR", str(error)

    environment = dict(os.environ, FORMAL_MUTANT=str(mutant))
    command = ["sby", "-f", "-d", str(work / "sby"), f"{name}.sby"]
    try:
        with open(work / "sby.log", "w") as log:
            result = subprocess.run(command, cwd=FORMAL, env=environment, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        return name, "ERROR", str(error)

    # Only a full proof passes: FAIL, UNKNOWN, TIMEOUT and ERROR all fail
    status_file = work / "sby" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if result.returncode != 0 and status == "PASS":
        status = "ERROR"
    return name, status, f"sby exit code {result.returncode}, log {work / 'sby.log'}"


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equivalent to the RTL at their block's ports.")
    parser.add_argument("proofs", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"), help="work folder")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="proofs run at the same time")
    parser.add_argument("--mutation", nargs=2, metavar=("ORIGINAL", "MUTATED"),
                        help="replace the one proof's mutation by another line of the same RTL file")
    args = parser.parse_args()

    names = args.proofs or list(PROOFS)
    for name in names:
        if name not in PROOFS:
            parser.error(f"unknown proof {name}")

    mutations = {name: PROOFS[name] for name in names}
    if args.mutation:
        if len(names) != 1:
            parser.error("--mutation needs exactly one proof")
        base = PROOFS[names[0]]
        mutations[names[0]] = Mutation(base.source, base.module, args.mutation[0] + "\n", args.mutation[1] + "\n")

    out = pathlib.Path(args.out).resolve()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: prove(name, mutations[name], out), names))

    failed = 0
    for name, status, detail in results:
        print(f"{status:8} {name} ({detail})")
        if status != "PASS":
            failed += 1
    print("FORMAL PASS" if failed == 0 else f"FORMAL FAIL: {failed} of {len(results)} proofs not proved")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
