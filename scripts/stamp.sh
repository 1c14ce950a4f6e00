#!/bin/bash
# stamp.sh STAMP SETTINGS FILE...: rewrites STAMP only when the settings or the content of the files change,
# so that make redoes a stage for new content and not for new dates; two makes that check one stamp at once
# each write their own new file
set -euo pipefail
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
{
    printf '%s\n' "$settings"
    sha256sum "$@"
} | sha256sum > "$stamp.new.$$"

if cmp -s "$stamp.new.$$" "$stamp"; then
    rm -f "$stamp.new.$$"
else
    mv -f "$stamp.new.$$" "$stamp"
fi
