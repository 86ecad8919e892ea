"""The top's scan shift check passes on small hand-written netlists and fails on bad ones."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/"


def scan_shift(name, top="scan_top_small_esp.v", part="scan_top_small_part.v",
               top_chains="scan_top_small_esp.txt", part_chains="scan_top_small_part.txt", time_limit=None):
    environment = dict(os.environ)
    if time_limit is not None:
        environment["SCAN_TIME_LIMIT"] = time_limit
    command = ["scripts/scan_shift_top.sh", CASES + top, CASES + part, CASES + top_chains, CASES + part_chains,
               "build/own/scan_top/" + name]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)


def chain_errors(stdout):
    return {line.split()[1]: int(line.split()[-2]) for line in stdout.splitlines()
            if line.startswith("chain ") and line.endswith(" errors")}


def test_scan_shift_passes_every_chain():
    result = scan_shift("pass")
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    errors = chain_errors(result.stdout)
    assert sorted(int(chain) for chain in errors) == list(range(41))
    assert not any(errors.values())
    assert result.stdout.strip().endswith("SCAN SHIFT PASS")


def test_scan_shift_fails_on_cut_link():
    result = scan_shift("cut", part="scan_top_small_part_cut.v")
    assert result.returncode == 1
    failing = {chain for chain, count in chain_errors(result.stdout).items() if count}
    assert failing == {str(4 * part + 1) for part in range(8)}, result.stdout[-3000:]
    assert result.stdout.strip().endswith("SCAN SHIFT FAIL")


def test_scan_shift_fails_on_wrong_length():
    result = scan_shift("long", top_chains="scan_top_small_esp_long.txt")
    assert result.returncode == 1
    failing = {chain for chain, count in chain_errors(result.stdout).items() if count}
    assert failing == {"35"}, result.stdout[-3000:]
    assert result.stdout.strip().endswith("SCAN SHIFT FAIL")


def test_scan_shift_fails_on_chain_count():
    result = scan_shift("no_ref", top_chains="scan_top_small_esp_no_ref.txt")
    assert result.returncode == 1
    assert "lists 8 chains, not 9" in result.stdout
    assert result.stdout.strip().endswith("SCAN SHIFT FAIL")


def test_scan_shift_fails_on_missing_file():
    result = scan_shift("missing", part="no_such_netlist.v")
    assert result.returncode == 1
    assert "no_such_netlist.v is missing" in result.stdout
    assert result.stdout.strip().endswith("SCAN SHIFT FAIL")


def test_scan_shift_fails_on_compile_error():
    result = scan_shift("compile", top="vt_mix_clean.v")
    assert result.returncode == 1
    assert "compilation failed" in result.stdout
    assert result.stdout.strip().endswith("SCAN SHIFT FAIL")


def test_scan_shift_fails_on_time_out():
    result = scan_shift("time_out", time_limit="0.001")
    assert result.returncode == 1
    assert "time limit" in result.stdout
    assert result.stdout.strip().endswith("SCAN SHIFT FAIL")
