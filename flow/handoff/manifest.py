#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--expect", nargs="+", required=True)
    parser.add_argument("--source", nargs="*", default=[])
    parser.add_argument("--liberty-mode", required=True)
    parser.add_argument("--sdc-modes", nargs="+", required=True)
    parser.add_argument("--note", action="append", default=[])
    arguments = parser.parse_args()

    missing = [name for name in arguments.expect if not os.path.isfile(os.path.join(arguments.folder, name))]
    if missing:
        sys.exit(f"manifest: {arguments.level} lacks {', '.join(missing)}")
    empty = [name for name in arguments.expect if os.path.getsize(os.path.join(arguments.folder, name)) == 0]
    if empty:
        sys.exit(f"manifest: {arguments.level} has empty {', '.join(empty)}")

    lines = [
        f"level     {arguments.level}",
        f"commit    {arguments.commit}",
        f"run       {arguments.run or 'not named (HANDOFF_RUN unset)'}",
        f"mode      Liberty in {arguments.liberty_mode}, SDC in {', '.join(arguments.sdc_modes)}",
    ]
    for source in arguments.source:
        path = os.path.realpath(source)
        lines.append(f"source    {source} -> {path}")
    for note in arguments.note:
        lines.append(f"note      {note}")
    lines.append("")
    lines.append(f"{'file':<28} {'bytes':>12}  sha256")
    for name in sorted(arguments.expect):
        path = os.path.join(arguments.folder, name)
        lines.append(f"{name:<28} {os.path.getsize(path):>12}  {sha256(path)}")

    with open(os.path.join(arguments.folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
