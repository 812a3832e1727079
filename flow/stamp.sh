#!/bin/bash
# ----------------------------------------------------------------------------
# stamp.sh : content stamp of a stage's inputs
# ----------------------------------------------------------------------------
# usage: stamp.sh STAMP FILE...
# The stamp holds a hash of the files' contents and of the flow settings. It is
# rewritten only when the hash changes, so a fresh checkout with new file dates
# does not rebuild a stage whose inputs are the same.
set -euo pipefail
stamp=$1
shift

settings=$(env | grep -E '^(DESIGN_TOP|ABC_DELAY_PS|CORE_UTIL|CORE_ASPECT|PLACE_DENSITY|SPARE_FRACTION|SPARE_DENSE|FLOORPLAN_[A-Z_]*)=' | sort || true)
hash=$({ sha256sum "$@" | cut -d' ' -f1; echo "$settings"; } | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
