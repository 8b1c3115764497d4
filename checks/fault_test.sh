#!/bin/sh
# ----------------------------------------------------------------------------
# fault_test.sh          One bad input against one check
# ----------------------------------------------------------------------------

# Usage: fault_test.sh FAULT CHECK TARGET, with OPENROAD, PLACED_ODB and
# CHECKS_DIR set. The clean log of CHECK must already be in CHECKS_DIR.

fault=$1
script=$2
name=$3
run="${OPENROAD:-openroad} -exit -no_init -no_splash"
odb=$CHECKS_DIR/fault_$fault.odb
log=$CHECKS_DIR/fault_$fault.log

# Plant
if ! FAULT=$fault FAULT_IN=$PLACED_ODB FAULT_OUT=$odb \
        $run checks/faults.tcl > "$CHECKS_DIR/fault_$fault.plant.log" 2>&1; then
    echo "FAIL fault $fault: not planted, see $CHECKS_DIR/fault_$fault.plant.log"
    exit 1
fi

# Check
FLOORPLAN_ODB=$odb VT_ODB=$odb CLOCK_ODB=$odb $run "checks/$script.tcl" > "$log" 2>&1
status=$?
rm -f "$odb"

# The check must exit non-zero with the target's FAIL line, and the line must
# differ from the clean run's, so a target that already fails still has to
# see the fault
line=$(grep "^FAIL $name:" "$log")
clean=$(grep "^[A-Z]* $name:" "$CHECKS_DIR/clean_$script.log")
if [ "$status" -eq 0 ] || [ -z "$line" ] || [ "$line" = "$clean" ]; then
    echo "FAIL fault $fault: $script exited $status, no new 'FAIL $name' line, see $log"
    exit 1
fi
echo "PASS fault $fault: $line"
case $clean in
    FAIL*) echo "    without the fault: $clean" ;;
esac
