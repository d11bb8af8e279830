#!/bin/bash
# Each fault is planted in a copy of the placed layout, and the check of that
# name must fail on it while the others still run.
set -u
folder=$BUILD_DIR/check
mkdir -p "$folder"
caught=0
missed=0
for fault in utilization keepout macros pins chains layers; do
  export FAULT=$fault FAULTY_DEF=$folder/$fault.def
  if ! openroad -no_splash -exit scripts/break_layout.tcl > "$folder/$fault.break.log" 2>&1; then
    echo "$fault: the fault could not be planted (see $folder/$fault.break.log)"
    missed=$((missed + 1))
    continue
  fi
  CHECK_DEF=$FAULTY_DEF openroad -no_splash -exit scripts/check_floorplan.tcl > "$folder/$fault.check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^check $fault FAIL" "$folder/$fault.check.log"; then
    echo "$fault: caught"
    caught=$((caught + 1))
  else
    echo "$fault: missed (exit $status, see $folder/$fault.check.log)"
    missed=$((missed + 1))
  fi
done
echo "planted faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
