#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_generated.py : committed generated files match their generators
# ----------------------------------------------------------------------------
import filecmp
import os
import subprocess
import sys
import tempfile

GENERATORS = [
    (["scripts/gen_hash.py", "--sv", "{tmp}/vtep_hash_pkg.sv", "--header", "{tmp}/vtep_hash.h"],
     {"vtep_hash_pkg.sv": "rtl/generated/vtep_hash_pkg.sv", "vtep_hash.h": "model/generated/vtep_hash.h"}),
    (["scripts/pin_plan.py", "--lpf", "{tmp}/vtep.lpf", "--table", "{tmp}/pin_table.inc"],
     {"vtep.lpf": "constraints/vtep.lpf", "pin_table.inc": "doc/pin_table.inc"}),
]


def main():
    passed = failed = 0
    for command, outputs in GENERATORS:
        with tempfile.TemporaryDirectory() as tmp:
            argv = [sys.executable] + [a.format(tmp=tmp) for a in command]
            result = subprocess.run(argv, capture_output=True, text=True)
            if result.returncode != 0:
                print("FAIL %s: %s" % (command[0], result.stderr.strip()))
                failed += 1
                continue
            for produced, committed in outputs.items():
                if filecmp.cmp(os.path.join(tmp, produced), committed, shallow=False):
                    print("PASS %s is what %s writes" % (committed, command[0]))
                    passed += 1
                else:
                    print("FAIL %s differs from what %s writes" % (committed, command[0]))
                    failed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
