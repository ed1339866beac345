#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A constraint that matches nothing is only a warning when the SDC is read.
# These are OpenSTA's messages for an object that a constraint names and the
# design lacks, and for an exception left with nothing to act on.
UNMATCHED = re.compile(r"\[WARNING STA-0(349|351|361|363|366|471)\].*")


def main(argv):
    if len(argv) < 3:
        print("usage: check_flow_logs.py LOG_DIR STAGE...", file=sys.stderr)
        return 2
    log_dir = Path(argv[1])
    failures = 0
    for stage in argv[2:]:
        log = log_dir / f"{stage}.log"
        if not log.is_file():
            print(f"check_flow_logs: FAIL no log {log}")
            failures += 1
            continue
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            match = UNMATCHED.search(line)
            if match:
                print(f"check_flow_logs: FAIL {log.name}:{number}: {match.group(0)}")
                failures += 1
    if failures:
        print(f"check_flow_logs: {failures} failures")
        return 1
    print(f"check_flow_logs: {len(argv) - 2} logs clean")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
