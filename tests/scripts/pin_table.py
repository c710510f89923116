#!/usr/bin/env python3
"""Pin shapes and size of a LEF abstract, written as a table or compared with one.

    tests/scripts/pin_table.py write ABSTRACT.lef > TABLE.txt
    tests/scripts/pin_table.py compare ABSTRACT.lef TABLE.txt
"""
import re
import sys


def read_abstract(path):
    rows = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                rows.append("SIZE %s %s" % (words[1], words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                rows.append("PIN %s DIRECTION %s" % (pin, words[1]))
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(value) for value in re.findall(r"-?[\d.]+", " ".join(words[1:]))]
                rows.append("PIN %s %s %s" % (pin, layer, " ".join("%.4f" % value for value in numbers)))
    return sorted(rows)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "write":
        print("# pin shapes and size of %s, written by tests/scripts/pin_table.py" % sys.argv[2].split("/")[-1])
        for row in read_abstract(sys.argv[2]):
            print(row)
        return 0
    if len(sys.argv) != 4 or sys.argv[1] != "compare":
        sys.exit(__doc__)
    rows = read_abstract(sys.argv[2])
    with open(sys.argv[3]) as table:
        reference = sorted(line.strip() for line in table if line.strip() and not line.startswith("#"))
    if not rows or not any(row.startswith("SIZE") for row in rows):
        print("FAIL: no size or pin read from %s" % sys.argv[2])
        return 1
    missing = sorted(set(reference) - set(rows))
    extra = sorted(set(rows) - set(reference))
    for row in missing[:20]:
        print("FAIL: not in the abstract: %s" % row)
    for row in extra[:20]:
        print("FAIL: not in the table: %s" % row)
    if missing or extra:
        print("FAIL: %d rows of the table missing, %d rows added" % (len(missing), len(extra)))
        return 1
    pins = len({row.split()[1] for row in rows if row.startswith("PIN")})
    print("PASS: %d rows (%d pins and the size) equal to the table" % (len(rows), pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
