#!/bin/bash
# Own check with its open item
#
# Usage: scripts/run_check.sh KEY COMMAND...
# A check that fails stays open, without failing the build, only while
# signoff/pending holds a row for KEY with its figure and reason.

set -uo pipefail
key=$1
shift

echo "check $key: running $*"
if "$@"; then
    echo "check $key: PASS"
    exit 0
fi
row=$(grep -E "^$key[[:space:]]" signoff/pending 2>/dev/null)
if [[ -n $row ]]; then
    echo "check $key: OPEN, pending: ${row#$key}"
    exit 0
fi
echo "check $key: FAIL"
exit 1
