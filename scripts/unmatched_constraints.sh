#!/bin/sh
# Fails when a flow log shows a constraint whose object matched nothing.
log=$1
if [ ! -s "$log" ]; then
    echo "constraint check: FAIL, no log at $log"
    exit 1
fi
if grep -E "\[WARNING STA-[0-9]+\] .* not found" "$log"; then
    echo "constraint check: FAIL, a constraint in $log matches nothing"
    exit 1
fi
echo "constraint check: PASS, every constraint in $log matched an object"
