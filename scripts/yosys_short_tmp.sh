#!/usr/bin/env bash
# Runs Yosys with its temporary folder under /tmp.
#
# Yosys 0.69 drives yosys-abc through a pipe with one command a line, each
# naming a file in the temporary folder. With TERM unset or dumb, as in a clean
# environment, a run whose folder was build/eco1/synth/tmp in a clone under
# /var/cache waited for ABC for ever (ABC had written its output), while the
# same run with TERM=xterm, or with a folder under /tmp, took 13 s. A short
# folder keeps those lines short whatever the checkout's path and terminal.
set -u
tmp=$(mktemp -d /tmp/yosys.XXXXXX) || exit 1
trap 'rm -rf "$tmp"' EXIT
TMPDIR=$tmp yosys "$@"
