"""Copy a DEF with one pin moved to the middle of another die edge."""
import re
import sys


def main():
    source, target, pin, edge = sys.argv[1:5]
    text = open(source).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    place = {
        "north": ((x1 + x2) // 2, y2, "S"),
        "south": ((x1 + x2) // 2, y1, "N"),
        "west": (x1, (y1 + y2) // 2, "E"),
        "east": (x2, (y1 + y2) // 2, "W"),
    }[edge]
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\w+", re.S)
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{place[0]} {place[1]}{match.group(2)}{place[2]}", text, count=1)
    if count != 1:
        sys.exit(f"move_pin: no placed pin {pin} in {source}")
    open(target, "w").write(moved)


if __name__ == "__main__":
    main()
