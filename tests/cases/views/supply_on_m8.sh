#!/bin/bash
# The VDD pin moved down to M8
set -e
rm "$2/ackee_mdp.lef"
sed '/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/' "$1/ackee_mdp.lef" > "$2/ackee_mdp.lef"
sed -n '/^  PIN VDD$/,/^  END VDD$/p' "$2/ackee_mdp.lef" | grep 'LAYER M8'
