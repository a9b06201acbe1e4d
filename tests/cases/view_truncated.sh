#!/bin/bash
# Bad view: the first half of the file's lines
set -eu
source=$1
target=$2
head -n $(($(wc -l < "$source") / 2)) "$source" > "$target"
test -s "$target"
