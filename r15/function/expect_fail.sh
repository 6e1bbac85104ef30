#!/bin/sh
# Runs a check on a bad input, which it must refuse (release 1.5, r15/function.mk): the
# command must exit non-zero and its output must hold the given text, the reason that
# the check is expected to give. A zero exit, or a failure for another reason (a crash,
# a missing file), fails this script. The command's output is kept in LOG, and this
# script's verdict line (ok or BAD) in LOG.verdict.
#
#   expect_fail.sh LOG "TEXT" COMMAND [ARGUMENT ...]

if [ $# -lt 3 ]; then
  echo "usage: expect_fail.sh LOG TEXT COMMAND [ARGUMENT ...]" >&2
  exit 2
fi
log=$1
text=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  verdict="BAD  the bad input passed (exit 0), log $log"
elif ! grep -q -F -- "$text" "$log"; then
  verdict="BAD  exit $status, but the output does not say '$text', log $log"
else
  verdict="ok   refused as expected (exit $status, '$text'), log $log"
fi
echo "$verdict" | tee "$log.verdict"
case "$verdict" in
  ok*) exit 0 ;;
  *) exit 1 ;;
esac
