# ============================================================================
# test_eco_except.py
# Unit tests of the ECO's except-list writer
# ============================================================================

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_except.py")

CHANGES = """removed rebuffer1
register u_stat.count_q\\[3\\]$_SDFF_PP0_
clock eco_leaf_0
"""

CONFIG = """[frozen]
start  = "start.def"
except = [
    # --- ECO changes begin ---
    # --- ECO changes end ---
]
reason = "test"
"""


def run(changes, config, check=False):
    folder = tempfile.mkdtemp()
    changes_path = os.path.join(folder, "changes.txt")
    config_path = os.path.join(folder, "eco.toml")
    with open(changes_path, "w") as handle:
        handle.write(changes)
    with open(config_path, "w") as handle:
        handle.write(config)
    command = [sys.executable, SCRIPT, changes_path, config_path] + (["--check"] if check else [])
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout, open(config_path).read()


def test_writes_names_as_printed():
    code, _, text = run(CHANGES, CONFIG)
    assert code == 0
    assert '"u_stat.count_q[3]$_SDFF_PP0_",' in text
    assert '"rebuffer1",' in text and '"eco_leaf_0",' in text
    assert text.index("rebuffer1") < text.index("eco_leaf_0") < text.index("u_stat.count_q")


def test_written_list_checks():
    _, _, text = run(CHANGES, CONFIG)
    code, output, _ = run(CHANGES, text, check=True)
    assert code == 0 and "PASS" in output


def test_stale_list_fails_check():
    _, _, text = run(CHANGES, CONFIG)
    code, output, after = run(CHANGES + "register u_new_q$_DFF_P_\n", text, check=True)
    assert code == 1 and "FAIL" in output
    assert after == text


def test_unparsed_line_fails():
    code, output, _ = run(CHANGES + "moved u_x\n", CONFIG)
    assert code == 1 and "unparsed" in output


def test_no_register_fails():
    code, output, _ = run("removed rebuffer1\n", CONFIG)
    assert code == 1 and "no added register" in output


def test_missing_markers_fail():
    code, output, _ = run(CHANGES, "[frozen]\nexcept = []\n")
    assert code == 1 and "marker" in output


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"PASS {test.__name__}")
    print(f"{len(tests)} tests passed")
