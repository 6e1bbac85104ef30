#!/bin/sh
# Runs a layout session whose timer times the inputs of a gate that carry one signal one
# by one (set_joint_inputs 0), as sign-off's timer and a chip's timer reading the views do.
# laypnr's default (1) times them as switching together, which made the ASAP7 base's slow
# timing model 6.3 to 7.7 ps more pessimistic than the block at three ports (run record
# "Release 1.3", section 1.6). The release 1.3 hand-off (r13/signoff.mk and
# r13/change_signoff.mk) gives this script as LAYOUT_RUN to handoff.mk, whose recipes end
# the command with the session's script:
#   run_joint_off.sh LAYPNR [laypnr options] SCRIPT
# The script is sourced from a small Tcl file that sets the timer first; the release's
# hand-off of releases 1.0 to 1.2 does not use this script.
set -eu

if [ "$#" -lt 2 ]; then
  echo "run_joint_off.sh: usage: run_joint_off.sh LAYPNR [options] SCRIPT" >&2
  exit 2
fi

# every argument but the last is the laypnr command and its options
count=$#
index=0
command_words=""
script=""
for word in "$@"; do
  index=$((index + 1))
  if [ "$index" -eq "$count" ]; then
    script=$word
  else
    command_words="$command_words $word"
  fi
done

if [ ! -f "$script" ]; then
  echo "run_joint_off.sh: no session script $script" >&2
  exit 2
fi

# the Tcl file that sets the timer and then sources the session's script, kept beside
# nothing else and removed at the end
wrapper=$(mktemp "${TMPDIR:-/tmp}/run_joint_off.XXXXXX.tcl")
trap 'rm -f "$wrapper"' EXIT
{
  echo "set_joint_inputs 0"
  echo "puts \"run_joint_off: set_joint_inputs 0, then $script\""
  echo "source $script"
} > "$wrapper"

# shellcheck disable=SC2086
$command_words "$wrapper"
