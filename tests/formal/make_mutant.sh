#!/bin/bash
# tests/formal/make_mutant.sh SYMBOL 0|1 OUT
# Writes a copy of lzp_huff_dist.sv to OUT in which the word test of SYMBOL's used flag
# (line 59, which guards the flag write of line 60) is held at the given value, under the
# module name lzp_huff_dist_mutant. The test stays a loop condition, so only that symbol's
# iteration changes.
set -euo pipefail

symbol=$1
value=$2
out=$3
source_file=$(dirname "$0")/../../rtl/lzp_huff_dist.sv
test_line=59
test_text="        if (load_word == 3'(symbol / 5)) begin"

if [ "$(sed -n "${test_line}p" "$source_file")" != "$test_text" ]; then
  echo "make_mutant.sh: line $test_line of $source_file is not the word test of the used flags" >&2
  exit 1
fi

case $value in
  1) condition="load_word == 3'(symbol / 5) || symbol == $symbol" ;;
  0) condition="load_word == 3'(symbol / 5) \&\& symbol != $symbol" ;;
  *) echo "make_mutant.sh: value must be 0 or 1" >&2; exit 1 ;;
esac

mkdir -p "$(dirname "$out")"
sed -e "${test_line}s#if (load_word == 3'(symbol / 5))#if ($condition)#" \
  -e "s/^module lzp_huff_dist\$/module lzp_huff_dist_mutant/" "$source_file" > "$out"

if cmp -s "$source_file" "$out"; then
  echo "make_mutant.sh: no change made" >&2
  exit 1
fi
