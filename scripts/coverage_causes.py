#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coverage_causes.py : carry unreached-line causes between coverage runs
# ----------------------------------------------------------------------------
# usage: coverage_causes.py ANNOTATED REVISION EARLIER_RECORD EARLIER_REVISION
#          [--fresh RECORD] [--earlier-annotated DIR] [--summary FILE]
#          [--output FILE] [--repo DIR]
# A revision is a commit of the repository or a folder that holds rtl/.
# An unreached line keeps its earlier cause only when it and CONTEXT lines
# either side lie outside every hunk of git diff -U0, in the same order and
# with the same text, and the earlier table lists it with the same mark.
# Exits 1 when an unreached line is left without a cause.
import argparse
import os
import re
import subprocess
import sys
import tempfile

KINDS    = ("design", "not driven", "simulation", "tool")
CONTEXT  = 3
MARKED   = "%"
PARTLY   = "~"
HEADER   = "//      // verilator_coverage annotation"
POINT    = re.compile(r"^([ %~])(\d{6,}) (.*)$")
PLAIN    = re.compile(r"^        (.*)$")
TOTAL    = re.compile(r"^Total coverage \((\d+)/(\d+)\)")
HUNK     = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
PREAMBLE = ("diff --git ", "index ", "--- ", "+++ ", "old mode ", "new mode ", "similarity ",
            "rename ", "deleted file ", "new file ")
ITEM     = re.compile(r"^(\()?(\d+)(?:-(\d+))?(\))?$")
FILE     = re.compile(r"^`([\w.]+\.sv)`$")


class CheckError(Exception):
    pass


# ============================================================================
# Revisions
# ============================================================================
class Revision:
    def __init__(self, spec, repo):
        self.spec = spec
        self.repo = repo
        self.folder = os.path.isdir(spec)
        if not self.folder:
            result = subprocess.run(["git", "-C", repo, "rev-parse", "--verify", "--quiet",
                                     spec + "^{commit}"], capture_output=True, text=True)
            if result.returncode != 0:
                raise CheckError("%s is neither a folder nor a commit of %s" % (spec, repo))
            self.commit = result.stdout.strip()
        self.paths = self._rtl_paths()

    def _rtl_paths(self):
        if self.folder:
            names = []
            for root, _, files in os.walk(os.path.join(self.spec, "rtl")):
                names += [os.path.relpath(os.path.join(root, name), self.spec) for name in files]
        else:
            names = git(self.repo, "ls-tree", "-r", "--name-only", self.commit, "--", "rtl").split()
        if not names:
            raise CheckError("%s holds no file under rtl/" % self.spec)
        paths = {}
        for name in names:
            paths.setdefault(os.path.basename(name), []).append(name)
        return paths

    def path(self, base):
        found = self.paths.get(base, [])
        if len(found) > 1:
            raise CheckError("%s: %s is not unique under rtl/ (%s)" % (self.spec, base, ", ".join(found)))
        return found[0] if found else None

    def text(self, path):
        if self.folder:
            with open(os.path.join(self.spec, path), encoding="utf-8") as handle:
                return handle.read()
        return git(self.repo, "show", "%s:%s" % (self.commit, path))


def git(repo, *argv, allowed=(0,)):
    result = subprocess.run(["git", "-C", repo] + list(argv), capture_output=True, text=True)
    if result.returncode not in allowed:
        raise CheckError("git %s failed: %s" % (" ".join(argv), result.stderr.strip()))
    return result.stdout


