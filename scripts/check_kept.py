#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_kept.py : kept registers stay apart after synthesis
# ----------------------------------------------------------------------------
# usage: check_kept.py NETLIST_JSON [--constants LIST] [--copies LIST]
import argparse
import collections
import json
import os
import re
import sys

DEFAULT_LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "kept_constants.txt")
DEFAULT_COPIES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "kept_copies.txt")


def is_set(value):
    """Yosys writes a true attribute as a binary string or a number."""
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2) != 0
    return bool(value)


def fail(text):
    sys.exit("check_kept: " + text)


# ============================================================================
# List of kept nets allowed to be constant
# ============================================================================
def read_list(path):
    """Entries of MODULE PATTERN REASON, where * in PATTERN matches any text."""
    entries = []
    try:
        with open(path) as f:
            lines = f.readlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3 or len(fields[2].split()) < 3:
            fail("%s line %d: module, net and a reason of three words or more needed"
                 % (path, number))
        module, pattern, reason = fields
        regex = re.compile("".join(".*" if c == "*" else re.escape(c) for c in pattern) + r"\Z")
        entries.append({"line": number, "module": module, "pattern": pattern,
                        "regex": regex, "reason": reason, "used": 0})
    return entries


# ============================================================================
# List of register copies
# ============================================================================
# Synthesis folds a register without keep into a kept copy with the same
# inputs, so both nets then name one flip-flop, and no two kept nets share a
# bit. Each entry names an original and its copy, which must not share a bit
# wherever both appear in one scope.
def read_copies(path):
    """Entries of ORIGINAL COPY REASON."""
    entries = []
    try:
        with open(path) as f:
            lines = f.readlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3 or len(fields[2].split()) < 3:
            fail("%s line %d: original, copy and a reason of three words or more needed"
                 % (path, number))
        entries.append({"line": number, "original": fields[0], "copy": fields[1],
                        "reason": fields[2], "pairs": 0})
    return entries


def check_copies(path, entries):
    """Failures for originals and copies that share a bit, and unused entries."""
    try:
        with open(path) as f:
            modules = json.load(f)["modules"]
        failures = []
        for module, content in sorted(modules.items()):
            netnames = content["netnames"]
            for entry in entries:
                for name in sorted(netnames):
                    if name != entry["original"] and not name.endswith("." + entry["original"]):
                        continue
                    scope = name[:len(name) - len(entry["original"])]
                    copy = netnames.get(scope + entry["copy"])
                    if copy is None:
                        continue
                    entry["pairs"] += 1
                    original_bits = {bit for bit in netnames[name]["bits"] if isinstance(bit, int)}
                    shared = original_bits & {bit for bit in copy["bits"] if isinstance(bit, int)}
                    if shared:
                        failures.append("copy %s%s of %s in module %s shares %d of its bits"
                                        % (scope, entry["copy"], entry["original"], module,
                                           len(shared)))
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail("cannot read %s: %s" % (path, error))
    for entry in entries:
        if entry["pairs"]:
            print("copies %d x %s of %s: %s"
                  % (entry["pairs"], entry["copy"], entry["original"], entry["reason"]))
        else:
            failures.append("copy list line %d (%s %s) names no pair"
                            % (entry["line"], entry["original"], entry["copy"]))
    return failures


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(path):
    try:
        with open(path) as f:
            design = json.load(f)
        modules = design["modules"]
        tops = [name for name, module in modules.items()
                if is_set(module.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            fail("no single top module in %s" % path)
        kept = {}
        for name, module in modules.items():
            if is_set(module.get("attributes", {}).get("blackbox", "0")):
                continue
            nets = [(net_name, net["bits"]) for net_name, net in module["netnames"].items()
                    if is_set(net.get("attributes", {}).get("keep", "0"))]
            cells = sum(1 for cell in module.get("cells", {}).values()
                        if is_set(cell.get("attributes", {}).get("keep", "0")))
            if nets or cells:
                kept[name] = (nets, cells)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail("cannot read %s: %s" % (path, error))
    return kept


def main():
    parser = argparse.ArgumentParser(description="kept registers stay apart after synthesis")
    parser.add_argument("netlist")
    parser.add_argument("--constants", default=DEFAULT_LIST)
    parser.add_argument("--copies", default=DEFAULT_COPIES)
    args = parser.parse_args()

    entries = read_list(args.constants)
    copies = read_copies(args.copies)
    kept = read_netlist(args.netlist)
    if not any(nets for nets, _ in kept.values()):
        fail("no kept nets found")

    failures = []
    total = shared_count = constant_count = 0
    for module, (nets, cells) in sorted(kept.items()):
        if cells and not nets:
            failures.append("module %s holds %d kept cells and no kept net" % (module, cells))

        # bits owned by two kept nets
        owners = collections.defaultdict(set)
        for name, bits in nets:
            for bit in bits:
                if isinstance(bit, int):
                    owners[bit].add(name)
        for bit, names in sorted(owners.items()):
            if len(names) > 1:
                shared_count += 1
                failures.append("bit %d of module %s shared by %d kept nets: %s"
                                % (bit, module, len(names), ", ".join(sorted(names)[:4])))

        # kept nets tied to a constant
        for name, bits in sorted(nets):
            constant = [bit for bit in bits if not isinstance(bit, int)]
            if not constant:
                continue
            constant_count += 1
            match = [e for e in entries if e["module"] == module and e["regex"].match(name)]
            if match:
                match[0]["used"] += 1
            else:
                failures.append("kept net %s %s is constant (bits %s) and not listed"
                                % (module, name, " ".join(str(b) for b in bits)))
        total += len(nets)

    for entry in entries:
        if entry["used"]:
            print("constant %d x %s %s: %s"
                  % (entry["used"], entry["module"], entry["pattern"], entry["reason"]))
        else:
            failures.append("list line %d (%s %s) names no constant kept net"
                            % (entry["line"], entry["module"], entry["pattern"]))

    failures += check_copies(args.netlist, copies)

    for text in failures:
        print("FAIL " + text)
    print("kept nets %d, modules %d, bits shared %d, constant nets %d"
          % (total, len(kept), shared_count, constant_count))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
