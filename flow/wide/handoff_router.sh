#!/usr/bin/env bash
# Release 1.6 hand-off router

# The hand-off runs each step as its router command followed by flow/handoff.tcl, which reads release 1.5's
# SRAM by name. The step is run here by flow/wide/handoff.tcl instead, which gives it release 1.6's SRAM.
# WIDE_HANDOFF_ROUTER is the router's command line without a script.
set -euo pipefail
if [ "${1:-}" != flow/handoff.tcl ]; then
    echo "handoff: ERROR the release 1.6 router runs flow/handoff.tcl, not '${1:-}'"
    exit 1
fi
: "${WIDE_HANDOFF_ROUTER:?WIDE_HANDOFF_ROUTER is not set}"
eval "$WIDE_HANDOFF_ROUTER flow/wide/handoff.tcl"
