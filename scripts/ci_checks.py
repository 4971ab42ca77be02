#!/usr/bin/env python3
"""CI checks of Norrislake-MMF"""

import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# Each step is a name, a shell command run from the repository root, and the step that must pass first. Steps
# run side by side in three lanes of about 8, 6 and 1 cores: the partition's flow and what reads its placement,
# signoff's function checks, and the unit benches and model tests.
STEPS = [
    ("flow_pipe", "make flow-pipe-place", None),
    ("floorplan_pipe", "python3 scripts/check_floorplan.py mmf_pipe", "flow_pipe"),
    ("pin_order_pipe", "openroad -python -no_init -no_splash -threads 1 -exit flow/pin_order.py compare "
                       "build/mmf_pipe/4_place.odb flow/pin_order_mmf_pipe.csv", "flow_pipe"),
    ("early_pipe", "signoff run signoff/mmf_pipe.toml --early build/mmf_pipe/4_place.odb --out build/ci/early_pipe",
     "flow_pipe"),
    ("flow_top_synth", "make build/mmf_top/1_synth.v", "flow_pipe"),
    ("early_top", "signoff run signoff/mmf_top.toml -D pipe_views=abstract --early build/mmf_top/1_synth.v "
                  "--out build/ci/early_top", "flow_top_synth"),
    ("function_top", "signoff run signoff/mmf_top.toml -j 6 --only lock,design,bench,mutants "
                     "--out build/ci/function_top", None),
    ("function_pipe", "signoff run signoff/mmf_pipe.toml --only lock,design,bench --out build/ci/function_pipe",
     "function_top"),
    ("coverage_top", "signoff run signoff/mmf_top.toml --only coverage --out build/ci/coverage_top",
     "function_pipe"),
    ("unit_pipe", "bash tests/unit/pipe/run.sh", None),
    ("unit_ctrl", "bash tests/unit/ctrl/run.sh", "unit_pipe"),
    ("unit_top", "bash tests/unit/top/run.sh", "unit_ctrl"),
    ("pytest", "python3 -m pytest -q -m 'not flow' tests", "unit_top"),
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
    unknown = set(selected) - {name for name, _, _ in STEPS}
    if unknown:
        print(f"ci: unknown steps {sorted(unknown)}")
        return 2
    steps = [step for step in STEPS if not selected or step[0] in selected]
    names = {name for name, _, _ in steps}

    # Start each step once the step before it has passed; a step after a failed one fails unrun
    results = {}
    done = threading.Condition()

    def lane_step(name, command, after):
        if after in names:
            with done:
                done.wait_for(lambda: after in results)
            if not results[after]:
                print(f"ci: {name}: FAILED, not run because {after} failed", flush=True)
                verdict = False
            else:
                verdict = run_step(name, command)
        else:
            verdict = run_step(name, command)
        with done:
            results[name] = verdict
            done.notify_all()

    threads = [threading.Thread(target=lane_step, args=step) for step in steps]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = [name for name, _, _ in steps if not results.get(name)]
    passed = len(steps) - len(failed)
    if failed:
        print(f"ci: failed steps: {' '.join(failed)}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
