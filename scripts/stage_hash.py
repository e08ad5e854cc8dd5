#!/usr/bin/env python3
"""Write the hash of a stage's inputs, touching the file only when their content changes."""
import hashlib
import pathlib
import sys


def main():
    target = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        digest.update(name.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        else:
            digest.update(name.encode())
    text = digest.hexdigest() + "\n"
    if not target.exists() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


if __name__ == "__main__":
    main()
