#!/bin/bash
# core_clk no longer marked as a clock in the typical model
set -e
rm "$2/ackee_mdp_typical.lib"
sed '/pin("core_clk")/,/^    }/{/clock : true;/d}' "$1/ackee_mdp_typical.lib" > "$2/ackee_mdp_typical.lib"
grep -c 'clock : true;' "$2/ackee_mdp_typical.lib"
