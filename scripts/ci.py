#!/usr/bin/env python3
import subprocess
import sys
import time

# Each step is a make target with its variables; a step runs only when the steps it needs passed.
STEPS = [
    ("tools", "tools", []),
    ("cases", "check-cases", []),
    ("model", "model-test", []),
    ("bench", "bench", []),
    ("synthesis", "synth", []),
    ("equivalence", "equiv", ["synthesis"]),
    ("placement", "place", ["synthesis"]),
    ("placed_equivalence", "equiv_placed", ["placement"]),
    ("placed_equivalence_fault", "test_equiv_placed", ["placement"]),
    ("early", "early", ["placement"]),
    ("floorplan", "check_floorplan", ["placement"]),
    ("floorplan_fault", "test_check_floorplan", ["placement"]),
    ("four_state", "four_state", ["synthesis"]),
    ("four_state_fault", "test_four_state", ["synthesis"]),
    ("scan_shift", "scan_shift", ["placement"]),
    ("scan_shift_fault", "test_scan_shift", ["placement"]),
    ("vt_share", "vt_share", ["placement"]),
    ("vt_share_fault", "test_vt_share", ["placement"]),
    ("handoff_fault", "test_check_handoff", []),
    ("fast_config", "check_config GRADE=fast", []),
]


def main():
    passed = []
    failed = []
    for name, target, needs in STEPS:
        missing = [need for need in needs if need not in passed]
        if missing:
            print(f"FAIL  {name}: not run, needs {', '.join(missing)}", flush=True)
            failed.append(name)
            continue
        start = time.time()
        print(f"----  {name}: make {target}", flush=True)
        result = subprocess.run(["make", "--no-print-directory", *target.split()])
        minutes = (time.time() - start) / 60
        if result.returncode == 0:
            print(f"PASS  {name} ({minutes:.1f} min)", flush=True)
            passed.append(name)
        else:
            print(f"FAIL  {name}: exit {result.returncode} ({minutes:.1f} min)", flush=True)
            failed.append(name)
    print(f"ci: {len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
