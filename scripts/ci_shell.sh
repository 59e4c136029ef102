#!/bin/bash
target=${1#--target=}
shift
start=$(date +%s.%N)
/bin/bash "$@" && status=0 || status=$?

# One line a recipe line: target, start, end, exit status
echo "${target:--} $start $(date +%s.%N) $status" >> "$CI_TIMES"
exit $status
