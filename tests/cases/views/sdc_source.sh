#!/bin/bash
# The block's own functional SDC delivered as it is, sourcing the sign-off tool's sdc.tcl
set -e
rm "$2/ackee_mdp_func.sdc"
cp flow/constraints/func.sdc "$2/ackee_mdp_func.sdc"
grep -n '^source' "$2/ackee_mdp_func.sdc"
