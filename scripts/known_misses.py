#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = ".. known-misses-begin (made by scripts/known_misses.py from signoff/pending)"
END = ".. known-misses-end"
LEVELS = {"adularia_rpb": "top", "rpb_slice": "slice", "target": "both levels"}


def rows(pending):
    table = []
    with open(pending) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            match = re.match(r"^([a-z_]+)(-a1)?[:.]([a-z_]+)\s+(\S.*)$", line.rstrip("\n"))
            if not match or match.group(1) not in LEVELS:
                sys.exit(f"{pending}:{number}: row not understood: {line.rstrip()}")
            level, a1, check, figure = match.groups()
            name = LEVELS[level] + (" A1" if a1 else "")
            table.append((name, check.replace("_", " "), figure))
    if not table:
        sys.exit(f"{pending}: no rows")
    return table


def escape(text):
    return re.sub(r"([\\*`|_])", r"\\\1", text)


def block(table):
    lines = [BEGIN, "", ".. list-table::", "   :header-rows: 1", "   :widths: 12 12 76", "",
             "   * - Level", "     - Check", "     - Figure and run"]
    for level, check, figure in table:
        lines += [f"   * - {level}", f"     - {check}", f"     - {escape(figure)}"]
    return "\n".join(lines + ["", END])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--write", action="store_true", help="rewrite the table in the document")
    arguments = parser.parse_args()

    text = open(arguments.doc).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"{arguments.doc}: {len(found)} known misses tables, 1 expected")
    wanted = block(rows(arguments.pending))
    if arguments.write:
        with open(arguments.doc, "w") as file:
            file.write(pattern.sub(lambda match: wanted, text))
        return
    if found[0] != wanted:
        sys.exit(f"{arguments.doc}: the known misses table is not {arguments.pending}; "
                 "run scripts/known_misses.py --write")
    print(f"known misses: {arguments.doc} gives the {len(rows(arguments.pending))} rows of {arguments.pending}")


if __name__ == "__main__":
    main()
