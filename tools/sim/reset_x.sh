#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset check of the top in poppy
# ============================================================================

set -euo pipefail

cases=$1
mkdir -p "$BUILD_DIR"
files=$BUILD_DIR/files.f
printf '%s\n' $CELL_FILES $MODEL_FILES $RTL_FILES tests/reset_x/reset_x_tb.sv > "$files"

passed=0
failed=0
while read -r name seed start plusargs; do
  [[ -z $name || $name == \#* ]] && continue
  options=(sim -f "$files" -DFUNCTIONAL -DUNIT_DELAY= --top reset_x_tb --seed "$seed")
  if [[ $start == random ]]; then
    options+=("--two-state=random:$seed" --two-state-module cct_top)
  fi
  log=$BUILD_DIR/$name.log
  if ${SIM_EXE:-poppy} "${options[@]}" $plusargs > "$log" 2>&1 && grep -q '^RESET_X PASS' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-12s %-6s %s\n' "$name" "$verdict" "$(grep -m 1 -i 'error' "$log" || tail -1 "$log")"
done < "$cases"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
