import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


class CheckError(Exception):
    """The check could not run or could not read its result."""


def result(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} (limit {limit})")
    return 0 if passed else 1


def cannot_run(name, reason, limit):
    print(f"{name}: {reason}", file=sys.stderr)
    return result(name, False, "not run", limit)


def design_files(design, root=ROOT):
    description = json.loads((ROOT / design).read_text())
    return [root / name for name in description["files"]]


def patched_copy(patch, work):
    """A copy of the RTL with one patch applied, for a bad input."""
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    applied = subprocess.run(["patch", "-p1", "--batch", "-i", str(Path(patch).resolve())],
                             cwd=copy, capture_output=True, text=True)
    if applied.returncode != 0:
        raise CheckError(f"patch {patch} does not apply: {applied.stdout}{applied.stderr}")
    return copy


def run_logged(command, log, timeout, cwd=None):
    """Runs a command with its output in a log; a time-out or a crash raises."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(str(word)) for word in command) + "\n")
        output.flush()
        try:
            finished = subprocess.run([str(word) for word in command], stdout=output,
                                      stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    return finished.returncode, log.read_text()


def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
