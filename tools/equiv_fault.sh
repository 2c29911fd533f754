#!/bin/bash
set -uo pipefail
out=$2

# A report left from an earlier run must not be read as this one's.
rm -rf "$out"
mkdir -p "$out"

start=$(date +%s)
"$(dirname "$0")/equiv.sh" "$@" > "$out.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Only eqcheck's own verdict of a difference passes. Exit 1 alone is not enough, because the
# reference or the strip step can fail with it too, and exit 2 is also a search that ran out of
# its budget.
python3 - "$out/report.json" "$status" "$seconds" <<'PY'
import json
import sys

path, status, seconds = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    print(f"no report ({error}), exit {status}, {seconds} s: FAILED")
    sys.exit(1)

verdict = report.get("verdict", "")
comparison = report.get("comparison") or {}
differences = comparison.get("differences") or []
summary = f"{verdict} (exit {report.get('exit_code')}) in {seconds} s"
decided = (verdict == "NOT-EQUIVALENT" and report.get("exit_code") == 1 and status == 1
           and report.get("end") == "fail" and comparison.get("difference_kind") == "refuted"
           and differences)
if not decided:
    print(f"{summary}: {report.get('why') or 'no difference named'}: FAILED")
    sys.exit(1)
first = differences[0]
print(f"{summary}: differs at {first.get('golden')} in frame {first.get('frames')} "
      f"({comparison.get('differences_found')} found): passed")
PY
