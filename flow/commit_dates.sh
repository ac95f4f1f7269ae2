#!/usr/bin/env bash
# sets each tracked file's time to that of the last commit that changed it, so that make in a new
# checkout of the same commit keeps the results of a kept build/ and remakes only what a later
# commit changed
set -eu
cd "$(dirname "$0")/.."
if ! git diff --quiet HEAD; then
    echo "commit_dates: the checkout differs from its commit" >&2
    exit 1
fi
count=0
while read -r stamp path; do
    if [ -e "$path" ]; then
        touch -h -d "@$stamp" "$path"
        count=$((count + 1))
    fi
done < <(git log --format='@%ct' --name-only HEAD | awk '/^@/ {stamp = substr($0, 2); next} NF && !seen[$0]++ {print stamp, $0}')
echo "commit_dates: $count files"
