#!/bin/bash
# Fails where a laypnr log shows an SDC query that matched nothing, or an
# exception left empty by one.
# Usage: sdc_matches.sh LOG..
status=0
for log in "$@"; do
    if grep -E '\[WARNING STA-[0-9]+\] .*( not found\.|does nothing: one of its lists is empty)' "$log"; then
        echo "Check: FAIL $log: an SDC line matches nothing"
        status=1
    fi
done
exit $status
