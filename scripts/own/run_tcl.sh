#!/bin/sh
# Runs one of the Tcl checks in sta or openroad with its arguments and a time limit
set -u

if [ $# -lt 2 ]; then
  echo "usage: run_tcl.sh sta|openroad SCRIPT [ARGUMENTS...]" >&2
  exit 2
fi
tool=$1
script=$(readlink -f "$2")
shift 2
if [ ! -r "$script" ]; then
  echo "FAIL: cannot read $script"
  exit 1
fi

# Neither tool passes extra arguments on to the script, so we hand them over in a command file
scratch=${OWN_SCRATCH:-/var/cache/thornaby-dtwa/own}
mkdir -p "$scratch"
command=$(mktemp "$scratch/command.XXXXXX")
{
  printf 'set argv [list'
  for argument in "$@"; do
    printf ' {%s}' "$argument"
  done
  printf ']\n'
  printf 'source {%s}\n' "$script"
} > "$command"

timeout "${OWN_TIMEOUT:-3600}" "$tool" -no_init -no_splash -threads 4 -exit "$command"
status=$?
rm -f "$command"

if [ $status -eq 124 ]; then
  echo "FAIL: $(basename "$script") timed out"
elif [ $status -ne 0 ]; then
  echo "FAIL: $(basename "$script") ended with status $status"
fi
exit $status
