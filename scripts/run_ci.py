#!/usr/bin/env python3
"""Run the landing checks in order, print each result and a closing count."""
import subprocess
import sys
import time

STEPS = [
    ("function", "signoff run signoff/acq_decimator.toml --only lock,design,bench,coverage,mutants "
                 "-j 8 --out build/ci/function"),
    ("function-100", "signoff run signoff/acq_decimator-100.toml --only lock,design,bench "
                     "-j 8 --out build/ci/function-100"),
    ("model", "make --no-print-directory model-check"),
    ("xcheck", "make --no-print-directory xcheck"),
    ("placement", "make --no-print-directory all"),
    ("equivalence", "make --no-print-directory equiv"),
    ("early", "make --no-print-directory early SIGNOFF_CONFIG=signoff/acq_decimator.toml"),
    ("early-100", "make --no-print-directory early SIGNOFF_CONFIG=signoff/acq_decimator-100.toml"),
    ("selftest", "make --no-print-directory selftest"),
    ("placement-compact", "make --no-print-directory LAYOUT=acq_decimator-compact all"),
    ("equivalence-compact", "make --no-print-directory LAYOUT=acq_decimator-compact equiv"),
    ("early-compact", "make --no-print-directory LAYOUT=acq_decimator-compact early "
                      "SIGNOFF_CONFIG=signoff/acq_decimator-compact.toml"),
    ("selftest-compact", "make --no-print-directory LAYOUT=acq_decimator-compact selftest"),
]


def main():
    passed = []
    failed = []
    for name, command in STEPS:
        start = time.time()
        print(f"=== {name}: {command}", flush=True)
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        verdict = "pass" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)
        (passed if result.returncode == 0 else failed).append(name)
    if failed:
        print("failed steps: " + " ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
