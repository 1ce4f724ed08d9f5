#!/bin/bash
# usage: tests/formal/prove.sh NAME [TASK]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
task=${2:-proof}
case=$root/tests/formal/$name
work=${FORMAL_OUT:-$root/build/formal}/$name

rm -rf "$work"
mkdir -p "$work/src"

# mutant copy, renamed, beside the wrappers
# a second edit of one module works on its mutant copy
if [ -f "$case/mutant" ]; then
  while IFS=$'\t' read -r module source line old new; do
    copy=$work/src/${module}_mutant.sv
    from=$root/$source
    [ -f "$copy" ] && from=$copy.previous && mv "$copy" "$from"
    python3 "$root/tests/formal/mutate.py" --module "$module" "$from" "$line" "$old" "$new" > "$copy"
    rm -f "$copy.previous"
  done < <(python3 -c 'import shlex, sys
for text in open(sys.argv[1]):
    if text.strip() and not text.startswith("#"):
        print("\t".join(shlex.split(text)))' "$case/mutant")
fi

cp "$root/tests/formal/environment.sv" "$case"/*.sv "$work/src/"
sed "s|@ROOT@|$root|g; s|@SRC@|$work/src|g" "$case/proof.sby" > "$work/proof.sby"

cd "$work"
start=$(date +%s)
status=0
sby -f proof.sby "$task" || status=$?
echo "$name $task: sby exit $status after $(( $(date +%s) - start )) s"
exit $status
