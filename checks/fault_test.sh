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

# The target must pass on the clean database, and the check must exit
# non-zero with the target's FAIL line on the fault. With FAULT_CLEAN_MAY_FAIL
# set to 1 a target that already fails is taken, if its line changes.
line=$(grep "^FAIL $name:" "$log")
clean=$(grep "^[A-Z]* $name:" "$CHECKS_DIR/clean_$script.log")
case $clean in
    PASS*) ;;
    *)
        if [ "${FAULT_CLEAN_MAY_FAIL:-0}" != 1 ]; then
            echo "FAIL fault $fault: $name does not pass on the clean database ('$clean')"
            exit 1
        fi ;;
esac
if [ "$status" -eq 0 ] || [ -z "$line" ] || [ "$line" = "$clean" ]; then
    echo "FAIL fault $fault: $script exited $status, no new 'FAIL $name' line, see $log"
    exit 1
fi

# A target that stopped with an error on the fault has not measured it
case $line in
    "FAIL $name: not measured"*)
        echo "FAIL fault $fault: $name not measured, see $log"
        exit 1 ;;
esac
echo "PASS fault $fault: $line"
case $clean in
    FAIL*) echo "    without the fault: $clean" ;;
esac
