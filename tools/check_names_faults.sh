#!/usr/bin/env bash
# Bad inputs of check_names.sh: small git checkouts that name a tool outside tools/, or hold nothing (see tools/README.rst)
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
scratch=${1:-build/check-names-faults}
rm -rf "$scratch"
mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)

checkout() {
  local folder=$scratch/$1
  mkdir -p "$folder/tools"
  git -C "$folder" init -q
  echo "$folder"
}

failures=0
expect() {
  local label=$1 status_wanted=$2 folder=$3
  "$here/check_names.sh" "$folder" > "$folder.log" 2>&1
  local status=$?
  if { [ "$status_wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$status_wanted" = fail ] && [ $status -ne 0 ]; }; then
    echo "$label: $status_wanted as expected: $(tail -1 "$folder.log")"
  else
    echo "$label: NOT AS EXPECTED (exit $status): $(tail -1 "$folder.log")"
    failures=$((failures + 1))
  fi
}

folder=$(checkout clean)
echo "EQUIVALENCE_RUN = tools/eqcheck.sh" > "$folder/tools/tools.mk"
echo 'equivalence:; $(EQUIVALENCE_RUN)' > "$folder/Makefile"
git -C "$folder" add -A
expect "tool named only in tools/" pass "$folder"

folder=$(checkout makefile)
echo 'EQCHECK_RUN = tools/eqcheck.sh' > "$folder/Makefile"
git -C "$folder" add -A
expect "checker's name in the Makefile" fail "$folder"

folder=$(checkout script)
echo '# routed by LayPnR' > "$folder/route.tcl"
git -C "$folder" add -A
expect "router's name in a layout script, in other case" fail "$folder"

folder=$(checkout empty)
expect "checkout with no tracked file" fail "$folder"

expect "folder that is missing" fail "$scratch/missing"

if [ $failures -gt 0 ]; then
  echo "check_names_faults.sh: FAIL, $failures cases not as expected"
  exit 1
fi
echo "check_names_faults.sh: PASS, 5 of 5 cases as expected"
