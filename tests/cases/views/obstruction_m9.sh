#!/bin/bash
# No obstruction on M9, where the supply straps lie
set -e
rm "$2/ackee_mdp.lef"
awk '/^  OBS$/ { inside = 1 } inside && /^    LAYER M9 ;$/ { skip = 2 } skip { skip--; next } { print }' \
  "$1/ackee_mdp.lef" > "$2/ackee_mdp.lef"
sed -n '/^  OBS$/,/^  END$/p' "$2/ackee_mdp.lef" | grep -c LAYER
