#!/usr/bin/env bash
set -eo pipefail

tree=$1
log=$2
shift 2

# FRESH COPY
rm -rf "$tree" "$tree.new"
mkdir -p "$tree.new"
find rtl tb model tests designs constraints -type f -not -path '*/__pycache__/*' -print0 |
  xargs -0 cp --parents -t "$tree.new"

# PATCHES IN ORDER
# With fuzz 0 a hunk whose context has moved is rejected instead of fitted. A rejected, reversed or
# skipped hunk fails the run and leaves no tree behind.
: > "$log"
for patch_file in "$@"; do
  echo "applying $patch_file" | tee -a "$log"
  if ! patch -d "$tree.new" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      < "$patch_file" >> "$log" 2>&1; then
    cat "$log"
    echo "$patch_file does not apply to the frozen sources"
    rm -rf "$tree.new"
    exit 1
  fi
done
if grep -E 'with fuzz|FAILED|Reversed|ignored|garbage|can.t find' "$log"; then
  echo "a patch needed fuzz or left a hunk out"
  rm -rf "$tree.new"
  exit 1
fi

mv "$tree.new" "$tree"
