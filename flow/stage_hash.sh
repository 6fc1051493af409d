#!/bin/sh
# The hash file is rewritten only when its content changes, so make sees a new date only then.
set -eu
hash_file=$1
settings=$2
shift 2
mkdir -p "$(dirname "$hash_file")"
listing=$hash_file.new
printf '%s\n' "$settings" | tr ' ' '\n' | sed '/^$/d' >"$listing"
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stage_hash.sh: missing input $input" >&2
        rm -f "$listing"
        exit 1
    fi
    sha256sum "$input" >>"$listing"
done
if cmp -s "$listing" "$hash_file"; then
    rm -f "$listing"
else
    mv "$listing" "$hash_file"
    echo "stage_hash.sh: $(basename "$hash_file") changed"
fi
