#!/usr/bin/env python3
"""Power of two releases side by side, by class and by unit.

Reads two outputs of scripts/power_breakdown.py (the committed .rst copies)
and writes one table per level with the functional workload's power by
class and by unit in each, and the change. Only the whole-run sections of
the functional workload are compared, which are the ones that the sign-off's
power check gives as power_mw.

Fails on a file without the expected sections or tables, on a table row it
can't read, and where a table's rows don't add up to its total row.

    scripts/power_compare.py --before runs/power_breakdown_1.0.rst --before-name 1.0 \\
        --after runs/power_breakdown_1.1.rst --after-name 1.1 --out runs/power_compare_1.1.rst
"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("mfi_part", "mfi_top")
TITLE = "{level}, functional workload, whole run (the sign-off's activity)"


class ParseError(Exception):
    pass


def section(text, level):
    """The text of one level's whole-run section of the functional workload."""
    title = TITLE.format(level=level)
    start = text.find("\n" + title + "\n")
    if start < 0:
        raise ParseError(f"no section '{title}'")
    body = text[start + len(title) + 2:]
    # The next section title is a line underlined with '~' or '-'
    match = re.search(r"\n([^\n]+)\n([~-])\2{5,}\n", body[1:])
    return body if match is None else body[:match.start() + 1]


def table(body, heading):
    """Rows of the simple table after 'heading:' as (name, total) in mW."""
    at = body.find("\n" + heading + ":\n")
    if at < 0:
        raise ParseError(f"no table '{heading}'")
    lines = body[at:].split("\n")[2:]
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise ParseError(f"table '{heading}' is not closed")
    rule = lines[rules[0]]
    header = lines[rules[0] + 1]
    # Column spans from the rule line
    spans = [m.span() for m in re.finditer(r"=+", rule)]
    names = [header[a:b].strip() for a, b in spans]
    if "total mW" not in names:
        raise ParseError(f"table '{heading}' has no 'total mW' column")
    total_column = names.index("total mW")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[a:b if i + 1 < len(spans) else len(line)].strip() for i, (a, b) in enumerate(spans)]
        name, value = cells[0], cells[total_column]
        if not name or not re.fullmatch(r"-?\d+\.\d+", value):
            raise ParseError(f"table '{heading}': can't read row '{line}'")
        rows.append((name, float(value)))
    if not rows or rows[-1][0] != "total":
        raise ParseError(f"table '{heading}' has no total row")
    parts = sum(value for name, value in rows[:-1])
    if abs(parts - rows[-1][1]) > 0.002 * len(rows):
        raise ParseError(f"table '{heading}': rows add up to {parts:.3f} mW, total row {rows[-1][1]:.3f} mW")
    return rows


def title_line(path):
    return Path(path).read_text().split("\n", 1)[0].strip()


def compare(before, after, before_name, after_name):
    out = []
    for heading, label in (("By class", "class"), ("By unit", "unit")):
        b = dict(table(before, heading))
        a = dict(table(after, heading))
        names = list(b) + [name for name in a if name not in b]
        names = [name for name in names if name != "total"] + ["total"]
        rows = []
        for name in names:
            vb, va = b.get(name), a.get(name)
            change = "" if vb is None or va is None else f"{va - vb:+.3f}"
            ratio = "" if not vb or va is None else f"{(va - vb) / vb * 100:+.0f}%"
            rows.append([name, "" if vb is None else f"{vb:.3f}", "" if va is None else f"{va:.3f}", change, ratio])
        out.append((label, rows))
    return out


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    def line(row):
        return "  ".join(str(cell).ljust(w) if i == 0 else str(cell).rjust(w)
                         for i, (cell, w) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after-name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        texts = {name: Path(path).read_text() for name, path in (("before", args.before), ("after", args.after))}
    except OSError as error:
        print(f"power_compare: FAIL can't read {error.filename}: {error.strerror}")
        return 1
    title = f"Power of release {args.before_name} and {args.after_name}, functional workload"
    lines = [title, "=" * len(title), "",
             f"Generated by scripts/power_compare.py from {args.before} and {args.after}; do not edit.", "",
             f"* {args.before_name}: {title_line(args.before)}",
             f"* {args.after_name}: {title_line(args.after)}", "",
             "Power in mW at the typical corner, over the whole workload run (the sign-off's activity). "
             "For mfi_top the figures are those of the whole block, with its four partitions in one row; "
             "the other rows are the top's own cells and table macros.", ""]
    try:
        for level in LEVELS:
            before = section(texts["before"], level)
            after = section(texts["after"], level)
            lines += [level, "-" * len(level), ""]
            for label, rows in compare(before, after, args.before_name, args.after_name):
                lines += [f"By {label}:", "",
                          rst_table([label, f"{args.before_name} mW", f"{args.after_name} mW", "change mW", "change"],
                                    rows), ""]
    except ParseError as error:
        print(f"power_compare: FAIL {error}")
        return 1
    Path(args.out).write_text("\n".join(lines))
    print(f"power_compare: PASS written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
