#!/bin/bash
# The abstract given the core's outline in place of the die's
set -e
rm "$2/ackee_mdp.lef"
sed 's/^  SIZE .*/  SIZE 345.006 BY 69.12 ;/' "$1/ackee_mdp.lef" > "$2/ackee_mdp.lef"
grep '^  SIZE' "$2/ackee_mdp.lef"
