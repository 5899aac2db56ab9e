#!/usr/bin/env bash
# Prepare the rows folder of 'make signoff': keep the rows of an earlier
# invocation only if the checkout is clean and at the commit that wrote them,
# so that a sign-off that stopped part way (the end of a session) goes on
# where it stopped; otherwise start empty.
#
#   signoff_rows.sh DIR
set -u
dir=$1
commit=$(git rev-parse HEAD 2>/dev/null) || { echo "signoff: not a git checkout" >&2; exit 1; }
changes=$(git status --porcelain --untracked-files=normal)
mkdir -p "$dir"
if [ -z "$changes" ] && [ -s "$dir/commit" ] && [ "$(cat "$dir/commit")" = "$commit" ] && [ -d "$dir/rows" ]; then
  echo "signoff: clean checkout at $commit, keeping $(ls "$dir/rows" | grep -c '\.row$') rows of the earlier invocation"
  exit 0
fi
rm -rf "$dir"
mkdir -p "$dir/rows"
if [ -z "$changes" ]; then
  echo "$commit" > "$dir/commit"
  echo "signoff: clean checkout at $commit"
else
  echo "signoff: checkout at $commit with local changes, so no row will be kept for a later invocation"
fi
