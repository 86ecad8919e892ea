"""The fixed environment of the flow's OpenROAD runs (scripts/fixed_env.sh): it passes on every
variable that the flow's Tcl reads and drops the rest of the caller's environment."""

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WRAPPER = ROOT / "scripts/fixed_env.sh"
FIXED = {"HOME": "/nonexistent", "PATH": "/usr/local/bin:/usr/bin:/bin", "LC_ALL": "C.UTF-8"}


def passed_names():
    text = WRAPPER.read_text()
    block = re.search(r"^names=\((.*?)^\)", text, re.S | re.M)
    assert block, "scripts/fixed_env.sh: no names=( ... ) list"
    return set(block.group(1).split())


def unlisted_reads(folders, names):
    """Variables that a Tcl file under the folders reads as env(NAME) and the list leaves out."""
    missing = {}
    for folder in folders:
        for path in sorted(Path(folder).rglob("*.tcl")):
            for name in re.findall(r"env\((\w+)\)", path.read_text()):
                if name not in names:
                    missing.setdefault(name, []).append(str(path))
    return missing


def test_every_variable_that_the_flow_reads_is_passed_on():
    missing = unlisted_reads([ROOT / "flow", ROOT / "scripts"], passed_names())
    assert not missing, f"read by the flow but dropped by scripts/fixed_env.sh: {missing}"


def test_a_variable_left_out_of_the_list_is_found(tmp_path):
    (tmp_path / "stage.tcl").write_text("set top_dir $env(TOP_DIR)\nset extra $env(NEW_STAGE_INPUT)\n")
    assert unlisted_reads([tmp_path], passed_names()) == {"NEW_STAGE_INPUT": [str(tmp_path / "stage.tcl")]}


def run_wrapper(environment, *command):
    return subprocess.run([str(WRAPPER), *command], capture_output=True, text=True, env=environment)


def test_only_the_fixed_settings_and_the_flow_s_variables_reach_the_command():
    caller = {"HOME": "/root", "PATH": "/usr/bin:/bin", "TOP_DIR": "build/kedge_esp", "KEDGE_OTHER": "1",
              "LANG": "en_GB.UTF-8", "PART_VIEWS": "a b"}
    result = run_wrapper(caller, "env")
    assert result.returncode == 0, result.stderr
    seen = dict(line.split("=", 1) for line in result.stdout.splitlines())
    assert seen == {**FIXED, "TOP_DIR": "build/kedge_esp", "PART_VIEWS": "a b"}


def test_the_wrapper_refuses_to_run_nothing():
    result = run_wrapper({"PATH": "/usr/bin:/bin"})
    assert result.returncode == 2
    assert "no command" in result.stderr
