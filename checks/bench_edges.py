#!/usr/bin/env python3
"""Runs the bench with its counter-read edges moved for the core-reset synchronizer.

Reads a design file (design.json or a patched tree's copy), copies its bench into the
build folder, applies checks/bench_edges.patch to the copy and runs the listed tests
in the simulator, whose command line comes from the make include with {files}, {top}
and {plusargs} to fill. The check passes only if the patch applies, every run exits 0
and every run prints BENCH PASS.
"""
import argparse
import json
import pathlib
import shlex
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--name", default="base")
    parser.add_argument("--test", action="append", default=[])
    args = parser.parse_args()
    label = "bench edges (%s)" % args.name

    def fail(text):
        print("%s: FAIL, %s" % (label, text))
        sys.exit(1)

    try:
        design = json.loads(pathlib.Path(args.design).read_text())
        rtl = design["files"]
        bench = design["bench"]
        top = bench["top"]
        bench_files = bench["files"]
    except (OSError, KeyError, ValueError) as error:
        fail("cannot read %s: %s" % (args.design, error))
    benches = [name for name in bench_files if name.endswith("sphene_sch_tb.sv")]
    if len(benches) != 1:
        fail("%s names %d benches" % (args.design, len(benches)))
    build = pathlib.Path(args.build)
    shutil.rmtree(build, ignore_errors=True)
    (build / "tb").mkdir(parents=True)
    shutil.copy(benches[0], build / "tb" / "sphene_sch_tb.sv")
    with open(args.patch) as handle:
        applied = subprocess.run(["patch", "-s", "-p1", "-d", str(build), "--no-backup-if-mismatch"], stdin=handle,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        fail("%s does not apply: %s" % (args.patch, (applied.stdout + applied.stderr).strip()[:300]))
    files = rtl + [name for name in bench_files if name not in benches] + [str(build / "tb" / "sphene_sch_tb.sv")]
    for name in files:
        if not pathlib.Path(name).is_file():
            fail("%s not found" % name)
    tests = args.test or ["resets"]
    for test in tests:
        command = args.simulator.format(files=" ".join(shlex.quote(name) for name in files), top=top,
                                        plusargs="+test=" + test)
        log = build / ("run.%s.log" % test)
        with open(log, "w") as handle:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        passed = "BENCH PASS" in text.splitlines()
        summary = [line for line in text.splitlines() if line.startswith(("resets:", "ERROR"))]
        for line in summary[:40]:
            print("  " + line)
        if status != 0 or not passed:
            fail("test=%s exited %d%s; see %s" % (test, status, "" if passed else " without BENCH PASS", log))
        print("%s: test=%s passed" % (label, test))
    print("%s: PASS, %d tests of the moved bench on %s" % (label, len(tests), args.design))


if __name__ == "__main__":
    main()
