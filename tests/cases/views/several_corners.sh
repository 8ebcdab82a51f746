#!/bin/bash
# The fast model written in a session that has the slow corner loaded too
set -e
rm "$2/ackee_mdp_fast.lib"
CASE_VIEWS="$1" CASE_MODEL="$2/ackee_mdp_fast.lib" \
  ${OPENROAD_EXE:-openroad} -no_init -no_splash -threads 1 -exit tests/cases/views/several_corners.tcl > "$2/../several_corners.log" 2>&1
head -1 "$2/ackee_mdp_fast.lib"
