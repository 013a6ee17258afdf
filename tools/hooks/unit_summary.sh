#!/bin/bash
# ----------------------------------------------------------------------------
# unit_summary.sh : verdict over the unit bench logs
# ----------------------------------------------------------------------------
# A bench passes only when its last line is UNIT PASS.
passed=0
failed=0
for log in "$@"; do
    name=$(basename "$log" .log)
    if [ "$(tail -n 1 "$log")" = "UNIT PASS" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(tail -n 1 "$log")"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
