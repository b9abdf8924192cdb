#!/usr/bin/env bash
# Release 1.6 back-end stage

# The Makefile runs a back-end stage as its command followed by the stage's script, and the routing and
# final scripts source release 1.0's setup. The script is run here by the release's stage runner, which
# gives it release 1.6's setup. STAGE_ROUTER is the router's command line without a script.
set -euo pipefail
export LANE_STAGE_SCRIPT=${1:?usage: back_stage.sh SCRIPT}
: "${LANE_SETUP:?LANE_SETUP is not set}" "${STAGE_ROUTER:?STAGE_ROUTER is not set}"
eval "$STAGE_ROUTER flow/wide/stage.tcl"
