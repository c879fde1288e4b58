#!/bin/bash
# four-state simulation of a file list: simulate.sh FILES.f TOP [options]
set -eu
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --threads 4 "$@"
