#!/bin/bash
# The slow model written with scan_en held low, so that it has no arc
set -e
rm "$2/ackee_mdp_slow.lib"
awk '$0 == "    pin(\"scan_en\") {" { inside = 1; print; next }
  inside && $0 == "    }" { inside = 0; print; next }
  inside && !/^      (direction|capacitance) :/ { next }
  { print }' "$1/ackee_mdp_slow.lib" > "$2/ackee_mdp_slow.lib"
sed -n '/^    pin("scan_en") {$/,/^    }$/p' "$2/ackee_mdp_slow.lib"
