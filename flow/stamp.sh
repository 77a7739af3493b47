#!/bin/sh
set -eu
stamp=$1
sections=$2
settings=$3
shift 3
config=$(dirname "$0")/config.mk

# INPUT DIGEST
# The stage reads the unnamed head of config.mk and its own sections of it.
mkdir -p "$(dirname "$stamp")"
{
  for file in "$@"; do
    sha256sum < "$file"
  done
  awk '/^# [A-Z]+$/ { section = $2 } section == "" { print }' "$config"
  for name in $sections; do
    awk -v name="$name" '/^# [A-Z]+$/ { section = $2 } section == name { print }' "$config"
  done
  echo "$settings"
} | sha256sum > "$stamp.new"

# The stamp keeps its old time when nothing changed, so make does not rerun the stage.
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
