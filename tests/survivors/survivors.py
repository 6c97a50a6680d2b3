#!/usr/bin/env python3
# ===========================================================================
# survivors.py  Rerun the mutation analysis's survivors against better tests
# ===========================================================================
"""Apply each mutant that once survived the bench to a copy of the RTL and
run the test that now answers it. The test must fail on the mutant and pass
on the unchanged copy. A mutant whose text is no longer found is an error."""

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Tests by name: folder to run from, command, and the files they need
UNIT_CONTROL = ("tests/units/control", ("make", "-s", "control", "RTL={rtl}", "BUILD={build}"))
UNIT_MSG_RX = ("tests/units/control", ("make", "-s", "msg_rx", "RTL={rtl}", "BUILD={build}"))
UNIT_WRAPPERS = ("tests/units/wrappers", ("make", "-s", "test", "REPO={copy}", "BUILD={build}"))
UNIT_LANE = ("tests/units/lane", ("make", "-s", "bench", "REPO={copy}", "BUILD={build}"))
UNIT_MARKER_GEN = ("tests/units/marker_gen", ("make", "-s", "bench", "REPO={copy}", "BUILD={build}"))
UNIT_MONT_MUL = ("tests/units/verifier", ("make", "-s", "mont_mul", "RTL={rtl}", "BUILD={build}"))
TOP_WORKLOAD = (".", ("sh", "tb/run.sh", "workload"))
TOP_CAPTURE = (".", ("sh", "tb/run.sh", "capture"))
PORTS = ("tests/ports", ("make", "-s", "test", "REPO={copy}", "BUILD={build}"))

# Number in the sign-off draw, file, text, mutated text, test
SURVIVORS = [
    (6, "kw_control.sv",
     "              verify_ok    <= 1'b0;\n              expand_ok    <= 1'b0;\n",
     "              verify_ok    <= 1'b0;\n",
     UNIT_CONTROL),
    (28, "kw_control.sv",
     "            if (expand_done) begin\n",
     "            if (1'b1) begin\n",
     UNIT_CONTROL),
    (103, "kw_control.sv",
     "end else if (verify_ok && expand_ok) begin",
     "end else if (verify_ok) begin",
     UNIT_CONTROL),
    (9, "kw_msg_rx.sv",
     "assign sig_we    = take && signature_word;",
     "assign sig_we    = take;",
     UNIT_MSG_RX),
    (22, "kw_lane.sv",
     "    end else if (prepare) begin\n      rep_req      <= 1'b0;\n",
     "    end else if (prepare) begin\n      rep_req      <= 1'b1;\n",
     UNIT_LANE),
    (99, "kw_sram_256x32.sv",
     ".A_REN       (en & ~we),",
     ".A_REN       (en),",
     UNIT_WRAPPERS),
    (100, "kw_control.sv",
     "capture_abort    <= msg_first && (capturing || capture_start);",
     "capture_abort    <= msg_first && (capturing || !capture_start);",
     TOP_CAPTURE),
    (101, "kw_marker_gen.sv",
     "      done <= last_step & !req;",
     "      done <= last_step;",
     UNIT_MARKER_GEN),
    (105, "kw_verifier.sv",
     "assign product = engine_active & ~instruction[21];",
     "assign product = ~(engine_active & ~instruction[21]);",
     TOP_WORKLOAD),
    (106, "kw_mont_mul.sv",
     "      command_d_memory <= d_memory;\n      command_d_slot   <= d_slot;\n    end\n",
     "      command_d_slot   <= d_slot;\n    end\n    if (rst_n && !start) begin\n      command_d_memory <= d_memory;\n    end\n",
     UNIT_MONT_MUL),
    (18, "kw_core_reset.sv",
     "      stage2 <= stage1;\n",
     "      stage2 <= 1'b1;\n",
     PORTS),
]


def make_copy(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ("rtl", "tb", "model", "tests/cases", "tests/lanes", "tests/units", "tests/ports"):
        shutil.copytree(ROOT / name, folder / name)
    return folder


def mutate(copy, file_name, text, mutated):
    path = copy / "rtl" / file_name
    source = path.read_text()
    found = source.count(text)
    if found != 1:
        raise SystemExit(f"{file_name}: the mutated text is found {found} times, not once")
    path.write_text(source.replace(text, mutated))


def run_test(copy, test, log):
    folder, command = test
    build = copy / "build"
    values = {"rtl": copy / "rtl", "build": build, "copy": copy}
    command = [part.format(**values) for part in command]
    environment = dict(os.environ, BUILD=str(build / "bench"))
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=copy / folder, stdout=handle, stderr=subprocess.STDOUT,
                                env=environment, timeout=1800)
    return result.returncode == 0, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "survivors"))
    parser.add_argument("--only", type=int, nargs="*", help="draw numbers to run")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    selected = [entry for entry in SURVIVORS if not arguments.only or entry[0] in arguments.only]
    tests = sorted({entry[4] for entry in selected}, key=str)
    failures = 0

    # Each test passes on the unchanged copy
    for index, test in enumerate(tests):
        copy = make_copy(build / f"clean{index}")
        passed, seconds = run_test(copy, test, build / f"clean{index}.log")
        print(f"clean    {' '.join(test[1][:3]):28s} {seconds:6.1f} s  {'passes' if passed else 'FAILS'}")
        failures += not passed

    # Each mutant fails its test
    for number, file_name, text, mutated, test in selected:
        copy = make_copy(build / f"mutant{number}")
        mutate(copy, file_name, text, mutated)
        passed, seconds = run_test(copy, test, build / f"mutant{number}.log")
        print(f"mutant {number:3d} {file_name:18s} {' '.join(test[1][:3]):28s} {seconds:6.1f} s  "
              f"{'SURVIVES' if passed else 'caught'}")
        failures += passed

    print("survivors: PASS" if failures == 0 else f"survivors: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
