"""Packing and checking of a hand-off revision folder, on a small project made
for each test: a committed script, and built files in a build folder that is
either inside the checkout (ignored by it, as in a clean clone) or a link to a
folder elsewhere."""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

HANDOFF = Path(__file__).resolve().parents[2] / "scripts" / "handoff" / "handoff.py"
GIT_IDENTITY = {"GIT_AUTHOR_NAME": "ci", "GIT_AUTHOR_EMAIL": "ci@localhost",
                "GIT_COMMITTER_NAME": "ci", "GIT_COMMITTER_EMAIL": "ci@localhost"}


def git(project, *arguments):
    subprocess.run(["git", "-C", str(project), *arguments], check=True, capture_output=True,
                   env={**os.environ, **GIT_IDENTITY})


def handoff(*arguments):
    return subprocess.run([sys.executable, str(HANDOFF), *map(str, arguments)], capture_output=True, text=True)


def make_project(root, build_inside):
    project = root / "project"
    (project / "flow").mkdir(parents=True)
    (project / "flow" / "views.tcl").write_text("# views script\n")
    (project / ".gitignore").write_text("build\n")
    git(project, "init", "-q")
    git(project, "add", ".")
    git(project, "commit", "-q", "-m", "project")
    if build_inside:
        build = project / "build"
        build.mkdir()
    else:
        build = root / "cache"
        build.mkdir()
        (project / "build").symlink_to(build)
    (build / "level").mkdir()
    (build / "level" / "level.odb").write_text("routed database\n")
    (build / "level" / "level.lib").write_text("timing view\n")
    return project


def pack(project, tmp_path, extra_inputs=()):
    made_from = tmp_path / "made_from.txt"
    inputs = [project / "flow" / "views.tcl", project / "build" / "level" / "level.odb", *extra_inputs]
    made_from.write_text("".join(f"level/level.lib {path}\n" for path in inputs))
    out = tmp_path / "revision"
    result = handoff("pack", "--out", out, "--revision", "base", "--project", project,
                     "--file", f"level/level.lib={project / 'build' / 'level' / 'level.lib'}",
                     "--made-from", made_from)
    assert result.returncode == 0, result.stderr
    return out


@pytest.mark.parametrize("build_inside", [True, False], ids=["build-folder-inside", "build-folder-linked"])
def test_built_inputs_are_named_by_full_path_and_the_folder_passes(tmp_path, build_inside):
    project = make_project(tmp_path, build_inside)
    out = pack(project, tmp_path)
    manifest = json.loads((out / "manifest.json").read_text())
    assert "flow/views.tcl" in manifest["inputs"]
    built = [name for name in manifest["inputs"] if name.endswith("level.odb")]
    assert len(built) == 1 and os.path.isabs(built[0])
    assert not manifest["commit"]["local_changes"]
    result = handoff("check", out, "--project", project)
    assert result.returncode == 0, result.stdout


def test_a_committed_input_changed_since_the_commit_fails(tmp_path):
    project = make_project(tmp_path, build_inside=True)
    (project / "flow" / "views.tcl").write_text("# views script, changed\n")
    out = pack(project, tmp_path)
    result = handoff("check", out, "--project", project)
    assert result.returncode == 1
    assert "input flow/views.tcl: SHA-256 differs from commit" in result.stdout


def test_an_uncommitted_input_that_the_project_does_not_ignore_fails(tmp_path):
    project = make_project(tmp_path, build_inside=True)
    (project / "flow" / "hook.tcl").write_text("# not committed\n")
    out = pack(project, tmp_path, extra_inputs=[project / "flow" / "hook.tcl"])
    result = handoff("check", out, "--project", project)
    assert result.returncode == 1
    assert "input flow/hook.tcl: not in commit" in result.stdout


def test_a_layout_change_record_names_built_inputs_by_full_path(tmp_path):
    project = make_project(tmp_path, build_inside=True)
    record = project / "build" / "level" / "eco.json"
    record.write_text("{}\n")
    result = handoff("record", "--record", record, "--project", project,
                     project / "build" / "level" / "level.odb", project / "flow" / "views.tcl")
    assert result.returncode == 0, result.stderr
    names = [entry["path"] for entry in json.loads(record.read_text())["inputs"]]
    assert names == [str(project / "build" / "level" / "level.odb"), "flow/views.tcl"]


def test_a_project_that_is_no_checkout_stops_the_packing(tmp_path):
    project = make_project(tmp_path, build_inside=True)
    (project / ".git").rename(tmp_path / "git-moved")
    made_from = tmp_path / "made_from.txt"
    made_from.write_text(f"level/level.lib {project / 'flow' / 'views.tcl'}\n")
    result = handoff("pack", "--out", tmp_path / "revision", "--revision", "base", "--project", project,
                     "--file", f"level/level.lib={project / 'build' / 'level' / 'level.lib'}",
                     "--made-from", made_from)
    assert result.returncode != 0
    assert not (tmp_path / "revision" / "manifest.json").exists()
