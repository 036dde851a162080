# Generated documents: sources, tables and failures
import datetime
import hashlib
import io
import pathlib
import re
import subprocess


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def read_lines(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing input: {path} ({what})")
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        fail(f"empty input: {path} ({what})")
    return lines


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


class Sources:
    # Input files by run; a run is identified by one file, and its other
    # files must be no newer than that one
    def __init__(self):
        self.identified = []
        self.times = {}

    def add(self, run, path, identifies=False):
        path = pathlib.Path(path)
        if not path.is_file():
            fail(f"missing input: {path}")
        modified = path.stat().st_mtime
        if identifies:
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            stamp = datetime.datetime.fromtimestamp(modified, datetime.timezone.utc)
            self.identified.append((run, str(path), digest, stamp.strftime("%Y-%m-%d %H:%M UTC")))
            self.times[run] = (path, modified)
        elif run in self.times and modified > self.times[run][1] + 1:
            fail(f"{path} is newer than {self.times[run][0]}, so the run may be under way")


def git_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git commit not found: {error}")
    return head + ("-dirty" if changes.strip() else "")


def escape(text):
    text = str(text).replace("\\", "\\\\")
    text = re.sub(r"([*|`])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def literal(text):
    return f"``{text}``"


def table(headers, rows):
    """Simple reStructuredText table; the last column may run long"""
    if not rows:
        fail(f"table {headers} has no rows")
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    for row in cells:
        if len(row) != len(headers):
            fail(f"table row {row} does not fit the columns {headers}")
        if row[0] == "":
            fail(f"table row {row} has an empty first cell")
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def check_rst(text, name):
    """Parse the document and fail on any docutils warning"""
    try:
        import docutils.core
        import docutils.utils
    except ImportError:
        fail("docutils is not installed, so the document could not be checked")
    messages = io.StringIO()
    try:
        docutils.core.publish_doctree(text, source_path=name, settings_overrides={
            "report_level": 2, "halt_level": 5, "warning_stream": messages})
    except docutils.utils.SystemMessage as error:
        fail(f"{name} does not parse: {error}")
    if messages.getvalue().strip():
        fail(f"{name} does not parse: {messages.getvalue().strip().splitlines()[0]}")


def finish(prefix, out, text):
    check_rst(text, str(out))
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"{prefix}: wrote {out}")
