#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content stamp of a stage's inputs
# ============================================================================
"""Write the SHA-256 of the named inputs to a stamp, only when it changes.

make compares dates, so a stage that depends on the stamp is redone when the
content of its inputs changes, not when a file is merely touched. An input
written FILE@SECTION counts only the Kit section and the named section of
the settings file, so a placement setting does not redo synthesis. An input
written FILE.json@-KEY counts the JSON file without that top-level key, so a
change to the bench list in design.json does not redo synthesis.
"""

import hashlib
import json
import pathlib
import re
import sys

TITLE = re.compile(r"^# -{20,}\n# (.+)\n# -{20,}\n", re.M)


def section_text(path, wanted):
    text = path.read_text()
    titles = list(TITLE.finditer(text))
    parts = []
    for index, title in enumerate(titles):
        end = titles[index + 1].start() if index + 1 < len(titles) else len(text)
        if title.group(1).strip() in ("Kit", wanted):
            parts.append(text[title.start():end])
    if len(parts) < 2:
        sys.exit(f"stamp: {path} has no section {wanted}")
    return "".join(parts).encode()


def digest(inputs):
    total = hashlib.sha256()
    for name in inputs:
        file_name, _, wanted = name.partition("@")
        path = pathlib.Path(file_name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {file_name}")
        total.update(name.encode() + b"\0")
        if wanted.startswith("-"):
            data = json.loads(path.read_text())
            data.pop(wanted[1:], None)
            total.update(json.dumps(data, sort_keys=True).encode())
            continue
        if wanted:
            total.update(section_text(path, wanted))
            continue
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    value = digest(sys.argv[2:]) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
