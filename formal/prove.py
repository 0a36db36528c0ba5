#!/usr/bin/env python3
# Equivalence proofs of mutants that no bench run can catch, and of what one of them assumes

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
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


class Property:
    def __init__(self, source, original=None, mutated=None):
        self.source = source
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
    # instant_done comes once per instant after the time-base update, which the time-base proof assumes
    "instant_done_once": Property("rtl/d2p_egress.sv"),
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


def write_changed_rtl(change, folder):
    text = (ROOT / change.source).read_text()
    if text.count(change.original) != 1:
        raise RuntimeError(f"{change.source}: the text to change is found {text.count(change.original)} times")
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder)
    (folder / pathlib.Path(change.source).name).write_text(text.replace(change.original, change.mutated))


def prove(name, proof, out):
    work = out / name
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    try:
        if isinstance(proof, Mutation):
            mutant = work / "mutant.sv"
            write_mutant(proof, mutant)
            environment["FORMAL_MUTANT"] = str(mutant)
        elif proof.original is None:
            environment["FORMAL_RTL"] = str(ROOT / "rtl")
        else:
            # A property proof on a changed copy of the RTL, to see it fail
            write_changed_rtl(proof, work / "rtl")
            environment["FORMAL_RTL"] = str(work / "rtl")
    except (OSError, RuntimeError) as error:
        return name, "ERROR", str(error)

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
    parser = argparse.ArgumentParser(description="Prove mutants equivalent to the RTL at their block's ports, "
                                                 "and the properties that those proofs assume.")
    parser.add_argument("proofs", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"), help="work folder")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="proofs run at the same time")
    parser.add_argument("--mutation", nargs=2, metavar=("ORIGINAL", "MUTATED"),
                        help="replace the one proof's mutation by another line of the same RTL file, or change "
                             "that line in a copy of the RTL for a property proof")
    parser.add_argument("--source", help="RTL file that --mutation changes for a property proof")
    args = parser.parse_args()

    names = args.proofs or list(PROOFS)
    for name in names:
        if name not in PROOFS:
            parser.error(f"unknown proof {name}")

    proofs = {name: PROOFS[name] for name in names}
    if args.source and not args.mutation:
        parser.error("--source needs --mutation")
    if args.mutation:
        if len(names) != 1:
            parser.error("--mutation needs exactly one proof")
        base = PROOFS[names[0]]
        original, mutated = args.mutation[0] + "\n", args.mutation[1] + "\n"
        if isinstance(base, Mutation):
            if args.source:
                parser.error("--source applies only to a property proof")
            proofs[names[0]] = Mutation(base.source, base.module, original, mutated)
        else:
            proofs[names[0]] = Property(args.source or base.source, original, mutated)

    out = pathlib.Path(args.out).resolve()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: prove(name, proofs[name], out), names))

    failed = 0
    for name, status, detail in results:
        print(f"{status:8} {name} ({detail})")
        if status != "PASS":
            failed += 1
    print("FORMAL PASS" if failed == 0 else f"FORMAL FAIL: {failed} of {len(results)} proofs not proved")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
