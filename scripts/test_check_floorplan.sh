#!/bin/bash
# Each fault is planted in a copy of the placed layout, and the check of that
# name must fail on it while the others still run.
set -u
folder=$BUILD_DIR/check
mkdir -p "$folder"
passed=0
failed=0
for fault in utilization keepout macros pins chains layers; do
  export FAULT=$fault FAULTY_DEF=$folder/$fault.def
  if ! openroad -no_splash -exit scripts/break_layout.tcl > "$folder/$fault.break.log" 2>&1; then
    echo "$fault: the fault could not be planted (see $folder/$fault.break.log)"
    failed=$((failed + 1))
    continue
  fi
  CHECK_DEF=$FAULTY_DEF openroad -no_splash -exit scripts/check_floorplan.tcl > "$folder/$fault.check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^check $fault FAIL" "$folder/$fault.check.log"; then
    echo "$fault: caught"
    passed=$((passed + 1))
  else
    echo "$fault: missed (exit $status, see $folder/$fault.check.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
