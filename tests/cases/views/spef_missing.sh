#!/bin/bash
# The fast SPEF not written
set -e
rm "$2/ackee_mdp_fast.spef"
echo "spef_missing: ackee_mdp_fast.spef removed"
