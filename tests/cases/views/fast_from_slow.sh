#!/bin/bash
# The slow model renamed as the fast one
set -e
rm "$2/ackee_mdp_fast.lib"
sed 's/^library (ackee_mdp_slow)/library (ackee_mdp_fast)/' "$1/ackee_mdp_slow.lib" > "$2/ackee_mdp_fast.lib"
head -1 "$2/ackee_mdp_fast.lib"
