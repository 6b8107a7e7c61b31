#!/usr/bin/env bash
# Fails where a tracked file outside tools/ names gatesyn, laypnr, Poppy or eqcheck, run from the project root (see tools/README.rst)
set -uo pipefail

root=${1:-.}
cd "$root" || { echo "check_names.sh: FAIL, no folder $root"; exit 1; }
command -v git >/dev/null || { echo "check_names.sh: FAIL, git is not installed"; exit 1; }
files=$(git ls-files) || { echo "check_names.sh: FAIL, $root is not a git checkout"; exit 1; }
[ -n "$files" ] || { echo "check_names.sh: FAIL, no tracked files in $root"; exit 1; }

found=$(git ls-files -z -- . ':!tools/' | xargs -0 grep -I -l -i -E 'gatesyn|laypnr|poppy|eqcheck' 2>/dev/null)
if [ -n "$found" ]; then
  echo "check_names.sh: FAIL, files outside tools/ that name a tool of tools/:"
  echo "$found" | sed 's/^/  /'
  exit 1
fi
echo "check_names.sh: PASS, $(echo "$files" | grep -v -c '^tools/') tracked files outside tools/ name none of the four tools"
