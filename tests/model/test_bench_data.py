import subprocess
import sys
from pathlib import Path

import pytest

from model import gen_restart, gen_vectors

ROOT = Path(__file__).resolve().parents[2]
GENERATORS = {
    "bench": ("model.gen_vectors", gen_vectors.RUNS, ROOT / gen_vectors.OUTPUT),
    "restart": ("model.gen_restart", gen_restart.RUNS, ROOT / gen_restart.OUTPUT),
}
TIMEOUT_SECONDS = 900


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    # Each generator builds the schedule program first, so the two run side by side.
    folders = {}
    processes = {}
    for name, (module, _, _) in GENERATORS.items():
        folders[name] = tmp_path_factory.mktemp(name)
        processes[name] = subprocess.Popen(
            [sys.executable, "-m", module, "--out", str(folders[name])],
            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    results = {}
    for name, process in processes.items():
        output, _ = process.communicate(timeout=TIMEOUT_SECONDS)
        results[name] = (process.returncode, output, folders[name])
    return results


@pytest.mark.parametrize("name", list(GENERATORS))
def test_committed_data_regenerate_byte_for_byte(regenerated, name):
    # the data of release 1.1 must come out unchanged from the model with restart
    returncode, output, folder = regenerated[name]
    assert returncode == 0, output
    _, runs, committed = GENERATORS[name]
    expected = sorted("%s.hex" % run for run in runs)
    assert sorted(path.name for path in committed.glob("*.hex")) == expected
    assert sorted(path.name for path in folder.glob("*.hex")) == expected
    differ = [file for file in expected if (folder / file).read_bytes() != (committed / file).read_bytes()]
    assert not differ, "regenerated data differ from %s: %s" % (committed.relative_to(ROOT), ", ".join(differ))
