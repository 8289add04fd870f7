#!/bin/sh
# =============================================================
# check_log.sh  Fails a tool log with unread constraints
# =============================================================

# Both tools only warn on a constraint that failed or matched nothing, so
# such a line would otherwise pass unseen.
kind=$1
log=$2
if [ ! -s "$log" ]; then
    echo "check_log: no log $log"
    exit 1
fi
case $kind in
    synth)
        pattern='SDC-002'
        done_line='FLOW-040'
        ;;
    layout)
        pattern='\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|is empty)|^\[ERROR '
        done_line='.'
        ;;
    *)
        echo "check_log: unknown kind $kind"
        exit 1
        ;;
esac
if grep -E "$pattern" "$log"; then
    echo "check_log: constraints that failed or matched nothing in $log"
    exit 1
fi
if ! grep -q "$done_line" "$log"; then
    echo "check_log: $log is incomplete"
    exit 1
fi
