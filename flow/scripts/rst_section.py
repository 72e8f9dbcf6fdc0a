#!/usr/bin/env python3
"""Print the sections of a reStructuredText document whose titles match a pattern."""

import argparse
import re
import sys

UNDERLINE = re.compile(r"^([=\-~^\"'`#*+])\1*$")


def titles(lines):
    """Yield (line index, title, level) of each section title. Levels follow
    the order in which the underline characters first appear."""
    styles = []
    for index in range(len(lines) - 1):
        title = lines[index].strip()
        underline = lines[index + 1].strip()
        if not title or UNDERLINE.match(title) or not UNDERLINE.match(underline) or len(underline) < len(title):
            continue
        above = lines[index - 1].strip() if index > 0 else ""
        style = (underline[0], above == underline)
        if style not in styles:
            styles.append(style)
        yield index - (1 if above == underline else 0), title, styles.index(style)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document")
    parser.add_argument("pattern", help="regular expression, matched without case")
    args = parser.parse_args()

    with open(args.document, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    found = list(titles(lines))
    pattern = re.compile(args.pattern, re.IGNORECASE)

    # A section runs to the next title of its own level or above, and one
    # inside a section already printed is not printed again.
    printed = 0
    printed_end = 0
    for position, (start, title, level) in enumerate(found):
        if not pattern.search(title) or start < printed_end:
            continue
        end = len(lines)
        for next_start, _, next_level in found[position + 1:]:
            if next_level <= level:
                end = next_start
                break
        print("\n".join(lines[start:end]).rstrip())
        print()
        printed += 1
        printed_end = end
    if not printed:
        sys.exit(f"{args.document}: no section title matches {args.pattern!r}")


if __name__ == "__main__":
    main()
