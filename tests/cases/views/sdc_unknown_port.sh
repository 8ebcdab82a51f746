#!/bin/bash
# The functional SDC names msg_valid by an old name
set -e
rm "$2/ackee_mdp_func.sdc"
sed 's/{msg_valid /{msg_vld /' "$1/ackee_mdp_func.sdc" > "$2/ackee_mdp_func.sdc"
grep -n 'msg_vld' "$2/ackee_mdp_func.sdc"
