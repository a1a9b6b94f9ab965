#!/bin/bash
# Hold a layout that an ECO of another level must leave as it was: each pair
# of files (before, after) must be identical byte for byte. A missing file
# fails.
# Usage: check_unchanged.sh BEFORE AFTER [BEFORE AFTER ...]
status=0
if [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
    echo "FAIL unchanged: give pairs of files (before, after)"; exit 1
fi
while [ $# -gt 0 ]; do
    before=$1; after=$2; shift 2
    for file in "$before" "$after"; do
        [ -f "$file" ] || { echo "FAIL unchanged: $file is missing"; exit 1; }
    done
    if cmp -s "$before" "$after"; then
        echo "unchanged: $after equals $before ($(wc -c < "$after") bytes)"
    else
        echo "FAIL unchanged: $after differs from $before at $(LC_ALL=C cmp "$before" "$after" | sed 's/.*differ: //')"
        status=1
    fi
done
[ $status -eq 0 ] && echo "PASS unchanged"
exit $status