# ============================================================================
# Annotated run
# ============================================================================
def read_summary(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    totals = [TOTAL.match(line) for line in lines if line.startswith("Total coverage")]
    if len(totals) != 1 or not totals[0]:
        raise CheckError("%s: no single 'Total coverage (R/T)' line" % path)
    return int(totals[0].group(1)), int(totals[0].group(2))


def read_annotated(folder, revision):
    """Unreached lines by file, each with its mark and source text."""
    if not os.path.isdir(folder):
        raise CheckError("no annotated folder %s" % folder)
    names = sorted(os.listdir(folder))
    if not names:
        raise CheckError("annotated folder %s is empty" % folder)
    unreached = {}
    for name in names:
        if not name.endswith(".sv"):
            raise CheckError("%s: unexpected file %s" % (folder, name))
        with open(os.path.join(folder, name), encoding="utf-8") as handle:
            lines = handle.read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        if not lines or lines[0] != HEADER:
            raise CheckError("%s: first line is not the annotation header" % name)
        path = revision.path(name)
        if path is None:
            raise CheckError("%s: no such file under rtl/ in %s" % (name, revision.spec))
        source = revision.text(path).split("\n")
        if source and source[-1] == "":
            source.pop()
        # the tool writes one blank line past the end of the source
        if len(lines) - 1 == len(source) + 1 and lines[-1].strip() == "":
            lines.pop()
        if len(lines) - 1 != len(source):
            raise CheckError("%s: %d annotated lines against %d in %s" % (name, len(lines) - 1,
                                                                       len(source), revision.spec))
        marks = {}
        for number, line in enumerate(lines[1:], 1):
            point = POINT.match(line)
            plain = PLAIN.match(line) if not point else None
            if point:
                flag, count, text = point.group(1), int(point.group(2)), point.group(3)
            elif plain:
                flag, count, text = " ", None, plain.group(1)
            elif line.strip() == "":
                flag, count, text = " ", None, ""
            else:
                raise CheckError("annotated %s line %d not parsed: %s" % (name, number + 1, line))
            if text.rstrip() != source[number - 1].rstrip():
                raise CheckError("%s line %d differs from %s in %s" % (name, number, path, revision.spec))
            if flag == MARKED and count != 0:
                raise CheckError("%s line %d is marked with count %d" % (name, number, count))
            if flag in (MARKED, PARTLY):
                marks[number] = (flag, source[number - 1])
        if marks:
            unreached[name] = marks
    return unreached


# ============================================================================
# Cause tables
# ============================================================================
def cells(line):
    if not (line.startswith("|") and line.endswith("|")):
        return None
    return [cell.strip() for cell in line[1:-1].split("|")]


def parse_lines(text, where):
    """'(90-91), 92-93' to {90: '~', 91: '~', 92: '%', 93: '%'}."""
    lines = {}
    for item in text.split(","):
        match = ITEM.match(item.strip())
        if not match or bool(match.group(1)) != bool(match.group(4)):
            raise CheckError("%s: line item '%s' not parsed" % (where, item.strip()))
        first = int(match.group(2))
        last = int(match.group(3) or first)
        if last < first:
            raise CheckError("%s: range %d-%d runs backwards" % (where, first, last))
        for number in range(first, last + 1):
            if number in lines:
                raise CheckError("%s: line %d listed twice" % (where, number))
            lines[number] = PARTLY if match.group(1) else MARKED
    return lines


def read_causes(path):
    """The one table of a run record with File, Lines, Cause and Kind columns."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    tables = []
    number = 0
    while number < len(text):
        header = cells(text[number].rstrip())
        if header and {"File", "Lines", "Cause", "Kind"} <= set(header):
            tables.append((number, header))
        while number < len(text) and text[number].startswith("|"):
            number += 1
        number += 1
    if len(tables) != 1:
        raise CheckError("%s: %d tables with File, Lines, Cause and Kind columns, expected 1"
                         % (path, len(tables)))
    start, header = tables[0]
    rule = cells(text[start + 1].rstrip()) if start + 1 < len(text) else None
    if not rule or len(rule) != len(header) or not all(re.match(r"^:?-+:?$", cell) for cell in rule):
        raise CheckError("%s line %d: no rule under the table header" % (path, start + 2))
    column = {name: header.index(name) for name in header}
    rows = []
    seen = {}
    for number in range(start + 2, len(text)):
        line = text[number].rstrip()
        if not line.startswith("|"):
            break
        where = "%s line %d" % (path, number + 1)
        row = cells(line)
        if row is None or len(row) != len(header):
            raise CheckError("%s: row not parsed" % where)
        match = FILE.match(row[column["File"]])
        if not match:
            raise CheckError("%s: file '%s' not parsed" % (where, row[column["File"]]))
        kind = row[column["Kind"]]
        if kind not in KINDS:
            raise CheckError("%s: kind '%s' is not one of %s" % (where, kind, ", ".join(KINDS)))
        if not row[column["Cause"]]:
            raise CheckError("%s: no cause" % where)
        entry = {"file": match.group(1), "lines": parse_lines(row[column["Lines"]], where),
                 "cause": row[column["Cause"]], "kind": kind,
                 "basis": row[column["Basis"]] if "Basis" in column else "",
                 "reached": row[column["Reached by"]] if "Reached by" in column else "",
                 "where": where}
        for line_number in entry["lines"]:
            key = (entry["file"], line_number)
            if key in seen:
                raise CheckError("%s: %s line %d already listed at %s" % (where, key[0], line_number,
                                                                         seen[key]))
            seen[key] = where
        rows.append(entry)
    if not rows:
        raise CheckError("%s: cause table has no rows" % path)
    return rows


# ============================================================================
# Line map through git diff
# ============================================================================
def diff_text(earlier, earlier_path, later, later_path, repo):
    if not earlier.folder and not later.folder:
        return git(repo, "diff", "--no-color", "--no-ext-diff", "-U0",
                   "%s:%s" % (earlier.commit, earlier_path), "%s:%s" % (later.commit, later_path))
    with tempfile.TemporaryDirectory() as folder:
        names = []
        for revision, path, side in ((earlier, earlier_path, "a"), (later, later_path, "b")):
            name = os.path.join(folder, side)
            with open(name, "w", encoding="utf-8") as handle:
                handle.write(revision.text(path))
            names.append(name)
        return git(repo, "diff", "--no-index", "--no-color", "--no-ext-diff", "-U0", *names,
                   allowed=(0, 1))


def line_map(diff, old_count, new_count, name):
    """New line number to old line number for every line outside the hunks."""
    hunks = []
    lines = diff.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    index = 0
    while index < len(lines) and not lines[index].startswith("@@"):
        if not lines[index].startswith(PREAMBLE):
            raise CheckError("%s: diff line %d not parsed: %s" % (name, index + 1, lines[index]))
        index += 1
    while index < len(lines):
        match = HUNK.match(lines[index])
        if not match:
            raise CheckError("%s: diff line %d not parsed: %s" % (name, index + 1, lines[index]))
        old_start, new_start = int(match.group(1)), int(match.group(3))
        old_length = int(match.group(2)) if match.group(2) is not None else 1
        new_length = int(match.group(4)) if match.group(4) is not None else 1
        index += 1
        removed = added = 0
        while index < len(lines) and not lines[index].startswith("@@"):
            line = lines[index]
            if line.startswith("-"):
                removed += 1
            elif line.startswith("+"):
                added += 1
            elif not line.startswith("\\ No newline"):
                raise CheckError("%s: diff line %d not parsed: %s" % (name, index + 1, line))
            index += 1
        if removed != old_length or added != new_length:
            raise CheckError("%s: hunk at -%d +%d does not add up" % (name, old_start, new_start))
        hunks.append((old_start, old_length, new_start, new_length))

    # equal stretches between the hunks
    mapping = {}
    old_line = new_line = 1
    for old_start, old_length, new_start, new_length in hunks + [(old_count, 0, new_count, 0)]:
        old_stop = old_start if old_length else old_start + 1
        new_stop = new_start if new_length else new_start + 1
        if old_stop - old_line != new_stop - new_line:
            raise CheckError("%s: diff stretches do not pair up before -%d +%d" % (name, old_start,
                                                                                    new_start))
        for offset in range(old_stop - old_line):
            mapping[new_line + offset] = old_line + offset
        old_line = old_start + old_length if old_length else old_start + 1
        new_line = new_start + new_length if new_length else new_start + 1
    return mapping


def context_kept(number, mapping, old_lines, new_lines):
    """The line and CONTEXT lines either side are unchanged and in the same order."""
    if number not in mapping:
        return False
    old_number = mapping[number]
    for offset in range(-CONTEXT, CONTEXT + 1):
        new_near, old_near = number + offset, old_number + offset
        new_inside = 1 <= new_near <= len(new_lines)
        old_inside = 1 <= old_near <= len(old_lines)
        if new_inside != old_inside:
            return False
        if not new_inside:
            continue
        if mapping.get(new_near) != old_near or new_lines[new_near - 1] != old_lines[old_near - 1]:
            return False
    return True


# ============================================================================
# Merge
# ============================================================================
def format_lines(lines):
    parts = []
    numbers = sorted(lines)
    index = 0
    while index < len(numbers):
        first = last = numbers[index]
        while (index + 1 < len(numbers) and numbers[index + 1] == last + 1
               and lines[numbers[index + 1]] == lines[first]):
            index += 1
            last = numbers[index]
        text = str(first) if first == last else "%d-%d" % (first, last)
        parts.append("(%s)" % text if lines[first] == PARTLY else text)
        index += 1
    return ", ".join(parts)


def check_earlier(rows, unreached):
    """The earlier table lists exactly the unreached lines of its own run."""
    listed = {}
    for row in rows:
        for number, mark in row["lines"].items():
            listed[(row["file"], number)] = (mark, row["where"])
    for name in sorted(unreached):
        for number, (mark, _) in sorted(unreached[name].items()):
            if (name, number) not in listed:
                raise CheckError("earlier run: %s line %d is unreached and has no row" % (name, number))
            if listed[(name, number)][0] != mark:
                raise CheckError("%s: %s line %d is annotated %s in the earlier run"
                                 % (listed[(name, number)][1], name, number, mark))
    for (name, number), (_, where) in sorted(listed.items()):
        if name not in unreached or number not in unreached[name]:
            raise CheckError("%s: %s line %d is not unreached in the earlier run" % (where, name, number))


def carry(unreached, earlier_rows, earlier, later, repo):
    """Carried causes, and the lines that need a fresh reading with the reason."""
    earlier_causes = {}
    for row in earlier_rows:
        for number, mark in row["lines"].items():
            earlier_causes[(row["file"], number)] = (row, mark)
    carried = {}
    fresh = {}
    gone = []
    for name in sorted(unreached):
        later_path = later.path(name)
        earlier_path = earlier.path(name)
        if earlier_path is None:
            for number in unreached[name]:
                fresh[(name, number)] = "new file"
            continue
        old_lines = earlier.text(earlier_path).split("\n")
        new_lines = later.text(later_path).split("\n")
        for lines in (old_lines, new_lines):
            if lines and lines[-1] == "":
                lines.pop()
        mapping = line_map(diff_text(earlier, earlier_path, later, later_path, repo),
                           len(old_lines), len(new_lines), name)
        for number, (mark, _) in unreached[name].items():
            if number not in mapping:
                fresh[(name, number)] = "changed"
            elif not context_kept(number, mapping, old_lines, new_lines):
                fresh[(name, number)] = "context changed"
            elif (name, mapping[number]) not in earlier_causes:
                fresh[(name, number)] = "no earlier cause at %d" % mapping[number]
            elif earlier_causes[(name, mapping[number])][1] != mark:
                fresh[(name, number)] = "mark changed at %d" % mapping[number]
            else:
                carried[(name, number)] = (earlier_causes[(name, mapping[number])][0], mapping[number])

        # earlier causes of this file that map to no unreached line
        inverse = {old: new for new, old in mapping.items()}
        for (file, old_number), (row, _) in sorted(earlier_causes.items()):
            if file != name:
                continue
            new_number = inverse.get(old_number)
            if new_number is None:
                gone.append((file, old_number, "changed or removed"))
            elif new_number not in unreached[name]:
                gone.append((file, old_number, "reached at %d" % new_number))
            elif (name, new_number) in fresh:
                gone.append((file, old_number, "at %d, %s" % (new_number, fresh[(name, new_number)])))
    for (file, old_number) in sorted(earlier_causes):
        if file not in unreached:
            gone.append((file, old_number, "file fully reached or not annotated"))
    return carried, fresh, gone


def merge(unreached, carried, fresh_rows, earlier_rows):
    """Rows of the merged table and the lines still without a cause."""
    assigned = {}
    for row in fresh_rows:
        for number, mark in row["lines"].items():
            key = (row["file"], number)
            if row["file"] not in unreached or number not in unreached[row["file"]]:
                raise CheckError("%s: %s line %d is not unreached in this run" % (row["where"], key[0],
                                                                                 number))
            if unreached[row["file"]][number][0] != mark:
                raise CheckError("%s: %s line %d is listed as %s but annotated %s"
                                 % (row["where"], key[0], number,
                                    "partly reached" if mark == PARTLY else "marked",
                                    unreached[row["file"]][number][0]))
            if row["basis"] == "carried":
                source = carried.get(key)
                if (source is None or source[0]["cause"] != row["cause"]
                        or source[0]["kind"] != row["kind"] or source[0]["reached"] != row["reached"]):
                    raise CheckError("%s: %s line %d says carried but does not carry that cause"
                                     % (row["where"], key[0], number))
                continue
            assigned[key] = row

    # rows per file: carried rows in the earlier order, then the fresh rows
    order = []
    for row in earlier_rows + fresh_rows:
        if row["file"] not in order:
            order.append(row["file"])
    order += sorted(name for name in unreached if name not in order)
    merged = []
    for name in order:
        for row in earlier_rows:
            if row["file"] != name:
                continue
            lines = {number: unreached[name][number][0] for (file, number), (source, _) in carried.items()
                     if source is row and (file, number) not in assigned}
            if lines:
                merged.append(dict(row, lines=lines, basis="carried"))
        for row in fresh_rows:
            if row["file"] != name or row["basis"] == "carried":
                continue
            merged.append(dict(row))
    missing = sorted(key for name in unreached for key in ((name, number) for number in unreached[name])
                     if key not in carried and key not in assigned)
    return merged, assigned, missing


def table(rows):
    width = max([len("File")] + [len(row["file"]) + 2 for row in rows])
    lines = ["| %-*s | Lines | Cause | Kind | Basis | Reached by |" % (width, "File"),
             "|%s|-------|-------|------|-------|------------|" % ("-" * (width + 2))]
    for row in rows:
        lines.append("| %-*s | %s | %s | %s | %s | %s |" % (width, "`%s`" % row["file"],
                                                           format_lines(row["lines"]), row["cause"],
                                                           row["kind"], row["basis"], row["reached"]))
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="carry unreached-line causes between coverage runs")
    parser.add_argument("annotated", help="annotated folder of the run")
    parser.add_argument("revision", help="commit or source folder of the run")
    parser.add_argument("earlier_record", help="run record with the earlier cause table")
    parser.add_argument("earlier_revision", help="commit or source folder of that table")
    parser.add_argument("--fresh", help="run record whose cause table gives fresh causes")
    parser.add_argument("--summary", help="coverage.txt of the run (default: beside ANNOTATED)")
    parser.add_argument("--repo", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--earlier-annotated", help="annotated folder of the earlier run, to check "
                        "its table against")
    parser.add_argument("--output", help="write the merged table to this file")
    args = parser.parse_args()

    try:
        later = Revision(args.revision, args.repo)
        earlier = Revision(args.earlier_revision, args.repo)
        summary = args.summary or os.path.join(os.path.dirname(os.path.abspath(args.annotated)),
                                               "coverage.txt")
        reached, total = read_summary(summary)
        unreached = read_annotated(args.annotated, later)
        count = sum(len(lines) for lines in unreached.values())
        if count != total - reached:
            raise CheckError("%d unreached lines annotated, %s gives %d of %d reached"
                             % (count, summary, reached, total))
        earlier_rows = read_causes(args.earlier_record)
        if args.earlier_annotated:
            earlier_reached, earlier_total = read_summary(
                os.path.join(os.path.dirname(os.path.abspath(args.earlier_annotated)), "coverage.txt"))
            earlier_unreached = read_annotated(args.earlier_annotated, earlier)
            earlier_count = sum(len(lines) for lines in earlier_unreached.values())
            if earlier_count != earlier_total - earlier_reached:
                raise CheckError("earlier run: %d unreached lines annotated, its summary gives %d of %d"
                                 % (earlier_count, earlier_reached, earlier_total))
            check_earlier(earlier_rows, earlier_unreached)
        fresh_rows = read_causes(args.fresh) if args.fresh else []
        carried, fresh, gone = carry(unreached, earlier_rows, earlier, later, args.repo)
        merged, assigned, missing = merge(unreached, carried, fresh_rows, earlier_rows)
    except CheckError as error:
        sys.exit("coverage_causes: %s" % error)

    # run and earlier table
    marked = sum(1 for lines in unreached.values() for mark, _ in lines.values() if mark == MARKED)
    print("run: %d of %d lines reached, %d unreached (%d marked, %d partly reached), files annotated %d"
          % (reached, total, count, marked, count - marked, len(unreached)))
    print("earlier table: %d lines in %d rows%s" % (sum(len(row["lines"]) for row in earlier_rows),
                                                   len(earlier_rows),
                                                   ", equal to the unreached lines of its run"
                                                   if args.earlier_annotated else ""))
    print("carried: %d lines (line and %d lines either side unchanged, same mark, earlier cause)"
          % (len(carried), CONTEXT))

    # fresh readings
    print("fresh reading: %d lines" % len(fresh))
    for name, number in sorted(fresh):
        state = "given by %s" % assigned[(name, number)]["where"] if (name, number) in assigned \
            else "NO CAUSE"
        print("  %-22s %5d %s  %-28s %s  %s" % (name, number, unreached[name][number][0], fresh[(name, number)],
                                             unreached[name][number][1].strip()[:60], state))
    overridden = sorted(key for key in assigned if key in carried)
    if overridden:
        print("carried causes replaced by fresh rows: %d lines" % len(overridden))
        for name, number in overridden:
            print("  %-22s %5d  by %s" % (name, number, assigned[(name, number)]["where"]))
    print("earlier causes not carried: %d lines" % len(gone))
    for file, number, reason in gone:
        print("  %-22s %5d  %s" % (file, number, reason))

    # merged table
    text = table(merged)
    if args.output:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")
    print()
    print(text)
    print()
    if args.fresh:
        same = len(fresh_rows) == len(merged) and all(
            (a["file"], a["lines"], a["cause"], a["kind"], a["basis"], a["reached"])
            == (b["file"], b["lines"], b["cause"], b["kind"], b["basis"], b["reached"])
            for a, b in zip(fresh_rows, merged))
        print("table of %s equals the merged table: %s" % (args.fresh, "yes" if same else "no"))
    kinds = {}
    bases = {}
    for row in merged:
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + len(row["lines"])
        bases[row["basis"]] = bases.get(row["basis"], 0) + len(row["lines"])
    print("by kind: " + ", ".join("%s %d" % (kind, kinds.get(kind, 0)) for kind in KINDS))
    print("by basis: " + ", ".join("%s %d" % item for item in sorted(bases.items())))
    if missing:
        for name, number in missing:
            print("no cause: %s line %d (%s)" % (name, number, fresh.get((name, number), "carried")))
        print("FAIL: %d of %d unreached lines have no cause" % (len(missing), count))
        sys.exit(1)
    print("PASS: %d of %d unreached lines have a cause, %d carried, %d fresh"
          % (count, count, count - len(assigned), len(assigned)))


if __name__ == "__main__":
    main()
