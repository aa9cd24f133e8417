#!/bin/bash
# ----------------------------------------------------------------------
# checkout_dates.sh    Each tracked file dated by its last commit
# ----------------------------------------------------------------------

# A new checkout dates every file now, so make would rebuild a kept build
# folder from synthesis on. Dated by the commit that last changed it, a
# file is newer than a stage's output only if its content changed after
# that output was built. Files with changes not yet committed keep their
# own date.
set -euo pipefail
cd "$(dirname "$0")/.."

changed=$(git status --porcelain --untracked-files=no | cut -c4-)
git log --format='format:%ct' --name-only --no-renames HEAD | awk -v changed="$changed" '
  BEGIN {
    split(changed, list, "\n")
    for (i in list) skip[list[i]] = 1
  }
  /^[0-9]+$/ { time = $0; next }
  NF && !($0 in seen) && !($0 in skip) { seen[$0] = 1; print time, $0 }
' | while read -r time file; do
  [ -e "$file" ] && touch -h -d "@$time" "$file"
done
echo "checkout dates: $(git ls-files | wc -l) tracked files dated by their last commit"
