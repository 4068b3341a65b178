#!/usr/bin/env bash
# Runs one stage of stage.mk with the same paths and environment in every
# folder: the repository is reached through a link of fixed length in a
# fresh temporary folder, and the stage gets only the environment named
# here. The top's route repair places its buffers differently where only
# the folder, an unused variable or the session's first thread count
# differs (implementation chapter, Top clock tree and routing, and
# Closure of release 1.2), so flow/flow.mk runs it through this script.
#   canonical_stage.sh REPO LEVEL SCRIPT LOG [VAR=VALUE ...]
# SCRIPT is a path inside the flow folder's scripts, which is REPO's flow/
# unless CANONICAL_FLOW names another folder inside REPO.
set -euo pipefail
repo=$(cd "$1" && pwd -P)
level=$2 script=$3 log=$4
flow=${CANONICAL_FLOW:-flow}
shift 4
root=$(mktemp -d /tmp/reschen-stage.XXXXXX)
trap 'rm -rf "$root"' EXIT
ln -s "$repo" "$root/repo"
cd "$root/repo"
env -i HOME=/tmp PATH="$PATH" PDK_ROOT="$PDK_ROOT" FLOW_HOME="$FLOW_HOME" PYTHON_EXE="${PYTHON_EXE:-}" \
  make --no-print-directory -f "$root/repo/$flow/stage.mk" FLOW_DIR="$root/repo/$flow" NUM_CORES=1 \
  LEVEL="$level" SCRIPT="$root/repo/$flow/scripts/$script" LOG="$log" "$@"
