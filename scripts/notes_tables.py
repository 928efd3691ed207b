import re


def tables(path):
    """Every titled simple table of a reStructuredText file, as {title: [row dicts]}."""
    lines = open(path).read().split("\n")
    found = {}
    at = 0
    while at < len(lines):
        match = re.match(r"\.\. table:: (.+)$", lines[at])
        at += 1
        if not match:
            continue
        while at < len(lines) and not lines[at].strip().startswith("="):
            at += 1
        rules = []
        body = []
        while at < len(lines) and lines[at].strip():
            if re.fullmatch(r"\s*=[= ]*", lines[at]):
                rules.append(lines[at])
            else:
                body.append((len(rules), lines[at]))
            at += 1
        if len(rules) != 3:
            raise ValueError(f"table {match.group(1)!r} has {len(rules)} rules, not 3")
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", rules[0])]

        def cells(line):
            bounds = [start for start, _ in spans] + [None]
            return [line[bounds[k]:bounds[k + 1]].strip() for k in range(len(spans))]

        header = []
        rows = []
        for part, line in body:
            values = cells(line)
            if part == 1:
                header = [f"{old} {new}".strip() for old, new in zip(header, values)] if header else values
            elif values[0] or not rows:
                rows.append(values)
            else:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
        found[match.group(1).strip()] = [dict(zip(header, row)) for row in rows]
    return found


def table(path, title):
    found = tables(path)
    if title not in found:
        raise KeyError(f"no table {title!r} in {path}")
    if not found[title]:
        raise ValueError(f"table {title!r} in {path} is empty")
    return found[title]


def literals(text):
    """The names given as ``literal`` in a cell."""
    names = re.findall(r"``([^`]+)``", text)
    if not names:
        raise ValueError(f"no port names in {text!r}")
    return names
