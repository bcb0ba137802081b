#!/usr/bin/env python3
# ============================================================================
# restore_dates.py : checkout file dates restored by content
# ============================================================================

# Make decides by dates, and a new checkout dates every file anew, so the
# stages of a kept build folder would all run again. Each tracked file whose
# content matches the build folder's record gets back the date recorded with
# it; a changed or new file keeps its date and is recorded.

import hashlib
import os
import subprocess
import sys

record_path = sys.argv[1] if len(sys.argv) > 1 else "build/input_dates.txt"
if not os.path.isdir(os.path.dirname(record_path)):
    sys.exit(0)

listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True)
if listing.returncode != 0:
    print("restore_dates: not a git checkout, dates left as they are", file=sys.stderr)
    sys.exit(0)

recorded = {}
if os.path.exists(record_path):
    with open(record_path) as lines:
        for line in lines:
            digest, stamp, path = line.rstrip("\n").split(" ", 2)
            recorded[path] = (digest, int(stamp))

restored = 0
for path in filter(None, listing.stdout.decode().split("\0")):
    if not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    status = os.stat(path)
    if path in recorded and recorded[path][0] == digest:
        if status.st_mtime_ns != recorded[path][1]:
            os.utime(path, ns=(status.st_atime_ns, recorded[path][1]))
            restored += 1
    else:
        recorded[path] = (digest, status.st_mtime_ns)

# A name of its own for each process, since make signoff runs two lanes of
# make side by side in one build folder
temporary = f"{record_path}.{os.getpid()}.new"
with open(temporary, "w") as out:
    for path in sorted(recorded):
        out.write(f"{recorded[path][0]} {recorded[path][1]} {path}\n")
os.replace(temporary, record_path)

if restored:
    print(f"restore_dates: {restored} files dated back by content", file=sys.stderr)
