#!/usr/bin/env bash
# ===========================================================================
# reset_x.sh  four-state reset check of the control outputs
# ===========================================================================
#
# Usage: scripts/reset_x.sh "SIMULATOR COMMAND" FILE_LIST LOG

set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "reset_x: $1"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/reset_x.sh \"SIMULATOR COMMAND\" FILE_LIST LOG"
simulator=$1
list=$2
log=$3
[ -n "$simulator" ] || fail "no simulator command given"
[ -f "$list" ] || fail "$list does not exist"
mkdir -p "$(dirname "$log")"

# The command is a word list from the make include, so it is split here
$simulator -f "$list" --top mws_reset_x_tb > "$log" 2>&1
status=$?

grep '^FIGURE reset_x_' "$log"
grep '^ERROR' "$log" | head -n 20
checked=$(sed -n 's/^FIGURE reset_x_checked_cycles \([0-9][0-9]*\)$/\1/p' "$log")
unknown=$(sed -n 's/^FIGURE reset_x_unknown_samples \([0-9][0-9]*\)$/\1/p' "$log")
[ -n "$checked" ] && [ -n "$unknown" ] || fail "the simulation printed no figures (exit $status), see $log"
[ "$checked" -gt 0 ] || fail "no cycle was checked, see $log"
if [ "$status" -ne 0 ] || [ "$unknown" -ne 0 ] || ! grep -qx 'RESET_X PASS' "$log"; then
  fail "control outputs are unknown after reset (exit $status), see $log"
fi
echo "reset_x: every control output known in $checked cycles after reset"
