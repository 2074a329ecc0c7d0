#!/usr/bin/env python3
import re
import sys


# Writes a copy of a DEF with one pin moved to the middle of another edge.
def main():
    source, pin, edge, target = sys.argv[1:5]
    text = open(source).read()
    die = [int(value) for value in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    x_low, y_low, x_high, y_high = min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2])
    start = re.search(r"^\s*- %s \+" % re.escape(pin), text, re.M)
    if start is None:
        sys.exit("no pin %s in %s" % (pin, source))
    end = text.index(";", start.end())
    statement = text[start.start():end]
    box = [int(value) for value in re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()]
    middle_x, middle_y = (x_low + x_high) // 2, (y_low + y_high) // 2
    location = {"south": (middle_x, y_low - box[1]), "north": (middle_x, y_high - box[3]),
                "west": (x_low - box[0], middle_y), "east": (x_high - box[2], middle_y)}[edge]
    moved = re.sub(r"(PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (\w+)",
                   lambda match: "%s ( %d %d ) N" % (match.group(1), location[0], location[1]), statement)
    open(target, "w").write(text[:start.start()] + moved + text[end:])


if __name__ == "__main__":
    main()
