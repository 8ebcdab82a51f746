#!/bin/bash
# msg_credit[0] left out of the abstract
set -e
rm "$2/ackee_mdp.lef"
sed '/^  PIN msg_credit\[0\]$/,/^  END msg_credit\[0\]$/d' "$1/ackee_mdp.lef" > "$2/ackee_mdp.lef"
! grep -q 'msg_credit\[0\]' "$2/ackee_mdp.lef"
echo "lef_missing_pin: PIN msg_credit[0] removed"
