# -----------------------------------------------------------------------------
# release_layouts.py : released DEFs against the checksums of their runs
# -----------------------------------------------------------------------------

# python3 scripts/checks/release_layouts.py CHECK RELEASE=RUN=SHA256=PATH...

import hashlib
import os
import re
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: release_layouts.py CHECK RELEASE=RUN=SHA256=PATH...")
        sys.exit(2)
    check = sys.argv[1]
    entries = []
    for argument in sys.argv[2:]:
        match = re.fullmatch(r"([^=]+)=(r\d+)=([0-9a-f]{64})=(.+)", argument)
        if not match:
            print(f"{check}: FAIL, unparsed entry '{argument}'")
            sys.exit(1)
        entries.append(match.groups())

    differ = []
    for release, run, expected, path in entries:
        shown = os.path.relpath(path) if not os.path.relpath(path).startswith("..") else path
        if not os.path.isfile(path):
            differ.append(f"release {release} {shown} does not exist")
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        actual = digest.hexdigest()
        if actual != expected:
            differ.append(f"release {release} {shown} has sha256 {actual[:8]}..., run {run} has {expected[:8]}...")
        else:
            print(f"  release {release} {shown} equals run {run} ({expected[:8]}...)")

    releases = ", ".join(sorted({entry[0] for entry in entries}))
    if differ:
        print(f"{check}: FAIL, {len(differ)} of {len(entries)} DEFs differ from their runs: {'; '.join(differ)}")
        sys.exit(1)
    print(f"{check}: PASS, {len(entries)} DEFs of releases {releases} equal to their runs")


if __name__ == "__main__":
    main()
