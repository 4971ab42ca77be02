# Floorplan and placement check tests
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
OUT = ROOT / "build" / "checks" / "cases"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Checks that the placed top misses now, each with its cause. The source pins' places have passed since the
# adapters were fenced to their SRAM pairs (commit 70fc20d), on the placements of runs T7 and T8.
TOP_MISSES = {}


def run(command, **options):
    print("test_checks:", " ".join(str(part) for part in command), flush=True)
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                            timeout=300, **options)
    print(result.stdout[-6000:], result.stderr[-2000:], sep="\n", flush=True)
    return result


def verdicts(output):
    """Each check's PASS or FAIL from check_floorplan.py's lines."""
    found = dict(re.findall(r"^check_floorplan: \S+ (\w+)\s+(PASS|FAIL)\b", output, re.M))
    assert found, "check_floorplan.py printed no check"
    return found


def damaged_copies(level):
    placed = ROOT / "build" / level / "4_place.odb"
    assert placed.is_file(), f"{placed.relative_to(ROOT)} is missing, so nothing can be checked"
    result = run(["openroad", "-python", "-no_init", "-no_splash", "-exit", CASES / "damage.py", level, OUT / level])
    assert result.returncode == 0, "damage.py failed"
    return OUT / level, result.stdout


@pytest.fixture(scope="module")
def pipe_cases():
    return damaged_copies("mmf_pipe")


@pytest.fixture(scope="module")
def top_cases():
    return damaged_copies("mmf_top")


def test_pipe_placed_passes():
    placed = ROOT / "build" / "mmf_pipe" / "4_place.odb"
    assert placed.is_file(), "build/mmf_pipe/4_place.odb is missing"
    result = run([sys.executable, "scripts/check_floorplan.py", "mmf_pipe"])
    found = verdicts(result.stdout)
    assert [name for name, verdict in found.items() if verdict == "FAIL"] == []
    assert len(found) == 11 and result.returncode == 0


@pytest.mark.parametrize("case, option, check", [
    ("pin_wrong_edge.odb", "--odb", "pin_sides"),
    ("pin_wrong_layer.odb", "--odb", "pin_layer"),
    ("chain_too_long.odb", "--odb", "chain_length"),
    ("chain_two_trees.odb", "--odb", "chain_tree"),
    ("chain_ends_on_sync.odb", "--odb", "chain_end"),
    ("flop_off_chain.odb", "--odb", "chain_coverage"),
    ("extra_scan_port.odb", "--odb", "chain_count"),
    ("power_on_m6.odb", "--odb", "power_layers"),
    ("sparse_floorplan.odb", "--floorplan", "utilization"),
    ("wrong_layer.mk", "--settings", "routing_layer"),
    ("long_chains.mk", "--settings", "chain_length"),
])
def test_pipe_damage_fails(pipe_cases, case, option, check):
    result = run([sys.executable, "scripts/check_floorplan.py", "mmf_pipe", option, pipe_cases[0] / case, "--only", check])
    assert verdicts(result.stdout) == {check: "FAIL"}
    assert result.returncode == 1


def test_missing_database_fails():
    result = run([sys.executable, "scripts/check_floorplan.py", "mmf_pipe", "--odb", OUT / "no_such.odb"])
    passed = {name for name, verdict in verdicts(result.stdout).items() if verdict == "PASS"}
    assert passed == {"routing_layer"} and "cannot be evaluated: no database" in result.stdout
    assert result.returncode == 1


@pytest.mark.flow
def test_top_placed_known_result():
    placed = ROOT / "build" / "mmf_top" / "4_place.odb"
    assert placed.is_file(), "build/mmf_top/4_place.odb is missing"
    result = run([sys.executable, "scripts/check_floorplan.py", "mmf_top"])
    failed = {name for name, verdict in verdicts(result.stdout).items() if verdict == "FAIL"}
    assert failed == set(TOP_MISSES), f"failed {sorted(failed)}, known misses {sorted(TOP_MISSES)}"


@pytest.mark.flow
@pytest.mark.parametrize("case, checks", [
    ("partition_moved", ["channels"]),
    ("partition_flipped", ["partition_orientation", "partition_pins"]),
    ("sram_flipped", ["sram_orientation"]),
    ("cell_in_halo", ["keep_outs"]),
    ("pin_wrong_edge", ["pin_sides"]),
    ("pin_beside_other_partition", ["pin_places"]),
])
def test_top_damage_fails(top_cases, case, checks):
    result = run([sys.executable, "scripts/check_floorplan.py", "mmf_top", "--odb", top_cases[0] / f"{case}.odb",
                  "--only", ",".join(checks)])
    assert verdicts(result.stdout) == {check: "FAIL" for check in checks}
    assert result.returncode == 1
    if case == "pin_beside_other_partition":
        assert re.search(r"pipe5 1 of \d+ beside another partition", result.stdout)


@pytest.mark.flow
def test_place_faults_fail(pipe_cases):
    cell = re.search(r"damage: (\S+) loses its supplies", pipe_cases[1]).group(1)
    environment = dict(os.environ, LEVEL="mmf_pipe", BUILD_DIR="build/mmf_pipe", MACRO_LEFS="",
                       MACRO_LIBS=str(KIT / "lib" / "NLDM" / "fakeram_256x128.lib"),
                       STAGE_ODB=str(pipe_cases[0] / "place_faults.odb"), FLOW_SDC=str(CASES / "pipe_faults.sdc"))
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "flow/check_place.tcl"],
                 env=environment)
    expected = [
        r"FAIL read_sdc: \[WARNING STA-0363\] pin 'u_missing/D' not found",
        r"FAIL check_setup unclocked: ",
        r"FAIL check_setup unconstrained: ",
        r"FAIL check_placement: DPL-0033",
        r"FAIL macro u_stray_sram .* leaves the core",
        r"FAIL macro u_stray_sram has \d+ signal pins off the routing tracks",
        rf"FAIL {re.escape(cell)}/VDD is not on a POWER net",
        r"FAIL check_power_grid -net VDD: .*PSM-0038",
        r"mmf_pipe FAILED",
    ]
    for pattern in expected:
        assert re.search(pattern, result.stdout), f"no line matches {pattern}"
    assert result.returncode == 1
