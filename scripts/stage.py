#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage.py : rerun a flow stage only when its inputs' content changes
# ----------------------------------------------------------------------------
# usage: stage.py STAMP INPUT... -- COMMAND...
# A stage is skipped when STAMP holds the digest of its inputs and command and
# the previous run succeeded.  Dates are ignored, because checkouts are laid
# anew while the build folder under /var/cache survives.
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    for path in sorted(set(paths)):
        h.update(path.encode())
        if os.path.isdir(path):
            for root, _, files in sorted(os.walk(path)):
                for name in sorted(files):
                    full = os.path.join(root, name)
                    h.update(full.encode())
                    with open(full, "rb") as f:
                        h.update(f.read())
        else:
            with open(path, "rb") as f:
                h.update(f.read())
    h.update("\0".join(command).encode())
    return h.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("stage.py: usage: stage.py STAMP INPUT... -- COMMAND...")
    split = sys.argv.index("--")
    stamp, inputs, command = sys.argv[1], sys.argv[2:split], sys.argv[split + 1:]
    if not command:
        sys.exit("stage.py: no command")
    want = digest(inputs, command)
    if os.path.exists(stamp) and open(stamp).read().strip() == want:
        print("stage %s: inputs unchanged, kept" % stamp)
        return
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as f:
        f.write(want + "\n")


if __name__ == "__main__":
    main()
