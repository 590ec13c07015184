"""The generated cases in tests/cases/pipe and tests/cases/engine are what their generators write today.

Each generator runs into a scratch folder, and every file that it writes must equal the committed one byte for byte;
every committed .hex file must come from one of the generators, so that no case stands without its generator."""

import filecmp
import importlib
import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

# generator module and the folder of tests/cases that it writes; model/pipe_timing.py writes the golden stall
# trace into both folders
GENERATORS = [
    ("gen_pipe_cases", "pipe"),
    ("gen_engine_cases", "engine"),
    ("gen_iid_cases", "engine"),
    ("pipe_timing", "pipe"),
    ("pipe_timing", "engine"),
]


def run_generator(module_name, out, monkeypatch):
    module = importlib.import_module(module_name)
    if module_name == "pipe_timing":
        # its OUT is tests/cases, with a subfolder per level
        monkeypatch.setattr(module, "OUT", str(out))
        for level in ("pipe", "engine"):
            (pathlib.Path(out) / level).mkdir(exist_ok=True)
        module.main()
        return
    kind = type(module.OUT)
    monkeypatch.setattr(module, "OUT", kind(out) if kind is not str else str(out))
    if module_name == "gen_iid_cases":
        # it writes through its own OUT, and reads the engine generator's helpers
        monkeypatch.setattr(module.gen, "OUT", str(out))
    module.main()


def written(folder):
    return sorted(path.name for path in pathlib.Path(folder).glob("*.hex"))


def compare(folder, committed):
    names = written(folder)
    assert names, f"the generator wrote nothing into {folder}"
    match, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
    assert not errors, f"generated files missing from {committed}: {errors}"
    assert not mismatch, f"committed files that differ from their generator's output: {mismatch}"
    return names


@pytest.mark.parametrize("module_name,folder", GENERATORS)
def test_generator_reproduces_committed_cases(module_name, folder, tmp_path, monkeypatch, capsys):
    run_generator(module_name, tmp_path, monkeypatch)
    out = tmp_path / folder if module_name == "pipe_timing" else tmp_path
    compare(out, ROOT / "tests" / "cases" / folder)


def test_every_committed_case_has_a_generator(tmp_path, monkeypatch, capsys):
    produced = {}
    for module_name, folder in GENERATORS:
        out = tmp_path / f"{module_name}_{folder}"
        out.mkdir()
        run_generator(module_name, out, monkeypatch)
        produced.setdefault(folder, set()).update(written(out / folder if module_name == "pipe_timing" else out))
    for folder, names in produced.items():
        orphans = sorted(set(written(ROOT / "tests" / "cases" / folder)) - names)
        assert not orphans, f"tests/cases/{folder} holds files that no generator writes: {orphans}"


def test_comparison_rejects_a_changed_case(tmp_path, monkeypatch, capsys):
    """The comparison fails when one generated line differs from the committed file."""
    run_generator("gen_iid_cases", tmp_path, monkeypatch)
    target = tmp_path / "iid_sizes.hex"
    lines = target.read_text().splitlines()
    last = lines[-1]
    lines[-1] = ("1" if last[0] != "1" else "2") + last[1:]
    target.write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError, match="differ"):
        compare(tmp_path, ROOT / "tests" / "cases" / "engine")
