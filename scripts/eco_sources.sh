#!/bin/bash
# usage: eco_sources.sh FROM PATCHES TO
# FROM is the repository's root or the copy of the revision before; TO is replaced only when its
# content changes, so that bench outputs inside it survive a rebuild of the same sources
set -euo pipefail

from=$1
patches=$2
to=$3
copied="rtl tb tests model design.json"

[ -f "$patches/rtl.patch" ] || { echo "no $patches/rtl.patch"; exit 1; }
for item in $copied; do
  [ -e "$from/$item" ] || { echo "no $from/$item"; exit 1; }
done

fresh=$to.new
rm -rf "$fresh"
mkdir -p "$fresh"
fresh_path=$(realpath "$fresh")
(cd "$from" && cp -r $copied "$fresh_path")
find "$fresh" \( -name __pycache__ -o -name '*.pyc' \) -prune -exec rm -rf {} +

# patches in name order, rtl.patch first, each applying without fuzz
for patch in "$patches/rtl.patch" $(ls "$patches"/*.patch | LC_ALL=C sort | grep -v '/rtl\.patch$'); do
  echo "applying $patch"
  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --quiet -d "$fresh" -i "$(realpath "$patch")"
done
if find "$fresh" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "rejected or stray hunks in $fresh"
  exit 1
fi

# a design description for sign-off, whose paths count from the repository's root
python3 - "$fresh" "$to" <<'PY'
import json
import sys

fresh, to = sys.argv[1], sys.argv[2]
design = json.load(open(fresh + "/design.json"))


def moved(path):
    return to + "/" + path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
with open(fresh + "/signoff_design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY

if [ -d "$to" ] && diff -r -q -x build "$to" "$fresh" > /dev/null; then
  rm -rf "$fresh"
  echo "$to is up to date"
else
  rm -rf "$to"
  mv "$fresh" "$to"
  echo "$to rebuilt"
fi
