import argparse
import re
import sys


def columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.document, encoding="utf-8") as source:
        lines = source.read().splitlines()

    # the first simple table: a border, a heading row, a border, then the first data row
    for index, line in enumerate(lines):
        if re.fullmatch(r" *=+( +=+)+ *", line) and index + 3 < len(lines) and lines[index + 2].strip() == line.strip():
            break
    else:
        sys.exit(f"docs-bad: no simple table in {args.document}")
    table = [lines[index]]
    for line in lines[index + 1:]:
        table.append(line)
        if line.strip() == lines[index].strip() and len(table) > 3:
            break
    spans = columns(table[0])
    if len(spans) < 3:
        sys.exit(f"docs-bad: the first table of {args.document} has fewer than three columns")

    # the second cell of the first data row moves into the third column, in place of its cell
    row = table[3].ljust(spans[-1][1])
    start = spans[1][0]
    shifted = spans[2][0]
    after = spans[3][0] if len(spans) > 3 else len(row)
    cell = row[start:shifted].strip()
    if not cell:
        sys.exit(f"docs-bad: the second cell of the first data row of {args.document} is empty")
    moved = row[:start] + " " * (shifted - start) + cell.ljust(after - shifted) + row[after:]
    table[3] = moved.rstrip()

    with open(args.out, "w", encoding="utf-8") as out:
        out.write("bad table\n=========\n\n" + "\n".join(table) + "\n")
    print(f"docs-bad: {args.out}: '{cell}' moved from column 2 to column 3 of the first table of {args.document}")


if __name__ == "__main__":
    main()
