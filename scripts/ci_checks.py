#!/usr/bin/env python3
"""CI checks of Norrislake-MMF"""

import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# Each step is a name and a shell command run from the repository root.
STEPS = [
    ("unit_pipe", "bash tests/unit/pipe/run.sh"),
    ("unit_ctrl", "bash tests/unit/ctrl/run.sh"),
    ("unit_top", "bash tests/unit/top/run.sh"),
    ("function_top", "signoff run signoff/mmf_top.toml --only lock,design,bench,mutants --out build/ci/function_top"),
    ("function_pipe", "signoff run signoff/mmf_pipe.toml --only lock,design,bench --out build/ci/function_pipe"),
    ("coverage_top", "signoff run signoff/mmf_top.toml --only coverage --out build/ci/coverage_top"),
    ("flow_pipe", "make flow-pipe-place"),
    ("floorplan_pipe", "python3 scripts/check_floorplan.py mmf_pipe"),
    ("pytest", "python3 -m pytest -q -m 'not flow' tests"),
    ("early_pipe", "signoff run signoff/mmf_pipe.toml --early build/mmf_pipe/4_place.odb --out build/ci/early_pipe"),
    ("flow_top_synth", "make build/mmf_top/1_synth.v"),
    ("early_top", "signoff run signoff/mmf_top.toml -D pipe_views=abstract --early build/mmf_top/1_synth.v "
                  "--out build/ci/early_top"),
]


def run_step(name, command):
    """Run one step, keep its log, and return whether it passed."""
    log = LOGS / f"{name}.log"
    start = time.time()
    print(f"ci: {name}: {command}", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    tail = log.read_text(errors="replace").strip().splitlines()[-3:]
    for line in tail:
        print(f"ci: {name}:   {line}")
    verdict = "passed" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
    print(f"ci: {name}: {verdict} in {minutes:.1f} min, log {log.relative_to(ROOT)}", flush=True)
    return result.returncode == 0


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    selected = sys.argv[1:]
    steps = [step for step in STEPS if not selected or step[0] in selected]
    unknown = set(selected) - {name for name, _ in STEPS}
    if unknown:
        print(f"ci: unknown steps {sorted(unknown)}")
        return 2
    passed = 0
    failed = []
    for name, command in steps:
        if run_step(name, command):
            passed += 1
        else:
            failed.append(name)
    if failed:
        print(f"ci: failed steps: {' '.join(failed)}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
