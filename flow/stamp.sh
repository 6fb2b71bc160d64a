#!/bin/sh
# The stamp is rewritten only when the files' content or the text changes, so make reruns a stage
# on new content and never on a new date alone.
set -e
stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"
{
    printf '%s\n' "$text"
    sha256sum "$@"
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
