#!/usr/bin/env bash
# ============================================================================
# run.sh : memory test with a faulty macro model
# ============================================================================

set -euo pipefail

cases=$1
mkdir -p "$BUILD_DIR"

# Build
$VERILATE --top-module mbist_fault_tb -o bench --Mdir "$BUILD_DIR/obj" \
  $CELL_FILES tests/mbist_fault/sky130_sram_1kbyte_1rw1r_32x256_8.sv tests/mbist_fault/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  $RTL_FILES tests/mbist_fault/mbist_fault_tb.sv > "$BUILD_DIR/build.log" 2>&1 || {
  tail -20 "$BUILD_DIR/build.log"
  exit 1
}

# Runs
passed=0
failed=0
while read -r name pattern expected; do
  [[ -z $name || $name == \#* ]] && continue
  log=$BUILD_DIR/$name.log
  "$BUILD_DIR/obj/bench" "+fault=${pattern#-}" "+expect=$expected" +list_macros > "$log" 2>&1 || true
  if grep -q '^MBIST_FAULT PASS' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-14s %-6s %s\n' "$name" "$verdict" "$(grep -m 1 '^memory test' "$log" || tail -1 "$log")"
done < "$cases"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
