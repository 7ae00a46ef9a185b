#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_docs.py : every reStructuredText document parses cleanly
# ----------------------------------------------------------------------------
import glob
import io
import sys

import docutils.core


def check(path):
    messages = io.StringIO()
    docutils.core.publish_file(source_path=path, destination_path="/dev/null", writer_name="null",
                               settings_overrides={"report_level": 2, "halt_level": 5,
                                                   "warning_stream": messages})
    return messages.getvalue()


def main():
    paths = sorted(glob.glob("doc/*.rst") + glob.glob("tb/*.rst"))
    if not paths:
        sys.exit("check_docs: no documents found")
    failed = 0
    for path in paths:
        text = check(path)
        if text:
            failed += 1
            print("FAIL %s\n%s" % (path, text.rstrip()))
        else:
            print("PASS %s" % path)
    print("%d passed, %d failed" % (len(paths) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
