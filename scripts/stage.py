#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs or its command changed."""
import hashlib
import pathlib
import subprocess
import sys


def digest(inputs, command):
    h = hashlib.sha256()
    h.update(command.encode())
    for name in sorted(inputs):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        h.update(name.encode())
        h.update(path.read_bytes())
    return h.hexdigest()


def main():
    if len(sys.argv) < 5 or "--" not in sys.argv:
        sys.exit("usage: stage.py STAMP OUTPUT INPUT... -- COMMAND")
    split = sys.argv.index("--")
    stamp, output, inputs = sys.argv[1], sys.argv[2], sys.argv[3:split]
    command = " ".join(sys.argv[split + 1:])
    key = digest(inputs, command)
    stamp_path = pathlib.Path(stamp)
    if stamp_path.is_file() and stamp_path.read_text().strip() == key and pathlib.Path(output).exists():
        print(f"stage: {output} is up to date")
        return
    stamp_path.parent.mkdir(parents=True, exist_ok=True)
    stamp_path.unlink(missing_ok=True)
    result = subprocess.run(command, shell=True)
    if result.returncode != 0:
        sys.exit(result.returncode)
    if not pathlib.Path(output).exists():
        sys.exit(f"stage: command finished but {output} was not written")
    stamp_path.write_text(key + "\n")


if __name__ == "__main__":
    main()
