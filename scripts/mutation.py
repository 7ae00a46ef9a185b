#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutation.py : planted faults that the project's checks must catch
# ----------------------------------------------------------------------------
# usage: mutation.py draw COUNT --seed S [--constraints]
#        mutation.py run [--only ID] [--build DIR]
# Rows are drawn once and appended to tests/mutation/table.csv, which is
# committed before any run.  A row names a line by its text, so the fault
# follows the line when it moves; a row whose line is gone fails the run
# until the table is corrected by hand.
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/mutation/table.csv"
FIELDS = ["id", "file", "anchor", "operator", "original", "replacement", "check"]

# fixed operator list, tried in this order on a drawn line
RTL_OPERATORS = [
    ("equality",   " == ",   " != "),
    ("equality",   " != ",   " == "),
    ("logical",    " && ",   " || "),
    ("logical",    " || ",   " && "),
    ("relational", " >= ",   " > "),
    ("relational", " <= ",   " < "),
    ("relational", " < ",    " <= "),
    ("relational", " > ",    " >= "),
    ("arithmetic", " + ",    " - "),
    ("arithmetic", " - ",    " + "),
    ("constant",   "1'b1",   "1'b0"),
    ("constant",   "1'b0",   "1'b1"),
    ("negation",   "!",      ""),
    ("negation",   "~",      ""),
]
CONSTRAINT_OPERATORS = [
    ("pin",        r'SITE "(\w+)"',       'SITE "A5"'),
    ("frequency",  r"125\.0 MHZ",         "62.5 MHZ"),
    ("iostandard", r"IO_TYPE=LVCMOS25",   "IO_TYPE=LVCMOS33"),
]
RTL_CHECK = "make lint unit"
CONSTRAINT_CHECK = "make pins"


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader(f))


def write_table(rows):
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path, operators, regex):
    out = []
    with open(path) as f:
        for line in f:
            text = line.strip()
            if not text or text.startswith("//") or text.startswith("#") or text.startswith("`"):
                continue
            for name, original, replacement in operators:
                hit = re.search(original, text) if regex else (original in text)
                # a nonblocking assignment is not a comparison
                if hit and original in (" <= ", " < ") and re.match(r"^[\w.\[\]:' +-]+ <= ", text):
                    hit = False
                if hit:
                    out.append((text, name, original, replacement))
                    break
    return out


def draw(count, seed, constraints):
    rows = read_table()
    taken = {(r["file"], r["anchor"]) for r in rows}
    rng = random.Random(seed)
    if constraints:
        files, operators, regex, check = ["constraints/vtep.lpf"], CONSTRAINT_OPERATORS, True, CONSTRAINT_CHECK
    else:
        files = sorted(p for p in subprocess.run(["git", "ls-files", "rtl"], capture_output=True,
                                                 text=True, check=True).stdout.split()
                       if p.endswith(".sv") and "/generated/" not in p)
        operators, regex, check = RTL_OPERATORS, False, RTL_CHECK
    pool = [(path, c) for path in files for c in candidates(path, operators, regex)]
    pool = [p for p in pool if (p[0], p[1][0]) not in taken]
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    for path, (anchor, name, original, replacement) in rng.sample(pool, count):
        rows.append(dict(id=str(next_id), file=path, anchor=anchor, operator=name,
                         original=original, replacement=replacement, check=check))
        next_id += 1
    write_table(rows)


def apply(row, root):
    path = os.path.join(root, row["file"])
    with open(path) as f:
        lines = f.readlines()
    for n, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            if row["operator"] in ("pin", "frequency", "iostandard"):
                lines[n] = re.sub(row["original"], row["replacement"], line, count=1)
            else:
                lines[n] = line.replace(row["original"], row["replacement"], 1)
            with open(path, "w") as f:
                f.writelines(lines)
            return lines[n] != line
    return False


def run(only, build):
    rows = [r for r in read_table() if only is None or r["id"] == only]
    if not rows:
        sys.exit("mutation: no rows to run")
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    caught = missed = 0
    for row in rows:
        with tempfile.TemporaryDirectory(dir=build) as root:
            for path in files:
                os.makedirs(os.path.join(root, os.path.dirname(path)), exist_ok=True)
                shutil.copy2(path, os.path.join(root, path))
            if not apply(row, root):
                print("FAIL row %s: line not found in %s: %s" % (row["id"], row["file"], row["anchor"]))
                missed += 1
                continue
            argv = row["check"].split() + ["BUILD=" + os.path.join(root, "build")]
            result = subprocess.run(argv, cwd=root, capture_output=True, text=True)
            with open(os.path.join(build, "mutant%s.log" % row["id"]), "w") as log:
                log.write(result.stdout + result.stderr)
            if result.returncode != 0:
                print("PASS row %s caught: %s %s in %s" % (row["id"], row["operator"], row["file"], row["anchor"][:60]))
                caught += 1
            else:
                print("FAIL row %s not caught: %s %s in %s" % (row["id"], row["operator"], row["file"], row["anchor"][:60]))
                missed += 1
    print("%d passed, %d failed" % (caught, missed))
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="verb", required=True)
    d = sub.add_parser("draw")
    d.add_argument("count", type=int)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--constraints", action="store_true")
    r = sub.add_parser("run")
    r.add_argument("--only")
    r.add_argument("--build", default="build/mutation")
    args = parser.parse_args()
    if args.verb == "draw":
        draw(args.count, args.seed, args.constraints)
    else:
        os.makedirs(args.build, exist_ok=True)
        run(args.only, os.path.abspath(args.build))


if __name__ == "__main__":
    main()
