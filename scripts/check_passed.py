#!/usr/bin/env python3
# ============================================================================
# check_passed.py : named checks of a sign-off report passed
# ============================================================================

# Usage: check_passed.py REPORT.json CHECK...
# A run with --only ends PARTIAL with exit status 0 even where a check on a
# pending row failed, so the rtl check's stand-in (make rtl-stand-in) reads
# the report instead: each named check must be in it with status "pass".
# A missing or unreadable report, or a check not in it, fails too.

import json
import sys

if len(sys.argv) < 3:
    print("FAIL check_passed: usage: check_passed.py REPORT.json CHECK...")
    sys.exit(2)

try:
    with open(sys.argv[1]) as source:
        checks = json.load(source)["checks"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL check_passed: {sys.argv[1]} cannot be read: {error}")
    sys.exit(1)

failed = 0
for name in sys.argv[2:]:
    check = checks.get(name)
    if not isinstance(check, dict) or "status" not in check:
        print(f"FAIL {name}: not in {sys.argv[1]}")
        failed += 1
        continue
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    if check["status"] != "pass":
        print(f"FAIL {name}: {check['status']}, {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") != "pass":
                print(f"    {item.get('name')}: {item.get('text', '')[:300]}")
        failed += 1
    else:
        print(f"PASS {name}: {passed} of {len(items)} items passed")
sys.exit(1 if failed else 0)
