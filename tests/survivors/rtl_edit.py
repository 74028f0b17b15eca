"""Copies of RTL files for the survivor proofs, with one mutation and renamed modules."""

import argparse
import re
import sys
from pathlib import Path

SEARCH_LINES = 3                       # the sign-off's line numbers may lag edits by a line or two
CHECK = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property[ \t]*\(.*?\);[ \t]*\n", re.S | re.M)


def fail(message):
    sys.exit(f"rtl_edit: {message}")


def rename(text, old, new):
    # Declarations and instances only, so comments keep the original name
    text, count = re.subn(rf"^([ \t]*(?:module[ \t]+)?){re.escape(old)}\b", rf"\g<1>{new}", text, flags=re.M)
    if count == 0:
        fail(f"no '{old}' to rename")
    return text


def edit(text, line, old, new):
    lines = text.splitlines(keepends=True)
    first = max(line - 1 - SEARCH_LINES, 0)
    last = min(line + SEARCH_LINES, len(lines))
    window = "".join(lines[first:last])
    if window.count(old) != 1:
        fail(f"'{old}' found {window.count(old)} times near line {line}, expected once")
    return "".join(lines[:first]) + window.replace(old, new) + "".join(lines[last:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
    parser.add_argument("--edit", nargs=3, action="append", default=[], metavar=("LINE", "OLD", "NEW"))
    parser.add_argument("--drop-checks", action="store_true",
                        help="remove concurrent assertions, which read_slang cannot elaborate")
    args = parser.parse_args()

    text = Path(args.source).read_text()

    # Edits first, while the line numbers still match the source
    for line, old, new in args.edit:
        text = edit(text, int(line), old.replace("\\n", "\n"), new.replace("\\n", "\n"))

    for old, new in args.rename:
        text = rename(text, old, new)

    if args.drop_checks:
        text, count = CHECK.subn("", text)
        if count == 0:
            fail(f"no concurrent assertion in {args.source}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
