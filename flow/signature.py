#!/usr/bin/env python3
"""Write the content signature of a stage's inputs, touching the file only when it changes."""
import hashlib
import pathlib
import sys


def main():
    target = pathlib.Path(sys.argv[1])
    lines = []
    for word in sys.argv[2:]:
        if word.startswith("text:"):
            lines.append(f"{hashlib.sha256(word[5:].encode()).hexdigest()}  {word}")
            continue
        path = pathlib.Path(word)
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {word}")
    text = "\n".join(lines) + "\n"
    if target.exists() and target.read_text() == text:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


if __name__ == "__main__":
    main()
