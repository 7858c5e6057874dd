#!/bin/sh
# Usage: check_sdc_views.sh MODE CORNER SDC NETLIST SPEF FOLDER
mode=$1
corner=$2
sdc=$3
netlist=$4
spef=$5
folder=$6
name="$mode $corner"
mkdir -p "$folder"
table=$folder/${mode}_$corner.delays

# SIGN-OFF READING
log=$folder/${mode}_${corner}_signoff.log
rm -f "$table"
MODE=$mode CORNER=$corner ROLE=signoff TABLE=$table openroad -no_splash -exit scripts/check_sdc_views.tcl > "$log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$table" ]; then
    echo "VIEWS FAIL $name: no sign-off reading of constraints/$mode.sdc, see $log"
    exit 1
fi

# PLAIN TIMER
# The timer runs in a mount namespace of its own with an empty folder over the sign-off installation, so
# that a view which still sources its helper fails as it would on a machine without it.
log=$folder/${mode}_${corner}_view.log
MODE=$mode CORNER=$corner ROLE=view TABLE=$table SDC=$sdc NETLIST=$netlist SPEF=$spef \
    unshare -rm sh -c 'mount -t tmpfs tmpfs /opt/signoff && exec sta -no_splash -exit scripts/check_sdc_views.tcl' > "$log" 2>&1
status=$?
grep -E '^VIEWS (PASS|FAIL) ' "$log" || { echo "VIEWS FAIL $name: no result from the plain timer (exit $status), see $log"; exit 1; }
exit $status
