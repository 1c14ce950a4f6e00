#!/bin/bash
# check_log.sh LOG PATTERN: fails, with the lines, where the log holds the pattern
set -euo pipefail
if grep -E "$2" "$1" > "$1.found"; then
    echo "error: $(wc -l < "$1.found") warnings in $1:"
    head -20 "$1.found"
    exit 1
fi
rm -f "$1.found"
